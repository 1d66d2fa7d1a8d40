Run signoff-10: the flow from an empty build folder and the ECO of commit a7dbe27
=================================================================================

``make detail THREADS=12`` on commit 38b3f9c in a fresh clone with an empty
build folder, then ``make gds THREADS=12`` on the ECO commits that followed
(374a002, a7dbe27 and 99054d9; no stage before the ECO changed),
then sign-off. Stage run times on twelve threads: synthesis 80 s, global
placement 302 s, placement 153 s, clock tree 357 s, its repair 132 and
114 s, global routing 615 s, detailed routing 2,136 s.

Up to detailed routing
----------------------

Every stage gave run signoff-9's figures: global routing's estimate at SS
-104.12 ps (TNS -5.80 ns), hold +9.87 ps, and detailed routing ended with
no violation after the same counts. The clock report on the detailed-route
database (with the SPEF that the main ECO session extracts) gave again a
register mean of 458.4 ps at SS (414.0 to 602.9 ps, skew 188.9 ps) and
261.5 ps at FF (skew 156.3 ps).

Where the register skew comes from
----------------------------------

The clock tree stage reads its tree on placement estimates, with the clock
wires at M5's resistance and capacitance. On the same report, its database
gives a register skew of 80.1 ps at SS (402.6 to 482.7 ps), within the 90 ps
target. Of the 1,227 registers that arrive more than 45 ps after the mean on
the routed wires, 999 hang on the tracker entries' clock gates and 228 on
the free tree; the entries' groups moved from +3 to +15 ps about the mean at
the clock tree stage to +50 to +92 ps on the routed wires (entry 4: +11.1 to
+91.6 ps). Each gated entry's tree is a gate (ICGx1), one BUFx12, about four
BUFx8 at its second level that each drive 11 to 13 BUFx12 leaves across the
strip, and the leaves. Routed against estimated wire capacitance, per net:

======================== ===== ====== ===== =====
Clock nets               Nets  Median 90th  Most
======================== ===== ====== ===== =====
all                      2,329 0.99   1.14  2.49
gated, first level       16    1.67   2.06  2.09
gated, second level      64    1.04   1.50  1.92
gated, leaves            814   1.02   1.16  2.47
free tree, leaves        1,051 0.98   1.10  2.10
free tree, upper levels  185   0.83   1.17  2.22
======================== ===== ====== ===== =====

The worst second-level nets carry 50 to 61 fF routed against 30 to 37 fF
estimated (``clknet_2_0_0_u_tracker.g_entry[2].u_entry.entry_clk``: 31.5 to
60.6 fF, 11 leaves). The tree is balanced on a reading that routing does not
keep on the long, high-fanout nets of the gated entries; the clock tree
stage's balancing and its buffer fanout on those nets are where the skew
has to be taken out. This run does not change the clock tree.

ECO sessions
------------

Slack as each session reads it, worst of its corners::

    main       before:   setup -73.0 ps, hold -152.8 ps
    main       repaired: setup 11.3 ps, tns 0.0 ps, hold -106.5 ps
    endpoint   repaired: setup -7.6 ps, tns -7.6 ps, hold -24.8 ps, tns -263.3 ps
    endpoint2  repaired: setup 11.0 ps, tns 0.0 ps, hold -3.6 ps, tns -3.6 ps
    lite       repaired: setup 182.1 ps (lite paths), hold 10.2 ps

The main session put a BUFx12 at the centre of the slow loads of five clock
nets, all second-level nets of gated entries (entries 2, 4, 6, 11 and 13,
4 to 10 loads each), and changed 428 nets. The first endpoint session found
3,185 endpoints under the hold margin and put 3,422 cells at 3,185 inputs.
The shift step found 300 endpoints under the margin in shift mode (worst
-31.5 ps; 39 data inputs of the high context-store SRAM, 51 input registers
of the decoder ports, scan inputs). The second endpoint session read 1,304
endpoints under the margin, the shift mode's included, and put 1,087 cells
at 1,084 of them; 220 lay behind a cell planned for a worse endpoint in the
same session, and 3 of the planned ones were shift endpoints. The sessions
took 387, 213, 147, 212 and 193 s.

A fresh reading of the lite session's database (the SPEF of the routed
wires, placement estimates for the changed nets, one corner and mode a
session) gave::

    SS functional:  setup +11.0 ps, hold +10.9 ps
    FF functional:  hold -8.6 ps, TNS -23.5 ps (error_set_context[7], tracker entry 15, entry_data[514])
    FF shift:       hold -8.6 ps, TNS -8.6 ps
    SS shift:       hold +10.9 ps

