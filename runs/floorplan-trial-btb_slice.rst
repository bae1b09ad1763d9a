Slice floorplan trial: macros four high
=======================================

The slice's trial global route still overflows with the macro row of the
plan (eight columns of two, 223.94 x 111.78 um), after the four-way pre-select
moved into each channel: 57,733 tracks (runs/placement-btb_slice.rst). This
trial asks whether a narrower slice, with less east-west distance for the
write data and the group winners, routes.

Setup
-----

Commit 20ba688, the slice netlist of ``make synth-btb_slice``, in a scratch
copy of the tree with two settings of ``flow/levels/btb_slice.tcl`` changed:
``macro_rows`` 4 (columns of four macros, two facing pairs, so each channel
holds two groups of four ways) and ``macro_channel`` 28 um, since each
channel now serves eight macros. The run was
``make place-btb_slice congestion-btb_slice`` on four threads (46 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Row of eight columns (kept)
     - Four high (trial)
   * - die
     - 223.94 x 111.78 um
     - 125.06 x 199.80 um
   * - utilization
     - 64.0%
     - 64.3%
   * - placed cells
     - 29,309
     - 31,138
   * - setup WNS, func
     - +52.5 ps
     - +26.0 ps
   * - global route overflow
     - 57,733
     - 43,683
   * - die above capacity
     - 38.1%
     - 37.1%

Global route, final report of the trial::

    M2   349656  151719  43.39%   7 / 0 / 11186
    M3   476689  343916  72.15%   0 / 4 / 11857
    M4   357908  187677  52.44%   6 / 0 / 12799
    M5   618603  279251  45.14%   0 / 3 / 7841
    [WARNING GRT-9012] 37% of the die asks for more than detailed routing can fill, up to 221% near (45.6, 156.2) um.

.. image:: congestion-btb_slice-four-high.png

The overflow moves from the logic band into the two channels, along the
macro pin edges, where each channel now carries the pins of eight macros
(about 1,100 nets) and the group logic of eight ways on M3. The band itself
is no longer the limit. A quarter less overflow does not make the slice
routable, and the tall outline would take the top further from its 1.6:1
shape, so the plan's row is kept and R8 stays open.

What limits both floorplans is the number of SRAM pin nets per unit of channel
length, about 140 a macro, with only M2 to M5 for signals in the slice: the
write data (16 x 64 bits) and the read data of every macro meet the logic in
narrow channels. Closing it needs fewer SRAM pin wires per channel (a
narrower write word), more layers in the slice, or a lower utilization than
the 62% of the requirements.
