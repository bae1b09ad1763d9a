Corer-BTB design review
=======================

The plan was reviewed before design work started, by reviewers who had no part
in writing it and were given only the requirements and the plan. They worked
concrete cases through it step by step: areas and pin counts against the
floorplan, timing budgets across partition edges and corners, the clock and
power plans, and the design's own hazards. They recomputed its budgets and
reported only faults that they could show, each with its failing case. The
plan was then fixed, and the table keeps the result. A later change to the
architecture is reviewed in the same way. R12 to R15 came from a second
reading of the plan and the requirements, after the RTL was written, and each
was run against the design as it stood. R16 to R26 came from reading the
layout of the first full pass against the requirements, and from one more
reviewer given the revised plan and the requirements.

Tests are testbench runs, named by the plusarg that selects them. Every run
also asserts two rules: the first prediction of a thread after a redirect
starts at the redirect address (R3), and a line offered while ``fill_ready`` is
1 is taken (R9). Runs are the records under ``runs/``. The table says which
test or run covers each finding, not whether it passes, except that R8, R10
and R11 also give the measured figures of their runs. Results are kept in the
run records and the testbench's output.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Both threads stall on misses and the merge buffer drains, so the
       prefill's root gate closes. A retire record valid for one cycle, or a
       fill taken while the frozen ``fill_ready`` reads 1, gets no clock edge
       at its port register and is lost without being counted. Credit returns
       and the first lookup into a sleeping slice are lost the same way.
     - serious
     - The registers of valids, handshakes, credit returns, ``bist_`` controls
       and ``rst_n`` run on the ungated clock ahead of the root gate, and each
       payload sits behind a gate enabled by its own valid. The slice's
       prefill write payload, whose 120 ps budget leaves no room for the
       gate's setup, loads on the ungated clock with ``pw_valid`` as its
       enable. The root enable is
       the OR of the registered valids, reset, sweep, BIST and busy state,
       credits outstanding included.
     - ``wake``: from idle with the gates closed, a lone retire record, a
       fill and a lookup to each slice, each seen taken. ``idle``: no SRAM
       access and no clock edge at any SRAM over 3,000 cycles with every
       partition idle, which shows each root gate closed.
   * - R2
     - ``rst_n`` is held low while all gates are closed. No partition samples
       it, because the top's wake flops reset to 0 and busy is 0, so the sweep
       never runs and a lookup after reset hits an old entry. With the kit's
       SRAM model, which ORs a write into the word, the sweep would clear
       nothing either.
     - serious
     - The registered reset and the sweep flag join every root enable, both on
       the ungated clock and counted in the reset's minimum length. The
       project's SRAM models replace the word on a write.
     - ``resets``: each reset at its minimum length, alone and together, in
       mid-traffic. ``random_start``: from a random state with every partition
       idle, no lookup hits afterwards and no port is ready before the sweep
       ends.
   * - R3
     - With a one-bit epoch, lookup L launches and redirects arrive in the
       next two cycles. The epoch returns to L's value and L's result is
       taken, so the second redirect is lost or the thread forks. A redirect
       while the prediction queue is full leaves two stale predictions that
       leave first.
     - serious
     - One lookup in flight a thread, with a kill flag that clears when the
       killed lookup returns. Each redirect empties the thread's queue, and
       the first prediction after it starts at the redirect address.
     - ``redirects``: two and three redirects during one lookup, and a
       redirect with the queue full and ``ftq_pred_ready`` low. The assertion
       in every run.
   * - R4
     - A line first filled with an exit in slot 9 writes one stream over
       slots 0 to 9. After an exit in slot 4 is learned, the refill writes
       streams over slots 0 to 4 and 5 to 9 into other ways. A lookup at slot 2
       hits both the old and the new stream, the lower way can be the stale
       one, and each refill adds another copy of the line's streams to the
       set.
     - serious
     - A line is written in two slots, a read of the set and one write of all
       its streams into separate ways. Ways that hold the same line are reused
       first and zeroed if left over. A line keeps at most ``LINE_STREAMS``
       streams, line start first, and ties go to the shorter stream.
     - ``refill``: a refill with a changed footprint predicts the new streams
       and none of the old. A line of 16 taken branches keeps all 16 streams
       (``LINE_STREAMS`` is 16 at 16 ways). ``select``: the way order of line
       writes at every way position, and the order among several hits, which
       stuck tag bits injected into one way's SRAM create.
   * - R5
     - A line with exits in slots 1, 3, 6 and 9 gives four or five streams,
       all for one slice. A single P3 stage that sends one stream a cycle
       needs about 14 cycles for a four-line burst, against one line a cycle.
       Meanwhile the line
       waiting in P1 has its footprint only on the SRAM outputs, which a merge
       write-back then replaces, so its streams are formed from another
       region's bitmap.
     - serious
     - P2 registers the SRAM data in the cycle after the read and holds it
       while stalled. P3 hands a whole line to a per-slice output buffer, and
       P0 is a two-entry skid buffer.
     - ``workload`` and ``burst``: the ``fill_interval`` figure (at most 1.0)
       on a burst spread over the slices. ``burst``: merge write-backs that
       compete with stalled fills, checked against the model.
   * - R6
     - A stream ending in a return (``jalr x0, 0(ra)``) has a target of PC + 0,
       so the next lookup hits the same stream and the thread emits it every
       four cycles until the back end redirects. Indirect exits do the same,
       and a stream without an exit has no code that says to fall through.
     - serious
     - A return or indirect exit stops the thread until the fetch unit, which
       owns the return stack and the indirect predictor, redirects it.
       Streams without a taken exit are not written, and a miss predicts the
       next line.
     - ``exits``: streams ending in return and indirect exits, after which the
       thread emits nothing until its redirect.
   * - R7
     - If the block registers ``aclk_en`` and the core's clock controller uses
       it for its own gate, the master's ``aclk`` rises at ``clk`` edge k and
       the block's at k+1. A master launch at k is caught at k+1 with
       900.9 - 810 - 27 = 63.9 ps, which static timing with edges 1, 2 and 5
       cannot see.
     - minor
     - ``aclk_en`` is high in the ``clk`` cycle that ends with an ``aclk``
       edge and drives the gate's enable with no register. The gate sits
       beside the port.
     - ``axi``: the testbench's master is clocked by the same rule, so a
       one-cycle slip fails. The ``aclk_en`` path is timed in ``func`` at the
       top.
   * - R8
     - In the plan for 12 ways, with the SRAMs in four columns of three
       (126 um in a 132 um slice),
       only 6 um at the column ends is left for horizontal routes, which run
       on M2 and M4 only. That is about 270 tracks for about 1,390 wires
       between the logic channels and the select (12 ways of about 95
       registered bits, address, write data, enables, BIST command and fail
       bits).
     - serious
     - As built for 16 ways: one row of eight columns of two (84 um deep)
       along the slice's outer edge, in four facing pairs whose channels open
       onto a logic band along the pin edge. Each channel compares its four
       ways and pre-selects a winner, so four registered candidates cross the
       band in place of 16 ways' reads. That still overflowed, because a
       line's sixteen streams of 64 bits went to every way in one write. A
       line now keeps four streams, the channels are kept free of logic
       above the band, and the band is 26 um. The slice is 223.94 x 114.75 um.
     - ``runs/placement-btb_slice.rst``, trial global route, which must show
       no overflow: 74,386 tracks before the pre-select, 57,733 after, and
       43,683 with the macros four high
       (``runs/floorplan-trial-btb_slice.rst``). With four streams a line and
       the floorplan above (``runs/second-pass.rst``), every gcell edge has
       free tracks after global-route repair and the detailed route ends with
       no violation.
   * - R9
     - If ``fill_ready`` depends on the offered line's slice, the path has
       900.9 - 450 - 450 - 27 = -26.1 ps before any cell, and about -180 ps
       with the six or seven stages it needs.
     - serious
     - ``fill_ready`` is a register meaning a free entry of P0's two-entry skid
       buffer, ANDed at the top with the ``rst_n`` pin alone, and never
       depends on ``fill_valid`` or ``fill_addr`` in the same cycle.
     - Port timing of ``fill_`` at the top in ``func`` and ``bist``. The
       assertion in every run.
   * - R10
     - At 80 x 285 um the prefill holds 7,022 um2 of SRAM and about
       5,400 um2 of cells, 54.6% against 62%. Spanning the full die height, its
       north, east and south edges are die edges, so the top has no room for a
       buffer on each of its 556 ``fill_`` and 180 ``ret_`` ports.
     - serious
     - The prefill is inset from those die edges by port-buffer rows. The
       plan gave it 74 x 269 um (19,906 um2 at 62%) in a die of about
       452 x 281 um. As placed it is 91.37 x 260.28 um, its height set by
       the two macro columns (252 um), in a die of 581.42 x 272.70 um.
     - Placed utilization in ``runs/placement-btb_prefill.rst``: 64.7%.
       Sign-off's electrical check at the top, which needs a buffer on every
       port, has not run yet.
   * - R11
     - Taps and endcaps come to about 30,000 cells over the three levels,
       more than two ways' worth (about 11,000 placed cells a way). Counted as
       placed cells, they alone would move the count across the threshold
       that decides ``WAYS``, and with it the macro count.
     - minor
     - Placed cells are counted as sign-off's ``placed_cells`` counts them,
       without taps, endcaps, fill or decap, and taps are reported beside them.
     - ``runs/synthesis.rst``: 155,644 cells over the six instances. The
       first placement record of each level (``runs/placement-btb_slice.rst``,
       ``runs/placement-btb_prefill.rst``, ``runs/placement-btb_top.rst``):
       172,664 placed cells, with 24,176 taps and endcaps apart. ``WAYS`` is
       16 (``runs/ways.rst``).
   * - R12
     - Slice 2's write queue is full and a prefill write takes the SRAM slot
       while thread 0's lookup waits in the slice's input register. Thread 1
       launches to slice 2 in the same cycle and overwrites it, so thread 0
       loses its only lookup in flight and hangs until a reset.
     - serious
     - None needed. A lookup always takes the SRAMs before a write, and the
       write queue yields the slot, so a lookup never waits in the input
       register. With one lookup in flight a thread, a line at the head of a
       queue is still written within eight cycles.
     - Run ``burst``: both threads loop over lines of slice 2 while 200
       lines of slice 2 are offered back to back; each thread must predict at
       least every seventh cycle, match the model, and find every stream
       afterwards.
   * - R13
     - Thread 0's part of the fetch target queue is full and its offer waits
       on a single ``ftq_pred_ready``. Thread 1's predictions cannot pass it,
       its queue fills and its lookups stop, although its own part of the
       fetch target queue has room.
     - serious
     - ``ftq_pred_ready`` has a bit for each thread. An offer is taken by its
       own thread's bit, and while that bit is 0 the offer may give way to
       the other thread's oldest prediction. A thread whose bit stays 1 is
       served within two cycles of its head.
     - Run ``redirects``: one thread's bit held at 0 for 400 cycles while the
       other keeps one prediction every fourth cycle, then the roles swap. An
       assertion in every run on the two-cycle bound and on the order of each
       thread's predictions.
   * - R14
     - BIST starts while thread 0 is predicting and a slice's write queue
       holds lines. If launches and writes go on, a lookup meets a collar
       that owns the SRAMs, March data comes back as a prediction, or queued
       lines land after the test, which should leave the table empty.
     - serious
     - A start stops launches and fills, kills lookups in flight and waits
       until every lookup has returned and every queue, buffer and the merge
       buffer are empty before the collars take the SRAMs. Each thread then
       waits for a redirect. ``ftq_redir_ready`` falls in the cycle after the
       start and ``fill_ready`` two cycles after ``ftq_redir_ready``, and
       lines taken until then are written before the test.
     - Run ``bist``: BIST started while thread 0 predicts and four lines of
       slice 2 have just been taken; no thread offers a prediction until its
       redirect, and every stream of those lines misses afterwards.
   * - R15
     - March C- with one solid background writes every bit of a word with
       the same value, so a short between two bits of a word (bits 4 and 5 of
       a way, say) is never seen, and all macros with such a defect pass.
     - serious
     - Seven background passes, in which bit i of a word is bit b-1 of i for
       background b, run ahead of the solid March C-, which still runs last
       and leaves zeros. Any two bits of a word differ in one of them. The
       test takes 9,728 operation cycles.
     - Run ``bist``: shorts between bits 4 and 5 of slice 2 way 5, 63 and 64
       and 0 and 64 of footprint bitmaps and 0 and 1 of a footprint tag,
       wired-AND and wired-OR, each setting exactly its macro's fail bit.
   * - R16
     - Sixteen ways give 64 + 8 = 72 SRAMs against the 56 of the
       requirements, and still about 130,400 placed cells against the
       estimate of 257,000. The SRAM count sets chip area and BIST for every
       core, and no accepted way count reaches the cell estimate.
     - serious
     - ``WAYS`` is 12 again, so 48 + 8 = 56 SRAMs. The planned cell count is
       the one measured at 12 ways, and the freeze is declared again.
     - The 12-way placement and the sign-off's macro count at each level
       (``runs/rtl-freeze.rst``, ``runs/third-pass.rst``).
   * - R17
     - Two slices of eight macro columns side by side, the spine and a
       262 um tall prefill make a 569 x 277 um die, 2.06:1 against 1.6:1.
     - serious
     - Twelve ways, and both partitions reshaped to meet 62% inside a 1.6:1
       outline.
     - Placement and global-route trials of each shape with their congestion
       maps (the plan, section Floorplan). The floorplan check fails on a ratio
       outside 1.58 to 1.62 (``check-floorplan-case``).
   * - R18
     - An outline ceiling summed from partition outlines at exactly 62% is
       met only at about 64%, since each outline is about 3% larger than the
       core that utilization is measured over, and a 482 x 234 um die passes
       an area bound alone.
     - serious
     - The specification's ceiling of 116,500 um2 counts the measured core
       margins, and a second limit holds the width-to-height ratio to 1.58 to
       1.62. Both are checked against the 12-way areas.
     - The top's sign-off goals ``die_area_um2`` and ``die_aspect``.
   * - R19
     - The slice's hold is -5.0 ps on the flow's extraction and -2.9 ps at
       sign-off, and the prefill and top miss setup by 2 to 5 ps in the flow
       but meet it at sign-off, so the flow mends other paths than sign-off
       fails.
     - serious
     - The flow's timing takes the sign-off's parasitics, derates and corner
       settings, and closes on its own figures with margin.
     - A table of the same endpoints under both (``runs/timing-correlation.rst``).
   * - R20
     - In shift, flat timing gives aclk 115 ps of latency where the flow's
       timer gives 277.7 ps, and reports -166 ps of hold on scan segments
       that the flow meets.
     - serious
     - The flat session's clock model is made to agree with the flow's timer
       before its figures are used.
     - ``make check-flat-timing`` in every mode at SS and FF, compared on a
       common path (``runs/timing-correlation.rst``).
   * - R21
     - ``ctl_aresetn`` reaches the AXI4-Lite valid and ready outputs through
       logic, leaving about 155 ps between the 810 ps input and output
       budgets, and the path fails by 5.2 ps.
     - minor
     - The outputs are registers, held low from the first ``aclk`` edge that
       samples the reset low. Nothing offered in the first cycle of a reset is
       a transfer, so no port accepts one in reset.
     - Run ``axi``: accesses in the first and last cycle of the reset and in
       the first cycle after it.
   * - R22
     - A 16-line burst gives 1.00 cycles a line and a 32-line burst 1.29.
       With two line slots a slice and a 13-cycle credit return, a slice
       takes a line every 6.5 cycles, so the block takes about 1.6 cycles a
       line against one line predecoded a cycle. The goal read one run's
       figure.
     - serious
     - The write queues, credits and line pipeline are sized to the loop,
       and ``fill_interval`` is measured over at least 64 lines with both
       threads looking up. The goals bound each figure over every run.
     - Run ``burst``: ``fill_interval`` over 64 or more lines of one to four
       streams spread over the slices, with both threads at their full rate.
   * - R23
     - A release rule of "pass, or list what stays open" would tag 1.0 with
       a level still failing after one attempt.
     - serious
     - A release needs SIGNOFF PASS and ``--release`` at every level, with the
       scan shift and BIST simulations passing. A miss listed at release is a
       fault of the sign-off command or a target missed by three recorded,
       different attempts, and the README then says that the block is not
       signed off.
     - ``signoff run --release`` at every level.
   * - R24
     - At 12 ways each slice's fail field shrinks from 16 to 12 bits. If the
       registers still pack the fields at 16-bit spacing, or a reshaped slice
       orders its bits by position and not by way, a run with one fault a
       partition still sets its own bit and passes.
     - serious
     - Faults are planted so that every one of the 56 fail bits is seen both
       set and clear, in two runs with complementary sets of faulty macros,
       and every fail register is compared whole.
     - Run ``bist``, and the BIST simulation of the finished netlists
       (``make check-bist-netlist``), with its bad case of two swapped fail
       bits.
   * - R25
     - Every SDC sources a sign-off helper to place the port budgets at the
       registers' mean clock arrival, and an integrator's timer has no such
       file.
     - serious
     - The hand-off SDC of each mode has the budgets resolved to numbers at
       each corner.
     - ``make handoff``: the hand-off SDC read alone into a fresh timer
       session with the hand-off netlist and Liberty.
   * - R26
     - Idle power stands at 15.0% against at most 15%, with nothing left for
       the spread of gate-level activity, and the top's own cells are 34.8%
       SLVT.
     - minor
     - Find which gates stay open or which nets toggle while idle, and
       repair timing at the top with LVT where it suffices.
     - The idle-power and SLVT checks on the final databases (``make
       checks``).

