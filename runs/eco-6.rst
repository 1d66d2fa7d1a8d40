Run eco-6: clock buffers at slow clock loads, repaired on estimated clock wires
===============================================================================

Run signoff-17 left 26 register and gate clock pins over the 60 ps slew
limit at TT and nine clock leaf inputs over 320 ps at SS. From sign-off's
``clocks`` check of that run::

    slew/func/TT fail 203.55 ps (at most 60), u_tracker.entry_data[2134]$_DFF_P_/CLK; 26 of 19497 pins over

We read each slow pin's net on that run's final database and SPEF with
OpenROAD. They are loads far from their driver:

- leaves of a tracker entry's gated tree across the context store from their
  second-level buffer (entry 6's second-level net drives 12 leaves between
  x = 232 and 317 um, and the far ones read 340 ps at SS and arrive 80 ps
  after the near ones);
- registers and gates that the clock tree stage hung directly on such a net
  or far from their leaf (``u_tracker.entry_data[2134]`` on entry 8's
  second-level net at 203.5 ps, port 1's CRC registers 40 um from their leaf
  buffer at up to 93 ps, the lite clock gate and port 3's gate at 102 and
  116 ps at TT).

Commit 3119ec3 adds a clock step to the ECO, on the detailed-route database
and ahead of its repair sessions. At TT on the extracted wires, the loads of
each clock net that are over the margin (48 ps at a register or gate clock
pin, 100 ps at a clock buffer input) are grouped within 30 um, and each group
gets a BUFx12 at its centre. Macro clock pins are left out. A trial with only
the buffer inputs over 256 ps put in 21 buffers and left the skew inside the
entries, so that setup before repair fell from -73.0 to -99.6 ps at SS.
With the 100 ps bound the step put in 115 buffers, and on estimated wires for
the changed nets the latest register clock arrival at SS went from 642.7 to
544.5 ps, with no clock pin over 48 ps at TT.

``make gds THREADS=12`` ran the ECO from run signoff-17's detailed-route
database, which the build of commit 3119ec3 reproduced exactly
(``violations.rpt`` and ``wire_length.rpt`` are identical). Sign-off was not
run on this database.

ECO sessions
------------

Slack in ps from each session's own report (SS and FF together):

================================= ==================== ====================
Session                           signoff-17           eco-6
================================= ==================== ====================
Main, before repair (setup / TNS) -73.0 / -5,409       -81.3 / -12,986
Main, after repair (setup)        +10.3                +10.6
Second endpoint session, hold     -3.2                 +8.4
Threshold stage, before swaps     -138.9 / hold -1.4   -157.8 / hold -95.4
Final report (setup / TNS)        -33.6 / -68.5        -74.9 / -440.7
Final report (hold)               +12.3                -80.5
================================= ==================== ====================

On the routed database the clock step did what it was meant to. At TT no
clock pin is over 43.8 ps (``u_port1.crc_a_q[4]``), and at SS no clock
buffer input is over 183.0 ps (``clkbuf_leaf_1`` of entry 5). Two data pins
are over 320 ps at SS (``wire35083/A`` at 353.2 ps).

Hold did not survive routing. At FF alone, on the final SPEF, hold is
-97.4 ps on 1,225 endpoints (TNS -26.7 ns), led by::

    Startpoint: store_read_data[171]$_DFFE_PP_
    Endpoint: u_tracker.entry_data[157]$_DFF_P_
         5   53.6   14.9   46.1  268.8 ^ clkbuf_2_1_0_u_tracker.g_entry[0].u_entry.entry_clk/Y (BUFx8_ASAP7_75t_L)
         1    1.4   16.1  124.0  392.8 ^ clock_slew_1134804/Y (BUFx12_ASAP7_75t_L)
                                 -97.4   slack (VIOLATED)

The new buffer sits at the far group's centre, so the long second-level
wire still lies in front of it, and on that wire it takes 124.0 ps at FF.
The repair sessions timed the new clock nets on the placement estimate,
which reads such wires far short (the gated trees route at up to twice their
estimate, run signoff-10). They planned hold cells for clock arrivals that
came out about 100 ps later once routed.

What follows
------------

Run eco-5 found the same in a different form: buffers at slow clock loads,
put in by the main repair session, delayed the far leaves, and hold at SS
fell to -60.7 ps (run signoff-10). The next attempt routes the clock step's
database in full before the repair sessions, so that they read every clock
net on extracted wires (run eco-7).
