Mutants
=======

Sign-off's mutant check, ``signoff run signoff/<level>.toml --only
lock,design,bench,mutants``, draws 30 mutants over all modules of a level and
20 in its control logic, and needs 85% and 70% caught. The partitions are
tested where they stand, by the top's bench.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, first draw
     - After the ``select`` run
     - Control, first draw
     - After
   * - btb_top
     - 22 of 30
     - 30 of 30
     - 17 of 20
     - 17 of 20
   * - btb_slice
     - 20 of 30
     - 28 of 30
     - 17 of 20
     - 18 of 20
   * - btb_prefill
     - 25 of 30
     - 29 of 30
     - 18 of 20
     - 20 of 20

First draw at commit 1aac030 with eleven runs; after, at ead7162 (top and
slice) and f32d3ca (prefill), with the twelfth run ``select`` and a longer
``axi`` run.

The survivors of the first draw showed what the bench did not reach: the
slice's way order at way positions above the first few, the same-line test
in the upper groups, the order among several hits (which prefill writes alone
never create), target bits in one group, the prediction port's round robin,
and one offset of the register map. The ``select`` run covers them. It fills
sets behind 0 to 15 filler streams so that every stream position reaches every
way, checks the exact way that a refill takes, and uses stuck tag bits
injected into one way's SRAM model to create several hits, whose order it
checks against the model with the same fault. The ``axi`` run now reads every
word offset of the map, in and out of reset.

Survivors left, each read against the ports:

- Clock-gate enables held on (top control 91, slice control 91, prefill 14):
  the gate opens more often, which costs power and changes no port.
- BIST address enable (top control 93): the address changes only while no
  BIST operation is valid, so the SRAM pins change while idle.
- Slice write queue busy term (top control 101): the term is covered by the
  other one on every cycle, since the state leaves idle only with a complete
  head line.
- Slice 22 and 27: a compare that the top never asks for with a write, and an
  extra SRAM read in an idle cycle that no output uses. Slice control 92
  writes the same data to the same set once more.

These are argued, not proved. The bars are met at every level, so no row
stands in ``signoff/pending``. Coverage has not been run yet.

Twelve ways and the four-line write queue
-----------------------------------------

We drew the slice again at commit 1fc445f, with twelve ways, the write queue
of four lines and four credits a slice (RTL 5fc0b97), and the bench that adds
the 64-line sustained burst, the BIST map over two complementary fault sets
and the AXI4-Lite reset checks. The draw is new because the queue was
rewritten.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
   * - btb_slice
     - 26 of 30 (one proved equivalent and replaced)
     - 16 of 20 (one proved equivalent and replaced)

Both bars are met. The survivors are:

- ``btb_clock_gate.sv:9`` root gate enable stuck at 1 (all 6) and
  ``btb_slice.sv:132`` ``background_ce`` term of the root enable stuck at 1
  (control 93): the gate opens more often, which changes no port.
- ``btb_slice_group.sv:96`` bit 0 of the way category increment stuck at 1
  (all 13), in group 2 alone.
- ``btb_mem_collar.sv:75`` ``!bist_we`` stuck at 1 in the collar's pending
  check of way 4 (all 23).
- ``btb_slice.sv:204`` bit 3 of the background clock enable constant on a
  queue write (all 27).
- ``btb_slice_queue.sv:122`` the read-clash compare against the line being
  read inverted (control 103). This needs a line read ahead while an earlier
  line of the same set is still queued, which no run arranges at the moment
  the compare matters.
- ``btb_slice_queue.sv:153`` lost reset of ``read_sent`` (control 104). A
  reset with a queue read in flight would show it.
- ``btb_slice_queue.sv:217`` queue ``empty`` stuck at 1 (control 105). It
  feeds the slice's BIST idle flag. The ``bist`` run now starts BIST with
  twelve lines of slice 2 taken just before, which fill its queue after the
  prefill is idle, and the mutant still survives with that bench (commit
  1f0272d, the same eight survivors). Another term of the idle flag or the BIST settle time may cover it,
  which we have not yet shown.

The last three are open. They have no better test yet, and the top's and
prefill's draws were not repeated for this change.

Fourth pass
-----------

