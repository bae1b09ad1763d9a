Whole sign-off run: btb_slice
=============================

``signoff run signoff/btb_slice.toml -j 4 --record`` ran for 40 minutes on the
slice of the first full pass (commit d961f7f, runs/first-pass.rst), whose
detailed route was cut off after ten minutes with 170,973 violations while
its global route overflows by 61,513 tracks (R8). The run wrote its figures
to ``runs/signoff.csv``, the command's own record file.

Verdict
-------

::

    SIGNOFF FAIL btb_slice (not signed off): 14 passed; failed: routing, power, ir, drc, lvs,
    corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions

Passed: lock, placement, size, structure, design, crossings, grid, equiv,
rtl, macros, coverage, bench, gatesim and mutants. Every failure follows from
the unfinished route:

- routing: 563 of 37,148 signal nets open, and corner-spacing and cut
  markers on M2 to M5 (1,135 on M2, 1,815 cut shorts on V2, among others).
- lvs: 210 shorts, one of them between VDD and VSS, and 525 opens.
- drc: M4 spacing (2,603), V4 spacing (2,236), M5 spacing (466), M2 and M3
  corner spacing (160), in rules that stock blocks keep.
- parasitics, and with it slack, clocks, electrical, sdc, constrained,
  exceptions, corners, power and ir: the command's extraction of this layout
  wrote a SPEF that its timer stops on (``STA-1670 ... SS.spef line 737264,
  syntax error``). We have not seen whether it does the same on a layout
  without shorts, so the row is not marked as a fault of the command.

What was not checked
--------------------

Timing, power and IR drop of the slice were not judged at all in this run.
The top's figures across slice pins therefore rest on the flow's own
extraction of the same faulty route.
