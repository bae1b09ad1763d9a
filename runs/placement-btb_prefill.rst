Prefill placement
=================

The prefill partition is placed from the netlist of ``make synth-btb_prefill``
at RTL commit 9faf3e6 (``LINE_STREAMS`` = 16), with
``constraints/btb_prefill.func.sdc``, by::

    make place-btb_prefill congestion-btb_prefill picture-btb_prefill

on four threads. The stages took 3 s (floorplan), 1 s (power grid), 1 s (scan
flop swap), 20 to 31 s (placement and repair) and 5 s (trial global route).
Timing is at SS with scan flops, clock gates, 5% derates and the 27 ps setup
uncertainty, on ideal clocks and estimated wires.

.. image:: placement-btb_prefill.png

Floorplan
---------

The height should span both slices and the 12 um central channel, which is
2 x 111.78 + 12 = 235.6 um with the present slice. The two facing macro
columns do not fit in that: each holds two ``fakeram_256x128`` (84 um) and two
``fakeram7_256x32`` (42 um), 252 um, and 6 um of rows are kept under them for
the retire pins. The columns therefore set the height, 260.3 um, and the top
centres the slice stack on it. The width then follows from the area at 62%:
7,253 um2 of cells (flops counted as their scan twins) and 7,022 um2 of
macros give 91.4 um, against the plan's 74 um for a smaller cell estimate.

Ways 0 and 1 stand in the east column (R0) and ways 2 and 3 in the west column
(MY), so that all pins face the channel. From the north, a column holds the
first way's bitmap and tag, then the second way's tag and bitmap. The narrow
tag macros stand against the channel, and the row pieces left beside them,
under 14 um wide, are removed so that no cell is placed out of a tap's reach.

The ``fill_`` pins are on M6 along the east edge, crossing the east column
above its M4 obstruction. The ``ret_`` pins are on M3 in the middle half of the
south edge, and all other pins (``pw_``, ``bist_``, ``scan_``, clock and reset)
on M6 along the west edge. The supply pins are the M6 straps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 91.37 x 260.28 um
   * - utilization (cells, taps and macros over the core)
     - 64.7% (R10: target 62% +- 4)
   * - placed cells (no taps, endcaps, fill or decap)
     - 48,173 (7,786 um2), 10,866 of them scan flops
   * - taps and endcaps
     - 2,879 (84 um2)
   * - SLVT
     - 6,051 cells, 12.6%
   * - setup WNS / TNS, func
     - +24.9 ps / 0
   * - worst path into an SRAM / out of one
     - +260.7 ps / +166.1 ps
   * - global route overflow
     - 93 (4.6% of the die above capacity, at most 111%)

Worst paths from the placement log::

    PATH ports         24.9 ps  bist_run -> bist_run_q$_SDFF_PP0_/D  depth  2  cells   56.1  wires    5.6
    PATH ports         33.1 ps  bist_sel -> bist_sel_q$_DFF_P_/D  depth  2  cells   44.6  wires    5.7
    PATH registers     82.7 ps  p2_line[1][1]$_DFFE_PP_/QN -> p3_end[13][13]$_DFFE_PP_/D  depth 26  cells  662.8  wires   56.6
    PATH registers     82.9 ps  p2_line[1][1]$_DFFE_PP_/QN -> p3_end[10][15]$_DFFE_PP_/D  depth 28  cells  662.8  wires   56.4

The ports are bound by their budgets, with the BIST controls the tightest, and
the worst internal path is stream forming in P2 (26 to 28 levels from the
registered line to the stream ends), which keeps 83 ps. The placement
meets the utilization target of R10, and the overflow of 93 tracks lies in
the channel on M3 and M5, small enough for detailed routing to settle.

Open
----

- The floorplan check fails on scan: 10,866 flops do not fit the eight chains
  of 750 that the specification gives the prefill (chains 32 to 39). At most
  800 a chain they need 14 chains. The chain count and the ``scan_in`` and
  ``scan_out`` widths must grow, or flops must go.
- The outline is taller than two slices and the central channel, so the die
  grows by 25 um and the slices sit 12 um off the edge rows.
- Detailed routing, the clock tree and hold were not run.
- ``signoff run signoff/btb_prefill.toml --early build/btb_prefill/place.def`` gave
  SIGNOFF PARTIAL with lock, placement (taps, over all 48,173 cells),
  exceptions, constrained and sdc passed.
