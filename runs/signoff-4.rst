Run signoff-4: registers paired with the RTL, register files on the south row, ports buffered
=============================================================================================

This run is ``make signoff`` on a clean clone of commit dc2551d, with an
empty build folder. Against signoff-3 it has these changes:

- synthesis keeps every register as the RTL writes it (run rtl-1), and two
  constant registers are no longer stored in the RTL;
- each tracker entry's clock-gate enable comes from registers only;
- the register files stand on the south row with the SRAMs;
- every port but ``clk`` gets a buffer at placement, and electrical repair
  keeps 20% of the slew and load limits free;
- the tree balances gated branches and chains of its own buffers;
- the ECO stage is in the chain to the final database and routes the
  repaired design again in full.

It ran on eight threads through global routing and on twelve from detailed
routing on, since two runs shared the machine until then. The ECO stage's
full routing would have taken longer than the time left, so the run was
stopped after detailed routing. The final database, the GDS and a part of
sign-off were then made from the detail-routed database, with the ECO stage
left out (the final stage's input changed by hand in a copy of the
checkout).

.. image:: signoff-4.png

Flow
----

Synthesis gave 96,379 cells with 19,497 flops, so the frozen core holds
48.20%. Placement buffered 981 port nets. At the tree stage the port
registers lay within -18.8 to +17.3 ps of the mean, no gated branch was late
by more than 20 ps, and the clock report on placement estimates read::

    core_clk ss: registers 19213, mean 454.1 ps, range 402.6 to 482.7 ps, skew 80.1 ps
    FAIL core_clk ss mean insertion 454.1 ps over 452

Repair after the tree added 3,133 hold buffers at SS and 5,330 at FF. Global
routing ended with no overflow. On its parasitics setup first read -165.7 ps
(TNS -59.4 ns), and after two rounds of repair -1.45 ps with hold at +5.1 ps
at SS. Detailed routing took 4,552 s on twelve threads and reached no
violation in six iterations (51,234, 9,801, 8,315, 432, 54, 0), with
970,423 um of wire.

The ECO stage's repair sessions were run on the routed database on three
threads, one corner a session, as the chain runs them::

    SS before: setup -77.0 ps, tns -1853.2 ps, hold -28.9 ps, tns -1620.3 ps
    SS repaired: setup 5.3 ps, tns 0.0 ps, hold 10.0 ps, tns 0.0 ps
    FF before: setup 172.9 ps, tns 0.0 ps, hold -65.5 ps, tns -27168.1 ps
    FF repaired: setup 172.9 ps, tns 0.0 ps, hold 10.0 ps, tns 0.0 ps

The SS session still found 464 ports that meet logic without a buffer and
buffered them. Why the placement's buffers did not cover them is not yet
known. The full routing of the repaired design was not run.

Sign-off
--------

``signoff run --only rtl,ir,clocks,slack,electrical`` on the final database
made without the ECO stage. The ``rtl`` check passes on the final layout for
the first time, and only failed on the pending rows that it no longer
needs::

    fail pending/outputs: nothing fails under the pending row tbr:rtl:outputs: remove the row
    fail setup/func/SS: -0.077035 ns (at least 0), u_tracker.entry_data[163]$_DFF_P_/QN to event_ack$_SDFF_PN0_/D; 155 of 40682 endpoints miss
    fail hold/func/FF: -0.064566 ns (at least 0), loader_write_data[186]$_DFFE_PP_/QN to u_context.u_ram_high.u_ram/wd_in[58]; 2059 of 40682 endpoints miss
    fail slew/func/SS: 129 pins over; worst _170417_/A 0.7989 ns (at most 0.32)

The ``ir`` and ``clocks`` checks had not finished when the run was stopped.

The flow's final report puts the latest register at 626 ps and the earliest
clock pin (a register file) at 337 ps. Per clock gate, on the final SPEF at
SS, the tracker entries' registers lie from -31.7 to +83.6 ps about the mean
of 468.6 ps, with single registers up to +118.8 ps, where the tree stage had
read them within 30 ps. The lateness comes from the routed wires of the
entries' subtrees in the tracker, the densest part of the strip, and the tree
stage's estimates do not see it.

========================== ================ ================
Figure                     signoff-3        signoff-4
========================== ================ ================
cells at synthesis         96,864           96,379
flops                      19,520           19,497
router violations          0                0
wire length                938,023 um       970,423 um
setup WNS, SS (sign-off)   -33.6 ps (29)    -77.0 ps (155)
hold WNS, FF (sign-off)    -60.1 ps (1,812) -64.6 ps (2,059)
slew over 320 ps, SS       149 pins         129 pins
rtl check                  fail             pass
========================== ================ ================

Not run here: the ECO stage's routing, the ``ir`` and ``clocks`` checks to
their end, the rest of sign-off and the project's own checks. The slack and
slew figures above are for the flow without its ECO stage, which is part of
the chain that ``make signoff`` runs.
