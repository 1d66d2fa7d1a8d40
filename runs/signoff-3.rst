Run signoff-3: registers as written, denser M7, chains from the east edge
=========================================================================

This run is ``make signoff`` on a clean clone of commit 324ed56, with an
empty build folder, on eight threads. Against signoff-2 it has four changes:
synthesis keeps every register as written (no FSM recoding, no merging of
equal registers), the floorplan takes the frozen outline from the settings,
scan chains start and end at the east edge, and the M7 straps stand every
3.2 um per rail in place of 4.6 um.

Flow
----

Synthesis gave 96,998 cells (sign-off's count) with 19,520 flops (229 more than signoff-2), so
the frozen core of 516.402 x 114.750 um holds 48.27%. The tree moved 79 port
registers to leaves nearer the mean and added no port buffers. Global routing
ended with no overflow. Detailed routing took 3,384 s and ended with 0
violations and 938,023 um of wire. The flow's final report at SS::

    worst slack max -33.58
    tns max -364.05
    worst slack min -13.86
    tns min -177.69

Sign-off
--------

The verdict was ``SIGNOFF FAIL tbr (not signed off): 22 passed; failed: rtl,
clocks; open: ir, slack, electrical, record``. The two failures are of the
pending list of that commit: it had no row for the ``rtl`` outputs, which
first differ in this run, and still had one for the clock checks, which now
pass (``nothing fails under the pending row tbr:clocks:*: remove the row``).
Both rows are corrected. DRC, LVS, routing, grid, power, crossings, equiv,
gatesim, structure, placement and the functional checks pass.

The misses, in the report's own lines::

    fail outputs: 10 of 345 outputs differ from the RTL: fb_harq[0], fb_harq[1], fb_harq[2], fb_harq[3], fb_tx[0] and 5 more
    fail registers: 4429 of 19501 registers' next states differ from the RTL: fb_harq, fb_tx, fb_ue, dec0_tready, dec1_tready and 4424 more
    fail setup/func/SS: -0.033577 ns (at least 0), tracker_read_valid$_SDFF_PN0_/QN to u_tracker.g_entry[10].u_entry.u_clock_gate.u_icg/ENA; 29 of 40728 endpoints miss
    fail hold/func/FF: -0.060101 ns (at least 0), u_tracker.entry_data[103]$_DFF_P_/QN to u_tracker.entry_data[3175]$_DFF_P_/SI; 1812 of 40728 endpoints miss
    fail drop/VDD: 3.3246 % (at most 2.5), 23.3 mV at u_grants.u_bank0.u_rf (30.316, 60.144)
    fail drop/VSS: 3.2926 % (at most 2.5), 23 mV at u_grants.u_bank0.u_rf (30.316, 59.76)
    fail slew/func/SS: 149 pins over; worst _171682_/A 0.4723 ns (at most 0.32)
    fail port_buffers: 13 ports meet logic with no buffer or pad between: desc_ready, fb_ready, lite_phase, m_axi_awready, m_axi_wready and 8 more

The clock checks now pass as a whole, port skew included, and sign-off asked
for the pending row on them to go. The worst setup path at SS runs from the
tracker's read-valid register through two fanout buffers to the enable of
entry 10's clock gate (-33.6 ps). The scan inputs no longer appear among the
setup misses.

=========================== =============== ===============
Figure                      signoff-2       signoff-3
=========================== =============== ===============
setup WNS, SS               -41.5 ps (18)   -33.6 ps (29)
hold WNS, FF                -45.8 ps (563)  -60.1 ps (1,812)
IR drop VDD, VSS            4.75%, 4.18%    3.32%, 3.29%
port skew, SS               49.9 ps (2)     within 45.2 ps
data slew over 320 ps, SS   237 pins        149 pins
rtl: registers differing    5,891           4,429
rtl: outputs differing      0               10
=========================== =============== ===============

The denser M7 took a third off the IR drop. The worst point is still the west
end's register files, which sign-off analyses at 7.1 mW each (6.1 mW of
Liberty power plus the limit file's 1.0 mW), where the specification states
1.0 mW.

Keeping registers as written cut the RTL registers without a partner from
313 (signoff-1) to 48. The feedback outputs' context fields (``fb_ue``,
``fb_harq``, ``fb_tx``), which the RTL loads from an eight-entry queue in one
concatenated assignment with ``fb_ack`` and ``fb_cbg``, now differ at the
outputs as well, while ``gatesim`` runs the bench on the same netlist and
passes. The cause is not yet found.

FF hold is worse than in signoff-2: the repair after the tree runs on
placement estimates, and routing added delay unevenly. The ECO sessions of
run eco-1 close such misses on extracted wires, but are not yet in the flow.

Own checks
----------

``make signoff-checks`` on this run: ``scan-shift`` (64 of 64 chains, 270 to
306 flops), ``xcheck``, ``xcheck-netlist``, ``check-gds``, ``check-ir`` (VDD
and VSS 3.3%, read from sign-off's files with the M7 feed points only),
``check-slvt`` (438 of 116,157 cells, 0.38%) and every fault case pass.
``clock-report`` stays open on skew, and the listed miss now reads ``OPEN``::

    core_clk ss: registers 19250, mean 443.6 ps, range 393.1 to 535.2 ps, skew 142.1 ps
    FAIL core_clk ss skew 142.1 ps over 90
    lite_clk ss: registers 270, mean 373.5 ps, range 366.8 to 378.4 ps, skew 11.6 ps
    core_clk ff: registers 19250, mean 256.7 ps, range 218.7 to 341.1 ps, skew 122.4 ps

Not run here: the ECO stage, which is not yet in the flow.
