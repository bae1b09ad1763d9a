Corer-BTB interface specification
=================================

Corer-BTB predicts fetch streams for the two SMT threads of one core. The fetch
unit sends a redirect for a thread, and the block answers with one prediction a
lookup: the stream that starts at the thread's address, its length, its exit and
the next fetch address. It then goes on predicting from that next address until
the thread is redirected again, stopped by an exit that it cannot follow, or
held by a full prediction queue. Entries are written only by prefill, which
predecodes each line that the instruction cache fills, guided by a footprint of
the taken branches that retired.

Every figure that a test needs is given here once. Addresses are byte addresses
of 42 bits. Instructions are 4 bytes (RV64 without the compressed extension),
so a 64-byte line holds sixteen instruction slots, numbered 0 to 15 by
``A[5:2]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port
     - 900.9 ps (func, bist), 10 ns (shift)
     - lookups, prefill, BIST, all partitions
   * - ``aclk``
     - ``clk`` gated by the ``aclk_en`` port
     - 1,801.8 ps
     - AXI4-Lite interface and its registers

``aclk_en`` is high in every other ``clk`` cycle, in the cycle that ends with an
``aclk`` rising edge. It drives the enable of the block's ``aclk`` clock gate
directly, with no register, so the block's ``aclk`` rises on the same ``clk``
edge as the AXI4-Lite master's clock. The master must clock itself by the same
rule. Paths between ``clk`` and ``aclk`` are ordinary single-cycle paths of one
``clk`` period. There is no asynchronous clock and no synchronizer.

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - thread state, prediction queues, every partition pipeline, queue and
       credit counter, BIST controller, fail bits, retire counters; then each
       partition sweeps its SRAMs to zero
   * - ``ctl_aresetn``
     - ``aclk``
     - 2 ``aclk`` cycles (4 ``clk`` cycles)
     - the AXI4-Lite channels and any transfer in progress on them

``rst_n`` is registered at the top's port and again at each partition's pin,
on the partition's ungated clock. Four cycles cover the two register stages,
the root clock gate's enable and one active edge inside the partition. The
prediction and prefill credit handshakes need no more, because both ends of
every handshake are reset on the same edge.

``ftq_redir_ready`` and ``fill_ready`` also take ``rst_n`` from its pin
through logic alone, so both are 0 in every cycle in which ``rst_n`` is 0 at
the port, and no redirect or line is taken then. ``ftq_pred_valid`` can still
be 1 in the first two cycles of ``rst_n`` low, and a prediction taken then is
a normal transfer. It is 0 from the third cycle on.

After ``rst_n`` rises, each partition writes zeros to every word of its SRAMs
(256 cycles), and ``ftq_redir_ready``, ``fill_ready`` and
``STATUS.core_ready`` stay 0 while the partitions sweep. Counting the first
cycle with ``rst_n`` high as cycle 0, and without other traffic,
``fill_ready`` rises in cycle 259, and ``ftq_redir_ready`` and ``core_ready``
rise together in cycle 261. Whatever the fill and retire ports do,
``fill_ready`` rises no later than ``ftq_redir_ready``, and ``core_ready``
rises at most 270 ``clk`` cycles after ``rst_n`` rises. Retire records are
ignored (not counted) before the first cycle in which ``ftq_redir_ready`` is
1, and counted from that cycle on.

What each domain sees while the other is in reset:

* During ``rst_n`` low and the sweep, the AXI4-Lite interface keeps working.
  ``ID``, ``CONFIG`` and ``STATUS`` read normally. From the first cycle after
  ``rst_n`` is registered low, a read of any other register answers SLVERR with
  data 0, and a write to ``BIST_CTRL`` answers SLVERR and has no effect.
* Every output of the AXI4-Lite slave is a register, and every ``aclk`` edge
  that samples ``ctl_aresetn`` low clears these registers. ``ctl_awready``,
  ``ctl_wready``, ``ctl_arready``, ``ctl_bvalid`` and ``ctl_rvalid`` are thus 0
  from the first ``aclk`` edge that samples the reset low until the first
  ``aclk`` edge that samples it high, when the three readies become 1 again.
