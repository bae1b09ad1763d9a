Corer-BTB plan
==============

Corer-BTB is the stream branch target buffer of one core of our server CPU.
For each of the core's two SMT threads it predicts fetch streams, one lookup at
a time. A stream runs from a start address to a taken exit, and a prediction
gives the stream's length, its exit and the thread's next fetch address. The
table is never trained by mispredicts. Entries are written by prefill, which
predecodes each line that the instruction cache fills, guided by a footprint
of the taken branches that retired.

The block is built in ASAP7 for 1.11 GHz (900.9 ps at SS, 0.63 V, 100 C) as
three levels: a slice partition placed four times, one prefill partition and
the top that joins them. What is seen at the ports and registers is fixed by
the interface specification, and this plan does not repeat it. Here we say how
the block is built, where it sits on the die, how it is clocked and powered,
and where its budgets come from.

Figures in this plan are planned figures, derived from the targets and the
estimates below, unless they are marked as measured. A measured figure names
the run record under ``runs/`` that holds it. The plan was made for 12 ways.
The first counts set ``WAYS`` to 16, and the first full pass was built so, but
16 ways give 72 SRAMs where the requirements name 56, and a die of 2.06:1
where they name 1.6:1 (R16, R17). ``WAYS`` is 12 again, and every figure here
is for 12 ways. Timing figures at SRAM pins at SS and FF rest on SRAM views
derived from the kit's typical one, and those of the top that cross a
partition on one-corner models, so both are estimates.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - SRAMs
   * - ``btb_slice``
     - ``u_slice0`` to ``u_slice3``
     - lookup pipeline, per-way tag and length compare with a four-way
       pre-select in each macro channel, select among the three group
       winners, next-address candidates, prefill write queue, BIST collars
     - 12 ``fakeram_256x64``
   * - ``btb_prefill``
     - ``u_prefill``
     - footprint table, retire merge buffer, predecoder, stream former,
       per-slice output buffers, BIST collars
     - 4 ``fakeram_256x128``, 4 ``fakeram7_256x32``
   * - ``btb_top``
     - top
     - thread steering, next-stream select, prediction queues, AXI4-Lite
       registers, BIST controller, ``aclk`` gate
     - none
   * - all six instances
     -
     -
     - 48 + 8 = 56

Cell counts are given for one copy of each level and summed over the six
instances. The synthesized counts are of RTL commit c9a6140 (the four-line
write queue, ``runs/rtl-freeze.rst``), and the placed and routed counts are
of the third pass (``runs/third-pass.rst``). Placed cells are counted as
sign-off's ``placed_cells`` counts them, without taps, endcaps, fill or
decap, and taps are given beside them.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized, plan
     - Synthesized, measured
     - Placed, measured
     - Routed, measured
     - Taps, measured
   * - ``btb_slice``
     - 38,000
     - 15,209
     - 17,006
     - 18,565
     - 500
   * - ``btb_prefill``
     - 42,000
     - 32,418
     - 37,029
     - 39,041
     - 1,747
   * - ``btb_top``
     - 25,000
     - 3,840
     - 7,089
     - 9,969
     - 7,964
   * - all six instances
     - 219,000
     - 97,094
     - 112,142
     - 123,270
     - 11,711

The requirements estimate about 257,000 placed cells. No accepted way count
reaches that with this microarchitecture: 16 ways placed about 130,400 cells
(routed, taps apart) and 12 ways place 112,142. The planned size is therefore
the count measured at 12 ways, about 112,000 placed cells. We add no logic to
reach a size and cut no function to save area. The gap to the estimate comes
mostly from the slice: four streams a line (below) and a four-way pre-select
in each macro channel keep its write crossbar and its compare small, and the
top's steering needs far fewer cells than its estimate.

The one sizing parameter is ``WAYS``, the ways per slice (4 to 16), fixed at
12. That gives 4 x 256 x 12 = 12,288 streams and 48 + 8 = 56 SRAMs, the count
that fixes the die and the BIST of every core. The first counting rule chose
16, the value nearest the cell estimate (``runs/ways.rst``). It was dropped
once the first full pass showed the SRAM count and outline that it cost.
``LINE_STREAMS``, the streams that one line keeps, is 4, since the slice's
route closed only so (R8): a line's streams reach every way in one write, and
sixteen streams of 64 bits, fanned out to every way, overflowed the logic
band. With 12 ways a set holds the streams of three lines. All other sizes
are fixed: 4 slices, 256 sets, 64-bit entries, 2 threads, and a footprint of
1,024 regions in 4 ways of 256 sets.

Table formats
-------------