The whole runs at 22ef3cd (runs/fourth-pass.rst) drew every level again with
the final RTL and bench:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
   * - btb_top
     - 27 of 30 (one proved equivalent, one set aside by rule)
     - 18 of 20
   * - btb_slice
     - 26 of 30 (one proved equivalent)
     - 16 of 20 (one proved equivalent)
   * - btb_prefill
     - 28 of 30 (one proved equivalent)
     - 19 of 20 (one proved equivalent, one set aside by rule)

Every bar is met. The slice's eight survivors are those listed above (all 6,
13, 23, 27; control 93, 103, 104, 105). The others:

- Top, all 20 and 28: bit 3 of an AND and bit 0 of a multiplexer in the
  write queue's ``slot_read`` of u_slice3 and u_slice0, which picks the line
  slot whose set is read next. A wrong slot number needs four lines queued
  in one slice with the slot in question among them, which the bench's
  bursts spread over the slices do not reach at the moment it matters.
- Top, all 21: the rank compare in a group's ``way_wins`` of u_slice3 stuck
  at 0, so that the lower way wins among several hits of group 2. The
  ``select`` run makes several hits only in the way whose SRAM model carries
  stuck tag bits, not in group 2 of slice 3.
- Top, control 91, and prefill, all 30: terms of the prefill's ``bist_hold``
  reload inverted or stuck at 1. ``bist_hold`` keeps the prefill's root clock
  gate open for the compare two edges after the last BIST command; with
  either mutant it reloads while no command is valid and never runs out, so
  the gate stays open. The commands themselves and ``bist_run_q`` open the
  gate through other terms of ``root_enable``, so this costs power and
  changes no port.
- Top, control 93: ``state_q == MARCH`` stuck at 1 in the BIST address
  enable, the same one as in the first draw: the address moves while no
  BIST operation is valid.
- Prefill, all 13: the reset term of the root gate's enable stuck at 1, so
  the gate stays open; power only.
- Prefill, control 108: an output buffer's ``held`` stuck at 0 in its
  accept, which takes a new stream into a buffer that still holds one. It
  needs a slice to refuse a stream while the next arrives for it, which no
  run arranges.

These survivors have no better test in this pass and stay open as
weaknesses of the bench. The explanations are read from the RTL and are not
proved.

Queue order in the ``burst`` run
--------------------------------

The ``burst`` run now ends with lines that meet in the slices' write queues
(commit 92c0b9a). Each slice takes, back to back, eight lines of one set, of
one or two streams; then single-stream lines that alternate between two sets,
with one extra line halfway so that each pattern lands in every queue slot;
then, into an empty queue each time, four groups of a two-stream line followed
by two single-stream lines of another set. Every stream of these lines is then
looked up against the model. A line whose read goes ahead of the write of an
earlier line of its set sees that line's ways as free and writes over its
streams, which the lookups find. The run grows from 10,338 to 15,044 cycles
(0.09 to 0.11 s in Verilator), and the twelve runs pass.

Drawn again at 92c0b9a, RTL unchanged since 22ef3cd:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
   * - btb_top
     - 29 of 30 (one proved equivalent, one set aside by rule)
     - 18 of 20
   * - btb_slice
     - 26 of 30 (one proved equivalent)
     - 17 of 20 (one proved equivalent)

Caught now, all by ``burst``:

- Top, all 20: bit 3 of the AND that clears a slot's ``slot_read`` flag in
  u_slice3, stuck at 0, so that any line's move to its write clears the flag
  of slot 3. The two-stream groups catch it: the two-stream line moves to its
  write while the line behind it waits for its way order, and the third line,
  of that line's set, then reads the set before it is written.
- Top, all 28: bit 0 of ``slot_read`` after a read stuck at 0 in u_slice0, so
  that slot 0 never holds its flag and the next line of its set reads early.
- Slice, control 103: one of the ``read_line == s`` compares of
  ``read_clash`` inverted. The line in that slot no longer holds back the next
  line of its set in the cycle of its own read; in the other cycles the
  compare only adds waits. The same-set lines catch it.

Still open in the slice, besides all 6, 13, 23, 27 and control 93 above:

