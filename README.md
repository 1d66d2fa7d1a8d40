# Stratford-TBR

Stratford-TBR is the uplink transport-block reassembler of a 5G baseband chip.
Four LDPC decoders deliver code blocks on 64-bit AXI4-Stream ports. The block
checks each code block's CRC, merges the blocks of a transport block across
HARQ transmissions, checks the TB CRC by folding per-block residues, and writes
every PDU to its final address through a 128-bit AXI4 write master. It is a
flat block on ASAP7 with the metal stack cut at M7, at 1105.92 MHz.

<img src="runs/signoff-10.png" alt="layout of run signoff-10" width="800">

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.

## Release 1.0

Release 1.0 of the block was declared on the figures of run signoff-7 (flow
of commit f37feda). The block is **not signed off**. The latest sign-off,
run signoff-10 below, ends in SIGNOFF FAIL: setup at SS, hold at every
corner, data slew and clock slew miss, and the `clocks` check is listed as
an open item in `signoff/pending` from this commit on. Every other check
passes, IR drop among them. `signoff run signoff/tbr.toml --release` has
not been run, since every pending row is an open item that its bars fail.

## Targets and results

Each figure names its run; the runs' records are in `runs/`. Run
signoff-10 is `make gds THREADS=12` from an empty build folder in a fresh
clone, with the flow of commit 99054d9 (detailed routing on 38b3f9c, whose
earlier stages are the same), followed by `signoff run signoff/tbr.toml
--record`. The block is flat, so its flat timing is sign-off's own timing
check.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, no negative slack | -149.95 ps, from `u_tracker.alloc_state[0]` to the tracker entries, 538 endpoints, TNS -27.1 ns | signoff-10, 99054d9 |
| Setup at TT and FF | no negative slack | +93.6 ps at TT, +159.5 ps at FF | signoff-10, 99054d9 |
| Hold at SS, TT and FF, both modes | no negative slack | -60.7 ps at SS (88 endpoints), -77.8 ps at TT (188), -93.1 ps at FF (266), on tracker entry registers | signoff-10, 99054d9 |
| Port registers | within 5% of the period (45.2 ps) of the mean | 27.1 ps at SS, 22.5 ps at TT, 20.8 ps at FF (sign-off's `clocks` check) | signoff-10, 99054d9 |
| Clock tree (own targets) | insertion at most 452 ps, skew at most 90 ps | mean 459.6 ps and skew 224.7 ps at SS, 262.0 ps and 178.1 ps at FF; lite clock 443.2 ps, 10.1 ps at SS | signoff-10, `make clock-report` |
| Clock slew | 60 ps on clock pins at TT | 196.7 ps at `u_tracker.entry_data[2134]/CLK`, 24 of 19,497 pins over | signoff-10, 99054d9 |
| Data slew and load | 320 ps and Liberty limits at SS, TT and FF | 18 pins over at SS (worst 528.6 ps), 3 at TT, 1 at FF; one pin over its capacitance limit (26.3 fF against 23.04 fF) | signoff-10, 99054d9 |
| Static IR drop | 2.5% per rail, M7 feed points only | VDD 1.36% (9.5 mV), VSS 1.51% (10.6 mV); M7 pin shapes at the strap ends 644 north and 644 south on VDD, 646 and 646 on VSS, none elsewhere | signoff-10, 99054d9 and `make check-ir` |
| DRC and LVS | no error | LVS clean (7 of 7 items); DRC clean (3 of 3 items) | signoff-10, 99054d9 |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9, V9 or Pad | signoff-10, `make check-gds` |
| Egress rate | 16 bytes a cycle | 16.000 (payload 15.783) | signoff-10, `bench` check |
| Feedback latency | at most 18 cycles | 17 | signoff-10, `bench` check |
| Scan | chains of at most 400 | 64 chains of at most 305 flops; 64 of 64 shift through on the final netlist | signoff-10, `make scan-shift` |
| Outline | 4.5:1 at 48%, fixed at RTL freeze | die 520.722 x 119.070 um, 48.20% at the floorplan | CI on 80e0db3, `check-floorplan` |
| SLVT share | at most 32% of cells | 0.28% (332 of 120,462 standard cells) | signoff-10, `make check-slvt` |
| Size | 100,000 cells, corrected from the first estimate of 50,000 placed instances | 96,379 cells at synthesis | signoff-10, `size` check |
| Power | (reported) | 90.8 mW at TT on the workload test, 43.4 mW of it in the macros | signoff-10, `power` check |
| Sign-off functions | lock, design, bench, coverage, mutants, equivalence, gate simulation | all pass; `lock` was not applicable in the run's clone, and `signoff lock` passes in the project's folder | signoff-10 |

## Status

The RTL is frozen. Its outline is fixed at a die of 520.722 x 119.070 um
(core 516.402 x 114.750 um, 4.5:1, 48.08% starting utilization at freeze).
The floorplan takes it from the settings, and `scripts/check_floorplan.py`
fails on any other. Later RTL changes need a reason from a report, a review
or a failing test.

Closed since run signoff-7:

- IR drop: with M7 straps every 1.6 um per rail and M5 straps every 2.7 um,
  sign-off's `ir` check passes (VDD 1.36%, VSS 1.51%, run signoff-10).
- The run record: `runs/signoff.csv` holds run signoff-10's figures, as
  written by `signoff run signoff/tbr.toml --record`.
- Each constant load has a tie cell of its own (run eco-4).
- Core hold is mended by delay cells placed on an input of each endpoint's
  hold path that has the setup room at SS, chosen by their delay at FF, in
  two sessions; the second also takes the endpoints that the scan shift mode
  reads under the margin (runs eco-5, signoff-10).
- The ECO's slew repair plans its buffers on twice the platform's wire
  resistance and capacitance (run eco-5). Setup at SS went from -295.5 ps
  (run signoff-9) to -150.0 ps (run signoff-10), and the pins over the data
  slew limit at SS from 150 to 18.

Open, with figures and causes in `signoff/pending`:

- Register skew and clock slew. The clock tree stage reads a skew of
  80.1 ps on placement estimates; on the routed wires it is 188.9 ps before
  the ECO, since the second-level nets of the tracker entries' gated trees
  (a BUFx8 driving 11 to 13 leaves and some registers across the strip)
  route at up to 1.9 times their estimate (run signoff-10). The clock slew
  misses are registers on those nets.
- Hold at every corner on tracker entry registers. In run signoff-10 the
  ECO had buffered five of those clock nets, which delayed their far leaves
  by up to 42 ps; the ECO no longer buffers clock nets (commit 66bca5d), and
  run signoff-11 runs that flow.
- Setup at SS on paths through ECO buffers whose routed nets exceed their
  estimate (`wire34866`, `wire34865`), and data slew on such wires and on
  the wire from a driver to a hold cell placed at a path input.
- The release bars.

Run signoff-11 (commit 66bca5d, the ECO without clock-net buffers, record
in `runs/signoff-11.rst`, whose figures `runs/signoff.csv` now holds) gave
setup -138.5 ps at SS (420 endpoints), functional hold met at every corner,
shift-mode hold -24.4 ps at FF (31 endpoints into `u_regs.write_data`), 19
data-slew pins at SS and the same clock slew (201.4 ps) and IR drop; the
table above stays on run signoff-10, on which the project's own checks and
the hand-off views were also run.

Mutation survivors (the bars are met): the write buffer's slot choice and
the ring-size constant, which cannot be reached, and the descriptor scan
order (`u_report.group_last`, the round-robin pointer over groups of
contexts), which the specification leaves free; the `mutants` check of run
signoff-10 lists them as survivors 13, 19 and 93.

## Hand-off views

`make handoff` builds every view from the final database, GDS, netlist and
SPEF of `make gds`, into `build/handoff/`, and reads each back once
(`make handoff-readback`; `make handoff-readback-fault` shows the readback
failing on a broken SDC and on a cut LEF). None is committed.

| View | File | Read back by |
|---|---|---|
| Layout | `tbr.gds` | KLayout: top cell and child cells |
| Abstract | `tbr.lef`: pins on their edges and layers, the M7 feed points as supply pins, obstructions for M1 to M7 | OpenROAD |
| Timing models | `tbr_ss.lib`, `tbr_ff.lib`, each written in a session of its own corner, without the SDC's driving cells | OpenROAD |
| Netlist and parasitics | `tbr.v`, `tbr.spef` | OpenSTA |
| Constraints | `tbr_func.sdc`, `tbr_shift.sdc`, written by OpenSTA from the constraints as applied, the port budgets' reference register named as a plain pin, so that they read without the sign-off command's helper | OpenSTA against the netlist |
| Stack | `kit/kit.py` and what it derives: `asap7_tech_m7.lef`, `asap7.lyt`, `asap7.lyp` | the readback runs `kit.py` again and compares |

In run signoff-10 every view was built and read back from the final database
of that run: the LEF with 922 signal pins on the edges and 1,288 VDD and
1,292 VSS shapes on M7, both Liberty views with 964 pins, both SDCs on
131,154 instances, the SPEF with 122,383 nets (8 drivers without annotation)
and the GDS with 1,406,467 shapes in its top cell.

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
