Run signoff-11: the ECO without clock-net buffers
=================================================

The build folder of run signoff-10 up to detailed routing was copied into a
fresh clone of commit 66bca5d, whose only change to the flow is that the
ECO's step for slow loads of routed wires leaves clock nets alone. ``make gds
THREADS=7`` then ran the ECO sessions, the ECO routing, the final stage and
the GDS, and sign-off followed with ``signoff run signoff/tbr.toml -j 7
--record``. Every stage before the ECO is that of run signoff-10.

ECO sessions
------------

Slack as each session reads it, worst of its corners::

    main       repaired: setup 10.3 ps, tns 0.0 ps, hold -70.4 ps
    endpoint   repaired: setup 12.8 ps, tns 0.0 ps, hold -25.7 ps, tns -319.3 ps
    endpoint2  repaired: setup 13.1 ps, tns 0.0 ps, hold -3.2 ps, tns -3.2 ps
    lite       repaired: setup 184.0 ps (lite paths), hold 10.1 ps

The main session's slew repair, on twice the wire RC, put 169 buffers on 91
nets, and its step for slow loads found no signal net over the margin. The
first endpoint session put 3,851 cells at 3,498 endpoints; the shift step
found 308 endpoints under the margin in shift mode; the second endpoint
session read 1,529 endpoints, the shift mode's included, and put 1,322 cells
at 1,319 of them (210 behind a cell planned for a worse one). The sessions
took 415, 246, 163, 231 and 227 s.

ECO routing and final stage
---------------------------

The ECO routing took 3,437 s on seven threads and ended with no violation
(59,727, 12,958, 10,856, 606, 43, 4, 3, 3 and 0 violations after each
iteration). The final stage's report at SS on the extracted wires::

    worst slack max -138.51
    tns max -11719.93
    worst slack min 12.20
    tns min 0.00

The worst setup path runs from ``next_index[0]`` through ``wire34314`` and
``wire34313``, two buffers of the main session's slew repair, whose nets
take 21.8 and 17.9 ps of wire delay. The clock report on the final database
gave a register mean of 459.6 ps at SS (414.0 to 604.5 ps, skew 190.5 ps)
and 262.1 ps at FF (224.3 to 380.5 ps, skew 156.1 ps), the port registers
within -25.0 to +21.2 ps of the mean at SS: without the clock-net buffers
the skew is that of the detailed-route database (188.9 ps) again.

Sign-off
--------

``signoff run signoff/tbr.toml -j 7 --record`` gave SIGNOFF FAIL: 23 checks
passed, ``slack`` and ``electrical`` were open, and ``ir``, ``clocks`` and
``record`` failed, ``ir`` and ``record`` only on the pending rows that run
signoff-10 had already shown to be empty (removed in this commit's tree).

- ``slack``: setup -138.5 ps at SS (``next_index[0]`` to
  ``u_tracker.g_entry[8].u_entry.bit_was_set``, 420 endpoints, TNS
  -11.72 ns), +93.9 ps at TT and +148.4 ps at FF. Hold in the functional mode
  passes at every corner (+12.2 ps at SS, +12.4 ps at TT, +2.6 ps at FF).
  Hold in shift mode misses from ``s_axil_wdata[3]`` to
  ``u_regs.write_data[3]``: -0.8 ps at SS (1 endpoint), -14.7 ps at TT (9)
  and -24.4 ps at FF (31). The shift step, which reads SS and FF together,
  did not list these endpoints (no ``u_regs`` endpoint in its list); its
  reading of the paths into the lite gate's registers differs from
  sign-off's FF-alone reading. The cause was not taken further.
- ``electrical``: 19 pins over the slew limit at SS (worst
  ``endpoint_hold_193836949/A``, 369.6 ps), 7 at TT and 5 at FF (leaf clock
  buffer inputs of entry 6's gated tree, up to 342.9 ps); no pin over its
  capacitance limit.
- ``clocks``: clock slew at TT up to 201.4 ps on 24 register clock pins
  (``u_tracker.entry_data[2134]/CLK``).
- ``ir``: VDD 1.36%, VSS 1.51%, as in run signoff-10.
- ``record`` wrote ``runs/signoff.csv``, committed with this record.

Against run signoff-10, by class:

==================== ================== ====================
Class                signoff-10         signoff-11
==================== ================== ====================
Setup at SS          -150.0 ps, 538     -138.5 ps, 420
Functional hold      -93.1 ps at FF     passes (+2.6 ps, FF)
Shift hold           -93.1 ps at FF     -24.4 ps at FF, 31
Data slew at SS      18 pins            19 pins
Clock slew at TT     196.7 ps, 24       201.4 ps, 24
Register skew at SS  224.7 ps           190.5 ps
==================== ================== ====================

The project's own checks (``make signoff-checks``) and the hand-off views
were run on run signoff-10 only.