- Control 104, lost reset of ``read_sent``. The slice's ``sweeping`` flag rises
  on the first reset edge and holds the queue, and ``slot_count`` is cleared on
  that edge, so no read is offered after it and the second reset edge clears
  ``read_sent`` with or without the mutant. In between, ``read_sent`` at 1
  loads ``back_line`` and ``line_tag``, which every later read loads again
  before they are used, while every control register is still in reset. The
  shortest reset that the interface allows, four ``clk`` cycles, reaches the
  queue as four edges; only a reset of a single edge would show the mutant.
- Control 105, ``empty`` taken as ``!write_valid`` alone, so that the slice
  reports idle while lines wait in its slots. A slot holds a line from two
  edges after the prefill sends the first stream, which takes its credit,
  until the line moves to its write, two edges before the prefill counts the
  credit back. The prefill's ``bist_idle`` needs every credit back, and both
  flags are registered from the same cycle's state, so the prefill's flag is 0
  in every cycle in which a slot is taken and the top's AND of the flags does
  not change. The slot term of the slice's flag is covered by the prefill's
  credit term at every port.

These two are read from the RTL and not proved.

Whole runs with the final bench
-------------------------------

The whole sign-off runs at 3378d8a (RTL of 22ef3cd, bench of 92c0b9a) drew
every level again:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Survivors
   * - btb_top
     - 29 of 30
     - 18 of 20
     - all 21; control 91, 93
   * - btb_slice
     - 26 of 30
     - 17 of 20
     - all 6, 13, 23, 27; control 93, 104, 105
   * - btb_prefill
     - 28 of 30
     - 20 of 20
     - all 13, 30

The ``burst`` run's new lines also catch the prefill's control 108 (an
output buffer's ``held`` stuck at 0). Still without a better test: the
top's all 21 (a group's rank compare, which needs several hits in group 2
of slice 3), the slice's all 13, 23 and 27, and the clock-gate and
BIST-hold survivors, which change only when a gate opens. Control 104 and
105 of the slice are argued above to be invisible at the block's ports.

Ranked hits and idle SRAM accesses
----------------------------------

Two additions to the bench (d989061) answer the top's all 21 and the
slice's all 27:

- The ``select`` run now makes two hits in one group at every pair of its
  ways, in every slice and group, once with the greater rank at the higher
  way and once at the lower. Line A is one jump stream over the whole line,
  line B has branch streams placed so that the stuck tag bit joins B's last
  stream above A, or its first below A, to A. The earlier trials placed the
  hits at random and never put the pair that the mutant breaks, way 11
  against way 8 of slice 3, in that order. The run fails with ``thread 1
  prediction differs from the model`` under the mutant. It grows from about
  65,500 to 107,000 cycles.
- The ``idle`` run counts every access to the slices' and the prefill's
  SRAMs over its 3,000 idle cycles, through the bench's SRAM models, and
  fails on any. The plan's idle power rests on every partition leaving its
  macros and root gate alone while idle. Under the slice's all 27 way 3 is
  read on every idle cycle, and the run fails with ``12000 accesses to the
  64-bit SRAMs of u_slice while idle``.

Drawn again in the whole runs at d989061:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Survivors
   * - btb_top
     - 30 of 30
     - 18 of 20
     - control 91, 93
   * - btb_slice
     - 27 of 30
     - 17 of 20
     - all 6, 13, 23; control 93, 104, 105
   * - btb_prefill
     - 28 of 30
     - 20 of 20
     - all 13, 30

Two of the slice's survivors were read against the ports again and given
no test:

- All 13 changes the write order class only of an entry of ``conf`` 1,
  which the interface never writes (the prefill writes 2 or 3, the sweep
  and BIST end on zeros), so only a faulty SRAM can show one. The
  specification gives conf 1 no place in the write order, and the RTL and
  the reference model differ on it: the RTL counts it ahead of conf 2, the
  model after conf 3. A fault test that writes a set while a conf-1 word is
  visible would fail on that difference. We list it as a weakness of the
  specification and do not test it.
