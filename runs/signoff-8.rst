Run signoff-8: routing of run eco-4's ECO database
==================================================

The ECO database of run eco-4 (main, hold and lite sessions; the stages up
to detailed routing are those of run signoff-4) was routed in full from its
guides and taken through the final stage and the GDS, on eight threads,
with the flow of commit cc98718 and the first power grid (straps of run
signoff-7). Sign-off was not run, since the final stage's report already
showed the setup miss below.

ECO routing
-----------

All 113,390 signal wires were removed and the design routed from the guides
in 6,561 s on eight threads, to no violation (38,519, 8,847, 7,608, 374, 26,
1 and 0 violations after each iteration).

Final timing
------------

The final stage's report at SS on the extracted wires::

    worst slack max -542.60
    tns max -69393.15
    worst slack min 15.04

The worst endpoints are context-store data pins and tracker registers. On
each of the worst paths an HB4 hold cell drives a long net::

    hold35997/Y (HB4xp67)   59.85 fF   slew 1174.9 ps   420.1 ps   -> u_context.u_ram_high.u_ram/wd_in[36]
    hold37925/Y (HB4xp67)   49.08 fF   slew  954.3 ps   386.9 ps   -> u_context.u_ram_high.u_ram/wd_in[27]
    hold35715/Y (HB4xp67)   40.54 fF   slew  782.2 ps   342.3 ps   -> tracker_write_data[174]

``hold35997`` stands at (309.6, 56.7) um beside its driver ``_110790_``
(314.0, 54.8), and its one load is a pin on the west edge of the context
store macro at (291.6, 8.6). The route to it takes 59.85 fF, several times
what a Steiner estimate of that distance gives (about 0.17 fF/um), so the
sessions, which read changed nets on placement estimates, saw a fast cell
with a light load. The same holds for slew buffers such as ``wire35113``
(BUFx3, 60.1 fF). The routed database had 13,269 HB4 cells, 19,497 scan
flops and 10,680 taps.

Cause and next step
-------------------

OpenROAD's hold repair places its delay cells between driver and load, and
on a long or detoured net the weak cell then drives the wire. The ECO now
mends core hold only with delay cells placed at each endpoint's pin (at
most three, chosen by delay at FF against setup room at SS), so that a hold
cell drives nothing but that pin, and leaves the long nets to their
drivers. OpenROAD's hold repair remains only in the lite session.
