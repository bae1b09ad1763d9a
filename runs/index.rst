Runs
====

One row for each run that decided something. WNS and TNS are setup at SS in
func, in ps; hold, DRC and routing figures come with the clock tree and the
router, which have not run yet.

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
     - ead7162
     - all
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
