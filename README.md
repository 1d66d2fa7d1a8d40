# Stratford-TBR

Stratford-TBR is the uplink transport-block reassembler of a 5G baseband chip.
Four LDPC decoders deliver code blocks on 64-bit AXI4-Stream ports. The block
checks each code block's CRC, merges the blocks of a transport block across
HARQ transmissions, checks the TB CRC by folding per-block residues, and writes
every PDU to its final address through a 128-bit AXI4 write master. It is a
flat block on ASAP7 with the metal stack cut at M7, at 1105.92 MHz.

<img src="runs/signoff-17.png" alt="layout of run signoff-17" width="800">

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with the tests that cover them are
in `doc/design_review.rst`, and the notes for chip integration are in
`doc/integration.rst`.

## Release 1.0

Release 1.0 is commit f934762, with the figures of run signoff-14. The
latest run, signoff-17, is on the flow of commit e840875 (merged into the
main line as d4e3be8) and supersedes those figures. Run signoff-18 tried
register copies in the tracker and is worse at setup, so its RTL change was
reverted and run signoff-17 remains the best result. The block is **not
signed off**. The sign-off of run signoff-17 ends in `SIGNOFF OPEN`: 25
checks pass, and `slack`, `clocks` and `electrical` are open. Setup at SS
misses by 33.6 ps on 5 endpoints, nine clock leaf inputs of one gated tree
are over the slew limit, and clock slew at TT misses, each listed with its
figure and cause in `signoff/pending`. Hold passes in both modes at every
corner, and every other check passes, IR drop, DRC and LVS among them.
`signoff run signoff/tbr.toml --release` on the same database fails the
release bars of `slack`, `clocks` and `electrical` for the same misses
(`SIGNOFF FAIL`, 26 checks pass). The hand-off views build from the final
database and read back.

## Targets and results

Each figure names its run; the runs' records are in `runs/`. Run
signoff-17 is `make gds THREADS=8` on commit e840875 (every stage before the
ECO as in runs signoff-10 and signoff-14), followed by `signoff run
signoff/tbr.toml --record` and, in a run of its own, `--release`. The block
is flat, so its flat timing is sign-off's own timing check.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, no negative slack | -33.57 ps, from the tracker's `bit_was_set` and `tracker_read_valid` to tracker entries' data registers, 5 endpoints, TNS -0.07 ns | signoff-17, e840875 |
| Setup at TT and FF | no negative slack | +129.6 ps at TT, +179.8 ps at FF | signoff-17, e840875 |
| Hold, functional mode | no negative slack at SS, TT and FF | +12.3 ps at SS, +13.9 ps at TT, +0.95 ps at FF | signoff-17, e840875 |
| Hold, scan shift mode | no negative slack at SS, TT and FF | +12.3 ps at SS, +13.9 ps at TT, +0.95 ps at FF | signoff-17, e840875 |
| Port registers | within 5% of the period (45.2 ps) of the mean | 25.6 ps at SS, 22.2 ps at TT, 20.6 ps at FF (sign-off's `clocks` check) | signoff-17, e840875 |
| Clock tree (own targets) | insertion at most 452 ps, skew at most 90 ps | mean 459.7 ps and skew 194.0 ps at SS, 262.2 ps and 159.6 ps at FF; lite clock 442.5 ps, 10.3 ps at SS | signoff-17, `make clock-report` |
| Clock slew | 60 ps on clock pins at TT | 203.6 ps at `u_tracker.entry_data[2134]/CLK`, 26 of 19,497 pins over | signoff-17, e840875 |
| Data slew and load | 320 ps and Liberty limits at SS, TT and FF | 9 pins over at SS (worst 342.8 ps), 3 at TT, 2 at FF, all clock leaf buffer inputs of tracker entry 6's gated tree; no pin over its capacitance limit | signoff-17, e840875 |
| Static IR drop | 2.5% per rail, M7 feed points only | VDD 1.36% (9.5 mV), VSS 1.51% (10.5 mV); M7 pin shapes at the strap ends 644 north and 644 south on VDD, 646 and 646 on VSS, none elsewhere | signoff-17, e840875 and `make check-ir` |
| DRC and LVS | no error | LVS clean (7 of 7 items); DRC clean (3 of 3 items) | signoff-17, e840875 |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9, V9 or Pad | signoff-17, `make check-gds` |
| Egress rate | 16 bytes a cycle | 16.000 (payload 15.783) | signoff-17, `bench` check |
| Feedback latency | at most 18 cycles without contention, from the edge that takes the last beat to the first edge at which `fb_valid` is high | 17 as the bench counts, to the edge that raises `fb_valid`, which is 18 by the required count | signoff-17, `bench` check |
| Scan | chains of at most 400 | 64 chains of at most 305 flops; 64 of 64 shift through on the final netlist | signoff-17, `make scan-shift` |
| Outline | 4.5:1 at 48%, fixed at RTL freeze | die 520.722 x 119.070 um, 48.20% at the floorplan | CI on d4e3be8, `check-floorplan` |
| SLVT share | at most 32% of cells | 1.42% (1,724 of 121,266 standard cells) | signoff-17, `make check-slvt` |
| Size | 100,000 cells, corrected from the first estimate of 50,000 placed instances | 96,379 cells at synthesis | signoff-17, `size` check |
| Power | (reported) | 90.8 mW at TT on the workload test, 43.4 mW of it in the macros and 1.7 mW leakage (an estimate: typical-only macro views) | signoff-17, `power` check |
| Sign-off functions | lock, design, bench, coverage, mutants, equivalence, gate simulation | all pass | signoff-17 |

## Status

The RTL is frozen. Its outline is fixed at a die of 520.722 x 119.070 um
(core 516.402 x 114.750 um, 4.5:1, 48.08% starting utilization at freeze).
The floorplan takes it from the settings, and `scripts/check_floorplan.py`
fails on any other. Later RTL changes need a reason from a report, a review
or a failing test.

Closed:

- IR drop per rail with the M7 feed points only (runs signoff-10 and
  signoff-17).
- Hold in both modes at every corner (run signoff-17). The ECO places delay
  cells on an input of each endpoint's hold path that has the setup room at
  SS, in two sessions, and leaves clock nets unbuffered. Its shift step now
  reads clock gate views without the kit's enable condition on the clock
  arc, which had left every gated register untimed in shift mode (run
  signoff-15).
- DRC, LVS, equivalence, the RTL check, gate simulation, crossings and the
  project's own checks (scan shift, four-state reset, layers, feed points,
  SLVT share).

