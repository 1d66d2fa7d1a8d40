Run signoff-13: clock gates copied into the regions of their registers
======================================================================

The build folder of run signoff-12 up to placement was copied into a
checkout of commit 759148f, which copies each clock gate into the regions
of its registers before the clock tree is built, with the ECO of commit
d0a9466 (the shift step at FF alone, slew repair after the hold cells in
each endpoint session). ``make gds THREADS=7`` then ran from the clock tree
on, and sign-off followed.

Why the gates were copied
-------------------------

Run signoff-10 found that the tracker entries' gated trees carried most of
the register skew: their first-level nets routed at a median of 1.67 times
their estimated capacitance, and their registers moved from +3 to +15 ps
about the mean at the clock tree stage to +50 to +92 ps on the routed wires.
On the placed database each entry's gate drives 280 registers that lie
from x = 220 to 362 um and over the strip's whole height (y = 2 to
106 um). The two context-store macros stand upright across that span
(x = 262 to 279 um and 292 to 308 um, y = 9 to 93 um), so every entry's tree
crossed them, and all sixteen overlap. The port gates' registers also span
two macro columns (``u_port0``: x = 62 to 221 um).

The clock tree stage now gives each gate (the lite gate aside) a copy for
every channel between macro columns and half of the strip's height that
holds at least 24 of its registers, with the same enable and test enable.
Smaller groups join the group with the nearest centre. The free tree then
carries the clock across the macros, and each gated tree stays local. The
stage made 57 copies: four gates for each tracker entry (35 to 99 registers
each), two to four for each port and two for the aligner. Sign-off's
``equiv`` and ``rtl`` checks passed on the clock tree database with these
copies (``signoff run --only equiv`` and ``--only rtl`` on a configuration
that names that database).

Clock tree to detailed routing
------------------------------

==================================== ==================== ====================
Figure                               signoff-12           signoff-13
==================================== ==================== ====================
Clock buffers, gated nets            2,272, 24 nets       1,935, 81 nets
Skew at SS, placement estimates      80.1 ps              73.1 ps
Skew at FF, placement estimates      61.1 ps              45.3 ps
Mean at SS, placement estimates      454.1 ps             451.5 ps
Setup at SS after the tree's repair  -9.7 ps              -1.6 ps
Global routing, setup at SS          -104.12 ps, -5.80 ns -5.59 ps, -0.05 ns
Global routing, hold                 +9.87 ps             +10.04 ps
Global routing overflow              0                    0
ECO main session, setup before       -73.0 ps             -76.1 ps
ECO main session, hold before        -152.8 ps            -149.6 ps
Skew at SS, routed                   188.9 ps             157.7 ps
Skew at FF, routed                   156.3 ps             127.8 ps
Mean at SS, routed                   458.4 ps             479.0 ps
Port registers at SS, routed         -24.9 to +19.4 ps    -34.8 to +46.5 ps
==================================== ==================== ====================

The routed figures are the clock report on the detailed-route database with
the SPEF that the main ECO session extracts. The estimate at global routing
promised far more than the routed wires kept: setup at SS before the ECO is
no better than without the copies.

By branch, on the routed wires at SS (offsets about the mean, registers more
than 45 ps late)::

    signoff-12  free tree       14,021 registers, -34.7 to  +96.0 ps, 228 late
                tracker gates    4,480 registers, -44.4 to +144.5 ps, 999 late
    signoff-13  free tree       14,021 registers, -41.2 to  +98.9 ps, 506 late
                tracker copies   2,971 registers, -23.6 to +105.4 ps, 393 late
                tracker gates    1,509 registers, +10.8 to  +51.6 ps, 7 late

The latest groups are copies centred at x = 263 to 265 um, y = 25 to 27 um
(entries 11 and 2, +85 ps at the median): the west channel's southern group
took in the small group of the middle channel, between the two context
macros, so that copy's tree crosses ``u_context.u_ram_low`` again. The free
tree is also late around the context store (x = 240 to 320 um, +22 to
+37 ps at the median of 40 um tiles, up to +98.9 ps) and early at the west
end (-20 to -34 ps), and the port gates' copies spread from -49.1 ps
(``u_port1``) to +55.7 ps (``u_port2``). The next step is to keep a small
group in its own channel with a copy of its own, and to read the free
tree's routed wires around the context store.

ECO sessions
------------

Slack as each session reads it, worst of its corners::

    main       repaired: setup 10.1 ps, tns 0.0 ps, hold -68.1 ps
    endpoint   repaired: setup 11.4 ps, tns 0.0 ps, hold -39.8 ps, tns -267.3 ps
    shift      before:   hold -36.0 ps, tns -828.3 ps (shift mode, FF)
    endpoint2  repaired: setup 2.2 ps, tns 0.0 ps, hold -31.1 ps, tns -94.2 ps

The shift step listed 279 endpoints. The endpoint sessions put 3,800 cells
at 3,594 endpoints and 1,040 cells at 1,034 of 1,286 (252 behind a cell
planned for a worse one). As in run signoff-12, the slew repair after the
hold cells left hold short.

ECO routing and final stage
---------------------------

The ECO routing took 3,280 s on seven threads and ended with no violation
(60,070, 13,838, 11,988, 665, 77 and 21 violations after the first
iterations, 2 for eight more, then 0). The final stage's report at SS on
the extracted wires::

    worst slack max -147.82
    tns max -31433.35
    worst slack min 16.69
    tns min 0.00

The worst setup path runs from ``u_tracker.alloc_state[1]`` to
``u_tracker.entry_data[1335]``. The clock report on the final database gave
a register mean of 476.9 ps at SS (425.8 to 583.1 ps, skew 157.3 ps) and
278.0 ps at FF (skew 128.5 ps), the port registers within -34.3 to
+43.7 ps of the mean at SS.

Sign-off was started with ``--only slack,clocks,electrical`` and stopped
before it reported, to give its cores to the two sign-off runs of run
signoff-14; this run has no sign-off figures.

Against run signoff-12 (before the ECO) and run signoff-11 (after it), by
class:

===================== ====================== ======================
Class                 without copies         signoff-13
===================== ====================== ======================
Register skew, SS     188.9 ps (routed)      157.3 ps (final)
Register skew, FF     156.3 ps (routed)      128.5 ps (final)
Mean insertion, SS    458.4 ps (routed)      476.9 ps (final)
Port registers, SS    -24.9 to +19.4 ps      -34.3 to +43.7 ps
Setup at SS, final    -138.5 ps, -11.72 ns   -147.8 ps, -31.43 ns
===================== ====================== ======================

The copies took 31.6 ps off the register skew at SS, but the mean insertion
rose by 18.5 ps and the port registers spread to within 1.5 ps of their
45.2 ps window, and setup at SS did not improve. The copies are not taken
into the flow. The clock tree stage has now been changed three times for
the spread of the register clocks (runs signoff-2, signoff-4 and this one),
and the skew stays open in ``signoff/pending`` with its best figure and
cause.
