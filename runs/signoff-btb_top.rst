Sign-off runs of the top
========================

Second pass
-----------

``signoff run signoff/btb_top.toml -j 4 --record`` on the second pass's top
(commit bfd1561), built on the partitions' routed views and merged with their
GDS, 76 minutes::

    SIGNOFF FAIL btb_top (not signed off): 27 passed; failed: ir; open: levels

Slack (timed by the partitions' views: setup +16.3 ps, hold +1.5 ps),
crossings, routing, drc, lvs, gatesim, mutants, bench, coverage and power
(231.1 mW) passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - State
   * - ir
     - ``drop/VDD: 2.155 % (at most 1.5), 15.1 mV at u_slice2 (120.414,
       73.842)`` and ``drop/VSS: 2.2951 %`` at u_slice3, fed over 27 M9 pin
       shapes
     - open, ``btb_top:ir``. The worst drop lies inside the slices, so the
       straps above them and the M9 feed pitch need sizing for the block's
       231 mW; not done in this pass.
   * - levels
     - the slice's whole run says FAIL; the prefill's first run too (its
       second run passed, in another folder)
     - open, ``btb_top:levels``

The crossings failure of the first attempt (constant bits 1:0 of the slices'
next and target ports) is gone with the word-address ports, and the slack
failures (the AXI4-Lite reset output, hold into the prefill) with the views
read at their own corner and the ECO stage.

First attempt
-------------

The first run (commit d961f7f) was stopped after 40 minutes, before its
layout checks, with crossings and slack failing.