Open, with figures and causes in `signoff/pending`:

- Setup at SS, by 33.6 ps on 5 endpoints (run signoff-17, against
  -142.6 ps on 387 in run signoff-14). The ECO's threshold stage gives the
  cells of short paths their SLVT twins on the routed database, which needs
  no new routing. What is left runs from the entries' `bit_was_set` and from
  `tracker_read_valid` to the entries' data registers, through fanout
  buffers whose wires cross the context store. Register copies of both
  selects, one for each group of 32 data bits, met those paths in run
  signoff-18. Its ECO then put hold cells at the context store's write-data
  pins on wires that route around the macro, and setup at SS fell to
  -296.5 ps there, so the copies were reverted (see the run's record).
- Register skew, mean insertion and clock slew. The tracker entries' gated
  trees cross the context store's macros on wires that route at up to twice
  their estimate (run signoff-10). Copying each clock gate into the regions
  of its registers gave 157.3 ps of skew at SS on the final database, where
  run signoff-14 has 191.3 ps, but raised the mean insertion to 476.9 ps and
  spread the port registers to +43.7 ps, and was not taken (run
  signoff-13). The clock slew misses are registers hung directly on a
  second-level net of entry 8's gated tree. Clock buffers at the centres of
  the slow clock loads, put in on the routed database ahead of the ECO's
  repair, met the clock slew and the clock leaf slew but made the gated
  trees later, and hold missed at FF by 42.1 ps with setup at -68.0 ps
  (runs eco-6 and eco-7, read with OpenROAD on the final SPEF, without
  sign-off), so that step was taken out.
- Slew on nine clock leaf inputs of one second-level net of entry 6's gated
  tree at SS (three at TT, two at FF), which the ECO leaves alone as a clock
  net (run signoff-17).
- The release bars, which fail on the same misses.

Mutation survivors (the bars are met): the write buffer's slot choice and
the ring-size constant, which cannot be reached, and the descriptor scan
order (`u_report.group_last`, the round-robin pointer over groups of
contexts), which the specification leaves free; the `mutants` check of run
signoff-17 lists them as survivors 13, 19 and 93.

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

In run signoff-17 every view was built and read back from the final database
of that run: the LEF with 922 signal pins on the edges and 1,288 VDD and
1,292 VSS shapes on M7, both Liberty views with 964 pins, both SDCs on
131,958 instances, the SPEF with 123,187 nets (8 drivers without annotation)
and the GDS with 1,409,952 shapes and 155 child cells in its top cell.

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
twelve testbench runs with Verilator), `make gds` (the flow to GDS, the ECO stage included),
`make handoff` (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC
and the stack derivation, each read back by `make handoff-readback`) and `make signoff`, which rebuilds the layout,
runs `signoff run signoff/tbr.toml` and then the project's own checks with
their fault cases: the scan shift simulation, the four-state reset check on
RTL and netlist, the GDS layer check, the supply feed points, the SLVT share
and the clock report. A check listed in `signoff/pending` is open when it
ran to its end and printed its `MISS` line; a crash or a missing input
fails. The target fails when the sign-off or any of those checks fails.
