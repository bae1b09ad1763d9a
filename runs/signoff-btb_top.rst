Sign-off runs of the top
========================

Fifth pass at b758890
---------------------

The layouts of the fifth pass (runs/fifth-pass.rst) with the final bench,
after the partitions' whole runs at 7cd985b, run as ``signoff run
signoff/btb_top.toml -j 8 --record --out build/signoff_full/btb_top``,
15:33 to 15:50 on 25 December::

    SIGNOFF OPEN btb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run reads setup +6.4 ps at SS, on ``rst_n`` to ``fill_ready``, hold
+1.3 ps at FF, 179.2 mW, and a die of 111,179 um2 at 1.591:1. Lines are
covered 99.8% and branches 99.5%. The mutant draw catches 30 of 30 and 19
of 20; the survivor, control 93, is proved equivalent by ``make
check-bist-proofs`` (runs/mutants.rst). The ir check stays open as a fault
of the check (runs/ir-top.rst)::

    fail drop/VDD: 2.1323 % (at most 1.5), 14.9 mV at u_slice1 (247.636, 198.18)
    fail drop/VSS: 2.071 % (at most 1.5), 14.5 mV at u_slice1 (247.444, 198.18)

The release run, ``--release --out build/signoff_release/btb_top -j 10``,
15:53 to 16:09::

    SIGNOFF FAIL btb_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

It fails on ir alone, the open ``btb_top:ir`` row, which a release does
not let stand.

Fourth pass, again at d0dab92
-----------------------------

The layout and the sign-off inputs are those of 8de12f6 (RTL, bench,
model, constraints and configuration unchanged), after a bench change that
the sign-off refused (dceaf14, reverted in d0dab92, runs/mutants.rst) had
emptied this run's folder. It ran as ``signoff run signoff/btb_top.toml -j 7 --record --out
build/signoff_full/btb_top``, after both partitions' runs, 02:50 to 03:12 on
25 December::

    SIGNOFF OPEN btb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 2.1419 % (at most 1.5), 15 mV at u_slice1 (247.852, 198.18)
    fail drop/VSS: 2.0747 % (at most 1.5), 14.5 mV at u_slice1 (247.66, 198.18)

Every figure is unchanged (setup +30.7 ps, hold +4.4 ps, 179.6 mW, BIST
9,767 cycles), and the mutant draw again catches 30 of 30 and 19 of 20, with
control 93 proved equivalent.

The release run, ``--release --out build/signoff_release/btb_top -j 14``,
03:23 to 03:35::

    SIGNOFF FAIL btb_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The open ir row alone fails the release bars, as before.

Fourth pass, bench of e3a868e
-----------------------------

