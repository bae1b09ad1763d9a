Trial placement of every level
==============================

All three levels placed at full size (``WAYS`` = 16, 45 scan chains) from
commit 743550e, by ``make place-btb_slice place-btb_prefill place-btb_top``,
then ``make congestion-<level>`` for the trial global route, on four threads a
run. Timing is at SS with the scan flops swapped in, the RTL's clock gates,
5% derates on cells and nets, 10% on the SRAMs (typical view only) and the
27 ps setup uncertainty, on ideal clocks and estimated wires. Hold, the clock
trees and routing were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - btb_slice (x4)
     - btb_prefill
     - btb_top
   * - die (um)
     - 223.94 x 111.78
     - 91.37 x 260.28
     - 581.42 x 272.70
   * - utilization
     - 64.0%
     - 64.7%
     - (79.8% with the partitions)
   * - placed cells / taps and endcaps
     - 29,309 / 3,082
     - 46,932 / 2,879
     - 7,373 / 8,969
   * - scan flops / chains planned
     - 4,046 / 7
     - 10,866 / 15
     - 796 / 2
   * - SLVT
     - 9.8%
     - 6.9%
     - 11.3%
   * - setup WNS / TNS (ps)
     - +52.5 / 0
     - +28.1 / 0
     - +77.8 / 0
   * - worst SRAM path out / in (ps)
     - +85.2 / +149
     - +182.8 / +203.7
     - none
   * - trial global route overflow (tracks)
     - 57,733
     - 11
     - 341
   * - macro and supply faults
     - 0
     - 0
     - 0

Placed cells over the six instances: 4 x 29,309 + 46,932 + 7,373 = 171,541,
with 24,176 taps and endcaps apart (R11). The top's timing rests on
partition views written from placements without clock trees, so its figures
across partition pins are estimates.

Worst paths, as the placement reports list them::

    slice    PATH ports      52.5 ps  pw_entry[18] -> pw_entry_q[18]$_DFF_P_/D  depth 1
    slice    PATH sram-out   85.2 ps  g_way[2]...u_macro/rd_out[43] -> g_group[0].u_group.candidate_rank[2]  depth 14
    prefill  PATH ports      28.1 ps  g_slice[0].u_buffer.pw_entry[28] -> pw_entry[28]  depth 3
    top      PATH ports      77.8 ps  ctl_aresetn -> ctl_arready  depth 5

Every level meets the placement target of -45 ps with margin, and every SRAM
path keeps more than 45 ps. The partitions' port paths are the tightest,
because their budgets leave 120 ps in and 150 ps out. The top's worst path is
the AXI4-Lite reset, which clears the ready and valid outputs in the same
cycle as the AXI4-Lite protocol asks.

What failed or was not checked
------------------------------

- The slice's trial global route overflows by 57,733 tracks (R8). Three
  different attempts are recorded: flow settings (band height, density,
  channel caps, a routing gap; runs/placement-btb_slice.rst), a four-way
  pre-select in each channel (74,386 to 57,733), and the macros four high
  (43,683; runs/floorplan-trial-btb_slice.rst). It stays open.
- The top's 341 tracks of overflow and the prefill's 11 were not studied.
- The outline is 2.13:1, not 1.6:1, because sixteen ways make each slice
  eight macro columns wide.
- Placed cells fall short of 257,000 by about 85,000 at the largest way count.
- Scan chains are not stitched, and no clock tree, hold repair or routing was
  run.
