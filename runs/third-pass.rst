Third pass: twelve ways in a 1.6:1 outline
==========================================

The third pass builds the block as the requirements size it: 12 ways, so
48 + 8 = 56 SRAMs, in a die of 1.6:1 under the specification's ceiling of
116,500 um2. It joins four pieces of work that ran side by side:

- ``WAYS`` = 12 (ccdf502), and the slice's write queue of four lines with
  four credits a slice, for one line a cycle sustained (5a27f4e, c9a6140,
  R22), and the AXI4-Lite outputs from registers (5fc0b97, R21);
- the new shapes of both partitions and the top (runs/floorplan-twelve-ways.rst);
- the flow's timing made to judge what sign-off judges: OpenROAD's
  extraction with the kit's via resistances, port delays read from the
  clock as sign-off reads them, every mode timed, and the ECO closing with
  2 ps of margin (runs/timing-correlation.rst, R19);
- the top's M8 and M9 straps at 10.8 um (runs/ir-top.rst).

Every level was built from synthesis at commit 51fdf35 with ``make
final-<level>`` and ``make timing-<level>`` on four threads a stage, the
partitions side by side and then the top on the partitions' routed views.

Routed results
--------------

Setup at SS and hold at FF are the worst over the func, bist and shift
modes, on the flow's own extraction after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Overflow
     - Router violations
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Placed cells
     - SLVT
   * - btb_slice
     - 147.80 x 119.88
     - 63.8%
     - 0
     - 0
     - +27.3
     - +2.5
     - 18,565
     - 1.7%
   * - btb_prefill
     - 83.43 x 249.21
     - 65.3%
     - 0
     - 0
     - +11.3
     - +0.8
     - 39,041
     - 10.3%
   * - btb_top
     - 421.25 x 264.33
     -
     - 0
     - 0
     - +61.2
     - +2.2
     - 9,968
     - 7.7%

The die is 111,350 um2 at 1.594:1, inside the limits of 116,500 um2 and
1.58 to 1.62. Both plain channels between the slices and the prefill are
10.10 um wide, against at most 12. Cells are counted at the finished layout,
without taps, fill or macros.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (16 ways, bfd1561)
     - Third pass (12 ways, 51fdf35)
   * - SRAMs
     - 72
     - 56
   * - Die
     - 569.43 x 276.75 um, 2.06:1
     - 421.25 x 264.33 um, 1.594:1
   * - Slice utilization
     - 56.2%
     - 63.8%
   * - Worst setup at SS, flow
     - -5.2 ps (top)
     - +11.3 ps (prefill)
   * - Worst hold at FF, flow
     - -5.0 ps (slice)
     - +0.8 ps (prefill)
   * - Sustained fill, 64 lines with lookups
     - not measured (1.29 for 32 lines alone)
     - 1.00 cycles a line (bench run ``workload``)

The top rebuilt
---------------

The top's sign-off run found 16-way ports in the slice's fast and typical
views: the Makefile had the top depend on the partitions' slow views alone,
so the fast and typical ones were never written again, and the top's hold
repair and ECO had read the stale fast views. The top now depends on every
corner's view at every stage (df47f43) and was rebuilt: setup +3.3 ps at SS
and hold +4.6 ps at FF on the flow's extraction, no overflow and no router
violation.

Project checks
--------------

``make checks`` on these databases (slice and prefill at 51fdf35, top at
df47f43):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fails: setup -25.2 ps at SS (``ret_type[4]`` through six hold buffers
       at the top into the enable of ``u_prefill/g_record[1].u_record_gate``),
       hold -11.4 ps at FF (``scan_out[38]``, whose budget counts from the
       mean arrival of all registers of the flat design); before the top's
       rebuild, +43.3 and +0.8 ps
   * - SRAM slack
     - met, worst 143.9 ps in and 50.3 ps out
   * - utilization
     - met, slice 63.8%, prefill 65.3%
   * - channels
     - met, 10.10 um
   * - SLVT
     - met, 4.9% of the block, 7.7% of the top's own cells (before the rebuild)
   * - scan chains and shift
     - met, 45 chains, 549 flops at most, every chain shifts
   * - BIST on the routed netlists
     - met, 56 SRAMs, three runs, every register compared whole
   * - four-state reset
     - met, 53 outputs
   * - idle power
     - fails, 22.5% (runs/timing-idle-power.rst)
   * - IR drop by level
     - met, 0.58% at the worst level sum (runs/ir-top.rst)

The flat misses are listed as ``flat_timing`` and idle power as
``idle_power``. The first flat miss comes from hold buffers that the
partition's fast view asked for at the retire ports and that flat timing
does not need in full; the second from the different reference of the port
budgets in flat timing. Neither was mended by an ECO in this pass.

What was not run
----------------

``make signoff`` did not run from a clean checkout as one target. The
sign-off runs are recorded in runs/signoff-<level>.rst.
