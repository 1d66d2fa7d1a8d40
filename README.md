# Stratford-TBR

Stratford-TBR is the uplink transport-block reassembler of a 5G baseband chip.
Four LDPC decoders deliver code blocks on 64-bit AXI4-Stream ports. The block
checks each code block's CRC, merges the blocks of a transport block across
HARQ transmissions, checks the TB CRC by folding per-block residues, and writes
every PDU to its final address through a 128-bit AXI4 write master. It is a
flat block on ASAP7 with the metal stack cut at M7, at 1105.92 MHz.

<img src="runs/signoff-14.png" alt="layout of run signoff-14" width="800">

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with the tests that cover them are
in `doc/design_review.rst`, and the notes for chip integration are in
`doc/integration.rst`.

## Release 1.0

Release 1.0 is commit f934762, with the figures of run signoff-14
(flow of commit 72905bd, from which the release's flow differs only in
comments). The block is **not signed off**. The sign-off of run signoff-14
ends in `SIGNOFF OPEN`: 25 checks pass, and `slack`, `clocks` and
`electrical` are open. Setup at SS, shift-mode hold at TT and FF, data slew
and clock slew miss, each listed with its figure and cause in
`signoff/pending`. Every other check passes, IR drop, DRC and LVS among
them. `signoff run signoff/tbr.toml --release` on the same database fails
the release bars of `slack`, `clocks` and `electrical` for the same misses
(`SIGNOFF FAIL`, 26 checks pass). The hand-off views build from the final
database and read back.

## Targets and results

Each figure names its run; the runs' records are in `runs/`. Run
signoff-14 is `make gds THREADS=8` on commit 72905bd (every stage before the
ECO as in runs signoff-10 and signoff-12, from an empty build folder),
followed by `signoff run signoff/tbr.toml --record` and, in a run of its
own, `--release`. The block is flat, so its flat timing is sign-off's own
timing check.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, no negative slack | -142.55 ps, from `next_index[0]` to the tracker entries' `bit_was_set`, 387 endpoints, TNS -10.93 ns | signoff-14, 72905bd |
| Setup at TT and FF | no negative slack | +89.7 ps at TT, +170.5 ps at FF | signoff-14, 72905bd |
| Hold, functional mode | no negative slack at SS, TT and FF | +10.0 ps at SS, +11.0 ps at TT, +2.2 ps at FF | signoff-14, 72905bd |
| Hold, scan shift mode | no negative slack at SS, TT and FF | +5.2 ps at SS; -9.1 ps at TT (9 endpoints) and -21.2 ps at FF (33), `s_axil_wdata` to `u_regs.write_data` | signoff-14, 72905bd |
| Port registers | within 5% of the period (45.2 ps) of the mean | 25.7 ps at SS, 22.3 ps at TT, 20.7 ps at FF (sign-off's `clocks` check) | signoff-14, 72905bd |
| Clock tree (own targets) | insertion at most 452 ps, skew at most 90 ps | mean 460.3 ps and skew 191.3 ps at SS, 262.5 ps and 157.8 ps at FF; lite clock 442.6 ps, 10.4 ps at SS | signoff-14, `make clock-report` |
| Clock slew | 60 ps on clock pins at TT | 199.0 ps at `u_tracker.entry_data[2134]/CLK`, 26 of 19,497 pins over | signoff-14, 72905bd |
| Data slew and load | 320 ps and Liberty limits at SS, TT and FF | 17 pins over at SS (worst 369.2 ps), 9 at TT, 8 at FF; no pin over its capacitance limit | signoff-14, 72905bd |
| Static IR drop | 2.5% per rail, M7 feed points only | VDD 1.36% (9.5 mV), VSS 1.51% (10.6 mV); M7 pin shapes at the strap ends 644 north and 644 south on VDD, 646 and 646 on VSS, none elsewhere | signoff-14, 72905bd and `make check-ir` |
| DRC and LVS | no error | LVS clean (7 of 7 items); DRC clean (3 of 3 items) | signoff-14, 72905bd |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9, V9 or Pad | signoff-14, `make check-gds` |
| Egress rate | 16 bytes a cycle | 16.000 (payload 15.783) | signoff-14, `bench` check |
| Feedback latency | at most 18 cycles | 17 | signoff-14, `bench` check |
| Scan | chains of at most 400 | 64 chains of at most 305 flops; 64 of 64 shift through on the final netlist | signoff-14, `make scan-shift` |
| Outline | 4.5:1 at 48%, fixed at RTL freeze | die 520.722 x 119.070 um, 48.20% at the floorplan | CI on 72905bd, `check-floorplan` |
| SLVT share | at most 32% of cells | 0.30% (367 of 121,187 standard cells) | signoff-14, `make check-slvt` |
| Size | 100,000 cells, corrected from the first estimate of 50,000 placed instances | 96,379 cells at synthesis | signoff-14, `size` check |
| Power | (reported) | 90.8 mW at TT on the workload test, 43.4 mW of it in the macros (an estimate: typical-only macro views) | signoff-14, `power` check |
| Sign-off functions | lock, design, bench, coverage, mutants, equivalence, gate simulation | all pass | signoff-14 |

## Status

The RTL is frozen. Its outline is fixed at a die of 520.722 x 119.070 um
(core 516.402 x 114.750 um, 4.5:1, 48.08% starting utilization at freeze).
The floorplan takes it from the settings, and `scripts/check_floorplan.py`
fails on any other. Later RTL changes need a reason from a report, a review
or a failing test.

Closed:

- IR drop per rail with the M7 feed points only (runs signoff-10 and
  signoff-14).
- Functional hold at every corner (runs signoff-11 and signoff-14): the ECO
  places delay cells on an input of each endpoint's hold path that has the
  setup room at SS, in two sessions, and leaves clock nets unbuffered.
- DRC, LVS, equivalence, the RTL check, gate simulation, crossings and the
  project's own checks (scan shift, four-state reset, layers, feed points,
  SLVT share).

