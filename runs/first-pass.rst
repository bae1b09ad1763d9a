First full pass: clock trees, routing, fill and GDS at every level
==================================================================

Every level was taken from synthesis to a routed, filled database with
extracted parasitics and a GDS, from commit d961f7f (RTL frozen at 4dcfe7d),
by ``make timing-btb_top gds-btb_top`` and ``make timing-btb_prefill
gds-btb_prefill`` on four threads a stage. The stages are floorplan, power
grid, scan swap, placement with stitching, clock tree with setup repair at
SS, hold repair at FF in functional then shift mode, global route with setup
repair on its wires, detailed route, fill and extraction. The partitions'
views are written from their finished databases and SPEF, one corner a
session, and the top is built on them. Timing below is on the extracted
parasitics, setup at SS and hold at FF, each corner in a session of its own
(``make timing-<level>``).

.. list-table::
   :header-rows: 1

   * - Figure
     - btb_slice (x4)
     - btb_prefill
     - btb_top
   * - die (um)
     - 223.94 x 113.67
     - 91.85 x 261.90
     - 581.96 x 276.75
   * - utilization
     - 66.0%
     - 66.0%
     - 80.1% with the partitions
   * - placed cells (taps apart)
     - 36,400
     - 52,174
     - 12,726
   * - SLVT
     - 25.9%
     - 9.2%
     - 30.1% (22.0% over the block)
   * - clock latency and tree skew (SS)
     - 288 to 297 ps, 8.9 ps
     - 228 to 237 ps, 9.3 ps
     - 239 to 616 ps, 378 ps
   * - global-route overflow (tracks)
     - 61,513
     - 25
     - 281
   * - router violations
     - 170,973 (ten minutes of detailed route)
     - 0
     - 0
   * - setup WNS at SS, func
     - -61.7 ps
     - -5.5 ps
     - -50.1 ps
   * - hold WNS at FF, func
     - -32.1 ps
     - -13.5 ps
     - -88.2 ps

Placed cells over the six instances come to 4 x 36,400 + 52,174 + 12,726 =
210,500, against 171,728 at placement: the clock trees, about 2,000 hold
buffers a slice, 3,800 in the prefill and 4,900 at the top.

.. image:: final-btb_top.png
   :width: 600

Findings of this pass
---------------------

Payload clock gate of the slice's prefill writes. After the clock tree the
slice missed its 120 ps input budget by 69 ps from ``pw_valid`` to the
enable of the gate in front of the 73 payload registers::

    753.9 1113.4 ^ input external delay
     22.9    4.9 1143.1 ^ u_prefill_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)
    238.6 1139.5   clock network delay (propagated)      (registers: 359.5)
                             -69.0   slack (VIOLATED)

The gate's clock arrives ahead of its registers' by the tree below it, and
its setup takes 38 to 48 ps. Copies of the gate near their registers brought
it to -41 ps. The payload now loads on the ungated clock with ``pw_valid`` as
its enable (commit d7d9944), which costs 73 flops a slice that run at idle.
The path is -4.0 ps at placement, through the enable's buffer tree.

Hold at the partition edges. With a zero minimum input delay, every input
path of a partition took hold buffers against a driver that cannot change
before its own clock-to-output. The partitions now budget 30 ps each way
(commit 14e5a03, doc/plan.rst), and flat timing checks the split.

Hold with two corners loaded. At the top, hold repair with SS and FF in one
session put about 700 ps of buffers on the AXI4-Lite inputs (depth 29 from
``ctl_araddr`` to ``ctl_rdata``, -222.8 ps of setup), because ``aclk``, a
clock generated at a gate, took the slow corner's latency up to its gate at
the fast corner too. Hold is now repaired in a stage of its own with FF alone
(commit e5b137c).

The prefill's pins at the top. The router found no access to any of the
prefill's 519 pins, since its origin was not on the M3 and M6 pitches. The
origin is now a multiple of 0.108 um in x and 8.64 um in y (commit 68948c4).

Abutted macros. The prefill's first route left six M4 spacing violations at
the lowest pin of each macro standing on another. Two rows between stacked
macros (commit ca513f2) took them to zero.

The slice (R8). With the clock tree and about 2,000 hold buffers the
overflow rose from 57,733 tracks at placement to 61,513, on M2 and M4
(23,519 and 26,663). Counted by place, two thirds of the horizontal overflow
lies in the logic band under the middle pair of macro columns (x = 98 to
126 um) and in the one row above the macros at the north edge, which the
router uses as the only other way across; the vertical overflow lies in the
two middle channels next to the band. Ten minutes of detailed route leave
170,973 violations. The cause is the write data: a line's streams go to
sixteen ways in one write cycle, so 1,024 bits leave the write queue in the
band for the four channels. We see no floorplan or flow setting that carries
them on M2 to M5; writing one way a cycle would need a change to the
specified write order and its throughput, and is not made here.

The top's hold. The top's tree has 378 ps of skew and is not balanced to
the partitions' internal clock latency, so the top's inputs into the prefill
(``fill_data``) miss hold at FF by up to 88 ps. The top's setup miss is the
AXI4-Lite reset, ``ctl_aresetn`` to the ready and valid outputs (-50.1 ps).

Project checks
--------------

``make -k checks`` on these databases, with each instance's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - setup -574.9 ps at SS and -119.3 ps at FF, hold -539.3 ps at SS and
       -337.2 ps at FF; worst across pins ``u_slice3/pw_entry_q[32]`` to
       ``scan_out[26]`` (setup) and ``fill_data[473]`` into the prefill (hold)
   * - SRAM pins, func, SS
     - slice: 18 under 45 ps, worst out 26.5 ps; prefill: worst 87.1 ps
   * - utilization
     - slice 65.8% (pass), prefill 66.0% (fail against 62 +- 4%)
   * - channels
     - slice to prefill 10.10 um, at most 12 (pass)
   * - SLVT
     - slice 17.1%, prefill 9.2%, top 30.1% (fail), block 15.9%
   * - scan chains and shift
     - 45 chains of at most 728 flops, every chain shifts its sequence
   * - four-state reset
     - no unknown among 53 control outputs in 300 cycles
   * - idle power
     - 12.7% of full load (6.30 mW idle against 49.74 mW, standard cells, TT)

The idle figure on the placed netlists had been 32.4%; with the clock trees
the full load grows by their power while the gated idle design does not.

Equivalence. ``make equiv-<level>`` on the finished netlists proved the top
(exit 0) but gave no answer for the slice and the prefill (exit 2, no
relation found between the registers, 14 minutes each), so CI proves the
placed netlists, as before. The sign-off command's own equivalence check
passed on the prefill's finished netlist (runs/signoff-btb_prefill.rst).

What was not run or failed
--------------------------

- Every miss above stands in signoff/pending. The slice and top were not
  re-floorplanned, and no ECO stage has been run.
- The top's views of the slice come from its overflowed route, so the top's
  timing across slice pins is an estimate.
- The fakeram macros have no layout and are empty cells in the GDS.
