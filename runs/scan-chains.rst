Scan chains
===========

Every level now stitches its own chains during placement, right after
global placement and ahead of repair (``flow/stitch.tcl``, sourced by
``flow/place.tcl``). The runs below are ``make place-<level>`` on four
threads from commit 6f71792 for the flow and 0354042 for the top's
constraints, in the order slice, prefill, top.

How the chains are built
------------------------

The scan ports of a level lie on one edge: the south edge in a slice and the
west edge in the prefill and the top. Each chain starts at the free scan flop
nearest its ``scan_in`` pin and ends at the one nearest its ``scan_out`` pin,
because those two paths have only the partition's share of the cycle. The
other flops are cut into one stripe a chain across the edge, in the order of
the chains' input pins, and sizes differ by one flop at most. A stripe is
walked away from the edge in one half and back in the other, in bands that go
back and forth, with the band depth chosen from the stripe's size and flop
count to keep the hops short.

The open ``scan_in`` net of the RTL takes the first flop's SI. The buffer that
drove each ``scan_out`` from a tie cell is kept and takes the last flop's QN,
and the tie cells left without a load are removed. Detailed placement then
legalizes, as before. The top's four inferred clock gates had SE on a tie cell
and now take ``scan_en`` after its port buffer. The partitions' gates already
did. No level has a synchronizer, so no chain can end on a first stage.

Each run writes ``scan_chains.rpt`` into its build folder, for example the
slice's::

    chain  flops  wire um  first flop                                         last flop
        0    578    1064.9  lk_addr_q\[1\]$_DFF_P_                             u_queue.slot_stream\[263\]$_DFFE_PP_
        ...
    REPORT scan chains 7, 4046 flops, longest 578, limit 750

The wire column is the Manhattan length from port to port over the flops at
their global placement, before legalization.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Flops a chain
     - Wire a chain (um)
   * - ``btb_slice``
     - 7
     - 4,046
     - 578
     - 1,004 to 1,420
   * - ``btb_prefill``
     - 15
     - 10,866
     - 724 to 725
     - 1,057 to 1,479
   * - ``btb_top``
     - 2
     - 796
     - 398
     - 1,046 and 1,798

Timing
------

Setup at SS in func, on ideal clocks and estimated wires, from ``place.log``:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
     - Placed cells before
     - Placed cells after
   * - ``btb_slice``
     - +52.5
     - +51.0
     - 29,309
     - 29,325
   * - ``btb_prefill``
     - +28.1
     - +32.5
     - 46,932
     - 46,938
   * - ``btb_top``
     - +77.8
     - +79.9
     - 7,373
     - 7,302

The first slice run began each chain at the near end of its stripe. Chains
whose stripe lay east of the pins then reached their first flop over 100 um
of wire, and ``scan_in[6]`` missed by 3.7 ps. Taking the flop nearest each pin
as the chain's first and last flop mended that.

At the top, the stitched prefill made its 15 ``scan_out`` pins real paths
for the first time. They cross the die from the prefill's west edge
(x = 484 um) to the top's ports on the west edge, and missed the 360 ps budget
of func by up to 114.1 ps::

    PATH ports       -114.1 ps  u_prefill/scan_out[5]  -> scan_out[35]  depth 11  cells 320.8  wires 232.8

Repair met them before legalization (+1.6 ps), and they read -117.1 ps after
it, since most of the die under the wire is partitions and its buffers can
only stand in the channels. A second and third repair after legalization
reached -32.9 ps. A first fix dropped the setup check of these ports in
func and bist, which the specification's budget does not allow and no proof
supports, so it was taken back. Each prefill chain now ends in one plain flop
of the top (``prefill_scan_tail`` in the RTL, not swapped and not stitched),
and the top's scan output leaves from it. The wire across the die then has a
whole cycle, and the port keeps its 360 ps budget: the worst such path reads
+57.1 ps at placement (commit after 043968c), and the top's WNS is +57.1 ps.
The slices' ``scan_out`` paths meet the budget (+114.9 ps at worst).

Checks
------

- ``make check-<level>`` traces every chain in the placed DEF, through the
  buffers and inverters that repair added, and passes at every level: each
  chain runs from ``scan_in[i]`` to ``scan_out[i]``, none holds more than
  750 flops, and every scan flop lies on exactly one chain. The bad case
  (``make check-floorplan-case``) now holds a chain that ends at no port,
  which fails the rule. A copy of the slice's placed DEF with one SI
  connection removed failed it too (6 of 7 chains, 437 flops on none).
- ``make check-placed-<level>`` passes at every level.
- ``make eqcheck-<level>`` proves the placed netlist EQUIVALENT (exit 0) at
  every level, with the scan outputs taken off both sides and ``scan_en``
  held at 0.
- ``make early-<level>`` passes lock, placement, exceptions, constrained and
  sdc at every level. At the top the new exception covers 30 endpoints, the
  15 outputs in func and bist.

Not checked
-----------

- Shift mode was not timed at placement, and hold was not repaired. Each hop
  is a direct QN to SI wire, so hold repair after the clock tree will add
  buffers there.
- Every chain is now shifted in simulation on the routed netlists
  (runs/netlist-sims.rst). No test patterns exist.
