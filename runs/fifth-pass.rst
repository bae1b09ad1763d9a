Fifth pass: port repairs, SRAM timing at SS, stalled idle
==========================================================

Four behaviours at the block's ports broke the interface specification,
the SRAM paths were timed at SS on the typical SRAM model with a 10%
derate, and idle power was measured with both threads stopped rather than
stalled. This pass repairs all six and builds every level again from
synthesis. The RTL, constraints and flow are those of d49165c, and the
final bench is that of b758890. Every stage ran with ``make gds-<level>``
and ``make timing-<level>`` on four threads a stage.

Readies while rst_n is low
--------------------------

Before: ``ftq_redir_ready`` was a register cleared by the edge that samples
``rst_n`` low, so it was 1 in the first cycle of the reset and took a
redirect. ``fill_ready`` was cleared by the prefill's own reset register,
two stages behind the pin, and took lines in the first three cycles.

Fix (1a18ff2): both readies, and the line's valid into the prefill, are
ANDed with ``rst_n`` as it arrives at the pin. The path from ``rst_n``
(360 ps budget) to ``fill_ready`` (450 ps) has 63.9 ps, so ``rst_n``,
``fill_ready`` and ``ftq_redir_ready`` moved to the north-east corner of
the die (d49165c). Routed, the path to ``fill_ready`` keeps 6.4 ps and the
one to ``ftq_redir_ready`` 38.0 ps at SS (``make timing-btb_top``)::

    PATH ports          6.4 ps  rst_n  -> fill_ready       depth  4  cells   53.4  wires    0.6
    PATH ports         38.0 ps  rst_n  -> ftq_redir_ready  depth  7  cells  102.8  wires    9.6

Offer kept over a redirect of the other thread
----------------------------------------------

Before: the next offer was chosen from the queues' fill state, which
counted a thread's returning result but not its redirect in the same
cycle. The redirected thread was then chosen, and the registered flush
dropped the offer for a cycle. In 40 redirects of a looping thread while
the other thread waited on the port, 10 withdrew the waiting offer.

Fix (1a18ff2): the choice leaves out every thread redirected, or stopped
by a BIST start, in the current cycle.

Readiness after the sweep under retire traffic
----------------------------------------------

Before: ``core_ready`` and ``ftq_redir_ready`` waited until every partition
was idle, and the prefill took and counted retire records from the end of
its own sweep, so records held it busy. Records in cycles 257 and 258
delayed ``ftq_redir_ready`` to cycle 278, records in every cycle from 240
to 639 to cycle 658, and records in 60% of cycles kept it low.

Fix (1a18ff2): retire records reach the prefill only while ``core_ready``
is 1, so none is counted before it and none can hold the partitions busy.

Merge buffer with four regions
------------------------------

Before: in the cycle in which the oldest entry was written to the
footprint table, that entry still counted as taken, so a record of its
region found no free entry with four regions active and was dropped (22 of
600 records in the bench's case).

Fix (b74ffd6): the entry written in that cycle frees its place at the same
edge, and a new record may take it.

SRAM timing at SS
-----------------

Before: the kit's SRAM models have a typical view only (218 ps from
``clk`` to ``rd_out``), which the constraints derated by 10%, so the read
was timed at 240 ps at SS. The kit's own LVT buffer is 1.36 to 1.52 times
slower at SS than at TT.

Fix (25aae8f, 3815e7a, c57348a):

- ``scripts/sram_views.py`` derives slow and fast views of the three SRAMs
  from the typical one, scaled by the largest SS/TT and smallest FF/TT
  ratios of the kit's ``BUFx2_ASAP7_75t_L`` and ``DFFHQNx1_ASAP7_75t_L``
  tables::

      sram views: SS delays x1.525 transitions x1.566, FF delays x0.697 transitions x0.709

- Synthesis, the flow, the project's timing checks and the sign-off read
  these views at SS and FF, and the SRAMs take the 5% derates of every
  cell. The read is timed at 218 x 1.525 x 1.05 = 349.1 ps at SS.
- Setup repair holds paths into and out of the SRAMs to the period less
  45 ps, by a maximum delay that is taken off again before every report.
  On the slice, the worst path out of an SRAM went from 40.8 ps without it
  to 84.7 ps with it, both in the flow's own report on extracted wires.

Every figure of an SRAM path at SS or FF rests on these derived views and
is an estimate. ``make check-sram-slack`` on the final databases::

    btb_slice: 12 SRAMs, worst in 155.0 ps, worst out 72.3 ps, 0 pins and endpoints under 45 ps
    btb_prefill: 8 SRAMs, worst in 162.0 ps, worst out 90.9 ps, 0 pins and endpoints under 45 ps
    flat: 56 SRAMs, worst in 155.0 ps, worst out 72.4 ps, 0 pins and endpoints under 45 ps

Idle power with both threads stalled
------------------------------------

Before: the idle window of the bench's ``idle`` run had both threads
stopped, with empty queues. The requirement names stalled threads.

Fix (f16fed9, eb24271): the ``idle`` run has a second window of 3,000
cycles in which both threads run into full queues with ``ftq_pred_ready``
00 and no fills or records, and ``make check-idle-power`` holds both
windows to 15% of full load::

    note  idle: standard cells 3.531 mW (sequential 1.667, combinational 0.220, clock 1.645), SRAMs 7.218 mW
    note  stall: standard cells 4.067 mW (sequential 2.046, combinational 0.219, clock 1.803), SRAMs 7.218 mW
    note  workload: standard cells 31.310 mW (sequential 18.177, combinational 3.963, clock 9.173), SRAMs 92.885 mW
    pass  idle standard-cell power with both threads stopped 11.3% of full load, at most 15%
    pass  idle standard-cell power with both threads stalled 13.0% of full load, at most 15%