* In the first ``aclk`` cycle of a reset, before its first edge, these outputs
  may still show their values from before the reset. Nothing offered or
  answered in that cycle is a transfer: an address or data offered is not
  taken, and a response shown then is lost, like any write or read that was
  accepted but not answered when the reset came. A write of a start to
  ``BIST_CTRL`` whose response was lost may or may not have started a run,
  and ``STATUS`` shows which.
* The AXI4-Lite master holds its valids low while ``ctl_aresetn`` is low.
* The core runs on through ``ctl_aresetn``, and a BIST run in progress
  completes. Its result can be read once the reset has ended.
* An access offered in the first ``aclk`` cycle after the first edge that
  samples ``ctl_aresetn`` high is accepted normally. A redirect or fill offered
  in the first cycle that ``ftq_redir_ready`` or ``fill_ready`` is 1 after
  ``rst_n`` is accepted.

No port accepts a transfer while the logic behind it is in reset. The
AXI4-Lite slave takes nothing from the edge that samples ``ctl_aresetn`` low
on, nor in the cycle before it.

Top ports
---------

All ports are synchronous to ``clk`` except the ``ctl_`` ports, which are
synchronous to ``aclk``. Outputs come from registers through at most a small
mux and a port buffer. ``ftq_redir_ready`` and ``fill_ready`` also pass an
AND with ``rst_n`` (see Clocks and resets), and neither depends on the
redirect or line offered. A redirect or a line that has not been taken may be
withdrawn or changed.