Open, with figures and causes in `signoff/pending`:

- Setup at SS. The worst paths run from the combiner's stage-two index
  (`next_index`) through seven levels of fanout buffers to the bitmap
  multiplexers of all sixteen tracker entries (run signoff-14). The fix
  belongs in the RTL, a copy of the index register beside each group of
  entries, and is not made.
- Register skew, mean insertion and clock slew. The tracker entries' gated
  trees cross the context store's macros on wires that route at up to twice
  their estimate (run signoff-10). Copying each clock gate into the regions
  of its registers gave 157.3 ps of skew at SS on the final database, where
  run signoff-14 has 191.3 ps, but raised the mean insertion to 476.9 ps and
  spread the port registers to +43.7 ps, and was not taken (run
  signoff-13). The clock slew misses are registers hung directly on a
  second-level net of entry 8's gated tree.
- Shift-mode hold from `s_axil_wdata` into `u_regs.write_data` at TT and
  FF, which the ECO's shift step reads above its margin (runs signoff-11 and
  signoff-14); the cause of the difference is not found.
- Data slew on 17 pins at SS: leaf inputs of entry 6's gated tree, hold
  cells whose routed input wires exceed twice their estimate, and hold
  buffers of the tree's repair (run signoff-14).
- The release bars, which fail on the same misses.

Mutation survivors (the bars are met): the write buffer's slot choice and
the ring-size constant, which cannot be reached, and the descriptor scan
order (`u_report.group_last`, the round-robin pointer over groups of
contexts), which the specification leaves free; the `mutants` check of run
signoff-14 lists them as survivors 13, 19 and 93.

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

In run signoff-14 every view was built and read back from the final database
of that run: the LEF with 922 signal pins on the edges and 1,288 VDD and
1,292 VSS shapes on M7, both Liberty views with 964 pins, both SDCs on
131,879 instances, the SPEF with 123,108 nets (8 drivers without annotation)
and the GDS with 1,409,451 shapes in its top cell.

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
