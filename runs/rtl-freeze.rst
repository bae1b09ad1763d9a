RTL freeze
==========

The RTL is frozen at commit 4dcfe7d. From here on only a report, a review or
a failing test changes it, and each change is recorded with its reason. The
last changes before the freeze were:

- a ready bit of ``ftq_pred_ready`` for each thread (49346ea, R13);
- seven BIST data backgrounds ahead of March C- (b016728, R15);
- the slice's prefill write payload on the ungated clock (d7d9944), because
  its clock gate missed the 120 ps input budget after the clock tree
  (runs/first-pass.rst);
- constant background patterns in the collar (4dcfe7d), the same words at a
  third of the simulation time.

Measured areas
--------------

From the first full pass (runs/first-pass.rst), cells with taps and macros:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Cells and taps (um2)
     - Macros (um2)
   * - btb_slice
     - 223.94 x 113.67
     - 25,455
     - 5,088.0
     - 11,235.8
   * - btb_prefill
     - 91.85 x 261.90
     - 24,055
     - 8,365.3
     - 7,022.4
   * - btb_top (own cells)
     - 581.96 x 276.75
     - 161,057
     - 1,691.4
     - the five partitions

Over the block that is 82,374 um2 of cells, taps and macros. At 62%
utilization it asks for 132,862 um2, which at 1.6:1 gives an outline of
461.1 x 288.2 um (long side toward the fetch unit). The die as built is
581.96 x 276.75 um (2.10:1): two slices of 224 um side by side with the
spine and the prefill need about 560 um, because sixteen ways make each
slice eight macro columns wide. The outline of 461.1 x 288.2 um is the one
that the targets ask for, and the layout does not meet it yet
(``top_outline_aspect`` in signoff/pending).