The same layout run whole again at commit 8de12f6 (the model's ``conf`` 1
write order and the ``select`` run's low-confidence test, e3a868e) after both
partitions' runs of that commit, ``signoff run signoff/btb_top.toml -j 7
--record --out build/signoff_full/btb_top``, 21:09 to 21:30::

    SIGNOFF OPEN btb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals the runs below (setup +30.7 ps, hold +4.4 ps, 179.6 mW,
ir 2.14% VDD on u_slice1's middle row, BIST 9,767 cycles). The mutant draw
catches 30 of 30 and 19 of 20; control 93 survives, and ``make
check-bist-proofs`` proves it equivalent (runs/mutants.rst).

The release run on the same files, ``signoff run signoff/btb_top.toml -j 14
--release --out build/signoff_release/btb_top``, 21:45 to 21:56::

    SIGNOFF FAIL btb_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The open ir row alone fails the release bars, as before.

Fourth pass, bench of aef7bf0
-----------------------------

The same layout run whole again at commit aef7bf0 (the ``idle`` run's count
of clock edges at the SRAMs) after both partitions' runs of that commit,
``signoff run signoff/btb_top.toml -j 7 --record --out
build/signoff_full/btb_top``, 15:53 to 16:15::

    SIGNOFF OPEN btb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals the runs below (setup +30.7 ps, hold +4.4 ps, 179.6 mW,
ir 2.14% VDD and 2.07% VSS on u_slice1's middle row, BIST 9,767 cycles). The
mutant draw catches 30 of 30 and 19 of 20: the idle run's clock count
catches control 91 (the prefill's ``bist_hold`` reload), and control 93
survives (runs/mutants.rst).

The release run on the same files, ``signoff run signoff/btb_top.toml -j 14
--release --out build/signoff_release/btb_top``, 16:32 to 16:45::

    SIGNOFF FAIL btb_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The open ir row alone fails the release bars, as before.

Fourth pass, bench of d989061
-----------------------------

The same layout run whole again at commit d989061 (the ``select`` run's
ranked hits and the ``idle`` run's count of SRAM accesses) after both
partitions' runs of that commit, ``signoff run signoff/btb_top.toml -j 8
--record --out build/signoff_full/btb_top``, 08:40 to 08:56::

    SIGNOFF OPEN btb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals the runs below (setup +30.7 ps, hold +4.4 ps, 179.6 mW,
ir 2.14% on u_slice1's middle row). The mutant draw now catches 30 of 30
(all 21, a group's rank compare, by the ``select`` run's ranked hits) and 18
of 20, with control 91 and 93 surviving (runs/mutants.rst).

The release run on the same files, ``signoff run signoff/btb_top.toml -j 8
--release --out build/signoff_release/btb_top``, 08:56 to 09:12::

    SIGNOFF FAIL btb_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The open ir row alone fails the release bars, as before.

Fourth pass, final bench
------------------------

The same layout run whole again after both partitions' runs of the final
bench (commit 3378d8a, whose only change of an input is the ``burst`` run's
queue-order lines, 92c0b9a), ``signoff run signoff/btb_top.toml -j 8
--record --out build/signoff_full/btb_top``, 06:08 to 06:26::

    SIGNOFF OPEN btb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals the run below (setup +30.7 ps, hold +4.4 ps, 179.6 mW,
ir 2.14% at u_slice1's single node), and levels reads both partitions'
PASS runs of the same bench. The mutant draw catches 29 of 30 and 18 of 20;
all 20 and 28 of the run below are caught by the new lines, and all 21 and
control 91 and 93 survive (runs/mutants.rst).

The release run on the same files, ``signoff run signoff/btb_top.toml -j 8
--release --out build/signoff_release/btb_top``, 06:31 to 06:49::

    SIGNOFF FAIL btb_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

As at 22ef3cd, the open ir row alone fails the release bars.

Fourth pass
-----------

``signoff run signoff/btb_top.toml -j 8 --record --out build/signoff_full/btb_top``
on the final top (layout, RTL and bench at 22ef3cd, on the partitions'
routed views, slice at cae7dd7 and prefill at 51fdf35; runs/fourth-pass.rst),
after both partitions' whole runs of the same commit, 22 minutes, 03:31 to
03:53::

    SIGNOFF OPEN btb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - State
   * - ir
     - ``drop/VDD: 2.1419 % (at most 1.5), 15 mV at u_slice1 (247.852,
       198.18)``; ``drop/VSS: 2.0747 %, 14.5 mV at u_slice1 (247.66, 198.18)``
     - open as a fault of the check (``btb_top:ir``, runs/ir-top.rst). The
       worst point is again the node where the check feeds a slice's whole
       34.7 mW; ``make check-ir-levels`` on the same run reads the top's own
       cells at 0.42% (VDD) and 0.43% (VSS) and the levels added at 0.69%
   * - drc
     - ``ran 258 rules``, 0 violations in 233 of the die's 1,161 windows
       (the others not run); 133,479 markers in 15 rules that stock blocks
       break too, not judged
     - passed; the M4.S.2 markers of the third pass are gone with the
       slice's M5 pairs moved (cae7dd7)
   * - levels
     - ``build/signoff_full/btb_slice/report.json says PASS``, the same for
       the prefill
     - passed

Every other check passed. Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (by the partitions' views)
     - +30.7 ps at SS, ``ret_type[4]`` to ``u_prefill/ret_type[4]``
   * - hold slack
     - +4.4 ps at FF; +23.6 ps at SS, ``u_steer.flight_slice_q[5]`` to
       ``u_steer.next_addr_q[27]/SI``
   * - power (workload)
     - 179.6 mW, of which 177.6 mW in the partitions and their SRAMs
   * - clock latency, ``clk``, SS / TT / FF
     - 379.3 / 293.3 / 246.1 ps
   * - clock latency, ``aclk``, SS / TT / FF
     - 371.7 / 290.9 / 246.5 ps
   * - port skew, ``clk``, SS / TT / FF
     - 7.9 / 8.8 / 9.2 ps over 614 port registers
   * - clock skew, all the top's registers
     - 16.6 ps
   * - goals
     - die 111,350 um2 and 1.594:1; ``bench_max_lookup_interval`` 4,
       ``bench_max_fill_interval`` 1, ``bench_max_bist_cycles`` 9,767
   * - mutants
     - 27 of 30 (90%), control 18 of 20 (90%)
   * - coverage
     - lines 99.8%, branches 99.5%
   * - cells, all levels
     - 97,147 as the sign-off counts them (``all_levels_cells``); 11,229 placed in the top's own netlist

The release run, ``signoff run signoff/btb_top.toml -j 6 --release --out
build/signoff_release/btb_top`` on the same files, 03:54 to 04:18::

    SIGNOFF FAIL btb_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars let no open item stand, so the ir row fails it; every other
check passed, record among them.

A ``--only drc`` run on the same layout before this one
(``build/so_top_drc``, 21 minutes) found no violation and failed only on
``nothing fails under the pending row btb_top:drc: remove the row``; the
row was removed before this run.

Third pass
----------

``signoff run signoff/btb_top.toml -j 4 --record`` on the third pass's top
(12 ways, partitions at 51fdf35 and signed off, top rebuilt at df47f43 on
their views at every corner, runs/third-pass.rst), 79 minutes::

    SIGNOFF FAIL btb_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - State
   * - drc
     - ``rule/M4.S.2: 40 of 'Min. horizontal spacing between M4 : 40nm' at
       (288.75, 11.11) in btb_top, (288.71, 11.11) in btb_top, (38.98, 174.35)
       in btb_top and 37 more``; the deck ran on 233 of 1,161 windows
     - open (``btb_top:drc``). The markers lie inside the slices' outlines
       (u_slice3 and u_slice0), where the slices' own runs found none, so
       they come from the merge of the flipped copies with the top's wires;
       the cause was not found in this pass
   * - ir
     - VDD 2.12%, VSS 1.98% at the slices' single current nodes
     - open as a fault of the check (``btb_top:ir``, runs/ir-top.rst)

Every other check passed: slack by the partitions' views (setup +3.4 ps,
hold +4.7 ps), levels (both partitions' whole runs PASS on the same GDS and
RTL), goals (die 111,350 um2 and 1.594:1; ``bench_max_lookup_interval`` 4,
``bench_max_fill_interval`` 1, ``bench_max_bist_cycles`` 9,767), crossings,
lvs, gatesim, mutants, bench, coverage, electrical, clocks and power
(179.9 mW).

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
