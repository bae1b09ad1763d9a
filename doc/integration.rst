Corer-BTB integration notes
===========================

Corer-BTB is delivered as one hard block, ``btb_top``, that holds four copies
of the slice partition (``u_slice0`` to ``u_slice3``), the prefill partition
(``u_prefill``) and the top's own logic. The block runs on one clock, ``clk``,
at 1.11 GHz (900.9 ps at SS, 0.63 V, 100 C), with the AXI4-Lite registers on
``aclk``, which the block gates from ``clk`` itself. Its ports and behaviour
are specified in the interface specification, and the positions of its signal
pins are listed in the pin-order document.

These notes cover what the chip needs around the block: supplies, clocks,
resets, test, port budgets and layers. Figures that depend on the layout are
of the final layout of 12 ways (56 SRAMs), in a die of 421.25 x 264.33 um
with slices of 147.80 x 119.88 um and a prefill of 83.43 x 249.21 um, and
each is marked with the run that made it. The slice's layout is of commit
cae7dd7, the prefill's of 51fdf35 and the top's of 22ef3cd, each built from
synthesis (``runs/fourth-pass.rst``), and every level's whole sign-off run
is of commit 22ef3cd (``runs/signoff-<level>.rst``).

Hand-off views
--------------

``make handoff`` writes the views from the finished databases of every level
into ``build/handoff/<level>/``, and ``build/handoff/register_map.json``. The
levels are ``btb_top``, ``btb_slice`` and ``btb_prefill``. The partitions'
views are delivered for reuse and for checking the top. The chip needs only
the top's.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - layout. The top's already holds the partitions' layouts. The SRAMs are
       empty cells, since the kit has no layout for them.
   * - ``<level>.lef``
     - abstract, with pins, supplies and every used layer blocked over the
       outline
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at each corner, with the arcs of every port that reaches
       logic
   * - ``<level>.v``
     - final netlist. The top's instantiates the partitions by name.
   * - ``<level>_SS.spef``, ``_FF.spef``
     - extracted parasitics. The kit has one set of extraction rules, so both
       files hold the same values.
   * - ``<level>.<mode>_<corner>.sdc``
     - constraints for modes ``func``, ``bist`` and ``shift`` at SS and FF
   * - ``register_map.json``
     - registers, fields, reset values and the 56 fail bits with their SRAM
       instances, written from the RTL

The constraint files are self-contained. Each holds the clocks, case
analysis, drivers, loads, derates and port budgets of its mode, and sources
no other file. In the project's own constraints the port budgets count from
the mean clock arrival at the block's registers, which depends on the layout.
For the hand-off the timer measures that arrival on the final database at each
corner, and the budgets are written as plain delays against the clock source.
Maximum delays use the mean of the registers' late arrivals and minimum
delays the mean of their early arrivals. Each file's first lines give the
arrivals it used. For ``aclk`` the delays count from the clock's source pin
(``u_aclk_gate.u_icg/GCLK``), since the timer adds that pin's latency to every
port delay on a generated clock.

The timing models are written from the ``func`` constraints with the port
drivers removed, as the partitions' models of the flow are, and with
``scan_en`` and ``scan_mode`` left free, so that they keep the arcs of every
mode. When the top is timed with the partitions' models, the timer warns that
the constant ``scan_en`` (and in ``bist`` the constant ``bist_sel``) reaches a
model whose inside it cannot see. The warning is expected.

Checks
~~~~~~

``make handoff-check`` reads every view back into a fresh session, and
``make handoff-check-cases`` shows that each check fails on a broken view in
``tests/cases/``. Both can run in CI once the levels are built, and the cases
need no layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Passes when
   * - ``handoff-check-views-<level>-<corner>``
     - the LEF and the Liberty link in the timer with a netlist that places
       the level once, their pins are the same as the ports of the level's
       netlist, and every port that reaches a register, a checked pin or an
       output in the netlist has a timing arc
   * - ``handoff-check-sdc-<level>-<mode>_<corner>``
     - the constraint file sources nothing, reads alone with the hand-off
       netlist, models and parasitics, ``check_setup`` reports nothing, and
       setup and hold slack are reported
   * - ``handoff-check-gds-<level>``
     - the GDS has the level's cell, its outline is the DEF's die to 1 nm, and
       it places every master as often as the DEF does
   * - ``handoff-check-corners-<level>``
     - the TT model is faster than the SS one, and the FF model than the TT
       one, on every delay arc (a model written with several corners loaded
       keeps the slow delays at FF and hides hold misses)
   * - ``handoff-check-registers``
     - the specification's register table matches the RTL, and the
       partitions' netlists hold exactly the SRAM macros that the fail bits
       name

