Way count decision
==================

The plan sets ``WAYS`` from counted cells: the value in 4 to 16 whose placed
count, summed over the six instances, comes nearest 257,000, and a value other
than 12 only if 12 misses by more than one way's worth (about 11,000 placed
cells over the four slices).

Counts at 12 ways
-----------------

Synthesis by ``make synth-<level>`` at commit 764de3e..0b0d8b9 (SS, LVT, flops
kept), and the slice's first placement (``make place-btb_slice``, placed cells
without taps and macros, counted from its DEF):

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Synthesized
     - Placed
   * - ``btb_slice``
     - 4
     - 18,656
     - 21,045
   * - ``btb_prefill``
     - 1
     - 39,995
     - not placed yet
   * - ``btb_top``
     - 1
     - 3,720
     - not placed yet
   * - all six
     -
     - 118,339
     - about 134,000 (other levels at the slice's growth of 1.13)

Twelve ways miss 257,000 by about 123,000 placed cells, eleven ways' worth.

Counts at 16 ways
-----------------

The same synthesis with ``WAYS`` = 16 (scratch copy of the same commit):
``btb_slice`` 27,284 cells, ``btb_prefill`` 46,933 (``LINE_STREAMS`` follows
``WAYS``), ``btb_top`` 3,650. Over the six instances that is 159,719
synthesized, about 180,000 placed at the slice's growth.

Decision
--------

``WAYS`` = 16, the largest accepted value, since every value of 4 to 16 leaves
the block below 257,000 and 16 comes nearest. The SRAM count becomes 72
(64 ``fakeram_256x64`` and the prefill's eight) in place of the 56 that the
requirements list, and every figure that rests on 12 ways moves with it: the
slice's SRAM row becomes eight columns of two, ``LINE_STREAMS`` is 16, so a line
keeps every exit, and BIST covers 72 macros. The shortfall against 257,000
stays open, since logic is never added to reach a size.

The placed counts at 16 ways, from the first placement of every level, are
recorded in the placement records.

Placed counts at 16 ways
------------------------

The first placement of every level at 16 ways (runs/trial-placement.rst,
commit 743550e): ``btb_slice`` 29,309 placed cells, ``btb_prefill`` 46,932,
``btb_top`` 7,373, so 171,541 over the six instances with 24,176 taps and
endcaps apart. That is about 85,000 short of 257,000; twelve ways would be
about 35,000 further away, so the decision stands.
