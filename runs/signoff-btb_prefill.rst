Whole sign-off run: btb_prefill
===============================

The first whole ``signoff run signoff/btb_prefill.toml -j 4`` of the prefill
partition ran for 73 minutes on the layout of the first full flow pass (clock
tree, detailed route, fill, GDS), built with the flow of commit bf06185 from
the RTL of commit b016728 (seven BIST backgrounds). The bench was that of
commit 160eee2, with the fault package of the SRAM models in the middle of an
edit. It was run without ``--record``.

Verdict
-------

::

    SIGNOFF FAIL btb_prefill (not signed off): 23 passed; failed: macros, routing, slack, electrical, record

Passed: lock, placement, size, structure, design, grid, crossings, lvs,
equiv, parasitics, corners, rtl, power, ir, bench, coverage (lines 100%,
branches 99.4%), gatesim, drc, mutants (29 of 30, control 20 of 20),
exceptions, clocks, constrained and sdc. Setup slack is +3.3 ps at its worst
corner and mode, and static power 42.2 mW.

Failing checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and what followed
   * - slack
     - ``hold/shift/SS: -0.022582 ns, scan_in[14] to g_slice[0].u_buffer.pw_entry[21]$_DFFE_PP_/SI; 38 of 22511 endpoints miss``
       (TT -21.8 ps, FF -20.2 ps)
     - Hold was repaired in functional mode only, and a scan input with a
       zero minimum delay reaches the first flop of its chain directly. The
       hold stage now repairs shift mode too (commit e5b137c). Not run again.
   * - routing
     - ``rules/Metal_Spacing/M4: 6``, at the lowest pin of each macro that
       stands on another
     - The macros of a column abutted, so the wire to the upper macro's
       lowest pin came too close to the lower macro's obstruction. Two rows
       now separate stacked macros (commit ca513f2). Not run again.
   * - electrical
     - ``slew/func/SS: 24 pins over; worst g_record[0].u_record_gate.u_icg/SE 0.3345 ns (at most 0.32)``
     - The ``scan_en`` tree, which is held by case analysis in every mode
       that the flow repairs, so its slew was never repaired. Open.
   * - macros
     - ``model/fakeram_256x128: the model cannot be read ... tb/btb_fault_pkg.sv:89:45: syntax error``
     - The run read the SRAM models' fault package while it was being
       edited. The committed package compiles (commit 0b4b364). Not run
       again.
   * - record
     - ``runs/signoff.csv has no row for btb_prefill``
     - The run was made without ``--record``. Open until the next whole run.

What was not checked
--------------------

The run judged the prefill before the macro gap, the hold stage at FF alone
and the shift-mode hold repair, so the current layout has not had a whole
run. The fakeram macros have no layout and were taken as their LEF pins by
drc and lvs, and paths through them are estimates on typical-only views.
