Slice placement
===============

The slice is placed from the netlist of ``make synth-btb_slice`` at RTL commit
fed2f1a (``WAYS`` = 16, the lookup and the write queue pre-selecting each
group of four ways in its own channel), with the constraints of
``constraints/btb_slice.func.sdc``, by::

    make place-btb_slice congestion-btb_slice picture-btb_slice

on four threads. The stages took 2 s (floorplan), 1 s (power grid), 1 s (scan
flop swap), 45 to 67 s (placement and repair) and 24 to 27 s (trial global
route).
Timing is at SS with the scan flops in place, the clock gates of the RTL, 5%
derates and the 27 ps setup uncertainty, on ideal clocks and estimated wires.

.. image:: placement-btb_slice.png

Floorplan
---------

With 16 ways the macro row has eight columns of two ``fakeram_256x64``, in four
facing pairs (MY, then R0) around 22 um channels, so the width is fixed by the
macros: 4 x (2 x 16.72 + 22) + 2 x 1.08 = 223.9 um. The height then follows
from the area at 62%: 2,736 um2 of cells (flops counted as their scan twins)
and 11,236 um2 of macros give 111.8 um. The rows under the macro row and
its halo are about 25 um high, against the 44 um that the plan drew for 12 ways and a
larger cell estimate.

All 303 pins are on M3 in the west half of the south edge. The supply pins are
the M5 straps, which cross the macros' M4 rails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 223.94 x 111.78 um
   * - utilization (cells, taps and macros over the core)
     - 64.0%
   * - placed cells (no taps, endcaps, fill or decap)
     - 29,309 (4,231 um2), 4,046 of them scan flops
   * - taps and endcaps
     - 3,082 (90 um2)
   * - SLVT
     - 2,870 cells, 9.8%
   * - setup WNS / TNS, func
     - +52.5 ps / 0
   * - worst path into an SRAM / out of one
     - +149.4 ps / +85.2 ps
   * - global route overflow
     - 57,733 (38% of the die above capacity)

Worst paths, as the placement log lists them (slack, start, end, logic depth,
cell and wire delay in ps)::

    PATH ports         52.5 ps  pw_entry[18] -> pw_entry_q[18]$_DFF_P_/D  depth  1  cells   24.9  wires    5.5
    PATH ports         53.0 ps  u_lookup.rsp_start[15]$_DFFE_PP_/QN -> rsp_start[15]  depth  3  cells   50.3  wires    0.1
    PATH registers     70.1 ps  u_lookup.read_addr[28]$_DFFE_PP_/QN -> g_group[3].u_group.candidate_exit[2]$_DFFE_PP_/D  depth 20  cells  679.7  wires   50.4
    PATH registers     73.0 ps  u_lookup.read_addr[28]$_DFFE_PP_/QN -> g_group[3].u_group.candidate_target[14]$_DFFE_PP_/D  depth 20  cells  678.1  wires   49.2

Timing is met with margin. The port paths are bound by the 120 ps and 150 ps
port budgets, and the tightest internal path is the group pre-select, from
the lookup address through the tag compare to a group's candidate (20 levels,
50 ps of wire to the far group). Every SRAM path keeps more than 45 ps.

Congestion in the macro channels
--------------------------------

The trial global route fails. The overflow is horizontal on M2 and M4 in the
logic band and vertical on M5 over the lower macros, centred on the two middle
channels (x = 84 to 140 um), where the lookup select and the write queue sit.

.. image:: congestion-btb_slice.png

We counted the nets whose pins span each vertical cut. At x = 111 um, where
two macro columns stand back to back and only the band is open, 1,447 nets
crossed with the first netlist, while the band offered about 1,300 horizontal
tracks on M2 and M4, and about 1,000 after the router's 25% reserve. R8
counted 1,390 wires at 12 ways; at 16 ways the read data, the write data and
the per-way candidates of every way converged on one select and one queue.
The RTL then moved the compare and a four-way pre-select into each group's
channel (609104a, fed2f1a), which brought that cut to 1,175 nets, still over
what the band carries.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Overflow
     - Setup WNS
   * - first netlist: band of 28 um, placement density 0.62
     - 63.9%
     - 74,386
     - +54.9 ps
   * - band of 44 um (the plan's)
     - 55.6%
     - 67,531
     - +47.2 ps
   * - band of 60 um
     - 49.5%
     - 44,395
     - +44.5 ps
   * - placement density 0.40
     - 64.4%
     - 104,965
     - +22.8 ps
   * - channels capped at 30% density during global placement
     - 64.2%
     - 104,141
     - +37.2 ps
   * - 10 um routing gap between the middle pairs (band 23 um)
     - 63.9%
     - 94,912
     - +22.9 ps
   * - RTL with a pre-select in each channel (kept)
     - 64.0%
     - 57,733
     - +52.5 ps
   * - the same RTL, band of 44 um
     - 53.8%
     - 44,174
     - +54.6 ps

The first six rows are of the first netlist, the last two of fed2f1a. A taller band helps little and
costs the utilization target. Spreading cells into the outer channels
lengthens the same wires and makes it worse. A gap for routes across the
heaviest cut makes the slice wider and, at the same utilization, its band
lower. A router reserve of 10% in place of 25% still left 45,993. None of these
flow changes was kept. The pre-select in the RTL took a fifth off, and R8
stays open. The remaining overflow still centres on the two middle channels,
where the four groups, the final select, the write queue and the pins meet.
With the plan's 44 um band as well, the worst place is at the pins of the
upper macros in the second channel, and 44,174 tracks are still missing.
It needs fewer wires across the middle of the band, or a signal layer above
M5 in the slice, which the plan gives to the top.

Other checks and gaps
---------------------

- Detailed routing, the clock tree and hold were not run.
- The scan chains are not stitched. Each flop's SI is tied to its own QN and
  SE to ``scan_en``. The floorplan check finds 4,046 scan flops, which fit the
  slice's seven chains of at most 750.
- ``signoff run signoff/btb_slice.toml --early build/btb_slice/place.def`` gave
  SIGNOFF PARTIAL with lock, placement (taps, over all 32,123 cells),
  exceptions, constrained and sdc passed, on the first netlist.
