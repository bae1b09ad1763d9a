Flat timing in shift (R20)
==========================

The flat timing check (``make check-flat-timing``) links the top's netlist
with each partition's netlist and reads each instance's parasitics. In shift
at FF it reported -166.1 ps of hold (TNS -1588.9 ps) on scan segments from
aclk registers to clk registers, where the router's timer found them met.

Cause
-----

The flat session gave aclk 115 ps of latency where the router's timer gives
it 288 ps at FF. The missing part was the source latency of aclk, from the
clk port through the top's tree to ``u_aclk_gate.u_icg/GCLK``:

::

    clock aclk (rise edge)
    114.4  114.4   clock network delay (propagated)
    ...
    clock clk (rise edge)
    314.7  314.7   clock network delay (propagated)
    -166.1   slack (VIOLATED)   u_axi.ctl_rdata[0] -> u_bist.cycles[7]/SI

The kit's clock gate times CLK to GCLK only under the condition "ENA or
SE". Shift holds ``scan_en`` at 1 by case analysis, and with SE held at 1 the
flat timer passes no rising edge through the gate, so the generated clock
had no master arrival at its source pin. The router's timer and the sign-off
do not drop it (sign-off reads the sequential libraries without that
condition).

Fix
---

``scripts/timing.tcl`` reads the sequential libraries from run-time copies
without the gate's condition, written under ``build/checks/liberty/``. The
partitions' clock pins and the case analysis needed no change.

Agreement on a common path
--------------------------

Shift at FF, on the second pass's finished netlists with the parasitics
extracted as in ``runs/timing-correlation.rst``:

.. list-table::
   :header-rows: 1

   * - Path
     - Figure
     - Flat before
     - Flat after
     - Router's timer (top)
   * - ``u_axi.ctl_rdata[9]`` to ``u_axi.ctl_rdata[0]/SI``
     - launch clock latency
     - 114.4
     - 288.2
     - 288.2
   * - 
     - capture clock latency
     - 129.4
     - 325.3
     - 325.3
   * - 
     - hold slack
     - 8.1
     - 8.0
     - 8.0
   * - ``u_axi.ctl_rdata[0]`` to ``u_bist.cycles[7]/SI``
     - hold slack
     - -166.1
     - not listed
     - 12.8

Every mode and corner
---------------------

Flat worst slack in ps after the fix, with the level sign-off runs of the
same databases beside it:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - 16.3
     - 14.7
     - 70.0
     - -2.9
   * - bist
     - 16.3
     - 14.7
     - 70.0
     - -1.8
   * - shift
     - 3834.5
     - 14.7
     - 3888.2
     - -2.9

Setup agrees with the top's sign-off (16.3 and 70.0 ps). The -2.9 ps at FF
is the slice's SRAM write-data hold (``wd_in[27]``), which the slice's own
sign-off reads at -2.9 ps too and which the new ECO closes
(``runs/timing-correlation.rst``). The -1.8 ps in bist is ``ret_taken[1]``
into the prefill's ``record_valid_q[1]``, which the top reads at +1.5 ps at
the partition pin on the prefill's timing model. That gap between the model
and the flat netlist is open, and the new prefill ECO's 2 ps hold margin
should cover it. The flat check fails on these three sessions until the
layouts are rebuilt.
