Corer-BTB integration notes
===========================

Corer-BTB is delivered as one hard block, ``btb_top``, that holds four copies
of the slice partition (``u_slice0`` to ``u_slice3``), the prefill partition
(``u_prefill``) and the top's own logic. The block runs on one clock, ``clk``,
at 1.11 GHz (900.9 ps at SS, 0.63 V, 100 C), with the AXI4-Lite registers on
``aclk``, which the block gates from ``clk`` itself. Its ports and behaviour
are specified in ``doc/interface.rst``, and the positions of its signal pins
are listed in ``doc/pin-order.rst``.

These notes cover what the chip needs around the block: supplies, clocks,
resets, test, port budgets and layers. Figures that depend on the layout are
marked with the run that made them. At the time of writing the only finished
layout is the earlier one of 16 ways (72 SRAMs, commit bfd1561, the second
pass in ``runs/second-pass.rst``). Every figure marked *16-way layout* is
replaced from the final layout of 12 ways (56 SRAMs, 1.6:1 outline), as
listed at the end.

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
   * - ``handoff-check-registers``
     - the specification's register table matches the RTL, and the
       partitions' netlists hold exactly the SRAM macros that the fail bits
       name

On the 16-way layout every check passes except ``handoff-check-registers``,
which must fail there: each slice netlist holds 16 SRAMs, and ways 12 to 15
have no fail bit in the 12-way RTL.

The hand-off timing as read by these checks (``make handoff-check`` with the
scripts of commit 6630a39 on the 16-way layout of commit bfd1561, slack in
ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``btb_top`` (func)
     - +16.7
     - +22.3
     - +70.6
     - +3.1
   * - ``btb_slice`` (func)
     - +16.9
     - +3.3
     - +61.3
     - +0.3
   * - ``btb_prefill`` (func)
     - +20.6
     - +11.8
     - +66.4
     - +2.2

The top's sign-off run on the same layout read setup +16.3 ps and hold
+1.5 ps (``runs/signoff-btb_top.rst``), so the hand-off files time the block
as the sign-off does to within 2 ps. The partitions' figures count the
budgets from the mean arrival and not from the flow's reference register, so
they differ from the flow's own by a few picoseconds.

Power
-----

The block has one supply, VDD, and its ground, VSS. Both are pins on M9 only,
27 vertical stripes each, 1.6 um wide, over the full die height, at a pitch
of 21.6 um. The chip's grid must reach every stripe from above, since the
block takes its current from M9 alone.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Stripes
     - Centres (16-way layout)
   * - VDD
     - M9
     - 27
     - x = 5.68 + 21.6 k um, k 0 to 26
   * - VSS
     - M9
     - 27
     - x = 3.08 + 21.6 k um, k 0 to 26

We assume a static drop of 2.5% of the supply on each rail inside the
block's pins at most: 1.5% in the top's grid and 1.0% in each partition. The
chip's grid must hold its own drop to the block's M9 pins apart from that.

.. list-table::
   :header-rows: 1

   * - Operation
     - Power
     - Current at 0.70 V
     - Source
   * - func, at the workload test
     - 231.1 mW at TT
     - about 330 mA
     - the top's sign-off run, commit bfd1561 (16-way layout)
   * - idle, clock running and no requests
     - 14.8 mW at TT
     - about 21 mA
     - the project's idle power check on the same finished netlists
       (``make check-idle-power``), 16-way layout

The sign-off reports no idle figure, so the idle current comes from the
project's own check. Its window is the 3,000 cycles of the bench's idle test,
in which the clock runs, both threads are stopped and no fill or retire
record arrives. Of the func
power, 228.4 mW lies in the partitions (47.3 mW each slice and 39.2 mW the
prefill, each at its own sign-off run). The SRAMs are the largest share.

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
     - 463.2 ps
     - 361.7 ps
     - 305.8 ps
     - 7.3, 8.7, 10.4 ps
   * - ``btb_top``, ``aclk``
     - 460.2 ps
     - 362.3 ps
     - 308.5 ps
     - 3.5, 2.2, 3.0 ps
   * - ``btb_slice``, ``clk`` pin
     - 262.9 ps
     - 202.0 ps
     - 168.1 ps
     - 13.1 ps (worst)
   * - ``btb_prefill``, ``clk`` pin
     - 189.8 ps
     - 143.1 ps
     - 118.1 ps
     - 6.7 ps (worst)

The figures are from the sign-off runs of the 16-way layout (commit bfd1561):
``runs/signoff-btb_top.rst``, the slice's second whole run in
``runs/signoff-btb_slice.rst`` and the prefill's passing run in
``runs/signoff-btb_prefill.rst``. The sign-off's clock skew over all
registers is 12.4 ps at the top, 23.1 ps in the slice and 10.9 ps in the
prefill. The partitions' figures count from their own ``clk`` pins.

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
       zeros to its SRAMs. ``STATUS.core_ready`` rises at most 270 ``clk``
       cycles after ``rst_n`` rises. The AXI4-Lite interface keeps working.
   * - ``ctl_aresetn``
     - ``aclk``
     - 2 ``aclk`` cycles (4 ``clk`` cycles)
     - clears the AXI4-Lite channels and loses a transfer in progress. The
       core runs on, and a BIST run in progress completes.

``rst_n`` must be synchronous to ``clk`` at the block's pin, where it is timed
as an input with the west edge's budget. The block registers it at its port
and again at each partition.
What each domain sees while the other is in reset is given in the
specification, section "Clocks and resets".

Scan
----

The block has 45 scan chains, with ``scan_in[44:0]`` and ``scan_out[44:0]`` on
the west edge. Chains 0 and 1 are the top's, slice s has chains 2 + 7s to
8 + 7s, and chains 30 to 44 are the prefill's. Each partition's chain is closed
by one flop of the top before its port. The longest chain holds 548 flops on
the 16-way layout, against a limit of 800, and every chain shifts in
simulation of the routed netlists (``runs/second-pass.rst``).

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
     - north
     - ``clk``
     - 360 ps
     - 360 ps
   * - ``fill_``
     - east
     - ``clk``
     - 450 ps
     - 450 ps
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
   * - ``rst_n``, ``aclk_en``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
     - west
     - ``clk``
     - 360 ps
     - 360 ps
   * - every port, shift
     - 
     - ``clk``, ``aclk``
     - 3,000 ps
     - 3,000 ps

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
5 fF. The clock uncertainty is 27 ps for setup and 8 ps for hold. Cell and net
delays are derated by 5% early and late, and the partitions' models and the
SRAMs, which have a single corner or only a typical view, by 10%.

Some input pins reach no logic and have no arc in the top's model (151 pins
on the 16-way layout):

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

