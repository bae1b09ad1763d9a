Floorplan at twelve ways
========================

With ``WAYS`` = 12 neither partition fitted the specification's outline. The
slice's row of three facing macro pairs with 22 um channels came to about
166 um wide, and the prefill's columns of 84 + 84 + 42 + 42 um made it 262 um
tall, so the die could not reach 1.58 to 1.62:1 under 116,500 um2. Every
level was rebuilt from synthesis (commit ccdf502 RTL) with the floorplans of
commits d7327ee to dd4152a, by ``make timing-<level>`` on four threads, the
top against the routed partitions' views. Each level took under three minutes
from floorplan to extracted timing.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
     - Floorplan cell area, scan twins (um2)
   * - ``btb_slice``
     - 11,569
     - 2,124
     - 1,495.9
     - 8,426.9
     - 1,822.0
   * - ``btb_prefill``
     - 32,152
     - 8,205
     - 4,655.9
     - 7,022.4
     - 5,396.8
   * - ``btb_top``
     - 3,901
     - 817
     - 543.7
     -
     -

Trials
------

.. list-table::
   :header-rows: 1

   * - Level and trial
     - Outline (um)
     - Utilization placed / routed
     - Trial global route
     - Route
     - Setup SS / hold FF (ps)
   * - slice, two rows of three pairs around a central band
     - 145.26 x 117.72
     - 63.0% / 64.3%
     - 7 tracks over
     - no overflow, 0 violations
     - +1.9 / +0.5
   * - prefill, tags back to back in the channel, as tall as the stack
     - 83.92 x 247.32
     - 64.2% / not kept
     - 60 tracks over
     - not kept
     - -11.5 placed
   * - prefill, ending level with the stack
     - 84.73 x 244.89
     - 64.3% / 65.5%
     - 56 tracks over
     - no overflow, 0 violations
     - -1.7 / -14.5
   * - top, slice origins on the row grid
     - 417.47 x 259.74
     - 84.4% placed
     - 1 track over
     - stopped, no access to 604 pins
     - -10.0 placed
   * - top, slice origins on 2.16 um
     - 417.47 x 260.01
     - 84.4% / 84.6%
     - 1 track over
     - no overflow, 0 violations
     - +6.2 / -0.0

The trial global route counts tracks over the 25% reserve after placement.
Pictures: ``placement-btb_slice.png``, ``congestion-btb_slice.png`` and
``final-btb_slice.png``, and the same for the prefill and the top.

Slice
-----

The slice was turned from one macro row into two. Six macros stand along the
north edge and six along the south edge, each row in three facing pairs (MY
and R0 in the north row, R180 and MX in the south), and the logic band runs
between them. Group g has pair g of both rows, so its compare sits in the band
right between its four macros. The south row is flipped, so the read data of
both rows leaves each macro next to the band. Each channel now carries the
pins of two macros (278) where the old ones carried four, and opens onto the
band at its end. The channels are 14.24 um wide and keep their soft blockages.

The 302 pins are on M4 on the west edge of the band, between 37% and 63% of
the height (43.6 to 74.2 um), so the copies bring them to the spine. The band
is 27.6 um of rows.

.. image:: congestion-btb_slice.png
   :width: 500

The congestion map shows the channels nearly empty and the band evenly busy.
The routed slice has 376 gcell edges over the adjusted capacity, all with free
tracks, and its tightest spot is at 116% near the band's west end (62.7,
46.7 um), where the ports enter.

Prefill
-------

The bitmap macros stand in two columns against the west and east edges and the
four tag macros back to back in the middle of the channel, each pair facing its
own bitmaps across a 16.2 um channel. Every column is centred on the middle and
its lower macros are flipped, so all read data leaves near the middle. The
macros then span 168.5 um of height and the outline follows the slice stack.
The first trial took the stack's full height. The top puts the prefill on its
8.64 um pin grid, 2.16 um above the slices, so the second trial is that much
shorter and ends level with the stack.

Placement shows a setup miss of -36.8 ps at ``pw_entry[252]``, whose output
register also drives the next flop of its scan chain 89 um away, past the tag
macros. After the ECO the routed prefill misses by -1.7 ps at
``ret_dropped[11]``, whose path carries two hold buffers.

Hold at FF reads -14.5 ps on ``pw_entry`` outputs, where the ECO stage had
mended every end. Its two-corner session takes ``p1_data[0]`` (143.3 ps of
clock at FF) as the port budgets' reference register, while the one-corner
timing session takes ``p2_exit[0][10][0]`` (152.3 ps)::

    0.7  124.2 ^ g_slice[2].u_buffer.pw_entry[32]$_DFFE_PP_/CLK
    1.3  152.3 ^ p2_exit[0][10][0]$_DFFE_PP_/CLK      (CORNER=FF)
    1.1  143.3 ^ p1_data[0]$_DFFE_PP_/CLK             (CORNERS="SS FF")

Both misses are listed in ``signoff/pending``.

Top
---

The die is 6 + 145.26 + 20 + 145.26 + 10.10 + 84.73 + 6 um from west to
east, with each origin rounded to its grid, and 6.48 + 117.72 + 11.88 +
117.72 + 6 um from south to north, which the row grid rounds to 260.01 um.
That is 108,547 um2 at 1.606:1. The prefill spans the slice stack.

The first top stopped in detailed route::

    [ERROR DRT-0073] No access point for u_slice3/rsp_tid (btb_slice).
    604 pins have none (btb_slice/bist_addr[0] FS: 1, btb_slice/bist_addr[0] S: 1, ...

The slices' M4 pins are 24 nm tall on the slice's own tracks (48 nm from
12 nm). South slice origins on the 0.27 um row grid put the flipped copies
(MX and R180) 18 nm off the top's tracks. The north copies were 6 nm off and
still inside their pins. The slices now sit on a 2.16 um grid, a multiple of
both the rows and the M4 pitch, and are an odd number of 1.08 um steps high,
so flipped copies land on the tracks too. The central channel takes the step
of that grid nearest 12 um, 11.88 um.

The top's worst setup path is ``ctl_wready`` (+6.2 ps), and hold at FF is
-0.02 ps of TNS at its worst end.

Room for the write queue
------------------------

The outlines follow from the synthesized cell area, and the slice keeps a
core of 1.24:1. Held to that shape, the die's aspect falls as the slice grows,
because the slice and the prefill grow taller. A model of the three outline
scripts gives:

.. list-table::
   :header-rows: 1

   * - Slice cells added (um2)
     - Slice core aspect
     - Die (um)
     - Area (um2)
     - Aspect
   * - 0
     - 1.24
     - 417.4 x 260.0
     - 108,519
     - 1.605
   * - 500
     - 1.24
     - 417.7 x 268.7
     - 112,212
     - 1.555
   * - 500
     - 1.255
     - 424.3 x 264.3
     - 112,164
     - 1.605
   * - 1,000
     - 1.265
     - 431.1 x 268.7
     - 115,810
     - 1.605

The cap leaves 7,953 um2 of die, which holds about 1,000 um2 more cells in
each slice at 62%. A scan flop is 0.36 um2, so with its write multiplexer that
is about 2,000 flops. Any growth needs ``core_aspect`` set again, because the
slice's height moves in 2.16 um steps and the aspect changes by about 0.03 a
step. Between those steps (about +250 and +750 um2) no aspect lands within
1.58 to 1.62, and the central channel must take its other step (14.04 um).

Not checked
-----------

- No whole sign-off run or ``--only`` run was made on these layouts.
- The flat timing, the SRAM slack and the IR drop checks were not run.
- ``runs/index.rst`` and the README figures were not updated.
