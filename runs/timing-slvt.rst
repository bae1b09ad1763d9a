SLVT share at the top
=====================

The top's own cells were 34.8% SLVT on the second pass, against at most 28%
of each level's own cells. Counting the SLVT cells of the top's finished
netlist by the step that put them in (fill left out):

.. list-table::
   :header-rows: 1

   * - Inserted by
     - SLVT cells
   * - slew and capacitance repair (``load_slew*``)
     - 2,241
   * - setup repair (``rebuffer*``)
     - 1,269
   * - synthesis and other repairs
     - 1,090
   * - clock tree (``clkbuf*`` and gate copies)
     - 101

Slew repair alone is about half of the SLVT cells. It buffers the top's long
wires, where an LVT buffer meets the slew limit as well, but the repair picks
the fastest buffer it may use. We propose that the top's repair_design runs
with the SLVT cells barred (``set_dont_use *_SL`` around
``repair_design_all_modes`` in ``flow/cts.tcl`` and ``flow/route.tcl``), so
that only setup repair can choose SLVT, and that setup repair is followed by
a swap back to LVT of every SLVT cell whose path keeps 2 ps of slack. The
slew buffers alone would take the share to about 21%. This was not built or
run on the 16-way copies, so it is not proven, and setup at the top must be
checked after it on the 12-way layout.