ECO routing and final stage
---------------------------

The ECO routing took 2,433 s on twelve threads and ended with no
violation. The final stage's report at SS on the extracted wires::

    worst slack max -149.95
    tns max -27099.23
    worst slack min -60.69
    tns min -2087.23

The worst setup path runs from ``u_tracker.alloc_state[0]`` through two
buffers of the main session's slew repair, ``wire34866`` (BUFx8, 33.2 fF,
69.1 ps of wire to the next) and ``wire34865`` (BUFx8, 46.0 fF, 98.2 ps of
wire and 299 ps of slew at ``place20607/A``), to ``entry_data[1419]``. The
repair planned on twice the wire RC, and these nets still routed longer.

The hold misses at SS are tracker entry registers whose clock came late.
The clock report on the final database gave a register mean of 459.6 ps at
SS (404.0 to 628.6 ps, skew 224.7 ps) and 262.0 ps at FF (skew 178.1 ps),
against 188.9 and 156.3 ps on the detailed-route database. By the entry's
gate, the registers of entry 4 went from +91.6 ps about the mean (detailed
route) to +115.5 ps, their latest from +126.8 to +169.0 ps; those of entries
13, 6 and 2 reached +166.9, +132.7 and +121.0 ps. These are four of the five
entries whose second-level nets the main session had buffered: the new
BUFx12 adds its own delay to the far leaves, more than its sharper slew
gives back on the routed wires, while the sessions, reading the new nets on
placement estimates, placed hold cells for the earlier arrival. The ECO
therefore no longer buffers clock nets (commit 66bca5d).

Sign-off
--------

``signoff run signoff/tbr.toml -j 8 --record`` (4,487 s for its longest
check) gave SIGNOFF FAIL: 23 checks passed, ``slack`` and ``electrical``
were open, and ``ir``, ``clocks`` and ``record`` failed.

- ``ir`` passed both drops, VDD 1.359% (9.51 mV, at the register file
  ``u_grants.u_bank1.u_rf``) and VSS 1.507% (10.6 mV, at
  ``clkbuf_macro_10``), over 1,288 and 1,292 M7 pin shapes, and failed only
  on its pending row, which no longer had a miss under it; the row is
  removed.
- ``record`` wrote 15 figures to ``runs/signoff.csv`` and failed on its
  pending row in the same way; the row is removed and the file committed.
- ``clocks``: clock slew at TT up to 196.7 ps against 60 ps on 24 register
  clock pins (``u_tracker.entry_data[2134]/CLK``, which hangs directly on
  the second-level net of entry 8's gated tree, a BUFx8 with 11 loads); the
  port registers lay within 27.1 ps of the mean at SS, 22.5 ps at TT and
  20.8 ps at FF. The miss is now a pending row.
- ``slack``: setup -149.95 ps at SS (538 endpoints, TNS -27.1 ns), +93.6 ps
  at TT and +159.5 ps at FF; hold -60.7 ps at SS (88 endpoints), -77.8 ps at
  TT (188) and -93.1 ps at FF (266) in the functional mode, and about the
  same in shift mode (89, 199 and 298 endpoints).
- ``electrical``: 18 pins over the slew limit at SS (worst
  ``endpoint_hold_102436032/A``, 528.6 ps, the input of a hold cell that the
  endpoint session placed at a path input far from that input's driver, and
  ``wire34885/A``, 510.3 ps), 3 at TT and 1 at FF, and ``hold30721/Y`` at
  26.3 fF against its 23.04 fF limit.
- Passed: size, design, structure, bench, coverage, equiv, placement, rtl,
  gatesim, mutants (survivors 13, 19 and 93), crossings, parasitics,
  corners, grid, lvs, drc, macros, constrained, sdc and power (90.8 mW at TT
  on the workload test, 43.4 mW of it in the macros).

The layout picture ``runs/signoff-10.png`` is the final stage's, drawn by
``flow/picture.py``.

Against run signoff-9, by class:

==================== ================================ ================
Class                signoff-9                        signoff-10
==================== ================================ ================
Setup at SS          -295.5 ps, 643 endpoints         -150.0 ps, 538
Hold, worst corner   -23.5 ps at FF                   -93.1 ps at FF
Data slew at SS      150 pins                         18 pins
IR drop              not reported                     1.51%, passes
Clock slew at TT     not reported                     196.7 ps, 24 pins
Register skew at SS  188.9 ps (detailed route)        224.7 ps
==================== ================================ ================
