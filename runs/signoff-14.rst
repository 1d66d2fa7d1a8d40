Run signoff-14: the second endpoint session repairs slew before it reads hold
=============================================================================

The build folder of run signoff-12 was kept up to detailed routing, and
``make gds THREADS=8`` ran the ECO sessions, the ECO routing, the final
stage and the GDS again on commit 72905bd. Against run signoff-11 the ECO
has two changes: the shift step reads FF alone, and the second endpoint
session repairs slew on the scaled wire estimate (twice the platform's wire
resistance and capacitance) before it reads hold. Every stage before the
ECO is that of runs signoff-10 and signoff-12. Sign-off then ran twice side
by side, ``signoff run signoff/tbr.toml -j 8 --record`` and ``signoff run
signoff/tbr.toml -j 7 --release`` (the command takes the two flags only in
runs of their own), followed by the project's own checks and the hand-off
views.

.. image:: signoff-14.png

ECO sessions
------------

Slack as each session reads it, worst of its corners::

    main       repaired: setup 10.3 ps, tns 0.0 ps, hold -70.4 ps
    endpoint   repaired: setup 12.8 ps, tns 0.0 ps, hold -25.7 ps, tns -319.3 ps
    shift      before:   hold -33.4 ps, tns -276.6 ps (shift mode, FF)
    endpoint2  repaired: setup 13.1 ps, tns 0.0 ps, hold -3.2 ps, tns -3.2 ps
    lite       repaired: setup 184.0 ps (lite paths), hold 10.1 ps

The second endpoint session's slew repair found 49 slew violations on the
scaled estimate and inserted 84 buffers on 48 nets, and its hold reading
then ended where that of run signoff-11 did (-3.2 ps). The sessions took
223, 289, 202, 387 and 146 s.

ECO routing and final stage
---------------------------

The ECO routing took 2,802 s on eight threads and ended with no violation
(59,617, 12,838, 10,847, 639, 43, 5, 3, 3 and 0 violations after each
iteration). The final stage's report at SS on the extracted wires::

    worst slack max -142.55
    tns max -10934.74
    worst slack min 10.04
    tns min 0.00

