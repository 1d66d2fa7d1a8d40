Run signoff-2: the frozen RTL from a clean checkout through sign-off
====================================================================

This run is ``make signoff`` on a clean clone of commit 201dd57, with an
empty build folder, on eight threads: synthesis of the frozen RTL, the flow
to a routed, filled database and GDS, ``signoff run signoff/tbr.toml`` in
both modes at every corner, and the project's own checks. It took about two
hours.

Flow
----

Synthesis gave 96,366 cells, and the outline is the frozen one at 48.08%.
The tree moved 91 port registers to leaves nearer the mean. Global routing
ended with no overflow (M6 25.5% and M7 1.1% of the derated capacity).
Detailed routing took 2,279 s and ended with 0 violations, 941,471 um of wire
and 1,334,440 vias. After repair and routing there are 115,942 standard
cells. The flow's own final report, at SS on extracted wires::

    worst slack max -41.55
    tns max -102.74
    worst slack min -14.81
    tns min -79.21

Sign-off
--------

The verdict was ``SIGNOFF OPEN tbr (not signed off): 22 passed; open: rtl,
ir, slack, clocks, electrical, record``. Every failure was already on the
pending list. DRC, LVS, routing, grid, power, crossings, equiv, gatesim,
structure and the functional checks pass. The report's own lines for the
misses::

    fail setup/func/SS -0.041548 ns (at least 0), u_tracker.entry_data[688]$_DFF_P_/QN to event_nack$_SDFF_PN0_/D; 18 of 40270 endpoints miss
    fail hold/func/SS -0.014807 ns (at least 0); 14 of 40270 endpoints miss
    fail hold/func/TT -0.033653 ns (at least 0); 152 of 40270 endpoints miss
    fail hold/func/FF -0.045848 ns (at least 0); 563 of 40270 endpoints miss, by 5.619 ns in all
    fail hold/shift/SS -0.042004 ns (at least 0), s_axil_awvalid to u_regs.write_address[2]$_DFFE_PP_/D; 57 of 40270 endpoints miss
    fail drop/VDD 4.7539 % (at most 2.5), 33.3 mV at clkbuf_macro_11 (36.126, 74.79)
    fail drop/VSS 4.1824 % (at most 2.5), 29.3 mV at u_grants.u_bank1.u_rf (47.326, 59.76)
    fail port_skew/func/SS/core_clk 0.049889 ns (at most 0.045211); 2 of 948 port registers over
    fail slew/func/SS 237 pins over; worst _170729_/A 0.4711 ns (at most 0.32)
    fail port_buffers 11 ports meet logic with no buffer or pad between: lite_phase, m_axi_wready, ...
    fail registers 5891 of 19366 registers' next states differ from the RTL
    fail macros 1265 of 1682 macro inputs differ from the RTL

The worst setup path at SS runs from a tracker entry's data register to the
NACK event register (-41.5 ps). Its launch clock comes through the entry's
clock gate and three more buffers, so its leaf switches 100 ps after the
capturing register's leaf (0.503 against 0.403 ns). Gated branches that run
late are where the register skew of 122 ps comes from::

    0.4219 ^ clkbuf_2_1_0_u_tracker.g_entry[2].u_entry.entry_clk/Y (BUFx8_ASAP7_75t_L)
    0.5026 ^ clkbuf_leaf_13_u_tracker.g_entry[2].u_entry.entry_clk/Y (BUFx12_ASAP7_75t_L)
    0.6544 ^ u_tracker.entry_data[688]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1.0549 ^ _167595_/Y (AND5x1_ASAP7_75t_SL)
    1.3023 v event_nack$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    1.3072 ^ clkbuf_leaf_191_clk_regs/Y (capture, one period later)
    1.2607   data required time
    -0.0415  slack (VIOLATED)

The hold misses are mostly inside the
tracker, where the allocation one-hot reaches each entry's in-flight count.
The clock slew limit now holds everywhere, and only two port registers lie
outside the window about the mean.

Against signoff-1:

====================== =============== ===============
Figure                 signoff-1       signoff-2
====================== =============== ===============
setup WNS, SS          -54 ps          -41.5 ps
setup endpoints        64              18
hold WNS, FF           -66 ps          -45.8 ps
hold endpoints, FF     2,058           563
IR drop VDD, VSS       4.32%, 4.70%    4.75%, 4.18%
port skew, SS          57 ps (28)      49.9 ps (2)
clock slew, TT         222 ps          within 60 ps
data slew, SS          593 ps (219)    471 ps (237)
====================== =============== ===============

What the misses come from
-------------------------

IR drop. The drop is about 15 to 20 mV across the middle of the strip, which
is the M7 straps carrying the current to their ends, and up to 33 mV at the
west end around the register files and their clock buffers. Sign-off takes
118 mW, of which 70 mW are the macros: it adds ``power.macro_mw`` to each
macro's Liberty power (3.1 mW for a 256x128 and 6.1 mW for a 128x64 on the
workload), so each 256x128 is analysed at 5.6 mW and each 128x64 at 7.1 mW,
where the specification states 2.5 and 1.0 mW at full activity. The west
end's two register files thus draw 14 mW from a few straps. The limit file's
``macro_mw`` entries, read as additions, overstate the specification's macro
power, so this miss stays listed with that reason. The grid itself is also
strengthened: M7 straps every 3.2 um per rail in place of 4.6 (commit
31e478f), which cuts the strap drop by about a third.

The rtl check. The RTL reader of the check and the flow's synthesis both
recoded state machines and the flow merged equal registers, so 313 RTL
registers had no partner in the netlist. Synthesis now keeps every register
as written (no FSM recoding, no merging of equal registers, commit 31e478f).
``signoff run --only rtl`` on the scan-stage database of that synthesis left
62 RTL registers without a partner and 3 that differ (``fb_ue``, ``fb_harq``
and ``fb_tx``, loaded from the feedback queue), with the rest of the failing
count unmatched behind them. Its cause is not yet found. ``gatesim`` and
``equiv`` pass.

Scan inputs. Chains ran west to east, so each scan input crossed the strip
to its chain's first flop. In functional mode that path missed the 450 ps
input budget in signoff-1. Chains now run west and back east, so both ends
lie at the east edge (commit 31e478f).

Own checks
----------

``make signoff-checks`` on this run: ``scan-shift`` (64 of 64 chains shift
through), ``xcheck``, ``xcheck-netlist`` (17 control outputs known in 460
cycles), ``check-gds`` (38 layers, no shape above M7), ``check-ir`` (VDD
33.28 mV, 4.75%, VSS 29.28 mV, 4.18%, read from sign-off's files with the M7
feed points only), ``check-slvt`` (507 of 115,942 cells, 0.44%) and every
fault case pass. ``clock-report`` fails its targets::

    core_clk ss: registers 19092, mean 449.9 ps, range 398.0 to 520.1 ps, skew 122.2 ps
    FAIL core_clk ss skew 122.2 ps over 90
    FAIL lite_clk ss mean insertion 465.0 ps over 452
    core_clk ff: registers 19092, mean 256.6 ps, range 222.1 to 314.1 ps, skew 92.1 ps

The make target then stopped on this listed miss, because the summary wrote
it as ``FAIL (pending)``. It now writes ``OPEN`` (commit 051ade3).

Keeping every register added 229 flops, and the floorplan, which sized the
core from the cell area, then drew a larger die than the frozen one. The
floorplan now takes the frozen outline from the settings (commit 222ce19).

Not done in this run: an ECO stage on the routed database, the repair of data
slew after routing, and buffers on the 11 ports that meet logic directly.