- All 23 drops ``!bist_we`` from a collar's compare. The BIST engine sets
  ``bist_we`` and ``bist_cmp`` from the same operation in exclusive terms,
  both reset to 0, and every partition registers them in one stage with one
  reset, so ``bist_cmp`` never comes with ``bist_we`` at a collar. It is
  argued from the RTL, not proved.

The clock-gate survivors (slice all 6 and control 93, prefill all 13 and
30, top control 91) open a root gate more often and enable no SRAM, so the
idle run's count does not see them either. The top's control 93 moves the
BIST address while no operation is valid, and is of the kind that the
mutant check sets aside when its analysis finishes.

SRAM clock edges while idle
---------------------------

The clock-gate survivors keep a root gate open while every partition is
idle. They enable no SRAM, so the access count did not see them, but every
SRAM of a partition is clocked from its root gate. The ``idle`` run now also
counts the rising edges at each SRAM model's clock pin over its 3,000 idle
cycles and fails on any (aef7bf0). The unmutated design gives none, on RTL
and on the routed and synthesized netlists of every level, and the mutants
fail with, for example::

    144000 clock edges at the 64-bit SRAMs of u_slice while idle
    12000 clock edges at the 128-bit SRAMs of u_prefill while idle

Drawn again in the whole runs at aef7bf0:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Survivors
   * - btb_top
     - 30 of 30
     - 19 of 20
     - control 93
   * - btb_slice
     - 28 of 30
     - 18 of 20
     - all 13, 23; control 104, 105
   * - btb_prefill
     - 30 of 30
     - 20 of 20
     - none

Caught now by the clock count: the slice's all 6 and control 93, the
prefill's all 13 and 30 and the top's control 91. By the check's own rule,
the prefill's draw set aside control 100 and the top's all 3, each drawn
again. The survivors left are argued above from the
RTL and not proved: the slice's all 13 (the write order of a conf-1 entry,
which the specification leaves open), all 23 (``bist_we`` never comes with
``bist_cmp``), control 104 (a reset of one edge) and 105 (covered by the
prefill's credit term), and the top's control 93 (the BIST address moves
while no operation is valid).

The order of a ``conf`` 1 entry, and proofs of the BIST command lines
---------------------------------------------------------------------

The plan's write order replaces "the lowest confidence" first. The interface
specification named only ``conf`` 2 and 3 and the reference model put
``conf`` 1 last, while the RTL puts it ahead of ``conf`` 2. The specification
and the model now follow the plan: same-line ways, then invalid ways, then
``conf`` 1, 2 and 3, each in way order (e3a868e). A line never writes
``conf`` 1, so the ``select`` run's new low-confidence test makes one with a
fault: bit 63 of way *w*'s SRAM is held at 0 as it is read, and a jump written
there (``conf`` 3) reads as ``conf`` 1. Ways below *w* hold branches
(``conf`` 2) and ways above it jumps, in a set that the model shows empty
first. A line of one stream must take way *w*, and a line of two way *w* and
then way 0, in every slice and at every way from 1 to 11. The run grows from
about 107,000 to 124,000 cycles. The slice's all 13 (bit 0 of way 9's
category stuck at 1, which ties ``conf`` 1 with ``conf`` 2) fails it with
``thread 1 prediction differs from the model``, and the unmutated slice
passes every run (scratch build of the mutant bench at e3a868e).