Tests
-----

Each repair has a test in the bench that fails on the RTL of e750541 and
passes after the repair, in both simulators:

.. list-table::
   :header-rows: 1

   * - Defect
     - Run
     - Message on e750541
   * - readies in reset
     - ``resets``
     - ``readies in reset: ftq_redir_ready 1 and fill_ready 1 in cycle 1 of rst_n low``, and a redirect and lines taken
   * - offer withdrawn
     - ``redirects``
     - ``kept offer: the offer of thread 1 at 05bed00bc40 fell after a redirect of thread 0``, 10 of 30
   * - readiness under records
     - ``resets``
     - ``ftq_redir_ready in cycle 278, after cycle 270``, and 658 and 619 in the other patterns
   * - merge drops
     - ``refill``
     - ``merge buffer: of 600 records over four regions 578 merged and 22 dropped, expected all merged``

After the repair, ``fill_ready`` rises in cycle 259 and ``ftq_redir_ready``
in cycle 261 after ``rst_n`` rises, with no records, with records in cycles
257 and 258, in every cycle from 240 to 639, and in 60% of cycles. The
bench's check that the readies hold within a cycle now lets them move when
``rst_n`` moves, as the specification says, and the rules on readies in
reset and on kept offers are checked in every run, and so is a rule
that the port offers in every cycle in which a thread holds an untaken
prediction. Two survivors of the new mutant draws led to the last tests of
the ``redirects`` run and to ``make check-records-proof``
(runs/mutants.rst).

Routed results
--------------

From ``make check-routed-<level>``, the worst over the func, bist and shift
modes on the flow's own extraction after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Overflow
     - Router violations
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - btb_slice
     - 147.58 x 119.88
     - 64.0%
     - 0
     - 0
     - +25.5
     - +0.7
     - 18,439
     - 2.1%
   * - btb_prefill
     - 83.21 x 249.21
     - 65.2%
     - 0
     - 0
     - +15.4
     - +2.0
     - 39,033
     - 10.5%
   * - btb_top
     - 420.61 x 264.33
     -
     - 0
     - 0
     - +6.4
     - +1.2
     - 10,862
     - 13.3%

The top now meets setup at placement (+2.7 ps), and its row in
``signoff/pending`` is gone. The prefill places at -6.1 ps, on the output
``pw_set[25]`` before the tree, and routes at +15.4 ps.

Project checks
--------------

``make checks`` on these databases, every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - met in every mode: setup +6.4 ps at SS (func and bist, ``rst_n`` to
       ``fill_ready``), hold +0.6 ps at FF (func and shift), +3.5 ps (bist)
   * - SRAM slack
     - met as an estimate, worst 155.0 ps in and 72.3 ps out, no pin under 45 ps
   * - utilization
     - met, slice 64.0%, prefill 65.2%
   * - channels
     - met, 10.10 um
   * - SLVT
     - met, 5.7% of the block, top 13.3%, slice 2.1%, prefill 10.5%
   * - scan chains and shift
     - met, 45 chains, 549 flops at most, every chain shifts
   * - BIST on the routed netlists
     - met, 56 SRAMs over three runs in 30,098 cycles, every register
       compared whole
   * - four-state reset
     - met, 53 outputs
   * - idle power
     - met, 13.0% stalled and 11.3% stopped
   * - IR drop by level
     - met, 0.79% at the worst level sum
   * - partitions' models in corner order
     - met, TT/SS 0.74 to 0.79 (slice) and 0.72 to 0.80 (prefill)
   * - proofs
     - BIST command lines, the write queue's reset and credits, and the
       records guard, each proved, each bad case disproved

The clock trees put the slices' registers 19.5 to 21.9 ps and the
prefill's 10.5 ps after the top's own at SS, and 23.9 to 25.6 ps and
2.1 ps at FF (``make clock-trees``). The top's balancing aims at 8 ps on the
flow's estimate of each partition's latency, and the extracted flat design
shows the slices later than that estimate. Flat timing meets with these
offsets, but the plan's aim of every partition at the top's mean is not
reached.

Sign-off runs
-------------

Whole runs with ``--record``, each into ``build/signoff_full/<level>``: the
partitions side by side at 7cd985b, and the top at b758890 with the final
bench. The bench's changes between the two added tests of the top's
prediction port, which the partitions' release runs at b758890 ran too.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Power
     - Record
   * - btb_slice
     - SIGNOFF PASS, 27 passed
     - +25.6, +0.6
     - 34.7 mW
     - runs/signoff-btb_slice.rst
   * - btb_prefill
     - SIGNOFF PASS, 27 passed
     - +15.4, +2.0
     - 38.4 mW
     - runs/signoff-btb_prefill.rst
   * - btb_top
     - SIGNOFF OPEN, 28 passed, ir open (``btb_top:ir``, a fault of the
       check)
     - +6.4, +1.3
     - 179.2 mW
     - runs/signoff-btb_top.rst

The release runs (``--release``, into ``build/signoff_release/<level>``)
are recorded with each level.

Not run or not met
------------------

- The top's ir check stays open as a fault of the check (``btb_top:ir``,
  runs/ir-top.rst).
- The DRC deck ran on the windows that the whole runs and the extra draws
  reached (runs/drc-windows.rst), not on the others.
- ``make signoff`` from a clean checkout was not repeated for these
  layouts. The levels were built in the working checkout, and CI rebuilds
  each from a clean one through the ECO stage.
- The hand-off constraints read -0.3 ps of hold at FF on the prefill's
  ``pw_set[11]``, against +2.0 ps in the sign-off (integration notes, Hand-off
  views).