Fetch target queue (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ftq_redir_valid``
     - in
     - 1
     - a redirect is offered
   * - ``ftq_redir_ready``
     - out
     - 1
     - 1 when the core is ready and no BIST runs
   * - ``ftq_redir_tid``
     - in
     - 1
     - thread
   * - ``ftq_redir_addr``
     - in
     - 42
     - new fetch address of the thread
   * - ``ftq_pred_valid``
     - out
     - 1
     - a prediction is offered
   * - ``ftq_pred_ready``
     - in
     - 2
     - bit t: the fetch unit takes a prediction of thread t
   * - ``ftq_pred_tid``
     - out
     - 1
     - thread
   * - ``ftq_pred_hit``
     - out
     - 1
     - 1 when the stream came from a table entry, 0 for a miss
   * - ``ftq_pred_start``
     - out
     - 42
     - start address of the stream (the lookup address)
   * - ``ftq_pred_length``
     - out
     - 6
     - instructions in the stream, 1 to 32
   * - ``ftq_pred_exit``
     - out
     - 3
     - exit type (table below); 0 on a miss
   * - ``ftq_pred_next``
     - out
     - 42
     - next fetch address of the thread; 0 when the thread stops
   * - ``ftq_pred_target``
     - out
     - 42
     - the exit's target from the entry; 0 on a miss and for return and
       indirect exits

A redirect is taken whenever ``ftq_redir_valid`` and ``ftq_redir_ready`` are
both 1. A prediction is taken in a cycle where ``ftq_pred_valid`` is 1 and
``ftq_pred_ready[ftq_pred_tid]`` is 1. The ready bit of the other thread has no
effect on that transfer. Each thread's part of the fetch target queue drives
its own bit, so a thread that cannot take predictions never holds up the
other.

An offered prediction stays on the port until it is taken, with two
exceptions:

* while the offered thread's ready bit is 0, the offer may be replaced in the
  next cycle by the other thread's oldest prediction. The replaced prediction
  stays first in its own thread's queue and is offered again later.
* a redirect of the offered prediction's thread removes it, and
  ``ftq_pred_valid`` may then fall without a transfer.

Predictions of one thread leave in order, each exactly once.

Exit types (``ftq_pred_exit`` and the entry's exit field):

.. list-table::
   :header-rows: 1

   * - Code
     - Exit
     - RV64 instruction
     - Next address
   * - 0
     - none (miss)
     - 
     - next line
   * - 1
     - conditional
     - any B-type branch
     - target
   * - 2
     - jump
     - ``jal`` with rd other than x1 and x5
     - target
   * - 3
     - call
     - ``jal`` with rd x1 or x5
     - target
   * - 4
     - return
     - ``jalr`` with rd x0 and rs1 x1 or x5
     - thread stops
   * - 5
     - indirect
     - any other ``jalr``
     - thread stops

Cache fill (east)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - a filled line is offered
   * - ``fill_ready``
     - out
     - 1
     - 1 when an offered line would be taken
   * - ``fill_addr``
     - in
     - 42
     - line address; bits 5:0 are ignored
   * - ``fill_data``
     - in
     - 512
     - the line; slot i is bits 32i+31 to 32i

A line offered while ``fill_ready`` is 1 is always taken. ``fill_ready`` is 0
during reset, the sweep and BIST.

Retire (south)
~~~~~~~~~~~~~~

Two records a cycle, record r in bits of index r. There is no back-pressure.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ret_valid``
     - in
     - 2
     - record r is valid in this cycle only
   * - ``ret_tid``
     - in
     - 2
     - thread (not used by the footprint)
   * - ``ret_pc``
     - in
     - 84
     - address of the branch, record r in bits 42r+41 to 42r
   * - ``ret_target``
     - in
     - 84
     - its target (not used by the footprint)
   * - ``ret_type``
     - in
     - 6
     - exit type of the branch, record r in bits 3r+2 to 3r; 0 for none
   * - ``ret_taken``
     - in
     - 2
     - the branch was taken

A record is a footprint record when it is valid, taken and of type 1 to 5.
Other records are ignored and not counted. The thread and the target are part
of the retire interface for other units of the core and are not read here.

Control (west)
~~~~~~~~~~~~~~

A 32-bit AXI4-Lite slave on ``aclk`` with 12-bit addresses: ``ctl_awvalid``,
``ctl_awready``, ``ctl_awaddr[11:0]``, ``ctl_wvalid``, ``ctl_wready``,
``ctl_wdata[31:0]``, ``ctl_wstrb[3:0]``, ``ctl_bvalid``, ``ctl_bready``,
``ctl_bresp[1:0]``, ``ctl_arvalid``, ``ctl_arready``, ``ctl_araddr[11:0]``,
``ctl_rvalid``, ``ctl_rready``, ``ctl_rdata[31:0]``, ``ctl_rresp[1:0]`` and
``ctl_aresetn``. The protection signals are not implemented.

The slave takes one write and one read at a time. The write address and data
may arrive in either order or together. A write response is valid in the
second ``aclk`` cycle after the later of its address and data handshakes, and
a read response in the ``aclk`` cycle after its address handshake. Address
bits 1:0 are ignored. ``ctl_wstrb`` is honoured for ``BIST_CTRL``, which is the
only writable register (byte 0 must be strobed for a start).

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is on the east edge beside ``fill_ready``, and the other ports of
this group are on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset
   * - ``aclk_en``
     - in
     - 1
     - phase of the divided clock
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 45
     - chain inputs
   * - ``scan_out``
     - out
     - 45
     - chain outputs

Chains 0 and 1 are the top's, slice s has chains 2 + 7s to 8 + 7s, and 30 to
44 are the prefill's. Chains 30 to 44 each end in one flop of the top before
the port, and the slices' chains go straight to the ports. A chain holds at
most 750 flops. Until the chains are stitched, ``scan_out`` is 0.

Registers
---------

The registers are 32 bits wide and sit at byte offsets of the AXI4-Lite
slave. Bits not listed read 0. Reset values are those after ``rst_n``, except
for ``ID`` and ``CONFIG``, which are constants.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Field
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - block identifier
     - 0x42544201
   * - 0x004
     - ``CONFIG``
     - RO
     - 4:0, 12:8, 18:16
     - ways per slice (12), streams a line keeps (4), slices (4)
     - 0x0004040C
   * - 0x008
     - ``STATUS``
     - RO
     - 0, 1, 2, 3
     - ``core_ready``, ``bist_running``, ``bist_done``, ``bist_pass``
     - 0x0
   * - 0x010
     - ``BIST_CTRL``
     - WO
     - 0
     - write 1 to start BIST; reads 0
     - 0x0
   * - 0x014
     - ``BIST_CYCLES``
     - RO
     - 15:0
     - ``clk`` cycles of the last BIST run, from start to done, or during a
       run the cycles so far
     - 0x0
   * - 0x020 + 4s
     - ``BIST_FAIL_S0`` to ``_S3``
     - RO
     - 11:0
     - bit w: fail bit of the SRAM of way w in slice s
     - 0x0
   * - 0x030
     - ``BIST_FAIL_PF``
     - RO
     - 3:0, 7:4
     - bit w: the bitmap SRAM of footprint way w, bit 4 + w: its tag SRAM
     - 0x0
   * - 0x040
     - ``RET_MERGED``
     - RO
     - 31:0
     - footprint records taken into the merge buffer (wraps)
     - 0x0
   * - 0x044
     - ``RET_DROPPED``
     - RO
     - 31:0
     - footprint records dropped (wraps)
     - 0x0

Reads of an offset not listed answer DECERR with data 0. A write to an offset
not listed answers OKAY and has no effect, as does a write to any register
other than ``BIST_CTRL``.

``bist_done`` is set when a run ends and cleared when one starts, and
``bist_pass`` is 1 when ``bist_done`` is 1 and every fail bit is 0.
``core_ready`` is 1 from the end of the sweep until ``rst_n`` is registered
low, and ``bist_done`` and ``bist_pass`` clear one cycle after ``core_ready``.
``BIST_CTRL``, ``BIST_CYCLES``, the fail bits and the counters are core state
(cleared by ``rst_n``), and the reset rule above applies to them.

A write to ``BIST_CTRL`` while BIST runs, or while ``core_ready`` is 0, answers
SLVERR and starts nothing.

Fail bits
~~~~~~~~~

There are 56 fail bits, one for each SRAM. A fail bit is set when a read of
its SRAM differs from the expected word, and stays set until the next run
starts. Each bit names one macro instance. The paths below are those of the
finished netlists, in which each partition's generate blocks are flattened
into dotted instance names below the partition's instance at the top.

.. list-table::
   :header-rows: 1

   * - Register, bit
     - SRAM
     - Macro
     - Instance
   * - ``BIST_FAIL_Ss`` bit w (s 0 to 3, w 0 to 11)
     - way w of slice s
     - ``fakeram_256x64``
     - ``u_slice<s>/g_way[w].u_collar.u_sram.g_256x64.u_macro``
   * - ``BIST_FAIL_PF`` bit w (w 0 to 3)
     - bitmap of footprint way w
     - ``fakeram_256x128``
     - ``u_prefill/g_way[w].u_map_collar.u_sram.g_256x128.u_macro``
   * - ``BIST_FAIL_PF`` bit 4 + w (w 0 to 3)
     - tag of footprint way w
     - ``fakeram7_256x32``
     - ``u_prefill/g_way[w].u_tag_collar.u_sram.g_256x32.u_macro``

For example, bit 7 of ``BIST_FAIL_S2`` (offset 0x028) names
``u_slice2/g_way[7].u_collar.u_sram.g_256x64.u_macro``, and bit 5 of
``BIST_FAIL_PF`` names ``u_prefill/g_way[1].u_tag_collar.u_sram.g_256x32.u_macro``.

Running BIST
~~~~~~~~~~~~

1. Wait until ``STATUS.core_ready`` is 1.
2. Write 0x1 to ``BIST_CTRL`` with ``ctl_wstrb[0]`` set. An OKAY response
   means that the run has started. SLVERR means that a run was already going
   or the core was not ready, and nothing was started.
3. Read ``STATUS`` until ``bist_done`` is 1 and ``bist_running`` is 0. A run
   takes at most 9,900 ``clk`` cycles, and ``BIST_CYCLES`` then holds its
   length.
4. ``bist_pass`` = 1 means that every SRAM passed. Otherwise read
   ``BIST_FAIL_S0`` to ``_S3`` and ``BIST_FAIL_PF``, and map each set bit to its
   SRAM with the table above.

A run leaves every SRAM word zero, so the tables are empty afterwards. Both
threads stay stopped until the fetch unit redirects them.

Lookups
-------

Entry format
~~~~~~~~~~~~

An entry is one 64-bit SRAM word. A word of zeros is invalid.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``conf``
     - 0 invalid, 2 conditional exit, 3 any other exit (1 is not written)
   * - 61:52
     - ``tag``
     - ``A[25:16] ^ A[35:26] ^ {4'b0, A[41:36]}`` of the stream's line
   * - 51:48
     - ``start``
     - first slot of the stream
   * - 47:43
     - ``len_m1``
     - instructions minus one
   * - 42:40
     - ``exit``
     - exit type, 1 to 5
   * - 39:0
     - ``target``
     - target bits 41:2; 0 for return and indirect exits

A stream lies inside one line. It ends in slot ``start + len_m1``, which holds
its exit, and this slot is at most 15.

Placement
~~~~~~~~~

For a lookup address ``A`` the slice is ``A[7:6]``, the set is ``A[15:8]`` and
the tag is the fold above. Way w hits when its entry is valid, its tag equals
the fold, and ``start <= A[5:2] <= start + len_m1``. Among hits the one with
the largest ``start`` wins, then the one with the smaller ``len_m1``, then the
lower way.

A hit predicts:

* ``ftq_pred_start = A``, ``hit = 1``;
* ``length = start + len_m1 + 1 - A[5:2]``;
* ``exit`` and ``target = {entry.target, 2'b00}``;
* ``next = target`` for exits 1 to 3, and 0 for exits 4 and 5, which stop
  the thread.

A miss predicts ``hit = 0``, ``length = 16 - A[5:2]``, ``exit = 0``,
``target = 0`` and ``next = {A[41:6] + 1, 6'b0}`` (the next line, wrapping at
2^42). Every valid exit is predicted taken: the footprint holds only exits that
retired taken.

Threads
~~~~~~~

Each thread has a next address, a stopped flag, at most one lookup in flight,
a kill flag and a two-entry prediction queue. After ``rst_n`` both threads are
stopped.

* A lookup is launched for a thread that is not stopped, has no lookup in
  flight, whose queue will have room for the result, while the core is ready
  and no BIST runs. Without contention a thread launches every fourth cycle.
* When two threads launch to the same slice in the same cycle, the one that did
  not win the last such tie goes first; the other launches in a later cycle. A
  slice takes one lookup a cycle. Threads in different slices launch together.
* The result of a lookup enters the thread's queue, and its ``next`` becomes
  the thread's next address. An exit of type 4 or 5 stops the thread.
* The queues share the ``ftq_pred_`` port. The offer for the next cycle is
  chosen among the threads that will have a prediction then. A thread whose
  ready bit is 1 in the current cycle is preferred, and between two equal
  candidates the thread that was not last served goes first. A thread whose
  ready bit stays 1 thus has its oldest prediction taken within two cycles of
  its arrival at the head of its queue, whatever the other thread's bit does.
* A queue has room for a result when it holds no more than one prediction
  counting the one that returns in the same cycle. Predictions taken in the same
  cycle are not counted, so a queue that the fetch unit drains every cycle
  never stalls a thread.

A redirect for thread t, taken at the port in cycle n, acts in cycle n+1:

* t's next address becomes the redirect address, and t is no longer stopped;
* every prediction of t is removed from the queue, including one on the port;
* a lookup of t in flight is killed. Its result is discarded when it returns,
  and the kill clears then, so any number of redirects during one flight leave
  only the last address. A result that returns in cycle n+1 is discarded too.
* the first prediction of t after the redirect starts at the redirect address.

A redirect while t's queue is full removes both predictions; the thread then
launches from the new address as soon as its lookup in flight, if any, has
returned.

Prefill
-------

Footprint table
~~~~~~~~~~~~~~~

The footprint has 1,024 regions of 512 bytes (eight lines) in four ways of 256
sets. For an address ``A`` the region is ``A[41:9]``, the set ``A[16:9]`` and
the region tag ``A[41:17]``. Each way has a 32-bit tag word and a 128-bit
bitmap word at the set's address.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - tag (256x32)
     - 31
     - valid
   * -
     - 30:29
     - age, 0 newest to 3 oldest
   * -
     - 24:0
     - region tag ``A[41:17]``
   * - bitmap (256x128)
     - 16l+15 to 16l
     - exit bitmap of line l (``A[8:6]``); bit i marks slot i

A footprint record with address ``P`` sets bit ``P[5:2]`` of line ``P[8:6]`` in
region ``P[41:9]``. Records go into a merge buffer of four regions, each with a
128-bit mask of new exits. Two records in one cycle are merged in order,
record 0 first. A record whose region is in the buffer, or is being taken in
the same cycle, merges into that entry. Otherwise it takes a free entry, or is
dropped and counted in ``RET_DROPPED`` if none is free. Every record that is
not dropped is counted in ``RET_MERGED``.

The oldest buffer entry is written back by read, modify and write while no fill
reads the footprint; fills have priority. A region found in a way gets its
mask ORed into the bitmap. A region not found takes the first invalid way, or
else the way of age 3, and gets the tag and the mask; the new way's age is 0
and every other valid way's age goes up by one, at most 3. Ages do not change
on a hit.

A record that arrives during the write-back of its region's entry joins that
entry, except in the cycle in which the entry is written to the footprint
table. A record arriving then takes a new entry, and the place that the write
frees counts as free, so no record is dropped while four or fewer regions are
active.

Line predecode and stream forming
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill of line ``L`` (``fill_addr[41:6]``) reads its footprint set and takes
the line's bitmap from the way whose tag matches; with no match the bitmap is
zero. An exit is a slot whose bitmap bit is 1 and whose instruction decodes as
one of the exit types above. Other marked slots are ignored.

The line's streams start at slot 0 and after each exit, and each ends at the
next exit. A stream with no exit after its start in this line is not written.
So a line with k exits yields k streams. Each is written as an entry with
``conf`` 2 for a conditional exit and 3 otherwise, the line's tag, its start,
``len_m1`` and exit, and the target ``PC + imm`` of a B-type or ``jal``
instruction (0 for a return or indirect exit). A line keeps at most
``LINE_STREAMS`` streams, the first in slot order. ``LINE_STREAMS`` is 4: a
line with more than four exits keeps the streams that end at its first four,
and a lookup later in that line misses. A line with no exit writes nothing
and leaves the table as it was.

The fill sees the footprint as it stands in the cycle of its read. A merge
write-back to the same region before that read is seen, one after it is not;
records still in the merge buffer are not seen. The order between a fill and a
retire record of one region is therefore free.

Writing a line into its slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line's streams go to slice ``L[7:6]``, set ``L[15:8]``, and are written
together. The slice reads the set, then writes each stream into its own way:

1. ways that hold a valid entry with the line's tag, in way order;
2. then invalid ways, in way order;
3. then ways of the lowest confidence: ``conf`` 1, then 2, then 3, each in
   way order.

A line writes only ``conf`` 2 and 3, so a ``conf`` 1 entry is seen only where
an SRAM bit is faulty; such a way still goes before the ways of ``conf`` 2
and 3.

Ways with the line's tag that are left over are written with zeros. Other ways
are unchanged. Stream j (in slot order) goes to the j-th way of that order. A
refilled line thus replaces its old streams. Two lines of one set whose tags
fold alike count as one line.

Lines of one slice are written in the order in which they arrive, and the
table ends exactly as if each line had been read and written before the next
line's read. The slice may read a line's set while earlier lines are still
being written, but never before the write of an earlier line in the same set.

A lookup always takes the slice's SRAMs before a read or write of the queue.
Since each thread has at most one lookup in flight, a slice sees at most two
lookups in any four cycles, so at least two of any four slots are left to the
queue, and a line needs two (one read, one write). No high-water mark is
needed. A lookup to a set between the read and the write of a line in that
set returns the entries as they were before the line's write, and the line's
write then lands as if the lookup had not happened.

Throughput
~~~~~~~~~~

One line is predecoded a cycle. Each slice has an output buffer in the prefill
that holds one line and sends one stream a cycle on the slice's ``pw_``
channel. A line starts only with a credit. Each slice has four credits, one
for each line slot of its write queue.

The write queue reads a line's set as soon as the line's first stream is in,
chooses its ways once its last stream is in, and then hands the line to its
write stage, which frees the slot and returns the credit. The read of one line
can go ahead while earlier lines are being chosen and written, so the queue
uses every SRAM slot that lookups leave. The credit loop of a line with one to
four streams, without lookups in the slice, runs as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - first stream on ``pw_valid`` at the prefill's pin
   * - 1
     - stream registered at the slice's pin and stored in its slot
   * - 2
     - read of the set offered
   * - 3
     - read in the SRAMs
   * - 4
     - read data classed against the line's tag
   * - 5
     - way order, once the last stream is in (it is in by cycle 5)
   * - 6
     - write data loaded, slot freed, write offered
   * - 7
     - ``pw_credit`` at the slice's pin, write in the SRAMs
   * - 8
     - credit registered at the prefill's pin
   * - 9
     - credit counted, the next line's first stream sent
   * - 10
     - that stream on ``pw_valid``

The turnaround is thus 10 cycles. Four credits let a slice start a line every
2.5 cycles, and a slice needs one every four cycles when lines arrive at one a
cycle over the four slices. Every slot that a lookup takes from a read or write
adds one cycle to the turnaround, so up to six lost slots a line still leave
a credit free. Two slots a line cap the queue at one line every two cycles
without lookups and at one every four cycles with two lookups in four cycles.
A line of four streams holds its channel for four cycles.

A burst of at least 64 consecutive lines (line addresses ``L``, ``L + 64``,
``L + 128`` and so on, which go to the slices in turn by ``L[7:6]``), each with
one to four streams and two on average, is therefore accepted at one line a
cycle while both threads look up at their full rate, one lookup every four
cycles each. ``fill_ready`` stays 1 over such a burst.

Without other traffic, the block answers with these latencies, where n is the
cycle in which the event happens at its port:

.. list-table::
   :header-rows: 1

   * - Event in cycle n
     - Result
   * - a redirect of thread t is taken
     - t's first prediction is offered in cycle n+6
   * - a line is taken
     - its streams are found by a redirect taken in cycle n+13 or later
   * - a footprint record is valid
     - it is seen by a fill taken in cycle n+5 or later

BIST
----

A write of 1 to ``BIST_CTRL`` starts a test of all 56 SRAMs. The run starts
in the ``clk`` cycle in which ``ctl_bvalid`` rises with the write's OKAY
response, and goes on as follows:

* ``ftq_redir_ready`` falls in the cycle after the start, and ``fill_ready``
  two cycles after ``ftq_redir_ready``. Lines taken until then are written
  before the test. Both threads stop, as if redirected, with their
  predictions and lookups in flight removed, and no lookup is launched from
  then on. A redirect taken in the cycle of the start is discarded.
* retire records are dropped and counted in ``RET_DROPPED`` from the cycle in
  which ``ftq_redir_ready`` falls for the run to the cycle before it rises
  again.
* the block waits until every partition's queues and pipelines are empty:
  lookups in flight have returned (and are discarded), lines in the prefill
  pipeline, its output buffers and the slices' write queues are written, and
  the merge buffer has written back. Only then do the collars take the SRAMs.
* all SRAMs then run the same elements together on each of their 256 words,
  one operation a cycle. Seven background passes come first, then March C-
  with solid data.
* each SRAM's read is compared with the expected word in its partition, and a
  mismatch sets that SRAM's fail bit.
* ``bist_done`` rises, ``BIST_CYCLES`` holds the count, and redirects and
  fills are taken again. Both threads stay stopped until redirected, and a
  thread's first prediction afterwards starts at its redirect address.

Background b (1 to 7) sets bit i of a word to bit b-1 of i, so background 1
is ``...0101`` read from bit 0, background 2 ``...0011`` and background 7
(on a 128-bit word) 64 zeros then 64 ones. Any two bits of a word differ in at
least one background, which finds shorts and coupling between bits that solid
data misses. Background 0 is solid. For each background b from 1 to 7 in turn
the elements are up (w b); up (r b, w ~b); up (r ~b), four operations a word,
where ~b is the complement. March C- follows with background 0: up (w0);
up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). On the 32-bit
and 64-bit SRAMs the backgrounds wider than the word repeat solid data.

The test thus takes 7 x 1,024 + 2,560 = 9,728 operation cycles, and ends
with every word zero, so the tables are empty. A run takes at most 9,900
cycles from start to done.

Partition ports
---------------

Every partition input is registered next to its pin, and every output comes
from a register next to its pin. Valids, credit returns, ``rst_n`` and the
``bist_`` controls are registered on the partition's ungated clock. ``scan_in``
and ``scan_out`` are tied through in the RTL until the chains are stitched
(``scan_out`` is 0).

btb_slice
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lk_valid``
     - in
     - 1
     - a lookup for this slice
   * - ``lk_tid``
     - in
     - 1
     - thread
   * - ``lk_addr``
     - in
     - 42
     - lookup address
   * - ``rsp_valid``
     - out
     - 1
     - result, three cycles after ``lk_valid``
   * - ``rsp_tid``, ``rsp_hit``, ``rsp_start``, ``rsp_length``,
       ``rsp_exit``, ``rsp_next[41:2]``, ``rsp_target[41:2]``
     - out
     - 1, 1, 42, 6, 3, 40, 40
     - the prediction, as at ``ftq_pred_``; the top appends zero bits 1:0 to
       the next and target word addresses
   * - ``pw_valid``
     - in
     - 1
     - a stream of a line
   * - ``pw_set``
     - in
     - 8
     - its set
   * - ``pw_entry``
     - in
     - 64
     - the entry
   * - ``pw_last``
     - in
     - 1
     - last stream of the line
   * - ``pw_credit``
     - out
     - 1
     - one pulse for each line slot of the write queue that is freed (four
       slots)
   * - ``bist_run``
     - in
     - 1
     - BIST requested: finish queued work
   * - ``bist_sel``
     - in
     - 1
     - the collars own the SRAMs
   * - ``bist_valid``, ``bist_we``, ``bist_addr``, ``bist_background``,
       ``bist_data``, ``bist_cmp``
     - in
     - 1, 1, 8, 3, 1, 1
     - one test operation: write or read of the word at ``bist_addr``, whose
       data is background ``bist_background``, inverted when ``bist_data``
       is 1; ``bist_cmp`` asks for a compare
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 12
     - fail bit of each way's SRAM
   * - ``bist_idle``
     - out
     - 1
     - out of reset, swept, and the write queue and pipeline are empty
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``,
       ``clk``, ``rst_n``
     -
     -
     - as at the top

The top launches a lookup into a slice's input register in cycle D, and the
result leaves the slice's output register three cycles later. The write queue
holds four lines. The prefill starts a line only with a credit, and holds four
credits for each slice after reset. ``pw_credit`` pulses once for each line
when the line leaves its slot for the write stage, which can be before its
write has reached the SRAMs.

btb_prefill
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_valid``, ``fill_ready``, ``fill_addr``, ``fill_data``
     -
     - 1, 1, 42, 512
     - as at the top
   * - ``ret_valid``, ``ret_pc``, ``ret_type``, ``ret_taken``
     - in
     - 2, 84, 6, 2
     - as at the top
   * - ``ret_merged``, ``ret_dropped``
     - out
     - 32, 32
     - the counters behind ``RET_MERGED`` and ``RET_DROPPED``
   * - ``pw_valid``, ``pw_last``, ``pw_credit``
     - out, out, in
     - 4, 4, 4
     - channel s in bit s
   * - ``pw_set``, ``pw_entry``
     - out
     - 32, 256
     - channel s in bits 8s+7 to 8s and 64s+63 to 64s
   * - ``bist_run``, ``bist_sel``, ``bist_valid``, ``bist_we``,
       ``bist_addr``, ``bist_background``, ``bist_data``, ``bist_cmp``,
       ``bist_clear``
     - in
     -
     - as at the slice
   * - ``bist_fail``
     - out
     - 8
     - as in ``BIST_FAIL_PF``
   * - ``bist_idle``
     - out
     - 1
     - out of reset, swept, pipeline, buffers and merge buffer empty, and
       every credit back
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``,
       ``clk``, ``rst_n``
     -
     -
     - as at the top

``bist_run`` makes the prefill drop ``fill_ready`` and drop retire records;
work already taken is finished. The top raises ``bist_sel`` once every
``bist_idle`` is 1, sends the March operations, and lowers ``bist_sel`` and
``bist_run`` together at the end.

The top passes ``fill_valid`` to the prefill only while ``rst_n`` is 1 at its
pin and ``ret_valid`` only while ``core_ready`` is 1, and ANDs the prefill's
``fill_ready`` with ``rst_n`` on its way to the port.
