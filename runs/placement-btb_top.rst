Top placement
=============

The top is placed from the netlist of ``make synth-btb_top`` (RTL of commit
20ba688), with the slices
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
     - 7,255 (937 um2), 796 of them scan flops
   * - taps and endcaps
     - 8,969 (262 um2)
   * - SLVT
     - 267 cells, 3.7%
   * - setup WNS / TNS, func
     - +82.8 ps / 0
   * - cycle D (slice output to slice input through the steering)
     - +178.4 ps
   * - global route overflow
     - 265, at most 107% of capacity, where the slices' pins meet

The taps outnumber the top's own cells, because every row piece in the spine,
the channels and the edge rows ends in a tap cell.

Worst paths::

    PATH ports         82.8 ps  ctl_aresetn -> ctl_awready  depth  4  cells   67.7  wires    0.4
    PATH ports        127.4 ps  u_pred_port.offer_tid_q$_DFFE_PP_/QN -> ftq_pred_target[4]  depth  8  cells  298.7  wires   21.5
    PATH registers    142.3 ps  u_steer.flight_slice_q[7]$_DFFE_PP_/QN -> u_slice3/lk_addr[22]  depth 11  cells  583.4  wires   31.3

Timing is met. The tightest paths are the AXI4-Lite handshakes behind
``ctl_aresetn`` against their 810 ps budgets, and the steering from a thread's
flight register to a slice's lookup address in cycle D.

Until 20ba688 the read data of ``u_axi`` depended on the raw ``rst_n`` port,
through 14 to 16 levels of logic from a 360 ps budget into ``aclk``
registers, and those paths failed. The first placement spread the west pins
over the whole edge, so the reset and control pins could end far from the
central channel, along which the AXI4-Lite logic is placed. Keeping the pins
to the middle of the edge took most of the miss off, but the remainder swung
by 25 ps with a 3 um change of the slices' outline. With the reset registered
ahead of the read mux, as the specification has it, the paths are gone.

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
   * - the same, top RTL 20ba688 (kept)
     - 24493f7
     - +82.8 ps
     - 0

Open
----

- The outline is 2.13:1, not 1.6:1.
- Detailed routing and the clock tree were not run.
- ``signoff run --early`` on this DEF fails before it judges anything: the
  top's configuration names no LEF for ``btb_slice`` and ``btb_prefill``
  (ODB-0092, unknown library cell). Its ``[[macro]]`` entries need the
  abstracts and timing models under build/.
- The partitions' abstracts block every layer they use over their whole area,
  and were written before their clock trees.