A slice entry is one 64-bit SRAM word in the way's SRAM, at the set's address.
It holds a confidence, a 10-bit partial tag folded from ``A[41:16]``, the
stream's first slot in its line, its length minus one, the exit type and
target bits 41:2. A confidence of zero marks an invalid entry, so a word of
zeros is invalid, and both the reset sweep and the memory test, which ends on
zeros, leave the table empty. The bit table is in the interface specification,
section Entry format.

A lookup address ``A`` picks slice ``A[7:6]`` and set ``A[15:8]``. The slices
are interleaved by line, so a thread's next stream usually lies in another
slice, and the top must be able to send any lookup to any slice. The hit and
select rules are in the interface specification, section Placement.

The footprint is 4-way set associative over 512-byte regions (eight lines).
Each way has a 32-bit word (valid, age and region tag ``A[41:17]``) in a
``fakeram7_256x32`` and a 128-bit word with the eight lines' 16-bit exit
bitmaps in a ``fakeram_256x128``, both at set ``A[16:9]``. The fields are in
the interface specification, section Footprint table.

Pipelines
---------

Lookup
~~~~~~

A thread's lookup goes round a four-cycle loop, three cycles in a slice and
one in the top. Without contention a thread launches every fourth cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
     - Why the register at its end is there
   * - A
     - slice
     - input register at the ``lk_`` pins, collar mux, address and enable of
       the 16 SRAMs
     - the SRAM registers the address itself, so every path into an SRAM
       starts at a register in the same partition
   * - B
     - slice
     - SRAM read, then in each macro channel the tag and length compare of
       its four ways and the pre-select of the group's winner
       (``btb_slice_group``)
     - ends the SRAM output path within the cycle, next to the macros, with
       the 45 ps required at SRAM pins. Each channel registers its winner
       (hit, rank, length, exit and target, 59 bits) and three write-order
       bits a way, so four candidates cross the logic band instead of 16
       ways' reads
   * - C
     - slice
     - select among the four group winners, by the same rank, with the
       lower group winning a tie
     - result register at the ``rsp_`` pins, so that the path across the die
       starts next to the pin
   * - D
     - top
     - result capture per thread, redirect priority, two-thread arbitration,
       slice decode, route to the owning slice's ``lk_`` register
     - the slice's input register at its pin closes the loop

Group g holds ways 4g to 4g+3 and a lower way wins a tie inside a group, so
the two steps keep the lower-way rule of a single select. Cycle D is the only
path that crosses the die. Its budget sets the floorplan, which brings all
four slices' pins to the die center. Each thread has at most one lookup in
flight, a kill flag for it, and a two-entry prediction queue in front of the
shared ``ftq_pred_`` port. The rules for launches, ties, redirects and stops
are in the interface specification, section Threads.

Each thread has its own ready bit on the prediction port, so a thread that the
fetch unit cannot serve does not hold up the other. The next offer is chosen a
cycle ahead, and the port's outputs are its registers and a 2:1 mux of the two
queue heads. The ready bits arrive 360 ps into the cycle, so the next offer is
worked out for each of their four values and the bits only pick one of them
just ahead of the registers. Apart from that they drive the queues' pops. The
launch rule does not read them, because a queue's room ignores a prediction
that leaves in the same cycle.

Prefill
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Why
   * - P0
     - two-entry skid buffer at the ``fill_`` pins
     - ``fill_ready`` is a register meaning a free entry (see the budgets
       below), and two entries keep one line a cycle with a registered ready
   * - P1
     - reads all 8 footprint SRAMs at the line's set, predecodes the 16
       instructions (opcode class, immediate, 16 target adders)
     - the SRAM address comes from the P0 register
   * - P2
     - registers the SRAM data in the cycle after the read and holds it while
       the pipeline stalls, then compares tags, selects the line's bitmap and
       forms the streams
     - the SRAM output ends at a register, and a stalled line keeps its
       footprint when a merge write-back reuses the SRAMs
   * - P3
     - hands all of a line's streams to its slice's output buffer in one
       cycle
     - a line stalls here only while that slice's buffer is full

Each of the four output buffers holds one line and sends one stream a cycle
on the ``pw_`` channel to its slice. A credit stands for one line slot of the
slice's write queue. A line of at most four streams leaves its buffer in four
cycles, so a burst of such lines spread over the four slices is taken at one
line a cycle.

