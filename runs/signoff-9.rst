Run signoff-9: the new grid from an empty build folder, and hold cells at the endpoints
=====================================================================================

This run is the flow from an empty build folder in a fresh clone: ``make
gds THREADS=7`` on commit 32b8018 (the grid of run ir-1) up to detailed
routing, then, with that make stopped after detailed routing and the clone
brought to commit 203f0b3 (the ECO only; its stamps kept every earlier
stage), ``make gds THREADS=10``. It had not passed the ECO's routing when the
session stopped, so it has no final figures and no sign-off. What it
decided is below.

Placement to detailed routing
-----------------------------

Placement, the tree and its repair gave the same figures as runs signoff-4
and signoff-7 (-23.1 ps after placement, -9.7 ps after the repair at SS,
+79.5 ps at FF): the straps do not change the placer's view. Global routing
saw less room on M3, M5 and M7 (M7 capacity 673,992 to 275,517, M5 1.50M
to 1.42M, M3 1.62M to 1.55M), with no overflow, and its setup estimate at
SS fell from -1.45 ps to -104.1 ps (TNS -5.80 ns), with long wires such as
118.6 ps into ``place20693/A``. Detailed routing on seven threads ended with
no violation (43,000, 11,066, 9,509, 558, 71, 5, 1, 1 and 0 after each
iteration).

ECO sessions
------------

Slack as each session reads it, worst of its corners (the first line of each
before the lite clock's paths are set false)::

    main      before:   setup -73.0 ps, tns -5408.7 ps, hold -152.8 ps, tns -34171.8 ps
    main      repaired: setup 10.3 ps, tns 0.0 ps, hold -70.4 ps, tns -29439.1 ps
    endpoint  before:   setup -37.4 ps, tns -37.4 ps, hold -152.4 ps, tns -32204.9 ps
    endpoint  repaired: setup 11.5 ps, tns 0.0 ps, hold -24.6 ps, tns -364.9 ps
    lite      before:   setup 184.0 ps, tns 0.0 ps, hold -34.9 ps, tns -1436.0 ps
    lite      repaired: setup 184.0 ps, tns 0.0 ps, hold 10.2 ps, tns 0.0 ps

The main session gave the 34 constant loads (30 TIELO, 4 TIEHI) tie cells
of their own, inserted 78 slew buffers and 23 setup buffers, and changed 384
nets. The endpoint session put 3,832 delay cells at 3,479 endpoints; for 46
of them the SS room allowed less than the FF need, by the table's delays
(for example ``u_tracker.entry_data[535]``, 45.1 ps needed and 45.4 ps of
room). The sessions took 342, 267 and 576 s.

Read afresh (the SPEF of the routed wires, placement estimates for the
changed nets), the ECO database gives at SS alone setup +11.8 ps with no
negative slack and hold -25.1 ps (TNS -0.09 ns, scan-in pins of tracker
entries), and at FF alone hold -34.9 ps (TNS -1.43 ns), led by tracker entry
registers and ``loader_write_data[37]/SI``. Pins such as ``place19918/A`` and
``_151096_/B`` read 422 to 431 ps of slew at both corners. They are loads of
one net, ``net19856``: a BUFx10 (``place19919`` at (288, 63) um) drives 23
loads 25 to 40 um east with 34.3 fF of routed wire, so the slew is taken on
the wire's resistance at the far loads while the driver's own slew is low.
The net was not changed by the ECO, whose slew repair did not act on it.

One endpoint session therefore leaves hold short at FF: the cells' delays on
their placed wires fall below the table's (an HB1 read 10.1 ps where the
table gives 12.4 ps). The chain now runs the endpoint session twice, the
second from a fresh reading of the first's database, and a cell choice that
cannot meet the need takes the most FF delay that fits the room (commit
6c594a3). A trial of that second session on this run's database is
below.

ECO routing
-----------

All signal wires were removed and the design routed from the guides on ten
threads. After two iterations (45,287 and 11,192 violations) it was stopped
by hand: the database it routed had been superseded by the second endpoint
session, and the routing, final stage and sign-off could not have ended
before the session's stop.

Second endpoint session (trial)
-------------------------------

The endpoint step of commit 6c594a3 was run by hand on this run's ECO
database (after its lite session), as the chain's second endpoint session
would run. It found 1,225 endpoints under the margin in its fresh reading of
both corners and put 1,217 cells at 1,216 of them. Read afresh::

    SS alone: setup +11.8 ps (no negative slack), hold +15.1 ps
    FF alone: hold -23.9 ps, TNS -0.24 ns

The endpoints left at FF are tracker entry registers whose setup room at SS
is about what their hold at FF needs (``u_tracker.entry_data[535]``: 45.1 ps
needed at FF, 45.4 ps of room at SS), so the hold and setup margins there
depend on the clock skew between the entries' gated branches and the free
tree, which the clock report gives as the open skew item. The trial's
database also ran the lite clock's hold before it, which the chain runs
after; its lite paths are not affected by core endpoint cells.
