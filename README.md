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
`runs/`. The block is **not signed off**. Run signoff-2 is `make signoff` on a
clean checkout of the frozen RTL (commit 201dd57): it reached GDS and a
complete sign-off report in both modes, `SIGNOFF OPEN` with every miss in
`signoff/pending`. The changes after it (registers kept as written in
synthesis, scan chains with both ends at the east edge, port clock buffers
beside their registers, M7 straps every 3.2 um, the outline taken from the
settings) have not yet been through a whole run. The block is flat, so its
flat timing is sign-off's own timing check.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, no negative slack | -41.5 ps, 18 endpoints | signoff-2 |
| Hold at SS and FF | no negative slack | -14.8 ps at SS, -45.8 ps at FF (563 endpoints) | signoff-2 |
| Port registers | within 5% of the period of the mean | 2 of 948 over, up to 49.9 ps at SS | signoff-2 |
| Clock slew | 60 ps | met | signoff-2 |
| Clock tree (own targets) | insertion at most 452 ps, skew at most 90 ps | lite clock 465 ps, skew 122 ps at SS | signoff-2, `make clock-report` |
| Static IR drop | 2.5% per rail, M7 feed points only | VDD 4.75%, VSS 4.18% (macro power overstated, see below) | signoff-2, `make check-ir` |
| DRC and LVS | no error | clean | signoff-2 |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9, V9 or Pad | signoff-2, `make check-gds` |
| Egress rate | 16 bytes a cycle | 16.000 (payload 15.783) | bench `workload` |
| Feedback latency | at most 18 cycles | 17 | bench `latency` |
| Scan | chains of at most 400 | 64 chains, all shift correctly | signoff-2, `make scan-shift` |
| Outline | 4.5:1 at 48%, fixed at RTL freeze | die 520.722 x 119.070 um, 48.08% | signoff-2 |
| SLVT share | at most 32% of cells | 0.44% | signoff-2, `make check-slvt` |
| Size | about 50,000 placed instances | 96,366 cells at synthesis, 115,942 after routing | signoff-2 |
| Sign-off functions | lock, design, bench, coverage, mutants | all pass | signoff-2, CI |

## Status

The RTL is frozen. Its outline is fixed at a die of 520.722 x 119.070 um
(core 516.402 x 114.750 um, 4.5:1, 48.08% starting utilization at freeze).
The floorplan takes it from the settings, and `scripts/check_floorplan.py`
fails on any other. Later RTL changes need a reason from a report, a review
or a failing test.

Open, with figures in `signoff/pending`:

- Setup and hold misses after routing. `make eco` repairs the routed
  database one corner a session and closed setup and hold at SS and FF on
  extracted wires in run eco-1, but its routing of the changes does not yet
  converge, so `make signoff` does not run it.
- IR drop of 4.2 to 4.8% against 2.5%, worst at the west end's register
  files. Sign-off adds the limit file's macro power to each macro's Liberty
  power, so it analyses 70 mW of macros where the specification states
  27 mW. The M7 straps are now denser (3.2 um per rail), not yet measured.
- Port-register spread (2 registers) and a register skew of 122 ps.
- Data slew after routing (237 pins) and 11 ports that meet logic without a
  buffer.
- The `rtl` check finds register next states that differ from the RTL, while
  `equiv` and `gatesim` pass. With registers kept as written, 3 registers
  (the feedback outputs' context fields) still differ. The cause is not yet
  known.
- The design is about twice the planned 50,000 instances and over the
  100,000-cell ceiling in the comment of the limits file after routing.
- Mutation survivors (the bars are met): the write buffer's slot choice and
  the ring-size constant, which cannot be reached, and the descriptor scan
  order, which the specification leaves free.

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
ten testbench runs with Verilator), `make gds` (the flow to GDS),
`make handoff` (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC
and the stack derivation) and `make signoff`, which rebuilds the layout,
runs `signoff run signoff/tbr.toml` and then the project's own checks with
their fault cases: the scan shift simulation, the four-state reset check on
RTL and netlist, the GDS layer check, the supply feed points, the SLVT share
and the clock report. A check listed in `signoff/pending` may fail.
