Run signoff-9: the new grid from an empty build folder, and hold cells at the endpoints
=======================================================================================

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

The chain of commit 38b3f9c to the GDS
--------------------------------------

In a later session the same clone was brought to commit 38b3f9c (two
endpoint sessions) and ``make gds THREADS=12`` was run; its stamps kept
every stage up to detailed routing. The ECO sessions read::

    main       repaired: setup 10.3 ps, hold -70.4 ps
    endpoint   repaired: setup 11.5 ps, hold -24.6 ps
    endpoint2  repaired: setup 11.8 ps, hold -24.8 ps, tns -157.5 ps
    lite       repaired: setup 10.2 ps (lite paths), hold +10.2 ps

The ECO routing took 4,385 s on twelve threads and ended with no violation
(45,309 violations after the first iteration, then down to 1 and 0; 113,694
nets rerouted). The final stage took 248 s, and its report at SS on the
extracted wires read::

    worst slack max -295.54
    tns max -33.9 ns
    worst slack min 8.8

The worst path runs from ``alloc_state[0]`` to ``u_tracker.entry_data[3163]``
through ``load_slew34834``, a BUFx8 that the main ECO session's slew repair
put at (311, 67) um for 10 loads at x 254 to 289 um, y 30 to 58 um. Its
routed net has 62.7 fF against 18.9 fF in the Steiner estimate that the
session used (3.3 times), and its far loads read about 1,015 ps of slew.
Over all nets the routed capacitance was 1.02 times the estimate at the
median, 1.29 at the 90th percentile and 2.14 at the 99th; the slew buffers'
nets reached 2.23 at the 99th percentile and the router's wire buffers 2.94,
and about 59 of the ECO's buffer nets came out at 2 to 3.3 times. The
detailed route's and the final SPEF's capacitance per net agreed (median
1.00, 10th percentile 0.84, 90th 1.21), and the clock nets' total did not
change.

The clock report on the detailed-route database read a register mean of
458.4 ps at SS (414.0 to 602.9 ps, skew 188.9 ps) and 261.5 ps at FF (skew
156.3 ps); the port registers lay within -24.9 to +19.4 ps of the mean at
SS. About 1,100 registers arrived more than 300 ps after the root at FF,
mostly tracker entry registers: each gated entry's second-level clock net
drives about twelve BUFx12 leaves across the strip, with up to 117 ps of
wire delay, while the clock gate itself takes about 30 ps.

Sign-off
--------

``signoff run signoff/tbr.toml -j 11 --record`` on that final database gave
PASS for size, bench, structure, coverage, placement, equiv, grid, rtl,
gatesim, mutants, lvs, crossings, drc, parasitics and corners, and OPEN for:

- ``electrical``: 150 pins over the slew limit at SS (worst ``_108619_/B1``,
  1.03 ns, a load of ``load_slew34834``), 124 at TT and 117 at FF;
- ``slack``: setup -295.54 ps at SS on 643 endpoints (TNS -33.91 ns) and
  -70.2 ps at TT on 30; hold in the functional mode -23.5 ps at FF
  (``apply_index_onehot[23]`` to ``u_tracker.entry_data[535]/D``, 8
  endpoints); hold in shift mode -10.3 ps at TT (``s_axil_wdata[31]`` to
  ``u_regs.write_data[31]``, 9 endpoints) and -23.5 ps at FF (41 endpoints).

The machine was shut down before the ``ir``, ``clocks`` and ``record`` checks
reported, and the clone, its build folder and its ``runs/signoff.csv`` were
lost with it. The IR figure of the new grid is therefore still not judged by
sign-off.

Causes taken into run eco-5: the slew repair's buffers are placed on
estimates that routing exceeds severalfold, and the endpoint cells at
``entry_data[535]`` lacked room at the pin itself, while an input further
back on its hold path had 246.5 ps.