Outcomes of R16 to R26
----------------------

Each finding's run on the final layouts (slice at cae7dd7, prefill at
51fdf35, top at 22ef3cd), with the whole sign-off runs and the project
checks at commit 22ef3cd (``runs/fourth-pass.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - ID
     - Run
     - Outcome
   * - R16
     - the sign-off's design and macros checks at every level
     - 56 SRAMs (48 + 4 + 4); 124,658 cells in the final netlists against
       the planned 112,000 at placement
   * - R17
     - the top's sign-off goals; ``check-floorplan-case`` in CI
     - 421.25 x 264.33 um, 1.594:1; the bad case at 1.846 fails
   * - R18
     - the top's goals ``die_area_um2`` and ``die_aspect``
     - 111,350 um2 against 116,500, ratio 1.5937, both passed
   * - R19
     - ``make check-routed-<level>`` against each level's sign-off run
     - flow and sign-off agree within 1 ps: slice +21.9 and +20.9 ps setup,
       +2.4 and +2.4 ps hold; prefill +11.3 and +11.2, +0.8 and +0.9; top
       +30.6 and +30.7, +4.4 and +4.4
   * - R20
     - ``make check-flat-timing`` in every mode at SS and FF
     - met: shift hold +18.1 ps at SS and +2.4 ps at FF, func setup
       +24.2 ps at SS
   * - R21
     - bench run ``axi`` in every level's sign-off run
     - passed (bench 15 of 15 items at each level)
   * - R22
     - bench runs ``burst`` and ``workload``; the top's goal
       ``bench_max_fill_interval``
     - 1.00 cycles a line over 64 lines with both threads looking up;
       the goal passed at 1
   * - R23
     - ``signoff run --release`` at every level
     - slice and prefill SIGNOFF PASS; the top fails on its open ir item
       alone, a fault of the check, so 1.0 is released with that miss
       and the README says that the block is not signed off
   * - R24
     - bench run ``bist``; ``make check-bist-netlist`` and its bad case
     - every fail bit set and clear over two runs on the routed netlists,
       every register compared whole; the swapped-bits case fails
   * - R25
     - ``make handoff-check`` and ``handoff-check-sdc-case``
     - every hand-off SDC reads alone at SS and FF in every mode; the case
       that sources a file fails
   * - R26
     - ``make check-idle-power`` and ``make check-slvt``
     - idle 12.1% of full load against 15%; SLVT 8.7% of the top's own
       cells, 5.1% of the block
