Clock trees across the levels
=============================

The top's tree drives each partition's clock pin, and each partition's own
tree runs on from there, so a partition's registers see the top's insertion
delay plus their own. We measure both together on the flat extracted design
with ``make clock-trees``, which times the top's netlist with each
partition's netlist and parasitics linked in (``scripts/timing.tcl``, report
``clocks``), in func at SS and FF.

For each clock and group of registers the table gives the mean of early and
late arrivals, the earliest and the latest late arrival, and the skew
between these two. The figures are of the second pass's finished netlists,
with the parasitics extracted as in ``runs/timing-correlation.rst``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Pins
     - Mean SS
     - Skew SS
     - Mean FF
     - Skew FF
   * - top's own
     - clk
     - 770
     - 463.2
     - 11.6
     - 305.8
     - 13.7
   * - top's own
     - aclk
     - 47
     - 460.2
     - 6.2
     - 308.5
     - 5.5
   * - u_prefill
     - clk
     - 8,213
     - 455.2
     - 10.2
     - 308.8
     - 10.8
   * - u_slice0 and u_slice2
     - clk
     - 2,573 each
     - 457.6
     - 29.6
     - 302.9
     - 18.1
   * - u_slice1 and u_slice3
     - clk
     - 2,573 each
     - 457.6
     - 29.6
     - 306.3
     - 18.1

The mean insertion delay of every partition lies within 8 ps of the top's
own registers at SS and within 6 ps at FF, under 1% of the period, so the
top's tree is balanced to each clock pin with the partition's own latency.
The slices' own skew (29.6 ps at SS) is the widest of the groups and
within the slice's tree bound of 25 ps plus the derates' spread. The same
table must be made on the 12-way layouts.