The write queue in each slice holds four lines, and the prefill holds four
credits for each slice. A line takes two SRAM slots: a read of its set in all
ways, as for a lookup, and then one write cycle that puts each stream into its
own way. The read is needed because the way order reuses the ways that
already hold the line. A line's read goes as soon as its first stream is in,
beside the choice and write of the lines ahead of it, but never ahead of the
write of an earlier line in the same set, so the table ends as if the lines
were written one at a time. A line frees its slot and returns its credit
when it moves to its write. The credit loop is 10 cycles, so four credits
carry one line every 2.5 cycles a slice without lookups. Lookups always win
the SRAMs, and a slice sees at most two in any four cycles, one a thread,
which leaves two slots in four for a line: one line every four cycles a
slice, and one line a cycle over the four slices, the rate of the
predecoder (R22). The way order and what a lookup sees between the two slots
are in the interface specification, section Writing a line into its slice.

Retire records (two a cycle, no back-pressure) go into a merge buffer of four
regions, each with a 128-bit mask of new exits. The oldest entry is written
back by read, modify and write in two footprint slots whenever no fill reads
the footprint. Records that find no entry are dropped and counted.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` enters at the west edge and clocks everything. ``aclk``, for the
AXI4-Lite interface and its registers, is ``clk`` through a clock gate whose
enable is the ``aclk_en`` port with no register in between. It is defined at
the gate's output as a generated clock with edges 1, 2 and 5 of ``clk``, a
period of 1,801.8 ps. The gate stands beside the ``aclk_en`` port so that the
block's ``aclk`` rises on the same ``clk`` edge as the master's. Every rising
edge of ``aclk`` is a rising edge of ``clk``, so paths between the two are
ordinary single-cycle paths of 900.9 ps, and there is no synchronizer.

The top's tree starts at the ``clk`` port and reaches the top's registers and
the partitions' ``clk`` pins (the slices' at the die center, the prefill's on
its west edge). Inside each partition the clock reaches the input stage
directly and everything else through the root gate. The top's tree is balanced
to the partitions' pins with each partition's internal latency included, as
its timing view gives it, so the top's registers and the partitions' registers
see the same arrival. The root gates lengthen that latency and tighten hold
across partition edges, which is why hold is checked flat across the levels as
well as in each level.

Resets
~~~~~~

``rst_n`` (``clk`` domain) and ``ctl_aresetn`` (``aclk`` domain) are
synchronous and active low. No flop has an asynchronous reset, because ASAP7
has no scan flop with one. ``rst_n`` is registered at the top's port and again
at each partition's pin, on the partition's ungated clock. After it rises,
each partition writes zeros to all 256 words of its SRAMs, and the ports that
lead into the tables stay not ready from the first cycle of the reset until
all sweeps have ended. Minimum reset lengths and what each domain sees while
the other is in reset are in the interface specification, section Clocks and
resets.

Modes
~~~~~

The constraints and limits files use these mode names.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Timed
   * - ``func``
     - ``scan_mode`` 0, ``scan_en`` 0
     - every path at 900.9 ps, BIST paths included, because software may start
       BIST at any time
   * - ``bist``
     - as ``func``, with the collar selects held at BIST by case analysis
     - the at-speed memory test paths alone
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1, all clocks at 10 ns
     - scan shift, with all clock gates open through their test enables

Idle power
~~~~~~~~~~

With both threads stalled on misses and no fills or retires, standard-cell
power must fall to 15% of full load. We gate each partition's clock with one
clock gate near its root. The top gates the AXI4-Lite logic with
``aclk_en``, and its steering and prediction queues with gates in the RTL:
the two threads' next addresses take a clock only while a lookup is in
flight or a redirect is registered (``u_steer.u_address_gate``), and each
queue's entries only while its thread has a lookup in flight or the port
offers its head with a second entry behind it (``u_queue0.u_entry_gate``,
``u_queue1.u_entry_gate``). Every enable comes from registers, so the late
ready and push bits stay off the gates.

Traffic can arrive without warning (a retire record is valid for one cycle),
and a register behind a closed gate would miss it. The input stage therefore
runs on the ungated clock:

* the registers of the valids, handshakes, credit returns, ``bist_``
  controls and ``rst_n`` sit ahead of the root gate
* each payload register sits behind a small gate enabled by its own valid,
  except the slice's prefill write payload, which loads on the ungated clock
  with ``pw_valid`` as its enable: its gate's clock arrives ahead of its
  registers' by the tree below the gate, and with the gate's setup the
  120 ps budget was missed by 69 ps (runs/first-pass.rst)
* the root enable is the OR of the registered valids, the registered reset,
  the sweep, BIST activity and the partition's busy state (work in its
  pipeline or queues, credits outstanding), all held in flops on the ungated
  clock

The wake rule follows. A request registered at edge n is processed from edge
n+1 on, because its flop on the ungated clock opens the root gate, which then
passes edge n+1. A reset reaches a sleeping partition in the same way, through
its registered reset.

Memory BIST
-----------

One controller in the top tests all 56 SRAMs at once, since all are 256 words
deep. It broadcasts a registered command (operation, address, background,
polarity, compare) to the ``bist_`` port of each partition. Each collar builds
the write word from the background and the polarity, compares its SRAM's read
data with the expected word that travels one cycle behind the command, and
keeps a sticky fail bit. The slices return 12 fail bits each and the prefill
8, which the controller collects into AXI4-Lite registers. The sequence, the
registers and what happens to traffic are in the interface specification,
sections BIST and Registers.

March C- with solid data cannot find a short or coupling between two bits of
one word, because both bits always hold the same value. Seven background
passes therefore run first. Each writes its background to every word, reads
it back while writing the complement, and reads the complement. Background b
sets bit i to bit b-1 of i, so any two of the 128 bit positions differ in at
least one background. March C- with solid data runs last, and the tables end
empty. The command carries the 3-bit background number rather than a data
word, and each collar decodes it for its own width.

.. list-table::
   :header-rows: 1

   * - Part of a run
     - Cycles
   * - drain before the first operation (worst case: six lines of 4 streams
       for one slice at one stream a cycle, the write queues and the merge
       buffer's four write-backs)
     - about 55, planned (about 125 with 16 streams a line)
   * - backgrounds 1 to 7: 4 operations a word x 256 words x 7
     - 7,168
   * - March C-: 10 operations a word x 256 words
     - 2,560
   * - command, SRAM, compare and result registers, and the wait for every
       partition's ``bist_idle``
     - 18, measured
   * - total with every partition idle
     - 9,746, measured
   * - total in the worst case
     - about 9,800, planned

The measured total is the testbench's ``bist`` figure (``bist_cycles``,
9,746), read from ``BIST_CYCLES`` after a run that starts with every
partition idle. With lookups, fills and retire records in progress at the
start, the drain added 7 to 16 cycles in an earlier simulation. The limit is
20,000 cycles. The worst case leaves about 100 cycles under the 9,900 that
the interface specification allows (about 30 with 16 streams a line); the
worst-case drain has not been measured.

Scan
----

Each level stitches its chains by location after global placement and brings
them to its ports. A chain holds at most 750 flops, which leaves 50 flops of
margin under the limit of 800. The chain count of each level is fixed from the
flop count of the first synthesis (``runs/synthesis.rst``), divided by 750 and
rounded up.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops, plan
     - Flops, first synthesis
     - Chains
     - Flops a chain
     - Chains at the top
   * - ``btb_top``
     - 2,300
     - 796
     - 2
     - at most 398
     - 0 and 1
   * - ``btb_slice``, each
     - 4,600
     - 4,730
     - 7
     - at most 676
     - slice s: 2 + 7s to 8 + 7s
   * - ``btb_prefill``
     - 5,600
     - 10,866
     - 15
     - at most 725
     - 30 to 44
   * - all
     - 26,300
     - 30,582
     - 45
     -
     -

The plan had 40 chains (4 in the top, 7 a slice, 8 in the prefill). The
prefill has about twice its estimate of flops and would need 1,359 a chain in
eight, so it takes 15. The top has a third of its estimate and needs only 2.
The top's ports are therefore ``scan_in[44:0]`` and ``scan_out[44:0]``, in the
order of the last column, and the prefill's are ``scan_in[14:0]`` and
``scan_out[14:0]``. The slices keep ``scan_in[6:0]`` and ``scan_out[6:0]``.
The slice netlist that was placed (RTL commit fed2f1a) has 4,046 flops, 578 a
chain in its seven chains (``runs/placement-btb_slice.rst``). The chains are
stitched by location at every level, with 398, 578 and 724 to 725 flops a
chain in the top, a slice and the prefill (``runs/scan-chains.rst``).

ASAP7's scan flop has only a QN output, so each chain inverts between flops.
Clock gates open in shift through their test enable, driven by ``scan_en``.

Floorplan
---------

The die is a rectangle with its long side north, toward the fetch unit. Its
outline is derived from the partitions, and each partition's outline from its
synthesized cell area at 62% utilization (flops counted as their scan twins).
The figures below are from the run of ``runs/floorplan-twelve-ways.rst``
(RTL of commit ccdf502, floorplan of commit dd4152a).

::

                    north: ftq_ pins over the spine      ftq_redir_ready
       +--------------------------------------------------------------+
       |                    port-buffer row                           |  rst_n,
       |  +----------------+      +----------------+   +----------+   |  fill_ready
       |  | SRAM row       |      | SRAM row       |   |          |   |
       |  |     logic band |[s] [s| logic band     |   | u_prefill|   |
       |  | u_slice0 (MY)  |  p   | u_slice1 (R0)  |   | bitmaps  |   |
       |  | SRAM row       |  i   | SRAM row       |   | west and |   |
       |  +----------------+  n   +----------------+   | east,    |   |  east:
       |      central channel  e                       | tags in  |   |  fill_
       |  +----------------+      +----------------+   | the      |   |
       |  | SRAM row       |      | SRAM row       |   | middle   |   |
       |  | u_slice2 (R180)|      | u_slice3 (MX)  |   |          |   |
       |  |     logic band |[s] [s| logic band     |   |          |   |
       |  | SRAM row       |      | SRAM row       |   |          |   |
       |  +----------------+      +----------------+   +----------+   |
       |                    port-buffer row                           |
       +--------------------------------------------------------------+
        west: ctl_, scan_, clk, aclk_en            south: ret_ pins

        east-west:   6 + 145.26 + 20 + 145.26 + 10.10 + 84.73 + 6 = 417.47 um
        north-south: 6.48 + 117.72 + 11.88 + 117.72 + 6           = 260.01 um

[s] marks each slice's pins. The 6 um terms are the port-buffer rows, 20 um is
the spine and 10.10 um the plain channel to the prefill. The die is
108,547 um2 at 1.606:1, against the specification's 116,500 um2 and 1.58 to
1.62.

Slice outline
~~~~~~~~~~~~~

The SRAMs block M1 to M4 and have their 139 pins on the west edge, so no wire
crosses one east to west below M5. The slice is built around that:

* Six macros stand along the north edge and six along the south edge. Each
  row holds three facing pairs (MY and R0 north, R180 and MX south), each pair
  with its pins toward a channel between them.
* Group g (ways 4g to 4g+3) takes pair g of both rows, so its compare sits in
  the band between its four macros. The south row is flipped, so the read data
  of every macro leaves next to the band.
* The logic band runs east to west between the rows and holds the port
  registers, the select among the group winners and the write queue. The
  channels are kept free of logic by soft blockages above and below it.

The core keeps a shape of 1.24:1 (``core_aspect``), chosen so that four slices
and the prefill make a die of 1.6:1. Its area is (1,822 + 8,427) um2 / 0.62 =
16,531 um2, and its height is rounded to an odd number of 1.08 um steps, which
gives a core of 143.10 x 115.56 um and an outline of 145.26 x 117.72 um. The
width gives three pairs of 47.68 um, so each channel is 14.24 um, and the band
has 27.56 um of rows.

The 302 pins are on M4, on the west edge between 37% and 63% of its height,
where the band meets it. The master ``u_slice1`` is R0, and the copies
``u_slice0`` (MY), ``u_slice2`` (R180) and ``u_slice3`` (MX) bring every
slice's pins to the spine, on either side of the central channel. The top's
cycle D path runs from a slice's output register along the spine to any
slice's input register, about 130 um from the north bands to the south bands.

Prefill outline
~~~~~~~~~~~~~~~

The prefill spans the slice stack. Its two ``fakeram_256x128`` columns stand
against the west and east edges (ways 0 and 1 east, 2 and 3 west), and its
four ``fakeram7_256x32`` tag macros stand back to back in the middle of the
channel, each pair facing its own bitmaps. Every column is centred on the
middle with its lower macros flipped, so all read data leaves beside the
compare logic, and the macros need only 168.5 um of height.

The top puts the prefill on its 8.64 um pin grid, 2.16 um above the slices,
so the prefill is that much shorter than the stack: 2 x 117.72 + 11.88 - 2.16
= 245.16 um, which the row grid takes to 244.89 um. The width follows from
(5,397 + 7,022) um2 / 0.62 over that height, 84.73 um. Fill data enters on the
east edge and crosses the east column on M6. The ``ret_`` pins are on the
south edge and the ``pw_`` and ``bist_`` pins on the west edge, facing the
slices.

Top and pins
~~~~~~~~~~~~

The top's cells sit in the spine, the central channel and the port-buffer
rows. Slice origins lie on a 2.16 um grid, a multiple of both the row pitch
and the M4 pitch, and the slices are an odd number of 1.08 um steps high, so
the M4 pins of the flipped copies land on the top's tracks. The central
channel is therefore 11.88 um, the step of that grid nearest 12 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - north
     - ``ftq_``
     - over the spine, 37% to 41% of the edge, and ``ftq_redir_ready`` at the
       east end
   * - east
     - ``fill_``, ``rst_n``
     - along ``u_prefill``, with ``rst_n`` and ``fill_ready`` together at the
       north end
   * - south
     - ``ret_``
     - under ``u_prefill``, 81% to 97% of the edge
   * - west
     - ``ctl_``, ``scan_``, ``clk``, ``aclk_en``
     - 30% to 70% of the edge, ``aclk`` gate beside ``aclk_en``

The requirements place the fetch unit north, the cache fill east, retire
south, and AXI4-Lite, scan and clock west, but do not place ``rst_n``. We put
it on the east edge next to ``fill_ready`` and near ``ftq_redir_ready``,
because both readies take it through logic alone (see Budgets, Top ports).

Floorplan trials
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline (um)
     - Utilization placed / routed
     - Global route
     - Router violations
     - Picture
   * - slice, two macro rows around a central band
     - 145.26 x 117.72
     - 63.0% / 64.3%
     - 7 tracks over at placement, none routed
     - 0
     - ``runs/congestion-btb_slice.png``
   * - prefill, tags in the channel, as tall as the stack
     - 83.92 x 247.32
     - 64.2% placed
     - 60 tracks over at placement
     - not kept
     -
   * - prefill, ending level with the stack
     - 84.73 x 244.89
     - 64.3% / 65.5%
     - 56 tracks over at placement, none routed
     - 0
     - ``runs/congestion-btb_prefill.png``
   * - top, slice origins on the row grid
     - 417.47 x 259.74
     - 84.4% placed
     - 1 track over at placement
     - stopped, 604 slice pins without access
     -
   * - top, slice origins on 2.16 um
     - 417.47 x 260.01
     - 84.4% / 84.6%
     - 1 track over at placement, none routed
     - 0
     - ``runs/final-btb_top.png``

The die cap leaves 7,953 um2, about 1,000 um2 more cells in each slice, if
``core_aspect`` is set again for the new area (``runs/floorplan-twelve-ways.rst``).

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply pins
     - Grid
   * - ``btb_slice``
     - M1 to M5
     - M5
     - M1 and M2 rails, M5 straps over the SRAMs
   * - ``btb_prefill``
     - M1 to M6
     - M6
     - M1 and M2 rails, M5 straps over the SRAMs, M6 straps
   * - ``btb_top``
     - M1 to M7 (M6 and M7 over the slices, M7 over the prefill)
     - fed on M9
     - M8 and M9 mesh, macro grids down to the partitions' pins

M8 and M9 carry only power. The SRAMs' supply rails run on M4 and are crossed
by M5 straps in each partition. Each partition's supply pins are on its top
strap layer, and the top joins them from the layer above (M6 over a slice, M7
over the prefill) with a macro grid. The top's M9 straps run in VDD and VSS
pairs every 25 um. For the drop analysis the top is fed on them at points
25 um apart along each strap, which stand in for the core's bumps until their
map is known.

The static drop limit of 2.5% a rail is shared between the levels, because the
drops add. The top's grid brings current to a partition's supply pins with a
drop, and the partition's grid drops further from its pins to its
cells, so a cell in a slice sees the sum. Each level is checked alone against
its share. The top takes the larger share because it carries the current of
all five partitions from the M9 feed points, while a partition carries only
its current over a short distance from pins spread across its area.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro power
     - Share of 2.5%
     - At 0.7 V (typical corner)
   * - ``btb_slice``, each
     - 16 x 1.5 = 24.0 mW
     - 1.0%
     - 7.0 mV
   * - ``btb_prefill``
     - 4 x 2.8 + 4 x 0.9 = 14.8 mW
     - 1.0%
     - 7.0 mV
   * - ``btb_top``
     - carries 4 x 24.0 + 14.8 = 110.8 mW of macros (158 mA at 0.7 V)
     - 1.5%
     - 10.5 mV

Standard-cell power comes on top of the macro figures and is taken from the
workload run at each level.

Budgets
-------

Top ports
~~~~~~~~~

The external delays, drivers (``BUFx2_ASAP7_75t_L``) and loads (5 fF) are the
specification's limits for the top. What is left inside the block is the period
less the external delay and the 27 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``ftq_``
     - ``clk``
     - 360 ps
     - 900.9 - 360 - 27 = 513.9 ps
   * - ``fill_``
     - ``clk``
     - 450 ps
     - 900.9 - 450 - 27 = 423.9 ps
   * - ``ret_``
     - ``clk``
     - 495 ps
     - 900.9 - 495 - 27 = 378.9 ps
   * - ``ctl_``
     - ``aclk``
     - 810 ps
     - 1,801.8 - 810 - 27 = 964.8 ps
   * - ``rst_n``, ``aclk_en``, ``scan_``
     - ``clk``
     - 360 ps
     - 513.9 ps
   * - all, in ``shift``
     - 10 ns
     - 3 ns
     - 10,000 - 3,000 - 27 = 6,973 ps

The ``ctl_`` ports connect only to ``aclk`` registers. A ``ctl_`` input caught
by a ``clk`` register at the next ``clk`` edge, half an ``aclk`` period later,
would have 900.9 - 810 - 27 = 63.9 ps. The ``ctl_`` outputs come from ``aclk``
registers for the same reason.

``ftq_redir_ready`` and ``fill_ready`` are each a register ANDed with the
``rst_n`` pin, so that neither port takes a transfer in a cycle in which the
reset is low at the port. The ``rst_n`` pin thus reaches both outputs in the
same cycle, with 900.9 - 360 - 360 - 27 = 153.9 ps to ``ftq_redir_ready`` and
900.9 - 360 - 450 - 27 = 63.9 ps to ``fill_ready``. That covers the port
buffers, the AND and a short wire, so the three pins are placed together at
the north-east corner of the die (see Top and pins).

The prefill's chains end at ``scan_out[44:30]`` on the west edge, about
480 um from the prefill's pins, which took up to 114 ps more than the 513.9 ps
of the port budget at placement. Each of these chains therefore ends in one
plain flop of the top (``prefill_scan_tail``), which the layout places near the
west edge. The wire across the die then has a whole cycle, and the port keeps
its 360 ps budget in every mode. A prefill chain is one flop longer at the top
(726 at most).

Cycle D
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period less setup uncertainty, 900.9 - 27
     - 873.9
   * - slice output register to ``rsp_`` pin
     - -150
   * - ``lk_`` pin to slice input register, setup included
     - -120
   * - left for the top's wires, capture, redirect priority, arbitration and
       slice decode
     - 603.9

The top's placement gives cycle D +178.4 ps of slack
(``runs/placement-btb_top.rst``). That rests on the partitions' one-corner
timing views, ideal clocks and estimated wires, so it is an estimate.

Partition ports
~~~~~~~~~~~~~~~

Cycle D is the tightest path between partitions, and its split sets one rule
for both partitions: each output has 150 ps from its register's clock to the
pin, and each input has 120 ps from the pin to its register, setup included.
The top keeps the rest of each path. Because each partition port is registered
next to its pin, these shares do not depend on where the logic behind the
register is placed.

The prefill's ``fill_`` and ``ret_`` ports are the exception. They come from
the die edge through the top's port-buffer rows, which take 45 ps, so the
prefill's constraints put the outside at 450 + 45 = 495 ps on ``fill_`` and
495 + 45 = 540 ps on ``ret_``, and the prefill has the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Partition share
     - Top's share
   * - slice ``rsp_`` to slice ``lk_`` (cycle D), and ``pw_`` from the
       prefill to a slice with ``pw_credit`` back
     - 150 + 120
     - 603.9 ps
   * - other partition inputs (``bist_`` commands, ``rst_n``, ``scan_``)
     - 120
     - 753.9 ps
   * - other partition outputs (``bist_fail``, ``bist_idle``, the retire
       counters, ``scan_out``)
     - 150
     - 723.9 ps
   * - ``fill_`` port to P0
     - 900.9 - 27 - 495 = 378.9 ps
     - 45 ps
   * - P0 to ``fill_ready`` port
     - 378.9 ps
     - 45 ps
   * - ``ret_`` port to the prefill's input registers
     - 900.9 - 27 - 540 = 333.9 ps
     - 45 ps

Hold across a partition edge is budgeted too. A signal between partitions
changes no earlier than 30 ps after the mean clock edge at the receiving end:
the sender's output paths hold their pins that long (``-min -30`` on outputs),
and the receiver's input paths count on it (``-min 30`` on inputs). At FF a
register's clock-to-output and the port buffer alone take about that long, so
the budget costs the sender few hold cells and spares the receiver a hold
buffer on every input path. The ``fill_`` and ``ret_`` inputs come from the
die edge with the top's zero minimum and keep it. Flat timing checks the
budget across the levels.

The ``fill_ready`` budget rules out a ready that depends on the offered line.
Such a path would start 450 ps after the edge and must end 450 ps before the
next, and 450 + 450 + 27 = 927 ps is more than the 900.9 ps period before any
logic is counted. ``fill_ready`` is therefore a register that means a free
entry in P0, and a line offered while it is 1 is always taken.

At placement the tightest port paths keep +52.5 ps in the slice (``pw_entry``)
and +24.9 ps in the prefill (``bist_run``) against these shares
(``runs/placement-btb_slice.rst``, ``runs/placement-btb_prefill.rst``), on
ideal clocks and estimated wires. Flat timing across the levels, which must
confirm the split, has not been run yet.

SRAM pins
~~~~~~~~~

The kit models each SRAM (``fakeram_256x64``, ``fakeram_256x128`` and
``fakeram7_256x32``) at the typical corner only (0.7 V, 25 C), with 218 ps
from ``clk`` to ``rd_out`` and 50 ps of setup and hold on ``ce_in``,
``we_in``, ``addr_in`` and ``wd_in``. We derive the slow and fast views from
it by the kit's own corner ratios, taken from the LVT ``BUFx2`` and
``DFFHQNx1`` cells.

.. list-table::
   :header-rows: 1

   * - Corner
     - Delays
     - Transitions
     - Setup, hold and minimum period
   * - SS (0.63 V, 100 C)
     - x 1.525
     - x 1.566
     - x 1.525
   * - FF (0.77 V, 0 C)
     - x 0.697
     - x 0.709
     - as at TT

The SRAMs take the same 5% early and late derates as every cell, so at SS we
budget the read at 218 x 1.525 x 1.05 = 349.1 ps and the setup at
50 x 1.525 = 76.3 ps. Every functional path into or out of an SRAM must close
with 45 ps of slack.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Used by
   * - register to SRAM input pin
     - 900.9 - 27 - 76.3 - 45 = 752.6 ps
     - cycle A, P1, merge write-back, sweep, BIST commands through the collar
       mux
   * - SRAM output to register, setup included
     - 900.9 - 27 - 349.1 - 45 = 479.7 ps
     - cycle B compare, P2 capture, collar compare

These budgets, and every figure of a path into or out of an SRAM at SS or FF,
are estimates, since the kit has no slow or fast SRAM model. The SRAMs' clock
pins are on the same tree as the registers around them, so a skew between
them comes out of these budgets.

At placement, on ideal clocks, the worst paths into and out of an SRAM keep
+149.4 ps and +85.2 ps in the slice and +260.7 ps and +166.1 ps in the prefill
(``runs/placement-btb_slice.rst``, ``runs/placement-btb_prefill.rst``).

Areas and utilization
~~~~~~~~~~~~~~~~~~~~~

SRAM areas are from their LEF sizes: ``fakeram_256x64`` is 16.72 x 42 um
(702.2 um2), ``fakeram_256x128`` 16.72 x 84 um (1,404.5 um2) and
``fakeram7_256x32`` 8.36 x 42 um (351.1 um2). Utilization counts macros, cells
and taps against the partition's core area, and the target is 62% in each
partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline, plan (12 ways)
     - Outline, placed
     - SRAMs
     - Cells and taps, placed
     - Utilization, placed
   * - ``btb_slice``
     - 168 x 128.5 um
     - 223.94 x 111.78 um
     - 16 x 702.2 = 11,235 um2
     - 4,231 + 90 um2
     - 64.0%
   * - ``btb_prefill``
     - 74 x 269 um
     - 91.37 x 260.28 um
     - 4 x 1,404.5 + 4 x 351.1 = 7,022 um2
     - 7,786 + 84 um2
     - 64.7%
   * - top
     - 452 x 281 um
     - 581.42 x 272.70 um
     - none
     - 937 + 262 um2
     - not measured

The placed figures are from the placement records of each level. The plan
took about 0.11 um2 a placed cell, and the placements give 0.144 um2 in the
slice and 0.162 um2 in the prefill, with every flop counted as its scan twin.
The die is fixed again at RTL freeze from the measured areas.

Project checks
--------------

Sign-off measures most targets. Our own scripts measure the rest:

* flat timing across the levels with extracted parasitics, including hold at
  partition edges
* 45 ps of slack at every SRAM pin in ``func``
* utilization of each partition and the width of the plain top channels
* the SLVT share, at most 28% of cells (LVT is free)
* idle standard-cell power against full load, at most 15%, from the ``idle``
  and ``workload`` runs
* scan chain lengths and a shift simulation through each chain
* a four-state simulation in which no control output is unknown after reset

The testbench prints ``lookup_interval`` (at most 4), ``fill_interval`` (at
most 1.0) and ``bist_cycles`` (at most 20,000), which the top's limits hold as
goals.
