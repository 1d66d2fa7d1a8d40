Run eco-4: the main session with the lite clock left out, then hold from fresh readings
==========================================================================================

Input: the detailed-routing database of run signoff-7. The ECO sessions ran
on eight threads: the main session on commit ebc1d54, the hold session on
a07ae84 (its main-session stamp renewed by hand, since that commit changed
the hold and lite steps and comments only), and the lite session after it.
A trial session of the endpoint step (commit 86ac10f, below) was run by hand
on the hold session's database. The routing of this ECO database is run
signoff-8.

Main session
------------

With the lite clock's paths false in the session, the setup repair ended
with no violation, and the hold repair's setup guard then held::

    before:   setup -77.0 ps, tns -1899.7 ps, hold -142.7 ps, tns -42568.7 ps
    setup:    setup 10.1 ps, tns 0.0 ps, hold -67.0 ps, tns -38141.7 ps
    repaired: setup 8.2 ps, tns 0.0 ps, hold -26.5 ps, tns -41.5 ps

Read afresh at SS alone (the SPEF of the routed wires, placement estimates
for the 8,490 changed nets), its database gives setup +11.3 ps with no
negative slack, where run eco-3 gave -118.7 ps. Read afresh at FF alone
(the lite session's first reading), it gives hold -47.0 ps and TNS
-2.69 ns: the session's own reading after the repair was about 20 ps better
at FF than its database.

Hold session
------------

A second session with both corners repairs hold from a fresh reading. Its
database read afresh at FF alone gives hold -46.0 ps and TNS -1.75 ns, so a
second round of the same repair took off a third of the TNS and none of the
worst slack. The worst endpoints are the tracker's ``bit_was_set`` registers,
``tracker_write_data`` and two context-store data pins, each with room at
SS: ``u_tracker.g_entry[6].u_entry.bit_was_set`` had +112.6 ps of setup at
SS and -26.5 ps of hold at FF, and the repair stopped there with RSZ-0064.

Endpoint step (trial)
---------------------

Each endpoint still under the margin got one or two delay cells right
before its pin, chosen by their delays at FF and SS against that endpoint's
setup room at SS: 835 endpoints, 831 cells (703 of them HB1). Read afresh,
setup at SS stays at +11.6 ps and hold at SS is +3.3 ps; hold at FF goes
from -46.0 ps and TNS -1.75 ns to -32.0 ps and TNS -0.21 ns, 6 endpoints.
The worst, ``u_tracker.g_entry[8].u_entry.bit_was_set``, was read at +2.2 ps
in the session before its edits and at -32.0 ps afresh after them, with its
new HB1 on the path. That difference is not explained yet.

Slew
----

The fresh FF reading also names the cause of the slew misses that led runs
signoff-4 and signoff-7 (``_1704xx_/A``, 826 ps here): one TIELO cell,
``_170409_``, drives 30 loads (28 feedthrough buffers of constant outputs at
the north edge and two registers) over 270 um of the strip, with 57.9 fF of
wire. Synthesis maps each constant to a single tie cell for the whole design
(``hilomap -singleton``). Commit 72838c1 gives each load its own tie cell in
the ECO's main session (``repair_tie_fanout``).
