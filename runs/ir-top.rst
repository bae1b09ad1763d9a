Static IR drop at the top
=========================

The top's sign-off run of the second pass failed its IR check at 2.15% of
VDD (15.1 mV at 0.7 V) and 2.29% of VSS (16.1 mV) against the top's 1.5%.
The net is fed over the 27 M9 straps of its grid (1.6 um wide at 21.6 um,
each a source over its whole length), and the worst points lie inside the
slices:

::

    Worstcase voltage: 6.85e-01 V     (VDD)
    Percentage drop  : 2.15 %
    u_slice2,VDD,M1,120.4140,73.8420,0.684915
    u_slice3,VDD,M1,359.5920,73.8420,0.685307
    Worstcase IR drop: 1.61e-02 V     (VSS, 2.29 %)

Budget
------

Each slice draws 47.3 mW in the sign-off's power run, all of it through its
M5 supply pins, which is 67.6 mA over 223.9 x 114.8 um, or 2.6 uA/um2. A
12-way slice carries twelve 256x64 macros (18 mW) against sixteen (24 mW),
so this density is an upper bound. Each partition keeps 1.0% of the supply
for its own grid, so the top's grid from the M9 feeds to a partition's pins
may take 0.5% (3.5 mV).

A strap of width w and pitch p, fed at both ends a distance L apart under a
uniform density J, drops J p R L^2 / 8w at its middle (R the sheet
resistance). A via stack at a crossing carries J times the crossing's area.
With the present grid, the straps over a slice take about 0.8 mV on M8
(L = 21.6 um between M9 feeds), 1.2 mV on M7 (L = 21.6 um between M8 straps)
and 0.3 mV on M6, and the stacks M7 to M9 carry 0.6 mA (M7 to M8) and 1.2 mA
(M8 to M9) a crossing. The straps alone explain under a third of the 15.1
mV, so the via stacks, whose current grows with the square of the M8 and M9
pitch, take most of it.

Proposed grid
-------------

M8 and M9 carry power only, so their pitch costs no routing. We propose, in
the POWER section of ``flow/levels/btb_top.tcl``:

- M8 and M9 at 1.6 um and a 10.8 um pitch, twice the straps, with the M8 to
  M9 cut pitch kept at 0.114 um. The strap terms on M8 and M7 fall by 8 and
  4 times and the stack currents by 4 and 2 times.
- M7 kept at 0.544 um and 10.8 um, since it is the top's top signal layer.
- Feeds on every M9 strap, as now, which on a 426 um die gives 39 feeds.

The straps are written from pitch and offset only, so pdngen lays them over
any outline. This is an estimate and is not proven: the top's power grid
could not be rebuilt, routed and run through the sign-off's ir check on the
16-way copies in the time given, and the 12-way top must be checked with
``signoff run signoff/btb_top.toml --only ir --out build/so_ir`` once it is
routed. The VSS drop is the larger, so it should be judged first.
