Run signoff-18: register copies of the tracker's fill and fold selects
======================================================================

The five setup misses of run signoff-17 ran from an entry's ``bit_was_set``
and from the context store's ``tracker_read_valid`` to entries' data
registers. From sign-off's ``timing/func/SS/setup.rpt`` of that run::

    Startpoint: u_tracker.g_entry[5].u_entry.bit_was_set$_DFF_P_
    Endpoint: u_tracker.entry_data[1404]$_DFF_P_
         4   14.3918    0.0414    0.1693    0.9630 v wire34900/Y (BUFx8_ASAP7_75t_SL)
                                        -0.0336   slack (VIOLATED)

The cause lies in the placement. We read the register locations of run
signoff-17's final database with OpenROAD. Each data bit of the sixteen
entries sits within about 10 um of the others of that bit, beside the
context store's read data for it, so the 256 registers of one entry spread
over 125 x 100 um around both context columns. One select then drives up to
256 loads over that area, and its buffers cross the macros.

Commit e43a2b6 gave the tracker register copies of both selects, one for
each group of 32 data bits: seven copies of the set-bit look-ahead in each
entry (the top group takes no set bit) and eight of the fill strobe in the
context store. Every copy takes the same next state as the original. The
testbench (ten runs), the ``rtl`` check on the placed database and ``make
ci-function`` passed on it, with the same three mutation survivors.
``make gds THREADS=12`` then ran from synthesis, followed by ``signoff run
signoff/tbr.toml -j 14`` without ``--record``, so that the record file keeps
run signoff-17's figures.

.. image:: signoff-18.png

Stage by stage
--------------

With ideal clocks at placement, no path from either select to a data
register has less than 200 ps of slack. In run signoff-17's placement 34
endpoints from ``bit_was_set`` (worst +130.0 ps) and 577 from
``tracker_read_valid`` (worst +113.0 ps) did. Synthesis gave 99,156 cells
where run signoff-17 had 96,391. The copies are 120 of them, and the rest
come from a different mapping of the fill multiplexers.

Setup at SS in ps, worst and TNS, from each stage's own report. The
signoff-17 column holds the stages of run signoff-14, which that run reused
up to the ECO.

=================================== ==================== ====================
Stage                               signoff-17           signoff-18
=================================== ==================== ====================
Placement (ideal clocks)            -23.1 / -23.1        -19.3 / -19.3
Clock tree                          -196.8 / -3,755      -138.9 / -2,859
Repair at SS                        -9.7 / -67.9         +1.8 / 0.0
Global route, after repair          -104.1 / -5,804      -31.8 / -53.1
Global route, hold                  +9.9                 +7.0
Detailed route, violations          0                    0
ECO main session, before repair     -73.0 / -5,409       -171.5 / -977
Threshold stage, before swaps       -138.9 / -12,188     -442.1 / -13,137
Final report                        -33.6 / -68.5        -296.5 / -1,731
=================================== ==================== ====================

Up to global routing the copies did what they were meant to. The loss came
in the ECO. The ten endpoints under zero in the final report are all write
data pins of the context store's SRAMs (``u_ram_high`` bits 21 to 38 and
one of ``u_ram_low``)::

    u_context.u_ram_high.u_ram/wd_in[23] (fakeram_256x128) 1329.25 1625.77 -296.52 (VIOLATED)

     1   62.5  214.7   50.7 1102.0 v place17971/Y (BUFx2_ASAP7_75t_SL)
     1    2.1   65.6  461.2 1563.2 v endpoint_hold_263337142/Y (HB1xp67_ASAP7_75t_SL)
     1    6.2   76.1   60.6 1623.8 v endpoint2_hold_55238943/Y (HB1xp67_ASAP7_75t_SL)

