DRC over more windows
=====================

Fifth pass
----------

The fifth pass rebuilt every level (runs/fifth-pass.rst), so the draws
below on the earlier layouts no longer count for the final ones. On the
fifth pass's GDS files (MD5 afb21741 top, f3f2ad9a slice, 65f8aacb
prefill), each extra draw ran as ``signoff run signoff/<level>.toml --only
drc --seed N -j 2 --out build/so_drc/<level>.seedN`` between 12:18 and
15:12 on 25 December, beside the whole runs, and the windows were counted
as below::

    $PYTHON_EXE scripts/drc_windows.py build/signoff_full/btb_slice build/so_drc/btb_slice.seed{1..18}
    windows checked in all runs: 104
    $PYTHON_EXE scripts/drc_windows.py build/signoff_full/btb_prefill build/so_drc/btb_prefill.seed{1..13}
    windows checked in all runs: 140
    $PYTHON_EXE scripts/drc_windows.py build/so_try_btb_top build/so_drc/btb_top.seed{1..4}
    windows checked in all runs: 626

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked, at least
     - Violations
   * - btb_slice
     - whole run and seeds 1 to 18
     - 104 of 180
     - 0 in every draw
   * - btb_prefill
     - whole run and seeds 1 to 13
     - 140 of 225
     - 0 in every draw
   * - btb_top
     - a run of the layout checks alone (the whole run's draw) and seeds 1 to 4
     - 626 of 1,161
     - 0 in every draw

The other windows (at most 76 of the slice, 85 of the prefill and 535 of
the top) were not run.

Earlier layouts
---------------

The sign-off's drc check runs the kit's deck on a fifth of a die's 10 um
windows (36 at least), and ``--seed`` draws others. Every whole run so far
checked one draw: the top's 233 of 1,161 windows, the slice's 36 of 180 and
the prefill's 45 of 225. We ran more draws on the final layouts (slice at
cae7dd7, prefill at 51fdf35, top at 22ef3cd), each with ``signoff run
signoff/<level>.toml --only drc --seed N --out build/so_drc/<level>.seedN``
at commit d989061:

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked, at least
     - Violations
   * - btb_slice
     - whole run and seeds 1 to 5
     - 84 of 180
     - 0 in every draw
   * - btb_prefill
     - whole run and seeds 1 to 5
     - 118 of 225
     - 0 in every draw
   * - btb_top
     - whole run and seeds 1 to 7
     - 807 of 1,161
     - 0 in every draw

Every draw passed, and each left its 9 to 15 stock rules' markers unjudged
as the whole runs do. The draws overlap, so the windows were counted from
the clipped GDS that each draw writes (``drc/window*.gds``): a window is
named by the 10 um square that holds the centre of its V1 to V4 shapes.
Two windows can share a square, so the top's draws count 218 to 225 each
against the 233 that the check reports, and the figures above are lower
bounds. The remaining windows (at least 96 of the slice, 107 of the
prefill and 354 of the top) were not run.

More draws
----------

Later draws on the same GDS files (their checksums are those of the whole
runs), at commits a35baeb to 89e2f4e, added the slice's seeds 6 to 48, the
prefill's 6 to 23 and the top's 8 to 13, each with ``--only drc --seed N``
as above. Every one passed with 0 violations. ``scripts/drc_windows.py`` now counts the windows of a set of
runs by the same rule, and it fails on a folder without clipped windows or a
window without vias:

::

    $PYTHON_EXE scripts/drc_windows.py build/signoff_full/btb_top build/so_drc/btb_top.seed{1..13}
    windows checked in all runs: 947

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked, at least
     - Not run, at most
   * - btb_slice
     - whole run and seeds 1 to 48
     - 144 of 180
     - 36
   * - btb_prefill
     - whole run and seeds 1 to 23
     - 154 of 225
     - 71
   * - btb_top
     - whole run and seeds 1 to 21
     - 1,019 of 1,161
     - 142

The top's seeds 14 to 21 ran at commit 62ff7cf, two at a time with ``-j
7``, 22:24 to 23:22, on the same layout (the ``final.def`` copied into each
run's ``layout/`` folder has the MD5 sum 4d69ffde4345ed17efef1498994d774b,
that of the whole runs), and each passed with 0 violations::

    $PYTHON_EXE scripts/drc_windows.py build/signoff_full/btb_top build/so_drc/btb_top.seed{1..21}
    windows checked in all runs: 1019

Each new draw adds fewer new windows (the top's seeds 8 and 9 added 61
between them, its seeds 10 to 13 another 79 and its seeds 14 to 21 another
72, and the slice's last 36
draws added 42), so random draws will not reach every window in the time
they take (14 to 18 minutes a draw at the top, 3 to 6 in a partition). The
windows outside the draws were not run.

The top's seeds 22 to 25 ran at commits 29c9b76 and b690a39, two at a time
with ``-j 6``, 23:49 to 00:31 on 24 and 25 December, on the same layout (the
``final.def`` of each run has the MD5 sum 4d69ffde4345ed17efef1498994d774b),
and each passed with 0 violations in 988 to 1,156 s::

    $PYTHON_EXE scripts/drc_windows.py build/signoff_full/btb_top build/so_drc/btb_top.seed{1..25}
    windows checked in all runs: 1032

The four draws added 13 windows. A draw of 233 windows among the 142 left
would add about 28 if it drew evenly, so the draw seems to favour some
windows over others, and more seeds were not run. The top's windows checked
now number at least 1,032 of 1,161 over 26 draws (the whole run and seeds 1
to 25), and at most 129 were not run.


The partitions' seeds 24 to 35 (prefill) and 49 to 56 (slice) ran at
commit 346fef0, three at a time with ``-j 4``, 05:03 to 05:46 on 25
December, on the same layouts (the ``final.def`` of each run has the MD5
sum 057362033c927c2d2b995a0004d2fdd3 for the prefill and
4b08e891845f7ccdf8735a9fe21df53c for the slice, those of the whole runs).
Each passed with 0 violations, in 397 to 434 s (prefill) and 276 to 334 s
(slice)::

    $PYTHON_EXE scripts/drc_windows.py build/signoff_full/btb_prefill build/so_drc/btb_prefill.seed{1..35}
    windows checked in all runs: 161
    $PYTHON_EXE scripts/drc_windows.py build/signoff_full/btb_slice build/so_drc/btb_slice.seed{1..56}
    windows checked in all runs: 146

The twelve prefill draws added 7 windows and the eight slice draws 2. The
windows checked now number at least 161 of the prefill's 225 (36 draws) and
146 of the slice's 180 (57 draws); at most 64 and 34 were not run. As at the
top, the draws return to the same windows, and no more were run.
