# Stratford-TBR

Stratford-TBR is the uplink transport-block reassembler of a 5G baseband chip.
Four LDPC decoders deliver code blocks on 64-bit AXI4-Stream ports. The block
checks each code block's CRC, merges the blocks of a transport block across
HARQ transmissions, checks the TB CRC by folding per-block residues, and writes
every PDU to its final address through a 128-bit AXI4 write master. It is a
flat block on ASAP7 with the metal stack cut at M7, at 1105.92 MHz.

![layout](runs/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.

## Targets and results

Figures come from the runs named in the last column; the records are in
`runs/`. The block is **not signed off**. Run signoff-3 is `make signoff` on a
clean checkout of commit 324ed56: it reached GDS and a complete sign-off
report in both modes, and every miss now stands in `signoff/pending`. Run
signoff-2 is the same on the frozen RTL's first synthesis (commit 201dd57).
The block is flat, so its flat timing is sign-off's own timing check.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, no negative slack | -33.6 ps, 29 endpoints | signoff-3 |
| Hold at SS and FF | no negative slack | -13.9 ps at SS, -60.1 ps at FF (1,812 endpoints) | signoff-3 |
| Port registers | within 5% of the period of the mean | met | signoff-3 |
| Clock slew | 60 ps | met | signoff-3 |
| Clock tree (own targets) | insertion at most 452 ps, skew at most 90 ps | mean insertion 444 ps (lite clock 374 ps), skew 142 ps at SS and 122 ps at FF | signoff-3, `make clock-report` |
| Static IR drop | 2.5% per rail, M7 feed points only | VDD 3.32%, VSS 3.29% (macro power overstated, see below) | signoff-3, `make check-ir` |
| DRC and LVS | no error | clean | signoff-3 |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9, V9 or Pad | signoff-3, `make check-gds` |
| Egress rate | 16 bytes a cycle | 16.000 (payload 15.783) | bench `workload` |
| Feedback latency | at most 18 cycles | 17 | bench `latency` |
| Scan | chains of at most 400 | 64 chains, 270 to 306 flops, all shift correctly | signoff-3, `make scan-shift` |
| Outline | 4.5:1 at 48%, fixed at RTL freeze | die 520.722 x 119.070 um, 48.27% | signoff-3 |
| SLVT share | at most 32% of cells | 0.38% | signoff-3, `make check-slvt` |
| Size | 100,000 cells, corrected from the first estimate of 50,000 placed instances | 96,379 cells at synthesis (signoff-4), 116,157 after routing (signoff-3) | signoff-3, signoff-4 |
| Sign-off functions | lock, design, bench, coverage, mutants | all pass | signoff-3, CI |

## Status

The RTL is frozen. Its outline is fixed at a die of 520.722 x 119.070 um
(core 516.402 x 114.750 um, 4.5:1, 48.08% starting utilization at freeze).
The floorplan takes it from the settings, and `scripts/check_floorplan.py`
fails on any other. Later RTL changes need a reason from a report, a review
or a failing test.

The table gives run signoff-3, the last run through the whole of sign-off.
Run signoff-4 (commit dc2551d, record in `runs/signoff-4.rst`) reached
detailed routing with no violation and was then signed off in part, without
its ECO stage:

- The `rtl` check passes on the final layout. Synthesis had changed the
  register set in three ways (run rtl-1).
- Setup -77.0 ps at SS (155 endpoints) and hold -64.6 ps at FF (2,059
  endpoints) on the flow without the ECO stage. The ECO's repair sessions
  closed both on the extracted wires (+5.3 ps setup, +10.0 ps hold), but its
  full routing, which is in the chain that `make signoff` runs, has not yet
  been run to its end.
- 129 pins over the slew limit at SS (worst 799 ps), and the ECO still
  found 464 ports that meet logic without a buffer.
- Routing makes the tracker entries' gated branches late: from -31.7 to
  +83.6 ps about the mean after routing, within 30 ps at the tree stage.
- IR drop and the clock checks were not judged on the new floorplan, where
  the register files stand on the south row.

Open, with figures in `signoff/pending`: slack, electrical, IR, the register
skew of the clock report and the run record. The hand-off views
(`make handoff`) have been built and read back only from databases up to the
clock tree, and `signoff run --release` has not been run. Mutation survivors
(the bars are met): the write buffer's slot choice and the ring-size
constant, which cannot be reached, and the descriptor scan order, which the
specification leaves free.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed `signoff`
command, configured in `signoff/tbr.toml`. The protocol models need Debian's
`rumur`.

## Test

    make ci

`make ci` runs the sign-off of the lock, the design, the testbench (with
coverage and mutants), the flow through global placement, the early sign-off
on the placed database and the floorplan check. It is what `.ci/run` calls.

Other targets: `make model` (protocol models, outside CI), `make bench` (the
ten testbench runs with Verilator), `make gds` (the flow to GDS, the ECO stage included),
`make handoff` (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC
and the stack derivation, each read back by `make handoff-readback`) and `make signoff`, which rebuilds the layout,
runs `signoff run signoff/tbr.toml` and then the project's own checks with
their fault cases: the scan shift simulation, the four-state reset check on
RTL and netlist, the GDS layer check, the supply feed points, the SLVT share
and the clock report. A check listed in `signoff/pending` may fail.