Drawn again in the whole runs at 8de12f6 (runs/signoff-<level>.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Survivors
   * - btb_top
     - 30 of 30
     - 19 of 20
     - control 93
   * - btb_slice
     - 29 of 30
     - 18 of 20
     - all 23; control 104, 105
   * - btb_prefill
     - 30 of 30
     - 20 of 20
     - none

Two of the survivors are now proved equivalent, by ``make check-bist-proofs``
(formal/bist_commands.sv; SymbiYosys with ABC's property-directed
reachability on the top's RTL, about 10 s):

- All 23 replaces ``!bist_we`` by 1 in a collar's compare term
  ``bist_sel && bist_valid && !bist_we && bist_cmp``. The proof shows that a
  write and a compare never reach any collar together once the collar has
  seen its reset, so the term is the same with or without it.
- Top control 93 loads the engine's address, background and polarity
  registers in every cycle instead of only in MARCH. The proof shows that,
  whenever a partition's registered ``bist_valid`` is 1, its registered
  address, background and polarity equal those of free registers loaded in
  every cycle and passed through one stage like the partition's. A collar
  uses these lines only with ``bist_valid``: at the SRAM, whose address and
  data count only with its enable, and in its compare, which takes them one
  cycle after a valid compare.

The proof cuts the engine's start request, the idle flags and ``core_ready``,
so it holds for any inputs to the engine, and steps every register on one
clock; the registers that the properties rest on are all on the ungated
``clk``. ``make check-bist-proofs-case`` shows each property failing on an
engine with one fault: a compare issued with every write (the collar
property), and ``bist_valid`` raised one cycle early, in SELECT (the address
property).

Still argued and not proved:

- Slice control 105, the term ``slot_count == '0`` of the queue's ``empty``
  stuck at 1, so that the slice's BIST idle flag ignores lines still in the
  queue's slots. A line in a slot holds one of the prefill's credits until it
  moves on to its write, and the prefill's idle flag stays low while any
  credit is out, registered later than the slice's own flag. A proof was
  tried in the same way as the BIST ones: free registers that load each
  slice's idle flag without the slot term, and an assertion that the
  prefill's idle flag is 0 whenever one differs from the slice's. It had no
  answer when its one-hour limit stopped it (ABC's PDR at frame 20, after a
  first try of 15 minutes), so it is not a proof, and the property is not in
  the project.

Control 104 proved equivalent
-----------------------------

``make check-queue-reset-proof`` (formal/queue_reset.sv and
formal/queue_environment.sv) proves that
the slice's control 104 changes no port of the write queue that the slice
uses, for any reset of two edges or more. The interface's reset of four
``clk`` cycles reaches the queue as four edges.

- The check makes the mutated queue from the RTL, with ``read_sent <=
  op_read`` in place of its reset, and fails if the RTL's lines have moved.
- A miter holds the original queue and the mutated copy on the same inputs.
  The slice's root clock gate is a free enable, latched while ``clk`` is low;
  it is assumed open whenever the queue is reset or busy. ``hold`` is assumed
  1 in every cycle after a cycle of reset. The ways' categories, which the
  groups class against ``line_tag``, are free: equal for the two copies
  while their ``line_tag`` agree, and independent while they differ. The
  registers start at zero, and the clock is a free input.
- Asserted in every cycle: ``op_read``, ``op_write``, ``write_data``,
  ``credit``, ``busy`` and ``empty`` equal, and ``op_set`` and ``op_mask``
  equal with a read or a write, the only cycles in which the slice loads
  them. 29 lemmas make it inductive, and are proved with it: every other
  register equal, ``read_sent`` different only one edge into a reset,
  ``read_sent`` only with its line's slot taken, and ``back_line`` and
  ``line_tag`` equal whenever the stage after the read uses them.
- SymbiYosys with yosys-smtbmc and Yices proved it by k-induction at depth
  two, in 236 s (``make check-queue-reset-proof`` at 49cdccf, 00:23 to 00:28
  on 25 December).
- The two assumptions about the slice are proved on the slice's RTL by ABC's
  PDR, in 1 s: ``hold`` is 1 after every cycle of reset (the sweep flag
  rises on the first edge), and the root enable is 1 whenever the queue's
  reset is low or the queue is busy.
- A cover run reaches, under the same assumptions, the two copies'
  ``read_sent`` differing, and reads, writes and credits after a reset, so
  the assumptions leave those traces open.
- ``make check-queue-reset-proof-case`` runs the miter with a reset of one
  edge and without the lemmas. A bounded run from reset then finds the
  copies' ``op_read``, and with it ``op_set``, differing at its step 8, as
  the argument above expects; it ran in 5 s in the same make run.

The check is in ``make checks`` and in CI. Control 104 is now proved
equivalent, and control 105 stays argued.

Control 105: two more attempts
------------------------------

Both were tried on 25 December and neither is kept.

- **A check at the partition's ports.** The slice's interface gives its
  ``bist_idle`` as "out of reset, swept, and the write queue and pipeline
  are empty", and a line holds its slot until its ``pw_credit`` pulse. A
  monitor bound to ``btb_slice`` and ``btb_prefill`` checked both flags
  against the lines awaiting credit on ``pw_valid``, ``pw_last`` and
  ``pw_credit``. It failed every one of the 12 runs under control 105, and
  the unmutated design passed on the RTL and the final netlists (commit
  dceaf14). The sign-off's design check refused it, since the bench may not
  reach inside the design::

      fail bench/inside: 2 places where the bench reaches inside the design: tb/btb_tb.sv:608 bind btb_slice, tb/btb_tb.sv:620 bind btb_prefill

  The bench was reverted (d0dab92). At the top's ports the mutant cannot be
  seen, which is the claim of the argument above.
- **A proof on the top's RTL.** The property was that, whenever a slice is
  out of reset and its queue holds a line in a slot, the prefill's ``busy``
  is 1, so that its ``bist_idle`` falls on the same edge as the slice's would
  rise. The model had a free clock, each clock gate as a latch and an AND,
  and a reset of at least four cycles. ABC's interpolation reported each
  slice's property proved in 36 to 284 s. It also reported it proved on a
  prefill whose output buffer's ``busy`` ignored the credit count, which the
  bench monitor above saw fail in all 11 runs it was tried on, and a bounded
  run of 200 frames never reached a line in a slot, since the slices' sweep
  after reset takes 256 cycles. The model was not shown to reach the states that matter, so
  the result is not a proof and is not kept.

Control 105 stays argued from the RTL.


Control 105 proved invisible at the top
---------------------------------------

``make check-queue-credit-proof`` (formal/queue_credit.sv and
formal/queue_credit_environment.sv) proves the claim on which the argument
for control 105 rests: while a slice and the prefill are out of reset, a
line in any slot of the slice's write queue keeps the prefill's output
buffer for that slice busy.

- The model joins the RTL's output buffer (``btb_prefill_outbuf``) and
  write queue (``btb_slice_queue``) through the registers that stand between
  them: the top's reset register and each partition's copy of it, the
  slice's pin registers of the write channel, and the prefill's pin register
  of the credit.
- Everything else is free. That covers the pin reset, of any length, and
  the lines that the prefill loads and when. It covers the queue's hold and
  slot_lost and the ways' categories. It also covers both root clock gates,
  each a latched free enable.
- The two facts about the slice from the control 104 proof are assumed, and
  proved again on the slice's RTL in the same check. They are the hold after
  reset, and the root gate open while the queue is reset or busy.
- 29 facts of the top's RTL are proved by ABC's PDR on the whole top:

  - the wires between the partitions' write channels and credits, and into
    the buffer and the queue;
  - the clocks and resets of both partitions;
  - the registers that the model copies;
  - the prefill's loading of a buffer only while it accepts a line;
  - the prefill's busy taking each buffer's;
  - the prefill's idle flag being 0 after any cycle in which it is busy.

- SymbiYosys with yosys-smtbmc and Yices proves the property by k-induction
  at depth three. 30 lemma lines, some for every slot, make it inductive:

  - every credit out is one line, in a slot, on its way, or a credit
    coming back;
  - the buffer sends a line's streams on consecutive edges;
  - slots fill in ring order from the oldest line;
  - lines pass the read, KEY and SELECT stages in that order;
  - at most three lines lie between the read and the write.

- A cover run reaches four cases: a line in a slot while the queue's write
  stage is empty (the cycle in which the two forms of the slice's flag
  differ), every credit out, a credit coming back, and a line in a slot
  beside a write.
- ``make check-queue-credit-proof-case`` has two bad cases, and each must
  fail:

  - A buffer whose ``busy`` leaves out the credit count, made from the RTL.
    A bounded run from reset finds the property failing at step 13.
  - A top with the credits of slices 0 and 1 crossed. It fails a channel
    fact.

Run at a1e9acf (04:43 to 04:44 on 25 December, 22 s for the check and its
cases together), and again at 14128ed with the readers' checks below
(04:48, 32 s)::

    PASS queue credit proof: a line in a slice's queue slot keeps the prefill's buffer busy, by k-induction with 30 lemmas; the top's 29 facts and the slice's 2 proved; every cover reached; the queue's empty and the idle flags have the single readers that the argument needs
    bad case caught: the buffer without its credit term fails formal/queue_credit.sv:297, credit
    bad case caught: two slices' credits crossed fail formal/queue_credit_environment.sv:91, channel
    bad case caught: 5 readers' checks fail on a slice whose fail register takes the queue's empty and an engine that reads one flag alone

The argument for control 105 runs as follows:

1. The mutant drops the term ``slot_count == '0`` from the queue's
   ``empty``. The slice reads ``empty`` only in its ``bist_idle`` register.
2. The two forms of that register therefore differ only after a cycle in
   which the slice is out of reset and a slot holds a line.
3. In that cycle the buffer is busy, by the proof, so the prefill's
   ``bist_idle`` falls on the same edge.
4. The top's AND of the five flags is therefore the same under the mutant.
5. That AND is the only reader of the flags.

Steps 1 and 5 were first read from the RTL. They are now checked in the
same target, on the top's RTL after the synthesizer's open front end has
flattened it, by scripts/check_flag_readers.py:

- each slice's ``queue_empty`` reaches, within a cycle, only the registers
  of that slice's ``bist_idle``, and no other register, memory, macro or
  output port;
- ``partition_idle`` is read by a single cell, one AND of all five bits,
  whose output is ``all_idle``.

Its bad case makes a slice whose ``bist_fail`` register also takes
``queue_empty``, and a BIST engine whose ``core_ready`` reads slice 0's flag
alone. All five of its checks fail. The top's ``all_idle`` is read by the
engine alone, and it is the same under the mutant. Control 105 is therefore
equivalent at the top's ports, and all four survivors of the draws at
8de12f6 are now proved equivalent.

Fifth pass
----------

The fifth pass changed the RTL of the top and the prefill (runs/fifth-pass.rst),
so the draws changed too. The whole runs drew (the partitions at 7cd985b, the top at b758890):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Survivors
   * - btb_top
     - 30 of 30
     - 19 of 20
     - control 93, as before
   * - btb_slice
     - 29 of 30
     - 18 of 20
     - all 23, control 104 and 105, as before
   * - btb_prefill
     - 29 of 30
     - 20 of 20
     - all 0

Two survivors were new in these draws:

- The top's all 17 holds ``flush_next[offer_tid_q]`` at 1 in the next
  offer's choice for the case of both ready bits at 1, so that a thread
  whose offer is taken is not chosen for the next cycle, even when it has
  another prediction and the other thread has none. The port then falls
  idle for a cycle between two predictions of that thread. Two tests added
  on the way missed it, because they held the other thread's ready bit at
  0: a thread redirected in the cycle of its take (7cd985b) and a thread
  that alone is ready taking its two queued predictions (fedc581). The
  ``redirects`` run now also stops the other thread, sets both ready bits
  to 1 and checks that the two queued predictions are taken on consecutive
  edges (b758890). With that copy of the choice mutated by hand in the RTL,
  the run fails::

      ERROR cycle 4436: taken twice: with both ready bits at 1, after thread 0 was taken from a full queue, the port offered 0 thread 0

- The prefill's all 0 holds ``reset_n_q && !sweep_q`` at 1 in
  ``records_on``. The top now passes records to the prefill only while
  ``core_ready`` is 1, so the guard never matters. ``make
  check-records-proof`` proves on the top's RTL, by k-induction at depth 10
  with six lemmas and for resets of four cycles or more, that a record
  registered in the prefill always finds it out of reset with its sweep
  ended. The merge buffer's take is therefore the same with the guard or
  without it, and the mutant is equivalent. The slices and the prefill's
  busy flags are cut and free in the proof. Its bad case, a top that passes
  records before ``core_ready``, is disproved in a bounded run::

      PASS records guard proof: a record registered in the prefill finds it out of reset with its sweep ended, by k-induction at depth 10 with 6 lemmas, so the prefill's mutant 0 is equivalent
      bad case caught: records passed before core_ready reach the prefill during its sweep (formal/records_guard.sv:40)

The top's control 93 loads the BIST engine's address registers in every
cycle, which ``make check-bist-proofs`` proves equivalent, as in the draws
before.