The tracker's write-back multiplexer for these bits now lies east of
``u_ram_high`` (``place17971`` at x = 342.7 um), while the macro's pins face
west into the channel between the two context columns (the hold cell at
x = 286.7 um). The wire has to run around the macro and carries 62.5 fF. The
first endpoint session put a hold cell of 6.3 ps at the pin, where its
estimate, a Steiner tree across the macro, left 179.3 ps of setup room::

    u_context.u_ram_high.u_ram/wd_in[23] need 6.3 ps, at u_context.u_ram_high.u_ram/wd_in[23] room 179.3 ps: HB1xp67_ASAP7_75t_L

Routed, the weak delay cell at the end of that wire takes 461.2 ps. The same
pin had +152.5 ps in run signoff-17, where the multiplexer sat on the
macro's side of the channel. The threshold stage of this run's flow skipped
only clock gates, so it did give hold cells on paths short of the setup
margin their SLVT twins: the final path has ``endpoint_hold_263337142`` and
``endpoint2_hold_55238943`` as ``HB1xp67_ASAP7_75t_SL``. Those swaps did not
recover these paths.

Sign-off
--------

``signoff run signoff/tbr.toml -j 14`` on this database, by check (the
pending rows still name run signoff-17's figures):

- ``slack``: setup -296.5 ps at SS on 12 endpoints (TNS -1.73 ns), -117.3 ps
  at TT on 6 and -12.9 ps at FF on 1, each led by
  ``tracker_request`` to ``u_context.u_ram_high.u_ram/wd_in[23]``. No entry
  data register is among them. Hold misses by 4.4 ps at FF on one endpoint in
  both modes (``u_tracker.entry_data[1731]`` to ``tracker_write_data[195]``).
- ``electrical``: 54 pins over the slew limit at SS, 36 at TT and 35 at FF,
  led by the inputs of the hold cells above (``endpoint_hold_263337142/A``,
  1.027 ns at SS).
- ``clocks``: clock slew at TT up to 198.6 ps on 14 pins
  (``u_tracker.g_entry[6].u_entry.error/CLK``). The clock tree stage hung a
  register directly on a second-level net of entries 6 and 2. Three port
  registers lie more than 45.2 ps from the mean at SS, worst
  ``u_tracker.entry_data[2415]`` at +71.6 ps.
- ``record`` failed against run signoff-17's figures in
  ``runs/signoff.csv``, as expected of a run with other RTL: setup
  -0.29652 ns against -0.033573, and 99,144 synthesized cells against
  96,379, and 1,004,550 um of wire against 971,980 um.
- ``ir``: 1.356% at the worst point (9.49 mV), and ``power``: 91.17 mW at TT
  on the workload, 43.38 mW of it in the macros and 1.74 mW leakage (an
  estimate, on typical-only macro views). Both pass.
- ``drc``, ``lvs``, ``routing``, ``equiv``, ``rtl``, ``gatesim``,
  ``mutants`` (the same three survivors), ``crossings`` and the other checks
  pass. The last line is ``SIGNOFF FAIL tbr (not signed off): 25 passed;
  failed: record; open: slack, clocks, electrical``.

Against run signoff-17, by class:

==================== ================== ==================
Class                signoff-17         signoff-18
==================== ================== ==================
Setup at SS          -33.6 ps, 5        -296.5 ps, 12
Setup TNS at SS      -0.07 ns           -1.73 ns
Setup at TT and FF   met                -117.3 and -12.9 ps
Hold                 met (+0.95 ps, FF) -4.4 ps at FF, 1
Data slew, SS        9 pins             54 pins
Clock slew, TT       203.6 ps, 26 pins  198.6 ps, 14 pins
Port registers, SS   25.6 ps            71.6 ps
==================== ================== ==================

What follows
------------

The copies were reverted on the main line (commit 3b3f160), so the RTL of
run signoff-17 stands with its figures. A next attempt with them needs the
ECO's endpoint sessions to time a hold cell's input net on the routed wire
of the net that it splits, since the cell sits where that net's load was.
On that reading the ten cells would meet their wire's 62.5 fF before they
are placed. Not tried.
