Second pass: four streams a line, a routed slice, and an ECO stage
==================================================================

The first pass left the slice unroutable (R8) and every level short of
timing (``runs/first-pass.rst``). This pass changed the RTL in three places
that its reports called for, fixed the flow where it read the wrong views or
over-repaired hold, and added an ECO stage on the routed database. Every level
was then rebuilt from synthesis by ``make timing-<level>`` (commit bfd1561,
the top on the partitions' new views), and GDS and the pictures
(``runs/final-<level>.png``, ``make picture-final-<level>``) followed.
Timing is on the extracted parasitics, setup at SS and hold at FF, each
corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - btb_slice (x4)
     - btb_prefill
     - btb_top
   * - die (um)
     - 223.94 x 114.75 (was 113.67 high)
     - 79.33 x 261.90 (was 91.85 wide)
     - 569.43 x 276.75 (was 581.96 wide)
   * - utilization, routed
     - 56.2% (66.0%)
     - 65.5% (66.0%)
     - 80.5% with the partitions
   * - placed cells (taps apart)
     - 19,561 (36,400)
     - 38,621 (52,174)
     - 13,527 (12,726)
   * - SLVT
     - 13.6%
     - 2.9%
     - 34.8% (12.7% over the block)
   * - clock latency and tree skew (SS)
     - 265 to 271 ps, 5.8 ps (288 to 297)
     - 201 to 208 ps, 7.2 ps
     - 198 to 479 ps (the partitions' own latency balanced)
   * - global route
     - every gcell edge with free tracks (61,513 tracks over)
     - every edge with free tracks (25 over)
     - every edge with free tracks (281 over)
   * - router violations
     - 0 (170,973)
     - 0
     - 0
   * - setup WNS at SS, func
     - +1.8 ps (-61.7)
     - -2.1 ps, TNS -3.3 (-5.5)
     - -5.2 ps, TNS -5.2 (-50.1)
   * - hold WNS at FF, func
     - -5.0 ps, one end (-32.1)
     - +0.7 ps (-13.5)
     - +0.4 ps (-88.2)
   * - hold cells, before routing and in the ECO
     - 1,802
     - 3,018
     - 845

Figures in brackets are the first pass's. Over the six instances that is
4 x 19,561 + 38,621 + 13,527 = 130,392 placed cells. The global route's own
table still counts edges over the adjusted capacity (the 25% reserve) after
its first pass, 1,413 on the slice, but after repair the router reports that
every such edge has free tracks, and the detailed route closes.

The slice's route (R8)
----------------------

A line's streams were written into all sixteen ways in one write, and each
of sixteen streams of 64 bits fanned out to every way across the slice's
width. The net count across each vertical cut of the logic band came to
about 1,070, against about 875 usable horizontal tracks on M2 and M4.
Scratch trials at placement, each from the same commit:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow at placement (tracks)
     - Detailed route
   * - 16 streams a line (first pass)
     - 57,733
     - 170,973 after ten minutes
   * - 8 streams a line
     - 65,944
     - not run
   * - 4 streams a line
     - 32,143, nearly all vertical in the two middle channels
     - not run
   * - 8 streams, channels free of logic
     - 55,515, horizontal in the band
     - not run
   * - 4 streams, channels free of logic, 20 um band
     - 10,656
     - 8,140 left, the router stopped
   * - 4 streams, channels at most 30% logic, 20 um band
     - 10,745
     - 1,142 left
   * - 4 streams, channels free of logic, 23 um band
     - not kept
     - 228 left
   * - 4 streams, channels free of logic, 26 um band
     - 3,364 (every edge with free tracks after repair)
     - 0

.. image:: congestion-btb_slice-four-streams.png
   :width: 600

The placement's congestion map above (``make picture-btb_slice``) shows the
channels clear and the band busy but open. The placer had drawn the ways'
compare and select logic up the two middle
channels, where the macros' 556 pin wires a channel need the tracks. Soft
blockages over the channels above the band keep it in the band, which then
needs 26 um. A line now keeps four streams (``LINE_STREAMS`` = 4, in the
interface specification's stream rule and ``CONFIG``). The slice's
utilization falls to 56.2%, since its sixteen macros and the band set the
outline; that stays listed.

Timing
------

Three flow faults were found on the way:

- A one-corner stage read the partitions' SS views, so the top's hold repair
  at FF chased slow clock latency (3,348 buffers, stopped at its limit).
- Electrical repair skipped the scan_en tree, which every mode holds by case
  analysis (the prefill's 334.5 ps slew).
- Hold repair padded ends that met hold narrowly: 577 buffers for four
  failing prefill ends in shift mode, which cost 25 ps of output setup.

Port paths bound every level. Their budgets count from the mean clock
arrival, and with 5% derates each way and little common path between a port
register and the reference register, about a tenth of the clock latency comes
off each budget. SLVT clock buffers took the slice's tree from twelve levels
and 350 ps to ten and 270 ps. Two input payloads lost their enables: the
prefill-write payload (``pw_valid`` fanned out to 73 load enables, -34.4 ps)
and the lookup payload (``lk_valid`` into the copies of its clock gate,
-22 to -37 ps) now load in every cycle. The slices' next and target ports
carry word addresses (bits 41:2), since the constant bits 1:0 had no arc in
the slice's view and the top's crossing check took them as asynchronous.
Shift mode keeps the 30 ps hold budget at partition edges, as functional
mode does.

The ECO stage reads the routed database, extracts it, repairs hold (functional
then shift mode, no margin) and setup with SS and FF loaded, and routes the
touched nets again. On the slice it took hold from -18.6 to -5.0 ps and left
no router violation.

What is left
------------

- Slice hold -5.0 ps at ``rsp_start[2]``, and prefill setup -2.1 ps at four
  ``pw_entry`` outputs. Both are outputs whose 30 ps hold budget at FF costs
  about twice its delay in setup at SS, so the repair cannot satisfy both.
- Top setup -5.2 ps, ``ctl_aresetn`` through the AND gate that holds the
  AXI4-Lite valid and ready outputs low during reset; the same input carries
  the hold cells of the reset's register. The run before the tail placement
  change met it by 3.2 ps.
- The slice's utilization, the top's SLVT share and outline, the cell count
  and the SRAM count, as listed in ``signoff/pending``.

Project checks
--------------

``make -k checks`` on these databases, with each instance's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func and bist met: setup +16.7 ps at SS, hold +0.3 ps at FF (func).
       Shift hold fails, -166.1 ps at FF and -232.4 ps at SS, on scan
       segments from ``aclk`` registers (``u_axi.ctl_rdata``) to ``clk``
       registers (``u_bist.cycles``). The flow's timer reads +11.8 ps on the
       same path, with 277.7 ps of ``aclk`` latency against the flat
       session's 115 ps; the cause is not found, and the miss is listed.
   * - SRAM slack
     - met: slice 147.1 ps in and 73.3 ps out, prefill 150.9 and 126.4 ps
   * - utilization
     - prefill 65.5%; slice 56.2%, listed
   * - channels
     - met, 10.10 um against 12 um
   * - SLVT
     - 12.7% over the block; the top's own cells 34.8%, listed
   * - scan chains and shift
     - 45 chains, 548 flops at most, every chain shifts on the routed netlists
   * - four-state reset
     - none of 53 control outputs unknown after reset
   * - idle power
     - 15.0% of full load, at the limit

The flat timing script read the port budgets before it declared the clock
trees built, so in the first pass every budget counted from an ideal clock;
the first pass's -337.2 ps of hold at FF came from that. Commit 4851b85 reads
them after.

Equivalence
-----------

CI proves each placed netlist equal to the RTL. On the finished netlists the
checker gave no verdict (exit 2): on the slice a control hazard at the
router's copies of the root clock gate, on the prefill no relation found
between the registers. The whole sign-off runs' equiv (final netlist against
the synthesized one) and rtl (final netlist against the RTL) checks passed at
every level.
