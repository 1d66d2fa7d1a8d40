Run signoff-19: descriptor and PDU base mended, threshold stage guarded in every mode
=====================================================================================

A new layout from synthesis on, with three mends: the report unit keeps the
context it picked until the context store has returned its fields, each TB
keeps the PDU base of the commit that started it, and the ECO's threshold
stage no longer gives hold cells SLVT masters and guards its swaps at SS, TT
and FF in both modes. ``make gds THREADS=12`` ran from a clean build folder,
followed by ``signoff run signoff/tbr.toml -j 14 --record``, the project's
checks and the hand-off views. The RTL and flow are those of commit
280beee.

.. image:: signoff-19.png

RTL
---

The bench run ``short`` now starts with a directed case in which three
contexts of ue 11 become pending while the report unit waits for the context
store. On the RTL before the mend it printed::

    ERROR [short cycle 1219] descriptor: ue 11 harq 14: address 1240000780 bytes 4 error 0, expected 1240000900 15 0

The report unit loaded the store address from the lowest pending context of
the group in every cycle, so a context that became pending after the pick
had its fields read and its pending bit kept. The address is now loaded in
the pick state only.

The PDU base was applied at each fold and again when a descriptor was formed,
from one core copy, so a BASE written while TBs were open split PDUs and
moved their descriptors. The run ``bases`` (cases A and B) printed::

    ERROR [bases cycle 1735] descriptor: ue 3 harq 1: address 03400004c0 bytes 37 error 0, expected 01000004c0 37 0
    ERROR [bases cycle 2061] AXI4 strobes only on expected bytes: write at 07f00019c0 strobe fff0, where no byte is expected

The first version of the mend kept four bases and a table of base slots
beside the report unit, with four read ports for the ingress ports. It
synthesized to 106,159 cells and 15,053 um2 of standard cells, and the
floorplan read 50.05% utilization against 48 +/- 1 (commit c381ab7). The
slot now lives in the context's bit 254, which only marked a granted context
and is redundant with C, since the walk leaves C at 0 and a grant never
stores it. Two bases fit a slot of one bit. The RTL synthesized to 97,243
cells and 14,051 um2 (48.36% at the floorplan), against 96,379 cells before.

=================== ================ ================
Synthesis           Cells            Utilization
=================== ================ ================
before the mend     96,379           48.20%
slot table, c381ab7 106,159          50.05%
slot in the context 97,243           48.36%
=================== ================ ================

Threshold stage
---------------

