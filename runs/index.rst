Runs
====

One row for each run that decided something. WNS and TNS are setup at SS in
func, in ps, and hold is the worst at FF; from the first full pass on they are
read on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um)
   * - runs/synthesis.rst
     - 9faf3e6
     - all
     - synthesis
     - estimate met
     - 
     - not run
     - 
     - 
     - 
   * - runs/ways.rst
     - 764de3e
     - all
     - synthesis, 12 and 16 ways
     - 
     - 
     - 
     - 
     - 
     - 
   * - runs/placement-btb_slice.rst
     - fed2f1a
     - slice
     - placement, trial global route
     - +52.5
     - 0
     - not run
     - 57,733
     - not run
     - 223.94 x 111.78
   * - runs/floorplan-trial-btb_slice.rst
     - 20ba688
     - slice
     - placement, macros four high
     - +26.0
     - 0
     - not run
     - 43,683
     - not run
     - 125.06 x 199.80
   * - runs/placement-btb_prefill.rst
     - 9faf3e6
     - prefill
     - placement, trial global route
     - +24.9
     - 0
     - not run
     - 93
     - not run
     - 91.37 x 260.28
   * - runs/placement-btb_top.rst
     - 20ba688
     - top
     - placement
     - +82.8
     - 0
     - not run
     - 265
     - not run
     - 581.42 x 272.70
   * - runs/trial-placement.rst
     - 743550e
     - all
     - placement, trial global route
     - +52.5 / +28.1 / +77.8
     - 0
     - not run
     - 57,733 / 11 / 341
     - not run
     - as above
   * - runs/scan-chains.rst
     - 6f71792
     - all
     - placement, scan chains stitched
     - +51.0 / +32.5 / +79.9
     - 0
     - not run
     - 
     - not run
     - as above
   * - runs/scan-chains.rst (closing flops)
     - e674b01
     - top
     - placement, prefill chains closed by top flops
     - +57.1
     - 0
     - not run
     - 
     - not run
     - 581.42 x 272.70
   * - runs/mutants.rst
     - ead7162 to 14128ed
     - all
     - bench and mutants; proofs of survivors (BIST command lines, the write queue's reset, its slot term against the prefill's credits)
     - 
     - 
     - 
     - 
     - 
     - 
   * - runs/first-pass.rst
     - d961f7f
     - slice
     - routed (ten minutes), filled, GDS
     - -61.7
     - see record
     - -32.1
     - 61,513
     - 170,973
     - 223.94 x 113.67
   * - runs/first-pass.rst
     - d961f7f
     - prefill
     - routed, filled, GDS
     - -5.5
     - see record
     - -13.5
     - 25
     - 0
     - 91.85 x 261.90
   * - runs/first-pass.rst
     - d961f7f
     - top
     - routed, filled, GDS with the partitions
     - -50.1
     - see record
     - -88.2
     - 281
     - 0
     - 581.96 x 276.75
   * - runs/signoff-btb_prefill.rst
     - 160eee2, layout of bf06185
     - prefill
     - whole sign-off run, SIGNOFF FAIL
     - +3.3
     - 0
     - -22.6 (shift)
     - 
     - 6
     - 92.56 x 260.28
   * - runs/rtl-freeze.rst
     - 4dcfe7d
     - all
     - RTL freeze, measured areas
     - 
     - 
     - 
     - 
     - 
     - outline 461.1 x 288.2
   * - runs/signoff-btb_slice.rst
     - d961f7f
     - slice
     - whole sign-off run, SIGNOFF FAIL
     - not judged
     - 
     - not judged
     - 61,513
     - 563 opens, 210 shorts
     - 223.94 x 113.67
   * - runs/signoff-btb_top.rst
     - d961f7f
     - top
     - sign-off run stopped after 40 minutes, no verdict
     - -25.6 (output)
     - 
     - -35.4
     - 
     - not reported
     - 581.96 x 276.75
   * - runs/second-pass.rst
     - bfd1561
     - slice
     - routed with an ECO, filled, GDS
     - +1.8
     - 0
     - -5.0
     - 0
     - 0
     - 223.94 x 114.75
   * - runs/second-pass.rst
     - bfd1561
     - prefill
     - routed with an ECO, filled, GDS
     - -2.1
     - -3.3
     - +0.7
     - 0
     - 0
     - 79.33 x 261.90
   * - runs/second-pass.rst
     - bfd1561
     - top
     - routed with an ECO, filled, GDS with the partitions
     - -5.2
     - -5.2
     - +0.4
     - 0
     - 0
     - 569.43 x 276.75
   * - runs/signoff-btb_slice.rst
     - bfd1561
     - slice
     - whole sign-off runs, FAIL (mutants), then SIGNOFF OPEN (hold listed)
     - +16.9
     - 0
     - -2.9
     - 0
     - 0
     - 223.94 x 114.75
   * - runs/signoff-btb_prefill.rst
     - bfd1561
     - prefill
     - whole sign-off run, SIGNOFF PASS (second run)
     - +21.5
     - 0
     - +0.8
     - 0
     - 0
     - 79.33 x 261.90
   * - runs/signoff-btb_top.rst
     - bfd1561
     - top
     - whole sign-off run, SIGNOFF FAIL (ir; levels open)
     - +16.3
     - 0
     - +1.5
     - 0
     - 0
     - 569.43 x 276.75
   * - runs/netlist-sims.rst
     - 30063c1
     - all
     - scan shift and BIST on the routed netlists (16 ways), both pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - runs/floorplan-twelve-ways.rst
     - dd4152a
     - all
     - twelve-way floorplans, placement and route trials
     - 
     - 
     - 
     - 0
     - 0
     - 417.47 x 260.01
   * - runs/timing-correlation.rst
     - 9a120c9
     - all
     - the flow's extraction and port delays against sign-off's (16 ways)
     - 
     - 
     - 
     - 
     - 
     - 
   * - runs/timing-flat-shift.rst
     - 7520c12
     - all
     - flat timing's clock model in shift (16 ways)
     - 
     - 
     - 
     - 
     - 
     - 
   * - runs/ir-top.rst
     - 780426c
     - top
     - M8 and M9 at 10.8 um, ir check only
     - 
     - 
     - 
     - 
     - 
     - 
   * - runs/third-pass.rst
     - 51fdf35
     - slice
     - routed, ECO, finished (12 ways)
     - +27.3
     - 0
     - +2.5
     - 0
     - 0
     - 147.80 x 119.88
   * - runs/third-pass.rst
     - 51fdf35
     - prefill
     - routed, ECO, finished (12 ways)
     - +11.3
     - 0
     - +0.8
     - 0
     - 0
     - 83.43 x 249.21
   * - runs/third-pass.rst
     - 51fdf35
     - top
     - routed, ECO, finished (12 ways)
     - +61.2
     - 0
     - +2.2
     - 0
     - 0
     - 421.25 x 264.33
   * - runs/signoff-btb_slice.rst
     - 51fdf35
     - slice
     - whole sign-off run, SIGNOFF PASS
     - +27.2
     - 0
     - +2.5
     - 0
     - 0
     - 147.80 x 119.88
   * - runs/signoff-btb_prefill.rst
     - 51fdf35
     - prefill
     - whole sign-off run, SIGNOFF PASS
     - +11.2
     - 0
     - +0.9
     - 0
     - 0
     - 83.43 x 249.21
   * - runs/signoff-btb_top.rst
     - df47f43
     - top
     - whole sign-off run, SIGNOFF FAIL (drc; ir open)
     - +3.4
     - 0
     - +4.7
     - 0
     - 0
     - 421.25 x 264.33
   * - runs/fourth-pass.rst
     - cae7dd7
     - slice
     - routed, ECO, finished (M5 pairs off the pin edges)
     - +21.9
     - 0
     - +2.4
     - 0
     - 0
     - 147.80 x 119.88
   * - runs/fourth-pass.rst
     - 22ef3cd
     - top
     - routed, ECO, finished (clock balance, queue gates)
     - +30.6
     - 0
     - +4.4
     - 0
     - 0
     - 421.25 x 264.33
   * - runs/signoff-btb_slice.rst
     - 22ef3cd
     - slice
     - whole sign-off run, SIGNOFF PASS; release run PASS
     - +20.9
     - 0
     - +2.4
     - 0
     - 0
     - 147.80 x 119.88
   * - runs/signoff-btb_prefill.rst
     - 22ef3cd
     - prefill
     - whole sign-off run, SIGNOFF PASS
     - +11.2
     - 0
     - +0.9
     - 0
     - 0
     - 83.43 x 249.21
   * - runs/signoff-btb_top.rst
     - 22ef3cd
     - top
     - whole sign-off run, SIGNOFF OPEN (ir, a fault of the check)
     - +30.7
     - 0
     - +4.4
     - 0
     - 0
     - 421.25 x 264.33
   * - runs/signoff-btb_slice.rst
     - 3378d8a
     - slice
     - whole sign-off run with the final bench, SIGNOFF PASS; release run PASS
     - +20.9
     - 0
     - +2.4
     - 0
     - 0
     - 147.80 x 119.88
   * - runs/signoff-btb_prefill.rst
     - 3378d8a
     - prefill
     - whole sign-off run with the final bench, SIGNOFF PASS
     - +11.2
     - 0
     - +0.9
     - 0
     - 0
     - 83.43 x 249.21
   * - runs/signoff-btb_top.rst
     - 3378d8a
     - top
     - whole sign-off run with the final bench, SIGNOFF OPEN (ir, a fault of the check)
     - +30.7
     - 0
     - +4.4
     - 0
     - 0
     - 421.25 x 264.33
   * - runs/signoff-btb_slice.rst
     - d989061
     - slice
     - whole sign-off run with the ranked hits and idle SRAM count, SIGNOFF PASS; release run PASS
     - +20.9
     - 0
     - +2.4
     - 0
     - 0
     - 147.80 x 119.88
   * - runs/signoff-btb_prefill.rst
     - d989061
     - prefill
     - whole sign-off run with the ranked hits and idle SRAM count, SIGNOFF PASS; release run PASS
     - +11.2
     - 0
     - +0.9
     - 0
     - 0
     - 83.43 x 249.21
   * - runs/signoff-btb_top.rst
     - d989061
     - top
     - whole sign-off run with the ranked hits and idle SRAM count, SIGNOFF OPEN (ir, a fault of the check); release run FAIL on ir alone
     - +30.7
     - 0
     - +4.4
     - 0
     - 0
     - 421.25 x 264.33
   * - runs/signoff-btb_slice.rst
     - aef7bf0
     - slice
     - whole sign-off run with the idle SRAM clock count, SIGNOFF PASS; release run PASS
     - +20.9
     - 0
     - +2.4
     - 0
     - 0
     - 147.80 x 119.88
   * - runs/signoff-btb_prefill.rst
     - aef7bf0
     - prefill
     - whole sign-off run with the idle SRAM clock count, SIGNOFF PASS; release run PASS
     - +11.2
     - 0
     - +0.9
     - 0
     - 0
     - 83.43 x 249.21
   * - runs/signoff-btb_top.rst
     - aef7bf0
     - top
     - whole sign-off run with the idle SRAM clock count, SIGNOFF OPEN (ir, a fault of the check); release run FAIL on ir alone
     - +30.7
     - 0
     - +4.4
     - 0
     - 0
     - 421.25 x 264.33
   * - runs/drc-windows.rst
     - d989061 to 346fef0
     - all
     - drc alone, more draws of windows (seeds 1 to 25 at the top, 1 to 56 in the slice, 1 to 35 in the prefill)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - runs/fifth-pass.rst
     - d49165c
     - slice
     - routed, ECO, finished (SRAM views at SS, margin on SRAM paths)
     - +25.5
     - 0
     - +0.7
     - 0
     - 0
     - 147.58 x 119.88
   * - runs/fifth-pass.rst
     - d49165c
     - prefill
     - routed, ECO, finished (merge buffer repair, SRAM views at SS)
     - +15.4
     - 0
     - +2.0
     - 0
     - 0
     - 83.21 x 249.21
   * - runs/fifth-pass.rst
     - d49165c
     - top
     - routed, ECO, finished (port repairs, rst_n and the readies at the north-east corner)
     - +6.4
     - 0
     - +1.2
     - 0
     - 0
     - 420.61 x 264.33
   * - runs/signoff-btb_slice.rst
     - 7cd985b
     - slice
     - whole sign-off run of the fifth pass, SIGNOFF PASS; release run at b758890 PASS
     - +25.6
     - 0
     - +0.6
     - 0
     - 0
     - 147.58 x 119.88
   * - runs/signoff-btb_prefill.rst
     - 7cd985b
     - prefill
     - whole sign-off run of the fifth pass, SIGNOFF PASS; release run at b758890 PASS
     - +15.4
     - 0
     - +2.0
     - 0
     - 0
     - 83.21 x 249.21
   * - runs/signoff-btb_top.rst
     - b758890
     - top
     - whole sign-off run of the fifth pass, SIGNOFF OPEN (ir, a fault of the check); release run at b758890 FAIL on ir alone
     - +6.4
     - 0
     - +1.3
     - 0
     - 0
     - 420.61 x 264.33
   * - runs/drc-windows.rst
     - d49165c to fedc581
     - all
     - drc alone on the fifth pass's layouts, more draws of windows (seeds 1 to 4 at the top, 1 to 18 in the slice, 1 to 13 in the prefill)
     - 
     - 
     - 
     - 
     - 0
     - 
