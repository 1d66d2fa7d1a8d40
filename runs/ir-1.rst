Run ir-1: strap pitch against the worst drop, on run signoff-7's placement
==========================================================================

The final database of run signoff-7 was taken, its VDD and VSS wiring and
feed points removed, and the grid built again by ``flow/grid.tcl`` with the
strap settings below. Each rail was then solved by OpenROAD's
``analyze_power_grid`` with the instance power and layer resistances of
sign-off's IR analysis of that run and the M7 feed points as the only
sources. The scripts were run by hand and are not part of the flow; the
figures are for choosing the grid, and sign-off judges the new layout.

=============================== ========== ========== =====================
Grid                            VSS worst  VSS mean   VDD worst
=============================== ========== ========== =====================
first (M7 3.2 um, M5 5.4 um)    3.00%      0.71%      not run (sign-off 2.53%)
M5 every 2.7 um                 2.23%      0.65%      2.06%
M7 every 1.6 um                 2.25%      0.39%      not run
both                            1.55%      0.36%      not run
=============================== ========== ========== =====================

The first grid reproduces sign-off's VSS figure exactly (21.0 mV). The worst
point is ``clkbuf_macro_10`` at (36.1, 40.5) um, at the west end of a rail in
the 6.4 um channel between the register files, with ``clkbuf_macro_11`` on
the same spot. The one M5 via stack in that channel is at x = 40.26 um, and
the M1 rail (18 nm, 1.27 ohm a square) drops 7 mV over the 4 um to the rail
end. The stack itself stands at 14.1 mV, and the specification's strap
estimate puts about 9 mV of that on the M7 straps (0.40 ohm a square, fed
only at the ends, 119 um apart). Each change cuts
one of the two parts, and with both the worst VSS point, still there, reads
10.8 mV. The flow now uses both (commit 32b8018). M7 carried 1.8% of the
signal demand at global routing, so doubling the straps there costs routing
little; M5 at 2.7 um is still sparser than the platform's 2.16 um.