The stage's filter skipped clock gates only, so hold cells on paths short of
the setup margin took SLVT masters (run signoff-18's final path has two), and
its hold guard read the functional mode at SS and FF. It now skips hold cells
(HB*) and every cell on a lite clock path, reads hold at SS, TT and FF, and a
stage of its own reads hold in shift mode at the three corners and gives any
swapped cell on a shift-mode hold path under the margin its LVT master back.
Tried on this run's detailed-route database, leaving every cell on a scan
shift path alone stopped the swap at -7.4 ps at SS, while the shift guard let
it reach +13.1 ps and undid 4 of 975 swaps.

Layout
------

Stages up to detailed routing ran as in run signoff-17: 291 s for the
clock tree, 418 s for placement, 416 s for global routing and 1,689 s for
detailed routing, which ended with no violation. The ECO's sessions read::

    main:      before: setup -89.2 ps, tns -6300.4 ps, hold -158.2 ps
               repaired: setup 13.0 ps, tns 0.0 ps, hold -47.6 ps
    endpoint:  eco: 2251 endpoints under the hold margin, 2251 given  2282 buffers
    shift:     eco: 435 endpoints under the hold margin in shift mode
    endpoint2: eco: 915 endpoints under the hold margin, 565 given  566 buffers, 350 behind another's cells
               repaired: setup 15.7 ps, tns 0.0 ps, hold 6.7 ps, tns 0.0 ps
    lite:      repaired: setup 174.2 ps, tns 0.0 ps, hold 10.0 ps, tns 0.0 ps

ECO routing ended with no violation after 1,852 s (58,816, 13,027, 11,170,
705, 45, 2 and 0 violations after each iteration). The threshold stage and
its shift guard read::

    eco vt: 2490 cells on lite clock paths keep their masters
    eco vt: pass 1, 277 endpoints under the setup margin, 480 cells swapped
    eco vt: 507 cells on SLVT, 2 restored for hold
    before:   setup -120.3 ps, tns -4122.2 ps, hold 2.3 ps, tns 0.0 ps
    restored: setup -27.1 ps, tns -269.0 ps, hold 2.3 ps, tns 0.0 ps
    eco vt shift: pass 1, 327 endpoints under the hold margin, 0 cells restored
    swapped: shift hold 2.3 ps, tns 0.0 ps

The 15 endpoints left under zero are tracker entry 4's data registers, from
``tracker_read_valid`` through the fill select's buffer tree, with every cell
but the end registers already SLVT. Their launch register's clock arrives at
509.5 ps and the end registers' at 406.6 ps at SS, so 103 ps of the path is
the clock tree's spread. The final stage read -27.07 ps (TNS -269.0 ps) for
setup and +7.83 ps for hold, with 33,023 um2 of design area (18,416 um2
without the macros).

Sign-off
--------

``signoff run signoff/tbr.toml -j 14 --record`` on this database gave
``SIGNOFF OPEN tbr (not signed off): 24 passed; open: slack, clocks,
electrical, goals``. By check:

- ``slack``: 35 of 36 items pass, hold in both modes at SS, TT and FF among
  them. Setup at SS misses::

      fail setup/func/SS: -0.02707 ns (at least 0), tracker_read_valid$_SDFF_PN0_/QN to u_tracker.entry_data[1068]$_DFF_P_/D; 15 of 40868 endpoints miss, by 0.269 ns in all

- ``clocks``: 11 of 13 items pass, the port registers at every corner among
  them. Clock slew at TT misses in both modes::

      fail slew/func/TT: 66.629 ps (at most 60), u_port0.u_factor.power_q[14]$_SDFFE_PP0P_/CLK; 18 of 19590 pins over

  The worst pin hangs on a leaf of port 0's gated tree
  (``clkbuf_4_11_0_u_port0.gated_clk``, BUFx8 at x = 183.4 um) whose 18
  registers lie 25 to 40 um away. Run signoff-17 had 203.6 ps on 26 pins of
  the tracker's gated trees, which now pass.
- ``electrical``: 7 of 13 items pass. Four data pins are over 320 ps at SS
  and three at TT and FF, in both modes::

      fail slew/func/SS: 4 pins over; worst wire_slew_135001/A 0.4374 ns (at most 0.32), wire34877/A 0.346 ns (at most 0.32)

  ``wire_slew_135001`` is the ECO main session's wire slew buffer on the
  tracker's scan enable net. The session put it at the centre of the loads
  over the margin, 62 um from its driver (``load_slew25781`` at x = 251.2
  um) on the other side of the context store's macros. ``wire34877``,
  ``wire34875`` and ``wire34845`` are buffers of the repair on wires that
  cross the same macros. The clock leaf inputs of tracker entry 6 that
  missed in run signoff-17 now pass.
- ``goals``: 8 of 9 items pass, the egress rate (16.000) and the feedback
  latency (18 cycles) among them. The ingress rate misses::

      fail bench_ingress_beats_per_cycle: 0.079 (at least 1)

- Every other check passes: lock, design, bench, coverage, mutants, gate
  simulation, size, equivalence, the RTL check, structure, crossings,
  placement, macros, grid, power, IR drop, parasitics, corners, DRC, LVS,
  SDC, constraints and exceptions, routing.

The project's checks (``make signoff-checks``) pass: scan shift, the
four-state reset check on RTL and netlist, the GDS layers, the feed points
and IR, the SLVT share (778 of 119,563 cells), no hold cell on SLVT (0 of
11,121, a check added after the run and seen to fail on a copy with one hold
cell swapped) and their fault cases, except
the clock report, which misses its own targets (skew 118.7 ps at SS and
101.2 ps at FF against 90, mean insertion 460.6 ps at SS against 452) and is
listed as open. Its first pass in this run read the misses as an error,
because the Makefile looked for the script's line at the start of OpenROAD's
error line (fixed in commit eaa4fe3, then run again). The IR check and its
fault case first ran before sign-off had written its report and failed for
the missing file, and passed when run again after it. The hand-off views
built and read back, and the readback failed on the broken SDC and the cut
LEF.

============================ ============== ==============
Figure                       signoff-17     signoff-19
============================ ============== ==============
Setup at SS                  -33.57 ps, 5   -27.07 ps, 15
Setup TNS at SS              -0.07 ns       -0.27 ns
Hold, worst of both modes    +0.95 ps       +1.42 ps
Clock slew at TT             203.6 ps, 26   66.6 ps, 18
Data slew pins over, SS      9              4
Register skew at SS          194.0 ps       118.7 ps
Mean insertion at SS         459.7 ps       460.6 ps
SLVT cells                   1,724          778
============================ ============== ==============

Not run: the release bars (``--release``) on this layout.