On the final layout every check passes at every level, and
``handoff-check-registers`` finds 12 registers and 56 fail bits, each naming
an SRAM of the partitions' netlists.

The hand-off timing as read by these checks (``make handoff-check`` at
commit 22ef3cd on the final layouts, slack in ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``btb_top`` (func)
     - +31.2
     - +23.6
     - +176.0
     - +4.4
   * - ``btb_slice`` (func)
     - +21.9
     - +5.8
     - +65.5
     - +2.4
   * - ``btb_prefill`` (func)
     - +12.2
     - +2.2
     - +51.7
     - +1.8

The top's flow on the same layout reads +30.6 ps of setup at SS and +4.4 ps
of hold at FF, and its whole sign-off run +30.7 ps and +4.4 ps, so the
hand-off files time the top as the flow and the sign-off do to within
0.6 ps. The top's setup margin lies on the retire inputs (``ret_type[4]``
into ``u_prefill``), so the retire unit must keep within the south edge's
budget. Flat timing, with the partitions' netlists and parasitics in place
of their models, meets every mode on the same layouts (``make
check-flat-timing``: setup +24.2 ps at SS on the same input, hold +2.4 ps at
FF). The partitions' sign-off runs read setup +20.9 ps (slice) and
+11.2 ps (prefill) and hold +2.4 ps and +0.9 ps. The partitions' figures
count the budgets from the mean arrival and not from the flow's reference
register, so they differ from the flow's own by a few picoseconds.

Power
-----

The block has one supply, VDD, and its ground, VSS. Both are pins on M9 only,
39 vertical stripes each, 1.6 um wide, over the full die height, at a pitch
of 10.8 um. The chip's grid must reach every stripe from above, since the
block takes its current from M9 alone.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Stripes
     - Centres (final layout)
   * - VDD
     - M9
     - 39
     - x = 5.68 + 10.8 k um, k 0 to 38
   * - VSS
     - M9
     - 39
     - x = 3.08 + 10.8 k um, k 0 to 38

