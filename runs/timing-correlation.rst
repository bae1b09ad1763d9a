Timing correlation between the flow and sign-off (R19)
======================================================

The second pass ended with the flow and the sign-off disagreeing on every
level. The flow read slice hold at -5.0 ps where sign-off read -2.9 ps, and
prefill and top setup at -2.1 and -5.2 ps where sign-off passed them. The
ECO therefore mended the wrong ends. We compared the two sessions endpoint by
endpoint on the second pass's finished databases (the 16-way design), with
each level, mode and corner timed in a session of its own.

Causes
------

The SDC, derates, drivers, loads and libraries were the same in both. Two
differences explain all but a fraction of a picosecond.

- Extraction. The router's extraction gave 12.5% more capacitance than the
  sign-off's (median over the slice's 20,991 nets, same rules file) and
  ignored the via resistance that sign-off sets on each cut layer. Data
  paths were slower in the flow, which hid the slice's SRAM hold misses
  (``wd_in[27]`` +0.4 ps in the flow, -2.9 ps at sign-off).
- Reference pins. The port budgets count from a register's clock pin
  (``-reference_pin``). On outputs the router's timer takes that pin's early
  arrival for setup and its late one for hold, and removes common-path
  pessimism. The sign-off's timer takes the late arrival for setup and the
  early one for hold. Every output was 17.4 ps (FF) to 22 ps (SS) worse in
  the flow, which made the prefill's ``pw_entry[128]`` and the top's
  ``ctl_bvalid`` fail. On aclk, a generated clock, the router's timer also
  counted input delays from the master clock's side, 22 to 33 ps short on
  the control inputs.

A lesser cause was that the flow's timing stage read the constraints before
the parasitics, so the register nearest the mean arrival was picked on
unloaded wires. The SRAM pins still read up to 0.75 ps better in the flow
than at sign-off, for a reason we did not find.

Fix
---

- The routed wires are extracted in OpenROAD from the DEF (``flow/extract.tcl``),
  with the kit's via resistance from ``flow/kit.tcl``. Its file matches the
  sign-off's net for net (R and C ratio 1.000). The ECO reads ``route.spef``
  from it, and the finishing stage's ``final_SS.spef`` and ``final_FF.spef``
  are this file.
- Port delays with a reference pin are given from the clock in the flow's
  sessions, with the pin's arrival folded into the delay (late for ``-max``,
  early for ``-min``, counted from a generated clock's source pin), in
  ``flow/open.tcl``. The SDC is unchanged.
- The timing and ECO stages read the parasitics, then the constraints, then
  the parasitics again, as sign-off does. The timing stage reports shift,
  func and bist, and the routed check takes the worst of them.
- The ECO repairs to 2 ps of hold and 2 ps of setup (``eco_hold_margin``,
  ``eco_setup_margin``).

Same endpoints, before and after
--------------------------------

Slack in ps in func. "Flow before" is the second pass's timing stage, "flow
after" is the timing stage of this commit on the same databases, and
"sign-off" is the whole sign-off run of those databases.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Endpoint
     - Flow before
     - Flow after
     - Sign-off
   * - slice FF hold
     - ``g_way[3]...u_macro/wd_in[27]``
     - 0.4
     - -2.3
     - -2.9
   * - slice FF hold
     - ``rsp_start[2]``
     - -5.0
     - 10.7
     - 10.7
   * - slice FF hold
     - ``rsp_target[30]``
     - 11.1
     - 13.8
     - 13.8
   * - slice SS setup
     - ``pw_entry_q[41]$_DFF_P_/D``
     - 14.6
     - 17.0
     - 16.9
   * - prefill SS setup
     - ``pw_entry[128]``
     - -2.1
     - 24.1
     - 24.1
   * - prefill FF hold
     - ``g_slice[2].u_buffer.pw_entry[20]$_DFFE_PP_/SI``
     - 2.2
     - 0.9
     - 0.8
   * - top SS setup
     - ``ctl_bvalid``
     - -5.2
     - 16.2
     - 16.3
   * - top FF hold
     - ``u_axi.ctl_rresp[0]$_DFFE_PP_/D``
     - 0.4
     - 16.9
     - 16.9
   * - top FF hold
     - ``u_prefill/ret_taken[1]``
     - 3.9
     - 1.5
     - 1.5

Over every endpoint within 50 ps of slack, the largest difference from
sign-off fell from 30.2 to 0.1 ps on slice setup, from 26.3 to 0.2 ps on
prefill setup and from 21.7 to 0.1 ps on top setup. On hold the flow now
reads no endpoint more than 0.75 ps better than sign-off, and up to 12 ps
worse on a few register inputs with more than 16 ps of slack. The worst
figures agree in every mode at both corners to 0.2 ps, except slice hold at
FF (-2.7 against -2.9 ps).

Closure on the flow's own extraction
------------------------------------

The ECO, finishing and timing stages of this commit were run again from the
second pass's routed databases. The top used the partitions' second-pass
views. Slack in ps, worst over shift, func and bist:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
     - Router violations
   * - btb_slice
     - 1.8
     - 16.3
     - -5.0
     - 2.6
     - 0
   * - btb_prefill
     - -2.1
     - 24.3
     - 0.7
     - 3.7
     - 0
   * - btb_top
     - -5.2
     - 15.4
     - 0.4
     - 2.6
     - 0

The ECO put in one hold buffer on the prefill and two on the top, and none
on the slice. No sign-off run was made on these ECO results, since they are
of the 16-way design. The flat check and the sign-off still have to be run
on the 12-way layouts.
