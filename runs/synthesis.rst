First synthesis
===============

Each level is synthesized on its own at the slow corner (SS, 0.63 V, 100 C)
with LVT cells only, against its functional constraints at 900.9 ps. Flops map
to DFFHQN, so that the layout can swap every one for an SDFH scan flop, and
registers keep their names and polarity. The top reads the slice and prefill
partitions as black boxes, and only the top gets clock gates from its register
enables. The partitions keep their own root and payload gates.

The run below is of the RTL at commit 9faf3e6 (``WAYS`` = 16). Later edits
of the constraints left every netlist byte for byte as it was::

    make synth

A second run of the slice gave the same netlist byte for byte.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Cells
     - Plan
     - Flops
     - Clock gates
     - SRAMs
     - Area (um2, SRAMs included)
   * - ``btb_slice``
     - 4
     - 27,617
     - 38,000
     - 4,730
     - 3
     - 16
     - 14,920
   * - ``btb_prefill``
     - 1
     - 41,526
     - 42,000
     - 10,866
     - 4
     - 8
     - 13,341
   * - ``btb_top``
     - 1
     - 3,650
     - 25,000
     - 796
     - 5
     - 0
     - 530
   * - all six
     -
     - 155,644
     - 219,000
     - 30,582
     -
     - 72
     -

Every flop is a DFFHQN, so all 30,582 become scan flops. The SLVT share is 0
at this point, which leaves the whole 28% to timing repair in the layout. The
top is far below its estimate, and the total stays about 63,000 cells short of
the plan even at 16 ways.

We note one consequence for scan. The prefill's 10,866 flops in the planned 8
chains give 1,359 flops a chain, above the limit of 800. At most 750 a chain
takes 15 chains there. The slices (676 a chain in 7) and the top (199 a chain
in 4) fit as planned, so the top's ``scan_in`` and ``scan_out`` would grow from
40 to 47 bits, or to 45 with two top chains.

Port budgets and the clock tree
-------------------------------

The port budgets count from the registers' mean clock arrival once the tree
is built, but synthesis by default adds its estimate of the tree's depth to
every port path. A registered output then had 150 ps less that tree (about
160 ps), which could never be met, and the whole clock was relaxed around it.
We now give synthesis a zero clock latency, so that port paths see the same
budget as sign-off. Estimated slack at 12 ways:

.. list-table::
   :header-rows: 1

   * - Level
     - Tree in port paths (ps)
     - Tree taken out (ps)
   * - ``btb_slice``
     - -78
     - 0
   * - ``btb_prefill``
     - -108
     - +5
   * - ``btb_top``
     - +2
     - -2

The top's figure rests on guessed times at the partitions' pins (0.4 of the
period out, 0.6 in), since no timing model of the partitions exists yet. Its
own share of cycle D is 603.9 ps, not the 180 ps of that guess.

A trial on the prefill with SLVT added gained 27 ps (-106 to -79 ps, with the
tree still in the port paths) for 5.4% SLVT cells. We kept LVT only.

Timing at synthesis
-------------------

The table lists every register group that misses 900.9 ps, with ideal clocks,
wires by fan-out, and the buffer trees on wide nets built as layout will
build them (``make synth-look-<level>``, paths in
``build/<level>/look/synth_paths.txt``). Without those trees, the slice's ``lk_valid_q`` reaches the 128
address pins of its 16 SRAMs through one cell and misses by 142 ps, which is
left to the layout's buffering. The estimate of the layout that synthesis
builds by meets the clock at every level (slice +7 ps, prefill +3 ps, top
-3 ps on the guessed partition pins), so these paths are at risk rather than
certain misses.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack (ps)
     - Cells
     - Ends
   * - ``btb_prefill``
     - ``p1_data``
     - ``p2_target``
     - -73
     - 25
     - 18
   * - ``btb_prefill``
     - ``sweep_q``
     - ``u_merge.entry_mask``
     - -54
     - 19
     - 182
   * - ``btb_slice``
     - ``u_queue.ahead``
     - ``u_queue.op_mask``
     - -39
     - 23
     - 7
   * - ``btb_slice``
     - ``u_queue.ahead``
     - ``u_queue.way_takes``
     - -33
     - 23
     - 6
   * - ``btb_prefill``
     - ``u_merge.head``
     - ``sram_addr``
     - -30
     - 17
     - 8
   * - ``btb_prefill``
     - ``p2_line``
     - ``p3_end``
     - -24
     - 24
     - 28
   * - ``btb_prefill``
     - ``p2_line``
     - ``p3_count``
     - -14
     - 25
     - 3
   * - ``btb_prefill``
     - ``u_merge.ret_dropped``
     - ``u_merge.ret_dropped``
     - -11
     - 21
     - 1
   * - ``btb_prefill``
     - ``u_merge.ret_merged``
     - ``u_merge.ret_merged``
     - -9
     - 22
     - 1
   * - ``btb_prefill``
     - ``sweep_q``
     - ``u_merge.entry_region``
     - -2
     - 18
     - 14

The top meets the clock with 21 ps to spare on its own paths. Paths into and
out of the SRAMs are not among the thousand worst endpoints of either
partition, so their slack is at least 47 ps (prefill) and 162 ps (slice)
against the 45 ps that they need.

Equivalence
-----------

``make equiv`` proves each level's last netlist (``synth.v`` until the
layout writes ``place.v``) against a reference built from the RTL. The scan
outputs are taken off both sides, ``scan_en`` is held at 0, and the top's
partitions and every SRAM are compared at their pins. All three levels came
out equivalent at 9faf3e6, in under a minute each.

The layout does not write ``place.v`` yet. We wrote each level's first
placed DEF out as Verilog in a scratch folder and proved it the same way. With
its scan flops, SLVT repair cells and tap cells (which are left out), each
level came out equivalent too.

To see that a fault is caught, we changed one AND2 of the slice's netlist to
an OR2 in a scratch copy. The check failed with exit code 1 and named a bit of
the SRAMs' write data as the first output that differs.

Early sign-off
--------------

``signoff run signoff/<level>.toml --early build/<level>/synth.v`` passed its
lock, sdc, constrained and exceptions checks on both partitions, which is the
best verdict that an early run gives (PARTIAL). Two things stood in the way:

- The SRAM models and the partitions' first timing views have one corner each
  and need a 10% derate each way in place of 5%, which the constraints now set.
- The top's run stops (ERROR) until its configuration declares the two
  partitions as macros. In a scratch copy with them declared, by name alone and
  again with their first views from placement, the top passed the same four
  checks.

At the top, 36 scan outputs have no driver yet. The constant outputs and unread
inputs that the structure check found on the first placements (scan ports,
address bits that 4-byte instructions leave at 0, retire fields for other
units, ``BIST_CTRL`` bits that do not exist) are allowed with their reasons in
each level's configuration, and that check passed on all three placements.

Open items
----------

- The top's inferred clock gates have their test enable tied low. The scan
  step must connect it to ``scan_en``, or the registers behind them get no
  clock in shift.
- Port budgets of the partitions rest on the split of cycle D (150 ps out,
  120 ps in) and, for fill and retire, on 45 ps for the top's port buffer
  rows. Flat timing after placement must confirm both.
- The prefill's scan chain count, and with it the top's scan ports, must be
  settled before the chains are stitched.
- The top is timed against guessed partition pins until the layout writes the
  partitions' timing views.
- The top's configuration needs the two partitions as macros before its early
  sign-off can run.
