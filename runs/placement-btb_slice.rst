Slice placement
===============

The slice is placed from the netlist of ``make synth-btb_slice`` (``WAYS`` =
16) with the constraints of ``constraints/btb_slice.func.sdc``, by::

    make place-btb_slice congestion-btb_slice picture-btb_slice

on four threads. The stages took 2 s (floorplan), 1 s (power grid), 1 s (scan
flop swap), 45 to 52 s (placement and repair) and 24 s (trial global route).
Timing is at SS with the scan flops in place, the clock gates of the RTL, 5%
derates and the 27 ps setup uncertainty, on ideal clocks and estimated wires.

.. image:: placement-btb_slice.png

Floorplan
---------

With 16 ways the macro row has eight columns of two ``fakeram_256x64``, in four
facing pairs (MY, then R0) around 22 um channels, so the width is fixed by the
macros: 4 x (2 x 16.72 + 22) + 2 x 1.08 = 223.9 um. The height then follows
from the area at 62%: 2,926 um2 of cells (flops counted as their scan twins)
and 11,236 um2 of macros give 115.0 um. The rows under the macro row and
its halo are about 28 um high, against the 44 um that the plan drew for 12 ways and a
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
     - 223.94 x 115.02 um
   * - utilization (cells, taps and macros over the core)
     - 63.9%
   * - placed cells (no taps, endcaps, fill or decap)
     - 32,123 (4,667 um2), 4,730 of them scan flops
   * - taps and endcaps
     - 3,154 (92 um2)
   * - SLVT
     - 2,404 cells, 7.5%
   * - setup WNS / TNS, func
     - +54.9 ps / 0
   * - worst path into an SRAM / out of one
     - +183.9 ps / +91.7 ps
   * - global route overflow
     - 74,386 (43% of the die above capacity)

Worst paths, as the placement log lists them (slack, start, end, logic depth,
cell and wire delay in ps)::

    PATH ports         54.9 ps  pw_valid -> u_prefill_gate.u_icg/ENA  depth  1  cells   15.4  wires    0.2
    PATH ports         56.1 ps  u_lookup.target_word[19]$_DFFE_PP_/QN -> rsp_target[19]  depth  3  cells   47.5
    PATH registers     91.7 ps  g_way[4]...u_macro/rd_out[49] -> u_lookup.candidate_hit[4]$_DFFE_PP_/D  depth 11  cells  481.7  wires   29.4
    PATH registers     98.4 ps  u_queue.ahead[3]$_DFFE_PP_/QN -> u_queue.op_mask[0]$_DFFE_PP_/D  depth 20  cells  691.5  wires    1.6

Timing is met with margin. The port paths are bound by the 120 ps and 150 ps
port budgets, and the tightest internal paths are the SRAM read to the per-way
hit (cells, 11 levels) and the write queue's way choice (20 levels of logic).
Every SRAM path keeps more than 45 ps.

Congestion in the macro channels
--------------------------------

The trial global route fails. The overflow is horizontal on M2 and M4 in the
logic band and vertical on M5 over the lower macros, centred on the two middle
channels (x = 84 to 140 um), where the lookup select and the write queue sit.

.. image:: congestion-btb_slice.png

We counted the nets whose pins span each vertical cut of the band. About 2,000
nets cross x = 84 um and 1,920 cross x = 139 um, while the band offers about
1,300 horizontal tracks on M2 and M4, and fewer after the router's 25%
reserve. East-west traffic is twice what the band can carry. R8 counted 1,390
wires at 12 ways; at 16 ways the read data, the write data and the per-way
candidates of every way converge on one select and one queue.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Overflow
     - Setup WNS
   * - band of 28 um, placement density 0.62 (kept)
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

A taller band helps little and costs the utilization target. Spreading cells
into the outer channels lengthens the same wires and makes it worse. A gap
for routes across the heaviest cut makes the slice wider and, at the same
utilization, its band lower. A
router reserve of 10% in place of 25% still left 45,993. None of these was
kept. R8 stays open. It needs fewer wires across the band, for example a
pre-select of each facing pair in its own channel (four candidates into the
band instead of sixteen ways), or a signal layer above M5 in the slice, which
the plan gives to the top.

Other checks and gaps
---------------------

- Detailed routing, the clock tree and hold were not run.
- The scan chains are not stitched. Each flop's SI is tied to its own QN and
  SE to ``scan_en``. The floorplan check finds 4,730 scan flops, which fit the
  slice's seven chains of at most 750.
- ``signoff run signoff/btb_slice.toml --early build/btb_slice/place.def`` gave
  SIGNOFF PARTIAL with lock, placement (taps, over all 32,123 cells),
  exceptions, constrained and sdc passed.