We assume a static drop of 2.5% of the supply on each rail inside the
block's pins at most: 1.5% in the top's grid and 1.0% in each partition. The
chip's grid must hold its own drop to the block's M9 pins apart from that.
The drops measured by level (``runs/ir-top.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Drop
     - Run
   * - slice, own grid
     - 0.17% VDD, 0.19% VSS
     - the slice's whole sign-off run at 22ef3cd (layout of cae7dd7)
   * - prefill, own grid
     - 0.26% VDD, 0.25% VSS
     - the prefill's whole sign-off run at 22ef3cd (layout of 51fdf35)
   * - top, own cells
     - 0.42% VDD, 0.43% VSS
     - the top's whole sign-off run at 22ef3cd, read by ``make
       check-ir-levels``
   * - sum at the worst level
     - 0.69%
     - ``make check-ir-levels``, against 2.5%

The sign-off's own ir check of the top reads 2.14% (VDD) and 2.07% (VSS) on
a slice's middle row, where it feeds the slice's whole current into the
middle of each supply pin shape; see Open at hand-off.

.. list-table::
   :header-rows: 1

   * - Operation
     - Power
     - Current at 0.70 V
     - Source
   * - func, at the workload test, whole block
     - 179.6 mW at TT (177.6 mW in the partitions and their SRAMs)
     - about 257 mA
     - the top's whole sign-off run at 22ef3cd
   * - func, at the workload test, partitions
     - 34.7 mW each slice, 38.7 mW the prefill
     - about 50 mA each slice, 55 mA the prefill
     - the partitions' whole sign-off runs at 22ef3cd
   * - idle, clock running and no requests
     - 11.07 mW at TT (3.86 mW standard cells, 7.22 mW SRAMs)
     - about 16 mA
     - the project's idle power check (``make check-idle-power``) at
       22ef3cd (``runs/timing-idle-power.rst``)

The sign-off reports no idle figure, so the idle current comes from the
project's own check. Its window is the 3,000 cycles of the bench's idle test,
in which the clock runs, both threads are stopped and no fill or retire
record arrives. Idle standard-cell power is 12.1% of that at full load
(31.85 mW, the bench's traffic window), against the specification's 15%.
The SRAMs are the largest share of the func power (32.0 mW of each slice's
and 28.9 mW of the prefill's).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port
     - 900.9 ps
     - func, bist
   * - ``clk``
     - port
     - 10 ns (scan shift at 100 MHz)
     - shift
   * - ``aclk``
     - ``clk`` gated by ``u_aclk_gate``, enabled by the ``aclk_en`` port
     - 1,801.8 ps (every ``clk`` pulse in shift)
     - all

``aclk_en`` must be high in every other ``clk`` cycle, in the cycle that ends
with an ``aclk`` rising edge. It drives the enable of the block's clock gate
with no register, so it is timed as an input on ``clk`` with the west edge's
budget. The AXI4-Lite master must be clocked by the same rule, so that both
ends see ``aclk`` rise on the same ``clk`` edge. Paths between ``clk`` and
``aclk`` are single-cycle paths of one ``clk`` period. With ``scan_en`` high
the gate is open and ``aclk`` follows every ``clk`` pulse.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the mean clock arrival at the registers from the
``clk`` port, as the sign-off measures it. The port budgets count from it, so
the chip's clock tree should reach the block's ``clk`` pin early by this much
against the registers of the fetch unit, the cache and the retire logic.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - SS
     - TT
     - FF
     - Skew at the port registers (SS, TT, FF)
   * - ``btb_top``, ``clk``
     - 379.3 ps
     - 293.3 ps
     - 246.1 ps
     - 7.9, 8.8, 9.2 ps
   * - ``btb_top``, ``aclk``
     - 371.7 ps
     - 290.9 ps
     - 246.5 ps
     - 7.9, 8.3, 8.4 ps
   * - ``btb_slice``, ``clk`` pin
     - 192.1 ps
     - 146.8 ps
     - 121.6 ps
     - 3.6, 4.9, 6.0 ps
   * - ``btb_prefill``, ``clk`` pin
     - 228.4 ps
     - 174.0 ps
     - 144.1 ps
     - 17.7, 19.4, 20.1 ps

Every figure is from the level's whole sign-off run at 22ef3cd
(``runs/signoff-<level>.rst``). The partitions' count from their own
``clk`` pins, the top's from its ``clk`` port, through ``u_aclk_gate`` for
``aclk``. The sign-off's clock skew over all registers is 16.6 ps in the
top, 10.3 ps in the slice and 35.1 ps in the prefill. The hand-off's own
measure on the final top, the mean of early and late arrivals at the top's
816 registers, gives 379.0 ps at SS, within 0.3 ps of the sign-off's. Each
partition's registers, reached through the top's tree and their own, sit
within 14 ps of the top's own registers at SS and FF (``make clock-trees``,
``runs/timing-clock-trees.rst``): the top's tree gives each partition's
clock pin its own buffer, placed for the partition's latency.

Resets
------

Both resets are synchronous and active low, and each can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - clears the core (threads, queues, partition pipelines, BIST
       controller, fail bits and counters), and each partition then writes
       zeros to its SRAMs. The redirect and fill ports are not ready from the
       first cycle of the reset to the end of the sweep. The AXI4-Lite
       interface keeps working.
   * - ``ctl_aresetn``
     - ``aclk``
     - 2 ``aclk`` cycles (4 ``clk`` cycles)
     - clears the AXI4-Lite channels and loses a transfer in progress. The
       core runs on, and a BIST run in progress completes.

``rst_n`` must be synchronous to ``clk`` at the block's pin. The block
registers it at its port and again at each partition. It also reaches the
``ftq_redir_ready`` and ``fill_ready`` pins through logic alone, so that both
readies fall in the same cycle as ``rst_n``, and the fetch unit and the cache
see no ready while the reset is low. What each domain sees while the other is in reset is given in the
specification, section "Clocks and resets".

Scan
----

The block has 45 scan chains, with ``scan_in[44:0]`` and ``scan_out[44:0]`` on
the west edge. Chains 0 and 1 are the top's, slice s has chains 2 + 7s to
8 + 7s, and chains 30 to 44 are the prefill's. Chains 30 to 44 each end in one
flop of the top before the port, and the slices' chains go straight to the
ports. The longest chain holds 549 flops (chains 36 to 39, in the prefill) on
the final layout, against a limit of 800, and every chain shifts in
simulation of the routed netlists (the project's scan checks, ``make
check-chains check-scan-shift``, at commit 22ef3cd on the final layout).

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Function
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``scan_mode``
     - 1
     - 1
     - 0

``scan_en`` selects the scan inputs of every flop and opens every clock gate,
the ``aclk`` gate included. It is buffered as a tree inside the block, and
shifts at 100 MHz with a budget of 3 ns on every port. ``scan_mode`` is held
by the constraints of every mode, but no logic reads it yet: in the finished
netlists it reaches the partitions' pins and stops there, so it has no
timing arc in the models.

BIST
----

The block tests its SRAMs itself, with seven data backgrounds and March C-, in
at most 9,900 ``clk`` cycles (9,746 in the bench run ``bist``). A run is
started, polled and read through the AXI4-Lite registers. The specification
gives the registers, the 56 fail bits with the SRAM instance that each bit
names, and the procedure, in section "Registers". The same map is in
``build/handoff/register_map.json`` for test programs. A run leaves every SRAM
empty, and both threads stay stopped until the fetch unit redirects them.

Port budgets
------------

A budget is the time that the logic outside the block takes, counted from
the mean clock arrival at the block's registers. An input must arrive within
its budget after that edge, and the block leaves an output's budget to the
outside before the next edge. For hold, every input may change at the mean
clock edge and every output is needed until that edge (budget 0). The
figures are the specification's, from ``signoff/btb_top.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input budget
     - Output budget
   * - ``ftq_``
     - north, ``ftq_redir_ready`` at the east end
     - ``clk``
     - 360 ps
     - 360 ps
   * - ``fill_``
     - east, ``fill_ready`` at the north end
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``rst_n``
     - east, at the north end
     - ``clk``
     - 360 ps
     - (input only)
   * - ``ret_``
     - south
     - ``clk``
     - 495 ps
     - (inputs only)
   * - ``ctl_``
     - west
     - ``aclk``
     - 810 ps
     - 810 ps
   * - ``aclk_en``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - west
     - ``clk``
     - 360 ps
     - 360 ps
   * - every port, shift
     - 
     - ``clk``, ``aclk``
     - 3,000 ps
     - 3,000 ps

The path from the ``rst_n`` pin to the ``ftq_redir_ready`` and ``fill_ready``
pins passes no register. It is timed with the budgets of both ends, 360 ps at
``rst_n`` and 360 ps or 450 ps at the ready, like any other port path.

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
5 fF. The clock uncertainty is 27 ps for setup and 8 ps for hold. Cell and net
delays are derated by 5% early and late, the SRAMs included, and the
partitions' models, which have a single corner, by 10%. The kit models the
SRAMs at the typical corner alone, and their SS and FF views are derived from
it by the kit's own corner ratios, so every figure of a path into or out of an
SRAM at SS or FF is an estimate.

Some input pins reach no logic and have no arc in the top's model (151 pins
on the final layout, from ``make handoff-check``):

* ``ret_tid`` and ``ret_target``, which the block does not read;
* ``ctl_wdata[31:1]`` and ``ctl_wstrb[3:1]``, since only bit 0 of
  ``BIST_CTRL`` is written;
* bits 1:0 of ``ctl_awaddr``, ``ctl_araddr`` and of each retire address, and
  bits 5:0 of ``fill_addr``;
* bit 21 of each instruction slot of ``fill_data``, which no exit decode
  needs;
* ``scan_mode``.

Layers
------

The top routes signals on M2 to M7 and its clock on M4 to M7. Its pins are on
M3 at the north and south edges and on M4 at the east and west edges. The
slices route on M2 to M5 and the prefill on M2 to M6. The power grid uses
M5 to M9, and M8 and M9 carry power only. The abstract blocks every layer up
to M9 over the whole outline, so the chip can route no signal over the block.
Wires of the chip should reach the pins from outside the outline on the pin's
own layer.

Open at hand-off
----------------

The open items stand in ``signoff/pending``. Those that matter to the chip:

* The block is not signed off. The slice and the prefill each give SIGNOFF
  PASS in their whole runs at 22ef3cd; the top gives SIGNOFF OPEN, with
  every check passed but ir. Its ir check reads 2.14% on VDD and 2.07% on
  VSS on the middle row of ``u_slice1``, where it feeds the slice's whole
  current into the middle of each of its supply pin shapes. We hold this to be a fault of the check (``btb_top:ir``), and
  ``make check-ir-levels`` stands in with the drops by level given under
  Power. The supply pins stay as listed there.
* The release runs: see the README, section Release.
* Four mutants survive the sign-off's draws (whole runs at 8de12f6), with
  the bars met at every level (``runs/mutants.rst``). Two are proved
  equivalent by ``make check-bist-proofs``: a collar's BIST compare term
  without ``!bist_we``, since a write and a compare never reach a collar
  together, and a BIST address loaded in every cycle, since every partition's
  BIST address, background and polarity are the same in each cycle in which
  its ``bist_valid`` is 1. A third, the lost reset of the write queue's
  ``read_sent``, is proved by ``make check-queue-reset-proof`` to change no
  port of the queue that the slice uses under any reset of two edges or
  more; the interface's reset gives four. The fourth, the slot term of the
  queue's ``empty`` in the slice's BIST idle flag, is shown invisible at the
  top's ports by ``make check-queue-credit-proof``: a line in a slot keeps
  the prefill's output buffer busy, so the prefill's own idle flag is low
  whenever the slot term matters, and the same check shows on the flattened
  RTL that the flags have no other reader. The bench's idle run checks that no SRAM is
  accessed or clocked while every partition is idle.

The two other items, ``placed_slack_btb_prefill`` and
``placed_slack_btb_top``, are slack at placement before repair, and the
routed levels meet setup.
