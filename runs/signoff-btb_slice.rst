Sign-off runs of the slice
==========================

Fifth pass at 7cd985b
---------------------

The layouts of the fifth pass (runs/fifth-pass.rst) with the bench of 7cd985b, run
as ``signoff run signoff/btb_slice.toml -j 6 --record --out
build/signoff_full/btb_slice``, 14:03 to 14:17 on 25 December, beside the
prefill's::

    SIGNOFF PASS btb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run reads setup +25.6 ps at SS, hold +0.6 ps at FF, 34.7 mW, drop 0.17%.
Lines and branches are covered 100%. The mutant draw catches 29 of 30 and
18 of 20; its survivors are all 23 and control 104 and 105, the same as in
the draws before, and each is proved equivalent (``make check-bist-proofs``,
``make check-queue-reset-proof``, ``make check-queue-credit-proof``;
runs/mutants.rst).

A whole run at fedc581 (``--out build/signoff_final/btb_slice -j 4``, 15:12
to 15:32) gave the same verdict and figures and the same three survivors.

The release run at b758890, with the final bench (the top's prediction
port tests added since 7cd985b), ``--release --out
build/signoff_release/btb_slice -j 3``, 15:33 to 15:52::

    SIGNOFF PASS btb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Fourth pass, again at d0dab92
-----------------------------

The layout and the sign-off inputs are those of 8de12f6 (RTL, bench,
model, constraints and configuration unchanged), after a bench change that
the sign-off refused (dceaf14, reverted in d0dab92, runs/mutants.rst) had
emptied this run's folder. It ran as ``signoff run signoff/btb_slice.toml -j 7 --record --out
build/signoff_full/btb_slice``, 02:32 to 02:42 on 25 December::

    SIGNOFF PASS btb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure is unchanged (setup +20.9 ps, hold +2.4 ps, 34.7 mW, drop
0.19%), and so is the mutant draw: 29 of 30 and 18 of 20. Its survivors are
all 23 and control 104, both proved equivalent (``make check-bist-proofs``,
``make check-queue-reset-proof``), and control 105, argued.

The release run, ``--release --out build/signoff_release/btb_slice -j 4``,
02:50 to 03:10::

    SIGNOFF PASS btb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Fourth pass, bench of e3a868e
-----------------------------

The same layout run whole again at commit 8de12f6, whose only change of an
input since aef7bf0 is the ``conf`` 1 write order of the model and the
``select`` run's low-confidence test (e3a868e), ``signoff run
signoff/btb_slice.toml -j 7 --record --out build/signoff_full/btb_slice``,
20:48 to 20:58, beside the prefill's::

    SIGNOFF PASS btb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals the runs below (setup +20.9 ps, hold +2.4 ps, 34.7 mW,
drop 0.19%). The mutant draw catches 29 of 30 and 18 of 20: the new test
catches all 13, and the survivors are all 23, which ``make
check-bist-proofs`` proves equivalent, and control 104 and 105
(runs/mutants.rst).

The release run on the same files, ``signoff run signoff/btb_slice.toml -j 4
--release --out build/signoff_release/btb_slice``, 21:09 to 21:28::

    SIGNOFF PASS btb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Fourth pass, bench of aef7bf0
-----------------------------

The same layout run whole again at commit aef7bf0, whose only change of an
input is the bench's count of clock edges at the SRAMs in the ``idle`` run,
``signoff run signoff/btb_slice.toml -j 7 --record --out
build/signoff_full/btb_slice``, 15:32 to 15:44, beside the prefill's::

    SIGNOFF PASS btb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals the runs below (setup +20.9 ps, hold +2.4 ps, 34.7 mW,
VSS drop 0.19%). The mutant draw catches 28 of 30 and 18 of 20: the idle
run's clock count catches all 6 (the root gate's enable held at 1) and
control 93 (its ``background_ce`` term held at 1), and the survivors are all
13 and 23 and control 104 and 105 (runs/mutants.rst).

The release run on the same files, ``signoff run signoff/btb_slice.toml -j 4
--release --out build/signoff_release/btb_slice``, 15:53 to 16:12::

    SIGNOFF PASS btb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Fourth pass, bench of d989061
-----------------------------

The same layout run whole again at commit d989061, whose only change of an
input is the bench's ranked hits in the ``select`` run and its count of
idle SRAM accesses in the ``idle`` run, ``signoff run
signoff/btb_slice.toml -j 5 --record --out build/signoff_full/btb_slice``,
08:25 to 08:37, beside the prefill's::

    SIGNOFF PASS btb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals the runs below (setup +20.9 ps, hold +2.4 ps, 34.7 mW,
VSS drop 0.19%). The mutant draw catches 27 of 30 and 17 of 20: the idle
run catches all 27, an idle read of way 3, and the survivors are all 6, 13
and 23 and control 93, 104 and 105 (runs/mutants.rst).

The release run on the same files, ``signoff run signoff/btb_slice.toml -j 3
--release --out build/signoff_release/btb_slice``, 08:40 to 08:59::

    SIGNOFF PASS btb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Fourth pass, final bench
------------------------

