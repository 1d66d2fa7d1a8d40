Run eco-7: the clock step routed before the repair sessions
===========================================================

Run eco-6 put clock buffers at the centres of slow clock loads and then
repaired on estimated wires for the new clock nets, which read the long
second-level wires in front of the buffers far short. Commit 4b84461 routes
the clock step's database in full (``flow/eco_route.tcl``, 0 violations,
2,424 s) before the repair sessions, so that they read every clock net on
extracted wires. ``make gds THREADS=12`` ran from the clock step of run
eco-6, which was unchanged. Sign-off was not run on this database.

.. image:: eco-7.png

ECO sessions
------------

Slack in ps from each session's own report (SS and FF together):

================================= ================= ================= =================
Session                           signoff-17        eco-6             eco-7
================================= ================= ================= =================
Main, before repair (setup / TNS) -73.0 / -5,409    -81.3 / -12,986   -75.8 / -8,761
Main, before repair (hold / TNS)  -152.8 / -34,172  -126.2 / -16,188  -180.2 / -39,884
Endpoint sessions, hold cells     3,851 and 1,411   2,923 and 898     4,014 and 1,495
Second endpoint session, hold     -3.2              +8.4              -41.6
Threshold stage, before swaps     -138.9 / -12,188  -157.8 / -17,939  -159.1 / -23,028
Final report (setup / TNS)        -33.6 / -68.5     -74.9 / -440.7    -68.0 / -3,052.8
Hold at FF on the final SPEF      +0.95 (sign-off)  -97.4, 1,225     -42.1, 3
================================= ================= ================= =================

Read on routed wires, the clock buffers make the tracker's gated trees later,
not earlier. Hold before repair fell to -180.2 ps, against -152.8 ps in run
signoff-17, and the endpoint sessions placed 5,509 hold cells (5,262 in run
signoff-17). Three
endpoints stayed short at FF, led by
``u_tracker.g_entry[3].u_entry.in_flight_q[0]`` at -42.1 ps, where the
setup room on the hold path's inputs ran out. Setup at SS ends at -68.0 ps
on ``u_tracker.entry_data[1404]``, the endpoint of run signoff-17's worst
path, with a TNS of -3.05 ns.

The slew targets of the step are met on the routed database. At TT no clock
pin is over 44.0 ps (``u_port1.crc_a_q[4]``), and at SS no clock buffer
input is over 193.3 ps. Seven data pins are over 320 ps at SS, up to
374.5 ps at ``load_slew35095/A``, all of them nets that the repair sessions
changed.

Outcome
-------

Against run signoff-17 the clock slew and the clock leaf slew are met, but
setup is 34 ps worse, hold misses at FF and seven data pins are over the
slew limit, so the clock step was taken out of the flow again and run
signoff-17's flow stands. A buffer at the centre of a far group leaves the
long wire in front of it, which is where the delay is. Driving the far group
from a buffer beside the second-level driver, so that the long wire carries
one strong driver and no near loads, would keep the arrival and fix the
slew. Not tried.
