Run signoff-12: the flow from an empty build folder, stopped in ECO routing
===========================================================================

``make place THREADS=12`` in a fresh checkout with an empty build folder,
then ``make gds THREADS=8`` on commit d0a9466. Its two ECO changes against
run signoff-11 are that the shift step reads FF alone, and that each
endpoint session repairs slew on the scaled wire estimate after it has
placed its hold cells. The run was stopped in ECO routing, once the second
endpoint session's reading showed that the slew repair had undone hold.

Up to detailed routing
----------------------

Every stage gave run signoff-10's figures again: global routing's estimate
at SS -104.12 ps (TNS -5.80 ns), hold +9.87 ps, no overflow, and detailed
routing ended with no violation. The clock report on the detailed-route
database, with the SPEF that the main ECO session extracts, gave a register
mean of 458.4 ps at SS (414.0 to 602.9 ps, skew 188.9 ps) and 261.5 ps at
FF (skew 156.3 ps), as in runs signoff-10 and signoff-11.

ECO sessions
------------

Slack as each session reads it, worst of its corners::

    main       repaired: setup 10.3 ps, tns 0.0 ps, hold -70.4 ps
    endpoint   repaired: setup 12.8 ps, tns 0.0 ps, hold -28.2 ps, tns -313.5 ps
    shift      before:   hold -33.4 ps, tns -276.6 ps (shift mode, FF)
    endpoint2  repaired: setup 13.1 ps, tns 0.0 ps, hold -13.6 ps, tns -70.6 ps
    lite       repaired: setup 184.0 ps (lite paths), hold 10.1 ps

The shift step, now at FF alone, listed 216 endpoints under the margin,
none of them in the register port (``u_regs``): at FF alone, too, the flow
reads the shift-mode paths from ``s_axil_wdata`` into ``u_regs.write_data``
above the margin, where sign-off found them short in run signoff-11. The first endpoint session
put 3,851 cells at 3,498 endpoints and the second 1,291 cells at 1,288 of
1,437 endpoints (149 behind a cell planned for a worse one).

In run signoff-11 the second endpoint session ended at -3.2 ps (TNS
-3.2 ps). Here it ended at -13.6 ps (TNS -70.6 ps): the slew repair that
follows the hold cells in each session resized and buffered their nets,
which made them faster. The slew repair now runs once, in the second
session and before it reads hold (commit 72905bd, run signoff-14).

========================== ================== ==================
Reading                    signoff-11         signoff-12
========================== ================== ==================
Shift step, endpoints      308 (SS and FF)    216 (FF alone)
Second endpoint session    hold -3.2 ps       hold -13.6 ps
========================== ================== ==================

Not run: ECO routing (stopped), the final stage and sign-off.