The same layout run whole again at commit 3378d8a, whose only change of an
input is the bench's queue-order lines in the ``burst`` run (92c0b9a),
``signoff run signoff/btb_slice.toml -j 4 --record --out
build/signoff_full/btb_slice``, 05:30 to 05:50, beside the prefill's::

    SIGNOFF PASS btb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals the run below (setup +20.9 ps, hold +2.4 ps, 34.7 mW,
VSS drop 0.19%), and the mutant draw catches 26 of 30 and 17 of 20: control
103 is caught by the new lines, and the survivors are all 6, 13, 23, 27 and
control 93, 104 and 105 (runs/mutants.rst).

The release run on the same files, ``signoff run signoff/btb_slice.toml -j 4
--release --out build/signoff_release/btb_slice``, 05:52 to 06:11::

    SIGNOFF PASS btb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Fourth pass
-----------

``signoff run signoff/btb_slice.toml -j 4 --record --out build/signoff_full/btb_slice``
on the final slice (layout at commit cae7dd7, RTL and bench at 22ef3cd,
runs/fourth-pass.rst), run beside the other partition's, 14 minutes, 02:57 to 03:11::

    SIGNOFF PASS btb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +20.9 ps (func and bist, SS)
   * - hold slack, worst mode and corner
     - +2.4 ps (func, FF)
   * - power (workload)
     - 34.7 mW, of which SRAMs 32.0 mW
   * - static drop
     - VDD 0.17%, VSS 0.19% (limit 1.0%)
   * - placed cells
     - 18,597
   * - clock skew, port skew and latency
     - 10.3 ps, 6.0 ps (FF), 192.1 ps (SS)
   * - drc
     - 0 violations in 36 of the die's 180 windows, the others not run
   * - mutants
     - 26 of 30 (86.7%), control 16 of 20 (80%)
   * - coverage
     - lines 310 of 310, branches 115 of 115

Setup is +20.9 ps against +27.2 ps in the third pass; the layout between them differs in the M5 pairs, 2.5 um off the macros' edges (cae7dd7), and the paths were not compared. The same eight mutants survive as in the third pass (runs/mutants.rst).

The release run, ``signoff run signoff/btb_slice.toml -j 4 --release --out build/signoff_release/btb_slice`` on the same files, 03:11 to 03:26::

    SIGNOFF PASS btb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Third pass
----------

``signoff run signoff/btb_slice.toml -j 4 --record`` on the third pass's slice
(12 ways, layout and RTL at commit 51fdf35, bench at 0fdc186,
runs/third-pass.rst), run beside the other partition's, 31 minutes, 15:30 to 16:01::

    SIGNOFF PASS btb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +27.2 ps
   * - hold slack, worst mode and corner
     - +2.5 ps
   * - power (workload)
     - 34.7 mW
   * - static drop
     - 0.15% (limit 1.0%)
   * - placed cells
     - 18,565
   * - clock skew and latency
     - 11.1 ps, 202.8 ps

The earlier runs' open items are gone: the hold at the SRAMs' ``wd_in`` that the flow read 2 ps better than sign-off is met at +2.5 ps now that the flow extracts as sign-off does, and the mutant draw of the new RTL is caught at both bars. Four mutants survive the draw over all modules (the root gate's enable stuck at 1, a bit of the way-category adder, a collar's write flag in a compare, a constant bit of the background enable); runs/mutants.rst lists them.

Second pass
-----------

``signoff run signoff/btb_slice.toml -j 4 --record`` on the second pass's
layout (commit bfd1561, runs/second-pass.rst), 40 minutes::

    SIGNOFF FAIL btb_slice (not signed off): 25 passed; failed: mutants; open: slack

Every layout check passed, among them routing, drc, lvs, ir, power,
electrical, clocks, crossings, equiv and rtl. Two checks did not:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - State
   * - slack
     - ``hold/func/FF: -0.002948 ns ... u_queue.write_data[219] to
       g_way[3]...u_macro/wd_in[27]; 7 of 6301 endpoints miss``, the same in
       shift; setup met (+16.9 ps)
     - open, listed as ``btb_slice:slack``. A 5 ps hold margin in the ECO met
       it but cost the outputs 11.9 ps of setup.
   * - mutants
     - ``83.333 % (at least 85), 25 of 30 caught``
     - The bench then gained a check of line writes that reuse and skip
       ways (commit 8c7dd3c); ``--only lock,design,bench,coverage,mutants``
       with it caught 26 of 30 (86.7%) and 17 of 20 control mutants (85%).
       A second whole run with that bench passed mutants (below).

The other survivors change nothing at the top's ports: the root clock gate's
enable forced or held open (power only), a conf-3 class bit of ways 8 to 11
that four streams a line never reach, a BIST compare on write cycles that the
top's controller never asks for, and a write strobe in states whose write
mask is zero.

Figures recorded in runs/signoff.csv: cell area 2,717.3 um2, die 25,697 um2,
power 47.3 mW at the workload, 19,374 timed endpoints.

A second whole run on the same layout with the bench of commit 8c7dd3c
(``build/signoff_full/btb_slice``, 45 minutes) ended::

    SIGNOFF OPEN btb_slice (not signed off): 26 passed; open: slack

Its only open item is the listed hold of the SRAMs' write data.

First pass
----------

The first whole run (commit d961f7f) failed from its unfinished route: 563
open nets, 210 shorts, and a SPEF that the timer could not read, so timing,
power and IR were not judged. The route closes since the second pass.
