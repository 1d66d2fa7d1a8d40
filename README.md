# Stratford-TBR

Stratford-TBR is the uplink transport-block reassembler of a 5G baseband chip.
Four LDPC decoders deliver code blocks on 64-bit AXI4-Stream ports. The block
checks each code block's CRC, merges the blocks of a transport block across
HARQ transmissions, checks the TB CRC by folding per-block residues, and writes
every PDU to its final address through a 128-bit AXI4 write master. It is a
flat block on ASAP7 with the metal stack cut at M7, at 1105.92 MHz.

<img src="runs/layout.png" alt="layout of run signoff-7" width="800">

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.

## Release 1.0

Release 1.0 of the block is the commit that adds this section. Its figures
come from run signoff-7 (record in `runs/signoff-7.rst`), made with the flow
of commit f37feda, whose flow files differ from the release only in a
comment. The block is **not signed off**: its sign-off was not run to a verdict before the stop, and setup, hold at TT and FF, data slew and IR drop miss. The open items
stand in `signoff/pending` with their figures and causes, and
`signoff run signoff/tbr.toml --release` has not been run, since every
pending row is an open item that its bars fail.

## Targets and results

Each figure names its run; the runs' records are in `runs/`. Run signoff-7
is `make signoff THREADS=12` on commit f37feda in a clean clone whose build
folder held the stages up to detailed routing of run signoff-4 (commit
dc2551d, the same inputs), so that its ECO stage, final stage, GDS and
sign-off ran afresh. The block is flat, so its flat timing is sign-off's own
timing check.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 904.22 ps, no negative slack | -359.9 ps (sign-off), from `tracker_read_valid` to the tracker entries, TNS -176.9 ns (flow's final report) | signoff-7, f37feda |
| Setup at TT and FF | no negative slack | +3.6 ps at TT, +137.6 ps at FF (sign-off) | signoff-7, f37feda |
| Hold at SS, TT and FF | no negative slack | +12.6 ps at SS; -2.3 ps at TT (1 endpoint) and -27.6 ps at FF (5 endpoints), led by `u_tracker.g_entry[6].u_entry.bit_was_set` (sign-off) | signoff-7, f37feda |
| Port registers | within 5% of the period (45.2 ps) of the mean | -27.1 to +33.4 ps at SS, -22.7 to +24.0 ps at FF | signoff-7, `make clock-report` |
| Clock tree (own targets) | insertion at most 452 ps, skew at most 90 ps | mean 474.7 ps and skew 186.8 ps at SS, 271.7 ps and 152.1 ps at FF; lite clock 439.9 ps, 10.8 ps at SS | signoff-7, `make clock-report` |
| Clock slew, data slew, load | 60 ps on clock pins at TT; 320 ps and Liberty limits at SS | data slew over the limit at SS, worst 894.6 ps at `place23044/A`, and 6 pins over their capacitance limit, in sign-off's SS report; the `electrical` and `clocks` checks had not ended at the stop | signoff-7 |
| Static IR drop | 2.5% per rail, M7 feed points only | VDD 2.53% (17.7 mV), VSS 3.00% (21.0 mV), worst beside the register files at the west end; 322 and 324 feed points on each edge | signoff-7, `make check-ir` |
| DRC and LVS | no error | LVS clean (7 of 7 items); DRC clean (3 of 3 items) | signoff-7, f37feda |
| Layers | M1 to M7 only | no shape on V7, M8, V8, M9, V9 or Pad | signoff-7, `make check-gds` |
| Egress rate | 16 bytes a cycle | 16.000 (payload 15.783) | bench `workload`, as last recorded; the `bench` check, which runs it, passes in signoff-7 |
| Feedback latency | at most 18 cycles | 17 | bench `latency`, as last recorded; the `bench` check passes in signoff-7 |
| Scan | chains of at most 400 | 64 chains of at most 305 flops; 64 of 64 shift through on the final netlist | signoff-7, `make scan-shift` |
| Outline | 4.5:1 at 48%, fixed at RTL freeze | die 520.722 x 119.070 um, 48.20% at the floorplan | CI on 80e0db3, `check-floorplan` |
| SLVT share | at most 32% of cells | 0.33% (401 of 120,524 standard cells) | signoff-7, `make check-slvt` |
| Size | 100,000 cells, corrected from the first estimate of 50,000 placed instances | 96,379 cells at synthesis, 120,524 standard cells after routing (13,387 of them hold buffers) | signoff-4 (synthesis), signoff-7 |
| Sign-off functions | lock, design, bench, coverage, mutants, equivalence, gate simulation | all pass; `lock` was not applicable in the run's clone, and `signoff lock` passes in the project's folder | signoff-7 |

## Status

The RTL is frozen. Its outline is fixed at a die of 520.722 x 119.070 um
(core 516.402 x 114.750 um, 4.5:1, 48.08% starting utilization at freeze).
The floorplan takes it from the settings, and `scripts/check_floorplan.py`
fails on any other. Later RTL changes need a reason from a report, a review
or a failing test.

Closed since run signoff-4:

- The ECO stage is in the chain that `make signoff` runs, and its routing
  converges: each ECO session routes its changed nets globally in increments,
  every other net keeps its guides, and the design is then routed in full
  from them, to no violation (runs eco-2, signoff-5, signoff-7).
- Ports behind a hold buffer count as buffered; the 464 "bare" ports of run
  signoff-4 were all of this kind.
- The ECO and final stages read the SDC after the parasitics, so the port
  budgets count from the register nearest the mean on routed wires (65 ps
  off before, run signoff-6).

Since release 1.0 the flow has changed as follows, and the table above
still gives run signoff-7's figures:

- The ECO stage repairs ties, slew and setup in one session with SS and FF
  loaded, with nets that it changes estimated from placement instead of read
  as ideal (the cause of signoff-7's setup miss), and the lite clock's paths
  left out of that session, since two loaded corners read its SS latency
  195 ps short (run eco-3).
- Core hold is mended by delay cells placed at each endpoint's pin, chosen
  by their delay at FF against the endpoint's setup room at SS, in two
  sessions. OpenROAD's hold repair had put HB4 cells at the drivers of long
  nets, and setup after routing fell to -542.6 ps (runs eco-4, signoff-8).
  With one such session, run signoff-9's ECO database read setup +11.8 ps at
  SS and hold -34.9 ps (TNS -1.43 ns) at FF before its routing, which had not
  ended at the stop.
- Each constant load gets a tie cell of its own. The data-slew misses of runs
  signoff-4 and signoff-7 were the loads of one TIELO cell shared over 270 um
  (run eco-4).
- The grid has M7 straps every 1.6 um per rail and M5 straps every 2.7 um.
  On signoff-7's placement and instance power, OpenROAD's drop analysis gave
  1.55% on VSS, against 3.00% with the first grid (run ir-1).

Open, with figures in `signoff/pending`:

- Setup, hold, data slew and IR drop, each with a change above that
  sign-off has not yet judged.
- Hold at FF on tracker entry registers whose setup room at SS is about
  what their hold needs (-23.9 ps, TNS -0.24 ns, in a fresh reading of run
  signoff-9's ECO database after two endpoint sessions).
- Data slew of about 422 ps on the loads of one net with 34.3 fF of routed
  wire (run signoff-9), which the ECO's slew repair does not act on.
- The register skew of the clock report, led by the tracker entries' gated
  branches, which routing makes late.
- The run record (`runs/signoff.csv` has not been written) and the release
  bars.

Mutation survivors (the bars are met): the write buffer's slot choice and
the ring-size constant, which cannot be reached, and the descriptor scan
order, which the specification leaves free.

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

In run signoff-7 every view was built and read back from the final database
of that run: the LEF with 922 signal pins on the edges and 644 VDD and 648
VSS shapes on M7, both Liberty views with 964 pins, both SDCs on 131,216
instances, the SPEF with 122,445 nets (8 drivers without annotation) and the
GDS with 1,356,271 shapes in its top cell.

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
