Netlist simulations
===================

Two project checks simulate the routed block as it will be taped out: the
top's ``final.v`` with the four slice instances and the prefill linked from
their own ``final.v``, the SRAM models of ``tb/`` and the kit's cell models
without timing paths. Neither check edits a netlist. Both read their sizes
from the netlists, so they run unchanged on the 12-way build.

The results below are from copies of the second pass's finished databases,
which are the earlier 16-way layout (72 SRAMs, 16 fail bits a slice), at
commit 30063c1. They must be run again on the 12-way netlists.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make check-scan-shift``
     - traces every chain from ``scan_in[i]`` through the partitions and
       shifts it in simulation
   * - ``make check-scan-shift-case``
     - the same on a copy of the top whose first flop of chain 1 has its scan
       enable tied low; chain 1 alone must fail
   * - ``make check-bist-netlist``
     - three BIST runs over AXI4-Lite, with faults planted in the SRAM models
   * - ``make check-bist-netlist-case``
     - the same on a copy of the top in which two of slice 1's fail bits trade
       nets; ``BIST_FAIL_S1`` alone must miss, in both faulty runs

``check-scan-shift`` and ``check-bist-netlist`` are in the ``checks`` list,
which ``make signoff`` runs, and both cases are in ``checks-cases``. Each
target depends on ``build/<level>/final.v``. On finished databases that are
not to be rebuilt, name each netlist as old::

    make -o build/btb_top/final.v -o build/btb_slice/final.v \
      -o build/btb_prefill/final.v SIM_THREADS=2 check-bist-netlist

Scan shift
----------

The chain count is the width of the top's ``scan_in`` port, and the length
and polarity of each chain are traced through buffers, inverters and
partition ports. Each chain is fed its own pseudo-random sequence for twice
the longest chain plus 64 cycles (1,160 cycles at 10 ns) and must return it,
delayed by its length, with no unknown bit.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops a chain
     - Result
   * - 0 and 1
     - top
     - 401
     - pass
   * - 2 to 29
     - slices
     - 365 or 366
     - pass
   * - 30 to 44
     - prefill, closed by a flop of the top
     - 548
     - pass

The bad case ties the scan enable of ``u_axi.aw_full_q`` low::

    FAIL  scan chain 1: 401 flops, inverting, 759 bits checked, 0 wrong, 759 unknown, first at cycle 401
    SCAN SHIFT FAIL: 1 of 45 chains

BIST
----

``scripts/bist_map.py`` reads the SRAM macros from the netlists and gives
each its fail bit from its place. Way w of slice s sets bit w of
``BIST_FAIL_S<s>``, and in the prefill the bitmap SRAM of footprint way f sets
bit f of ``BIST_FAIL_PF`` and its tag SRAM bit 4 + f. The map fails when the
macros of a partition do not fill its ``bist_fail`` port exactly once, or
when a macro lies outside the partitions.

The bench resets the block, polls ``STATUS`` until ``core_ready``, and checks
that ``CONFIG`` gives the netlist's slices and ways. It then makes three
runs. Each is started by a write of 1 to ``BIST_CTRL``, must show
``STATUS`` = 0x3 after 250 cycles, and is polled until ``bist_done``. Then
``BIST_CYCLES`` must lie between 9,728 and 9,900, and every fail register
and ``STATUS`` are read and compared whole. ``aclk`` follows the
``aclk_en`` rule, and the master samples and drives on ``aclk`` edges only.

Faults are planted by the fault package of the bench, which the SRAM models
already consult: one read bit stuck in each faulty macro, with the bit and
value varied from macro to macro. A macro is faulty in run A when its
register number and fail bit add up to an even number, and in run B
otherwise. After each run the bench checks that every fault changed words
read from exactly the macro it was meant for.

.. list-table::
   :header-rows: 1

   * - Run
     - Faulty SRAMs
     - ``S0``, ``S2``
     - ``S1``, ``S3``
     - ``PF``
     - ``STATUS``
     - Cycles
   * - clean
     - 0
     - 0x0000
     - 0x0000
     - 0x00
     - 0xd
     - 9,746
   * - A
     - 36
     - 0x5555
     - 0xaaaa
     - 0x55
     - 0x5
     - 9,746
   * - B
     - 36
     - 0xaaaa
     - 0x5555
     - 0xaa
     - 0x5
     - 9,746

Every register read what was expected, so each of the 72 fail bits was read
set once and clear twice, and the pass bit was read both set and clear::

    BIST NETLIST PASS: 72 SRAMs over three runs in 30096 cycles

The bad case swaps ``bist_fail[4]`` and ``[5]`` of ``u_slice1`` at the top::

    FAIL  run A BIST_FAIL_S1: read 0000aa9a resp 00, expected 0000aaaa resp 00
    FAIL  run B BIST_FAIL_S1: read 00005565 resp 00, expected 00005555 resp 00
    BIST NETLIST FAIL: 2 checks failed

Run times
---------

Wall times on two threads from an empty ``build/checks``, with the compiled
models of the simulator not yet cached. The chain trace reads all three
netlists in Python and takes most of the scan shift's time.

.. list-table::
   :header-rows: 1

   * - Target
     - Whole target (s)
     - Simulation (s)
   * - ``check-scan-shift``
     - 39
     - 8
   * - ``check-scan-shift-case``
     - 9
     - 7
   * - ``check-bist-netlist``
     - 33
     - 27
   * - ``check-bist-netlist-case``
     - 22
     - 20

Not checked
-----------

- No timing is simulated. Cells have no delays apart from 10 ps on flop
  outputs, so the shift and the BIST prove connections and logic only.
- The faults are single stuck bits on read. Shorts between bits are left to
  the RTL bench, as is a BIST run started during traffic.
- The 12-way netlists have not been simulated yet.
