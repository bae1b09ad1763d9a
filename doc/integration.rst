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
of the final layout of 12 ways (56 SRAMs), in a die of 420.61 x 264.33 um
with slices of 147.58 x 119.88 um and a prefill of 83.21 x 249.21 um, and
each is marked with the run that made it. Every level was built from
synthesis with the RTL, constraints and flow of commit d49165c
(``runs/fifth-pass.rst``). The partitions' whole sign-off runs are of
commit 7cd985b, and the top's, with the final bench, of b758890
(``runs/signoff-<level>.rst``).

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

The hand-off timing as read by these checks (``make handoff-check`` on the
final layouts, slack in ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``btb_top`` (func)
     - +6.4
     - +18.1
     - +30.1
     - +1.6
   * - ``btb_slice`` (func)
     - +25.2
     - +4.3
     - +66.0
     - +0.7
   * - ``btb_prefill`` (func)
     - +15.6
     - +6.2
     - +54.8
     - -0.3

The top's flow on the same layout reads +6.4 ps of setup at SS and +1.2 ps
of hold at FF, and its whole sign-off run +6.4 ps and +1.3 ps. The top's
setup margin lies on the path from ``rst_n`` to ``fill_ready``, which passes
no register, so the chip must keep ``rst_n`` and ``fill_ready`` within their
budgets at the north-east corner. Flat timing, with the partitions' netlists
and parasitics in place of their models, meets every mode on the same
layouts (``make check-flat-timing``: setup +6.4 ps at SS on the same path,
hold +0.6 ps at FF). The partitions' sign-off runs read setup +25.6 ps
(slice) and +15.4 ps (prefill) and hold +0.6 ps and +2.0 ps.

The hand-off constraints give each partition's mean clock arrival as a
number, where the sign-off takes it from a register at that arrival. For
the prefill at FF this puts the hold of the output ``pw_set[11]`` at
-0.3 ps in the hand-off timing, against +2.0 ps in the sign-off's. A chip
flow that times the prefill alone from its hand-off constraints will see
that 0.3 ps. Flat timing, which times the same path into the slices' own
registers, meets hold at FF (worst +0.6 ps over the block).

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
     - 0.17%
     - the slice's whole sign-off run at 7cd985b
   * - prefill, own grid
     - 0.28%
     - the prefill's whole sign-off run at 7cd985b
   * - top, own cells
     - 0.47% VDD, 0.51% VSS
     - the top's whole sign-off run at b758890, read by ``make
       check-ir-levels``
   * - sum at the worst level
     - 0.79%
     - ``make check-ir-levels``, against 2.5%

The sign-off's own ir check of the top reads 2.13% (VDD) and 2.07% (VSS) on
a slice's middle row, where it feeds the slice's whole current into the
middle of each supply pin shape; see Open at hand-off.

.. list-table::
   :header-rows: 1

   * - Operation
     - Power
     - Current at 0.70 V
     - Source
   * - func, at the workload test, whole block
     - 179.2 mW at TT (177.3 mW in the partitions and their SRAMs)
     - about 256 mA
     - the top's whole sign-off run at b758890
   * - func, at the workload test, partitions
     - 34.7 mW each slice, 38.4 mW the prefill
     - about 50 mA each slice, 55 mA the prefill
     - the partitions' whole sign-off runs at 7cd985b
   * - idle, both threads stalled, no fills or records
     - 11.29 mW at TT (4.07 mW standard cells, 7.22 mW SRAMs)
     - about 16 mA
     - the project's idle power check (``make check-idle-power``)
       (``runs/fifth-pass.rst``)

The sign-off reports no idle figure, so the idle current comes from the
project's own check. Its window is 3,000 cycles of the bench's idle test in
which the clock runs, both threads are stalled on full prediction queues,
and no fill or retire record arrives. Idle standard-cell power is then
13.0% of that at full load (31.31 mW, the bench's traffic window), against
the specification's 15%, and 11.3% with both threads stopped.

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
     - 417.4 ps
     - 323.5 ps
     - 271.1 ps
     - 19.1, 12.6, 8.6 ps
   * - ``btb_top``, ``aclk``
     - 412.5 ps
     - 323.4 ps
     - 274.6 ps
     - 4.3, 3.7, 3.5 ps
   * - ``btb_slice``, ``clk`` pin
     - 197.2 ps
     - 151.0 ps
     - 125.6 ps
     - 4.0, 2.8, 2.6 ps
   * - ``btb_prefill``, ``clk`` pin
     - 219.7 ps
     - 166.7 ps
     - 137.9 ps
     - 21.0, 17.4, 15.5 ps

Every figure is from the level's whole sign-off run
(``runs/signoff-<level>.rst``). The partitions' count from their own
``clk`` pins, the top's from its ``clk`` port, through ``u_aclk_gate`` for
``aclk``. The sign-off's clock skew over all registers is 24.3 ps in the
top, 8.1 ps in the slice and 32.1 ps in the prefill. The hand-off's own
measure on the final top, the mean of early and late arrivals at the top's
816 registers, gives 417.1 ps at SS, within 0.3 ps of the sign-off's. The
top's tree gives each partition's clock pin its own buffer, placed for the
partition's latency, and on the flat extracted design the slices' registers
sit 19.5 to 21.9 ps and the prefill's 10.5 ps after the top's own registers
at SS, and 23.9 to 25.6 ps and 2.1 ps after at FF (``make clock-trees``).
Flat timing meets with these offsets.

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
check-chains check-scan-shift`` on the final layout).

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
  PASS in their whole runs at 7cd985b; the top gives SIGNOFF OPEN at b758890, with
  every check passed but ir. Its ir check reads 2.13% on VDD and 2.07% on
  VSS on the middle row of ``u_slice1``, where it feeds the slice's whole
  current into the middle of each of its supply pin shapes. We hold this to
  be a fault of the check (``btb_top:ir``), and ``make check-ir-levels``
  stands in with the drops by level given under Power. The supply pins stay
  as listed there.
* The release runs: see the README, section Release.
* Five mutants survive the sign-off's draws (the whole runs above), with
  the bars met at every level (``runs/mutants.rst``), and each is proved
  equivalent. ``make check-bist-proofs`` covers a collar's BIST compare term
  without ``!bist_we``, since a write and a compare never reach a collar
  together, and a BIST address loaded in every cycle, since every
  partition's BIST address, background and polarity are the same in each
  cycle in which its ``bist_valid`` is 1. ``make check-queue-reset-proof``
  shows that the lost reset of the write queue's ``read_sent`` changes no
  port of the queue that the slice uses under any reset of two edges or
  more, and the interface's reset gives four. ``make
  check-queue-credit-proof`` shows the slot term of the queue's ``empty`` in
  the slice's BIST idle flag invisible at the top's ports: a line in a slot
  keeps the prefill's output buffer busy, so the prefill's own idle flag is
  low whenever the slot term matters, and the flags have no other reader on
  the flattened RTL. ``make check-records-proof`` shows that the prefill's
  guard on retire records, ``reset_n_q && !sweep_q``, never matters, since
  the top passes records only while ``core_ready`` is 1. The bench's idle
  run checks that no SRAM is accessed or clocked while every partition is
  idle.
* Every figure of a path into or out of an SRAM at SS or FF rests on the
  SRAM views derived from the kit's typical one, and is an estimate.
* The hand-off constraints read -0.3 ps of hold at FF on the prefill's
  ``pw_set[11]`` (see Hand-off views).

The other item, ``placed_slack_btb_prefill``, is slack at placement before
repair, and the routed prefill meets setup.
