RTL freeze
==========

The RTL was frozen at commit 4dcfe7d, and stands at commit cd3926a after
three changes that reports called for (below). Only a report, a review or a
failing test changes it, and each change is recorded with its reason. The
last changes before the freeze were:

- a ready bit of ``ftq_pred_ready`` for each thread (49346ea, R13);
- seven BIST data backgrounds ahead of March C- (b016728, R15);
- the slice's prefill write payload on the ungated clock (d7d9944), because
  its clock gate missed the 120 ps input budget after the clock tree
  (runs/first-pass.rst);
- constant background patterns in the collar (4dcfe7d), the same words at a
  third of the simulation time.

Changes after the freeze
------------------------

- A line keeps four streams, not sixteen (ee13c76). The slice's route
  overflowed because sixteen streams of 64 bits reached every way in one
  write (R8); with four, the slice routes with no violation
  (runs/second-pass.rst). The interface specification's stream rule and
  ``CONFIG`` field changed with it.
- The slice's prefill-write payload loads in every cycle (ee13c76), and so
  does its lookup payload, whose clock gate went (33e497e). Their valids,
  straight from the pins, missed the 120 ps input budget as load enables
  (-34.4 ps) and at the gate's copies (-22 to -37 ps).
- The slices' next and target ports carry bits 41:2 (cd3926a). Bits 1:0 were
  constant, had no arc in the slice's view, and failed the top's crossing
  check.

Measured areas
--------------

At the freeze, from the first full pass (runs/first-pass.rst), cells with
taps and macros:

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

After the changes, from the second pass (runs/second-pass.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Cells and taps (um2)
     - Macros (um2)
   * - btb_slice
     - 223.94 x 114.75
     - 25,697
     - 2,809.2
     - 11,235.8
   * - btb_prefill
     - 79.33 x 261.90
     - 20,777
     - 6,096.0
     - 7,022.4
   * - btb_top (own cells)
     - 569.43 x 276.75
     - 157,590
     - 1,803.3
     - the five partitions

Over the block that is 71,102 um2 of cells, taps and macros. At 62%
utilization it asks for 114,680 um2, which at 1.6:1 gives an outline of
428.4 x 267.7 um. The die as built is 569.43 x 276.75 um (2.06:1), for the
same reason as before, and stays listed.
