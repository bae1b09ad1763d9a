Top placement
=============

The top is placed from the netlist of ``make synth-btb_top`` (RTL of commit
9bf78a8), with the slices
and the prefill as hardened blocks described by the abstracts and timing
models that ``make abstract-btb_slice abstract-btb_prefill`` writes from their
placed databases, by::

    make place-btb_top congestion-btb_top picture-btb_top

on four threads. The stages took 1 s (floorplan), 2 to 3 s (power grid), 1 s
(scan flop swap), 9 to 14 s (placement and repair) and 3 s (trial global
route). The figures are from the constraints of commit 24493f7, which derate
the partitions' timing views 10% each way. The partitions' models come
from placements without a clock tree, at SS with one corner loaded and from
their constraints without ``set_driving_cell``, so every figure here that
crosses a partition is an estimate.

.. image:: placement-btb_top.png

Floorplan
---------

The die is built around the partitions: 6 um of port-buffer rows, u_slice0,
a 20 um spine, u_slice1, a 10 um channel, u_prefill and 6 um of rows from west
to east, and the slice stack with its 12 um central channel centred on the
prefill's height from south to north. Each origin is on the placement grid.
The slices are placed MY, R0, R180 and MX (u_slice0 to u_slice3), so that all
their pins meet at the end of the spine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Placed
   * - die
     - 452 x 281 um
     - 581.42 x 272.70 um
   * - aspect ratio
     - 1.6
     - 2.13
   * - slice
     - 168 x 128.5 um
     - 223.94 x 111.78 um
   * - prefill
     - 74 x 269 um
     - 91.37 x 260.28 um
   * - channel between slices and prefill
     - at most 12 um
     - 10.04 um

The die is wider than planned because 16 ways make each slice eight macro
columns wide. At 62% utilization the present partitions cannot give the 1.6:1
outline, which stays open for the plan.

The ``ftq_`` pins are on M3 over the spine, the ``fill_`` pins on M4 along the
east edge, the ``ret_`` pins on M3 under the prefill, and the control, scan,
clock and reset pins on M4 on the middle of the west edge. The grid runs from
the rails to M9 straps, which are the top's supply pins. M6 straps join the
slices' M5 supply pins and M7 straps the prefill's M6 pins, with a wider cut
pitch from M6 to M7 and from M8 to M9.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no taps, endcaps, fill or decap)
     - 7,128 (922 um2), 796 of them scan flops
   * - taps and endcaps
     - 8,969 (262 um2)
   * - SLVT
     - 940 cells, 13.2%
   * - setup WNS / TNS, func
     - -33.2 ps / -405.5 ps
   * - cycle D (slice output to slice input through the steering)
     - +227.6 ps
   * - global route overflow
     - 291, at most 105% of capacity, where the slices' pins meet

The taps outnumber the top's own cells, because every row piece in the spine,
the channels and the edge rows ends in a tap cell.

Worst paths::

    PATH ports        -33.2 ps  rst_n -> u_axi.ctl_rdata[20]$_DFFE_PP_/D  depth 16  cells  416.2  wires  103.0
    PATH ports        -32.7 ps  rst_n -> u_axi.ctl_rdata[22]$_DFFE_PP_/D  depth 16  cells  415.6  wires  103.0
    PATH registers    127.4 ps  u_slice0/bist_fail[9] -> u_axi.ctl_rdata[3]$_DFFE_PP_/D  depth 13  cells  563.7  wires   58.7

The only failing paths run from the ``rst_n`` port, with its 360 ps budget,
through 14 to 16 levels of logic into the AXI4-Lite read data registers on
``aclk``. The read data depends on the raw port, although the specification
has ``rst_n`` registered at the top's port. Registering it before the read
mux, in the RTL, removes these paths.

The first placement spread the west pins over the whole edge, so the reset and
control pins could end far from the central channel, along which the
AXI4-Lite logic is placed:

.. list-table::
   :header-rows: 1

   * - West pins
     - Constraints
     - Setup WNS
     - TNS
   * - over 4% to 96% of the edge
     - before 24493f7
     - -134.3 ps
     - -1,200 ps
   * - over 30% to 70%, around the central channel (kept)
     - before 24493f7
     - -14.8 ps
     - -184.7 ps
   * - the same
     - 24493f7
     - -6.7 ps
     - -56.9 ps
   * - the same, slices of RTL fed2f1a (3.2 um lower)
     - 24493f7
     - -33.2 ps
     - -405.5 ps

Open
----

- ``rst_n`` into ``u_axi.ctl_rdata`` misses by 33.2 ps, within the -45 ps
  allowed at placement, and is for the RTL. With 16 levels and 100 ps of wire
  from a port on a 360 ps budget it swings by 25 ps when the slices' outline
  changes by 3 um, so it must be mended in the RTL, not held by placement.
- The outline is 2.13:1, not 1.6:1.
- Detailed routing and the clock tree were not run.
- ``signoff run --early`` on this DEF fails before it judges anything: the
  top's configuration names no LEF for ``btb_slice`` and ``btb_prefill``
  (ODB-0092, unknown library cell). Its ``[[macro]]`` entries need the
  abstracts and timing models under build/.
- The partitions' abstracts block every layer they use over their whole area,
  and were written before their clock trees.