* The top's static IR drop is 2.16% on VDD and 2.30% on VSS against its
  1.5% share, worst inside the slices (16-way layout). The grid over the
  slices and the number of M9 stripes must grow, so the supply pins may
  change.
* The block is built from 72 SRAMs at 16 ways, with a 2.06:1 outline of
  569.43 x 276.75 um, against 56 SRAMs and 1.6:1 (about 431 x 269 um). Every
  layout figure here and every pin position changes with the final layout.
* Hold at FF misses by 2.9 ps inside the slice at the SRAMs' write data (the
  sign-off's extraction), and the flow's extraction reads small misses at
  ports of the slice (-5.0 ps hold), the prefill (-2.1 ps setup) and the top
  (-5.2 ps setup). None of them is at a top port that the chip drives.
* Flat timing of the routed levels misses hold in shift by 166.1 ps at FF on
  scan segments from ``aclk`` to ``clk`` registers, where the flow's timer
  meets it. The cause is not found.
* The top's own cells are 34.8% SLVT against 28%, which adds leakage.
* The slice is at 56.2% utilization, under its band, and the placed cells
  are about half the planned number.
* The top's whole sign-off run found no passing run of each partition at the
  levels check, so the block is not signed off.

Rebuilt on the final layout
---------------------------

Once the 12-way levels are finished, we run, from the final databases:

* ``make handoff`` and ``make handoff-check``, where
  ``handoff-check-registers`` must then pass;
* ``make pin-order LAYOUT_COMMIT=<commit>`` for ``doc/pin-order.rst``;
* the figures of this note marked *16-way layout* or commit bfd1561: the
  hand-off slack, the supply stripes, the currents, the insertion delays and
  skews, the longest scan chain, the unused pin count and the open items.