The worst setup path is that of run signoff-11: ``next_index[0]`` (the
combiner's stage-two index) reaches the bitmap multiplexers of all sixteen
tracker entries through seven levels of fanout buffers, among them
``wire34314`` and ``wire34313`` of the main session's slew repair, and
arrives at ``_169891_/A2`` at 970 ps, where it left the register at
549 ps. An ``AO21x1`` at the multiplexer's output then drives 15.2 fF with
a 196 ps slew. The cause lies in the RTL's fanout of one index register to
every entry, which the ECO does not change.

Sign-off
--------

The ``--record`` run gave ``SIGNOFF OPEN tbr (not signed off): 25 passed;
open: slack, clocks, electrical``, and the ``--release`` run ``SIGNOFF FAIL
tbr (not signed off): 26 passed; failed: slack, clocks, electrical`` (its
``record`` check passed 17 of 17 figures against run signoff-11's record).
Neither run had a check that failed outside ``signoff/pending``. By check:

- ``slack``: setup -142.55 ps at SS (``next_index[0]`` to
  ``u_tracker.g_entry[8].u_entry.bit_was_set``, 387 endpoints, TNS
  -10.93 ns), +89.7 ps at TT and +170.5 ps at FF. Functional hold passes at
  every corner (+10.0 ps at SS, +11.0 ps at TT, +2.2 ps at FF). Shift-mode
  hold passes at SS (+5.2 ps) and misses from ``s_axil_wdata[31]`` to
  ``u_regs.write_data[31]`` at TT (-9.1 ps, 9 endpoints) and FF (-21.2 ps,
  33 endpoints). The shift step at FF alone listed 216 endpoints and none
  of these, as in run signoff-12.
- ``electrical``: 17 pins over the 320 ps slew limit at SS, 9 at TT and 8
  at FF. Nine of the 17 at SS are the leaf buffer inputs of one
  second-level net of tracker entry 6's gated tree (worst
  ``clkbuf_leaf_8_u_tracker.g_entry[6].u_entry.entry_clk/A``, 369.2 ps);
  four are hold cells of the first endpoint session (worst
  ``endpoint_hold_193836949/A``, 359.3 ps, 369.6 ps in run signoff-11),
  whose nets the second session's repair read within the limit on the
  scaled estimate; three are outputs of hold buffers from the tree's repair
  (``hold27801/Y``, 354.5 ps) and one is a logic input (``_100270_/B2``).
  No pin is over its capacitance limit.
- ``clocks``: clock slew at TT up to 199.0 ps against 60 ps on 26 register
  clock pins (``u_tracker.entry_data[2134]/CLK``, on entry 8's gated tree,
  as before); the port registers lie within 25.7 ps of the mean at SS,
  22.3 ps at TT and 20.7 ps at FF.
- ``ir``: VDD 1.359% (9.51 mV, at ``u_grants.u_bank1.u_rf``) and VSS
  1.507% (10.6 mV, at ``clkbuf_macro_10``), over 1,288 and 1,292 M7 pin
  shapes, as in run signoff-10. ``power``: 90.83 mW at TT on the workload,
  43.37 mW of it in the macros.
- ``record`` wrote 15 figures to ``runs/signoff.csv``, committed with this
  record.

Project checks and hand-off views
---------------------------------

``make signoff-checks`` passed the scan shift simulation (64 of 64 chains,
at most 305 flops), the four-state reset check on RTL and netlist, the GDS
layer check (no shape on V7, M8, V8, M9, V9 or Pad), the SLVT share (367 of
121,187 standard cells, 0.30%) and every fault case. The clock report is
open:

    core_clk ss: registers 19213, mean 460.3 ps, range 415.1 to 606.4 ps, skew 191.3 ps
    core_clk ss: port registers 944, -25.7 to +22.1 ps about the mean
    core_clk ff: registers 19213, mean 262.5 ps, range 224.8 to 382.6 ps, skew 157.8 ps
    lite_clk ss: registers 284, mean 442.6 ps, range 437.6 to 448.0 ps, skew 10.4 ps

``make check-ir``, run again once the ``--record`` run had written its
report (it had first run before that report existed, and failed on its
absence), passed: 644 VDD pin shapes on each of the north and south edges
and 646 VSS, all at M7 strap ends and none elsewhere, and sign-off's worst
rail at 10.55 mV (1.51%). ``make check-ir-fault`` then failed the check on a
VDD pin planted on M5 in the middle of the die and on a garbled line in the
VSS voltage map, as it should.

``make handoff`` built every view from the final database, and ``make
handoff-readback`` read each back: the LEF with 922 signal pins on the
edges and 1,288 VDD and 1,292 VSS shapes on M7, both Liberty views with 964
pins, both SDCs on 131,879 instances, the SPEF with 123,108 nets (8 drivers
without annotation) and the GDS with 1,409,451 shapes and 142 child cells
in its top cell. ``make handoff-readback-fault`` failed on the broken SDC
and on the cut LEF, as it should.

Against run signoff-11, by class:

==================== ================== ==================
Class                signoff-11         signoff-14
==================== ================== ==================
Setup at SS          -138.5 ps, 420     -142.6 ps, 387
Setup TNS at SS      -11.72 ns          -10.93 ns
Functional hold      met (+2.6 ps, FF)  met (+2.2 ps, FF)
Shift hold, SS       -0.8 ps, 1         met (+5.2 ps)
Shift hold, TT       -14.7 ps, 9        -9.1 ps, 9
Shift hold, FF       -24.4 ps, 31       -21.2 ps, 33
Data slew, SS        19 pins            17 pins
Data slew, TT and FF 7 and 5 pins       9 and 8 pins
Register skew at SS  190.5 ps           191.3 ps
==================== ================== ==================
