Run eco-3: one ECO session for SS and FF, and the lite clock's false worst path
================================================================================

Input: the detailed-routing database of run signoff-7 (the stages of run
signoff-4). The ECO stage ran on commit 14596be, eight threads, and was
stopped before its routing, since the repair had broken setup at SS. Not a
chain run to the end.

Change under test
-----------------

Run signoff-7 lost 360 ps of setup at SS because its FF session read every
net that the SS session had changed as ideal wire. Commit 14596be repairs
slew, setup and hold in one session with SS and FF loaded (the lite clock's
hold aside), and calls ``estimate_parasitics -placement`` before the SPEF
is read, so that nets which the repair changes get Steiner-tree estimates.
The EST-0027 warning ("no estimated parasitics, using wire load models")
that every earlier ECO session printed is gone, and a 40 um net behind a
new slew buffer read 7.05 fF of wire in a trial session, where it had read
none.

Result
------

The session's own slack, worst of both corners::

    before:   setup -77.0 ps, tns -1899.7 ps, hold -142.7 ps, tns -42568.7 ps
    setup:    setup -106.2 ps, tns -106.2 ps, hold -142.7 ps, tns -42877.7 ps
    repaired: setup -106.2 ps, tns -30608.6 ps, hold -26.5 ps, tns -62.2 ps

The setup repair left one endpoint, ``u_regs.request_mask[55]/SI``
(lite clock, from ``scan_in[0]``), at -106.2 ps. The same database read at
SS alone gives that endpoint +89.8 ps: with both corners loaded the lite
clock's latency at SS reads about 195 ps short. That is the same two-corner
effect on the generated clock that run eco-1 met at FF.

The hold repair then cost real setup. Read at SS alone (placement estimate
for changed nets, then the SPEF of the routed wires) the repaired database
gives setup -118.7 ps and TNS -15.5 ns, with hold buffers on the worst
paths (``hold36490`` and ``hold36491`` on the path from
``u_tracker.g_entry[13].u_entry.writeback_start`` to
``tracker_write_data[39]``, 176 ps between them at SS). At FF alone, hold
is -27.1 ps (TNS -0.17 ns) at ``bit_was_set`` of tracker entries, as in run
signoff-7.

Cause
-----

In OpenROAD's source (a public version of ``RepairHold``, not the installed
build's) the hold repair checks a buffer against the setup margin, and undoes
it when it makes the worst setup slack of the design worse and that worst
slack is below the margin. With the lite clock's false -106 ps as the worst
setup slack, no hold buffer on another path changed the worst slack, so
every path could fall to about -106 ps before the check undid anything. The
installed build behaved so here: the worst real path ended at -118.7 ps,
near the false one.

Fix
---

Commit ebc1d54 makes the lite clock's paths false in the main session only
(both setup and hold), so that its worst setup slack is a real one. The
lite clock's hold stays with the session of FF alone, as before.
