# QUAIL-AEQ

QUAIL-AEQ is the adaptive equalizer and constellation rasterizer of a cable
and microwave test receiver, on IHP SG13G2 at 133 MHz. It equalizes T/2-spaced
complex samples with a 12-tap fractionally spaced FFE on three complex MAC
lanes, adapts on CMA until the carrier loop locks and then on decision-directed
LMS, recovers the carrier, slices square QAM of 4 to 1024 points and sends one
symbol every four core cycles to the FEC decoder. Every symbol also updates a
bin of a 64 x 64 constellation histogram in sixteen 256 x 64 SRAMs. A register
port on its own 50 MHz clock configures the block, reads the taps and bins and
runs memory BIST. The block is one flat level, `quail_aeq`.

![Routed layout of run rel2 (make signoff from a clean checkout)](runs/layout.png)

**The block is not signed off.** RTL is frozen at commit 14c4933 and the
outline is derived from the measured area (2,646 x 1,890 um). `make signoff`
from a clean checkout (run rel2, commit b809748) built the routed database
and the merged GDS in 71 minutes and ran the whole sign-off and the project
checks on it. LVS, antennas, the power grid, IR drop, power, equivalence,
gate-level simulation, crossings, constraints and scan pass; setup misses by
2.53 ns on the readout chains, hold by 0.106 ns on SRAM inputs, 19 pins break
slew and 18 capacitance limits, 31 clock pins break the clock-slew limit at
the typical corner, the router left 42 Metal2 spacing errors and the kit's
deck finds 570 violations. Each stands in `signoff/pending` with its figure;
`runs/route.rst` records runs r1 to r22 and rel1 and rel2.

## Targets and Results

The specification's targets are listed below with the figure measured so far
and the run that gave it (run records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol rate | 1 symbol per 4.0 core cycles | 4.000 cycles per symbol | bench `+test=workload` |
| Tap-update loop | at most 12 cycles | 8 cycles (y at S+8, taps at S+16) | `make check-loop`, rel2 |
| Bin update | one per symbol, back-to-back hits | no hit lost on back-to-back hits | bench `+test=overflow` |
| Size | about 32,000 cells (ceiling 64,000) | 59,232 cells in the synthesized netlist of the frozen RTL (56,083 logic cells); 71,959 placed cells in the final database; signoff size passes | signoff size, rel2 |
| Setup, 133 MHz | closed at every corner and mode | func: -2.532 ns slow (210 endpoints, TNS -101.7 ns, readout chain), +1.607 ns typ, +3.502 ns fast; shift: +17.383 ns slow | signoff, rel2 |
| Hold | closed at every corner and mode | -0.106 ns slow, -0.095 ns typ, -0.086 ns fast in func and shift (33 to 49 endpoints, SRAM A_DIN) | signoff, rel2 |
| Setup and hold after the clock tree | closed | setup -0.132 ns on 10 endpoints slow, hold +0.051 ns slow and +0.048 ns fast, placement parasitics | r12, rel2 (same figures) |
| Utilization | 54% after routing | 54.34% of the core less the keep-out (cells 1,027,331 um2, macros 1,490,889 um2) | `make check-utilization`, rel2 |
| Static IR drop | 24 mV at 1.25 x workload power (1.6%) | VSS 5.86 mV (0.488%), VDD 5.42 mV (0.452%) at the workload's 48.65 mW; 7.3 and 6.8 mV if scaled linearly to 1.25 x (not run) | signoff ir, rel2 |
| Power | workload (power virus) | 48.65 mW on `+test=workload` at 133 MHz, typical corner (clock 17.2 mW, macros 2.8 mW) | signoff power, rel2 |
| DRC and LVS | clean, no waiver | LVS clean (240,476 instances, 72,873 nets, 164 ports; the SRAMs are black boxes); DRC 570 (46 M2.b, 524 NW.b1); router 42 | signoff, rel2 |
| Memory BIST | passes on the final netlist | passes on the synthesized and the final netlist from three random starts and all ones | signoff gatesim, rel2 |
| Scan | eight chains within one flop | 7 x 658 and 657, one lockup latch, every chain shifts a flush and a random pattern on the final netlist | `make check-scan-final`, rel2 |
| Reset | no control output unknown after reset | every output known and zero after reset from an all-X start | `make check-xreset` |
| Line coverage | at least 90% | 100% | signoff coverage at 14c4933 (RTL freeze) |
| Branch coverage | at least 90% | 99.5% | signoff coverage at 14c4933 (RTL freeze) |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90%; the four survivors are unreachable (doc/verification.rst) | signoff mutants at 14c4933 (RTL freeze) |

## Using the Repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator and the `signoff` command, which is
the project's sign-off. The test command is:

    make ci

It runs, on the RTL, the sign-off groups lock, design, bench, coverage and
mutants, then synthesis, floorplan and placement (`make ci-flow`) with the
constraint, macro and supply checks, the floorplan and scan rules check and
its self-test, `signoff run --early` on the placed database, the scan shift
simulation of every chain, the four-state reset check and the tap-update loop
latency, with the self-tests of the last two. It takes about 20 minutes.

The release command rebuilds the block from the committed files and signs
it off:

    make signoff

It runs synthesis, floorplan, placement, clock tree, global and detailed
routing, fill and the merged GDS (`build/flow/results/ihp-sg13g2/quail_aeq/base`),
then the whole sign-off (`signoff run signoff/quail_aeq.toml`: every group,
modes func and shift, slow, typical and fast corners, on the routed database), then the
project checks on the final database: floorplan and scan rules, utilization by
the plan's definition (54% within one point) with its self-test, scan shift
through every chain of the final netlist with its self-test, the four-state
reset check and the tap-update loop latency with their self-tests. Each step
runs even when an earlier one failed; logs are in `build/release`, the
sign-off report in `build/signoff/quail_aeq`. Run rel2 took 113 minutes from a
clean checkout (71 to the GDS, 37 for the sign-off, 5 for the project
checks). A run folder of the record is judged again with
`signoff run signoff/quail_aeq.toml -D work=build/rN`. The specification asks for a
clock-pin slew script only where the SDC limits clock-path slew; neither SDC
does, so there is none, and signoff's own clocks check judges clock-pin slew.

Other targets:

| Target | Result |
|---|---|
| `make bench` | all testbench runs on the RTL, logs in `build/bench` |
| `make synth`, `make cells` | synthesis and logic cells per unit |
| `make place` | floorplan, grid, placement and scan stitching, `build/flow/placed.odb` |
| `make cts`, `make grt` | clock tree with repair at both corners, global route |
| `make eco` | timing repair on the routed database (resizing, pin swaps, hold buffers), the changed nets routed again, final report and GDS as flow variant `eco`; not yet part of `make signoff` |
| `make timing` | worst paths of the placed database |
| `make check-floorplan` | floorplan, pin, grid and scan rules on the placed database |
| `make check-utilization` | utilization of the final database by the plan's definition |
| `make check-scan`, `check-xreset`, `check-loop` | scan shift, four-state reset and loop latency checks, each with a `-selftest` target that must see it fail on a broken copy |

## Documents

- `doc/specification.rst`: the block specification, with the number formats,
  the loop schedule, the histogram, BIST, resets, clocks, floorplan and grid.
- `doc/interface.rst`: ports, register map and the outcome of every pair of
  requests that can meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the testbench runs, coverage and mutants.
- `runs/`: the run table and the records of the runs that decided something.

## Open Items

Open sign-off items stand in `signoff/pending`, each with its figure from
run rel2. By class:

- Timing: the readout chains (setup -2.53 ns; each column's bank select
  fans out to 64 gates through four buffers and the chain crosses eight
  banks), SRAM A_DIN hold (-0.106 ns), slew and capacitance on the chain
  hops and the DOUT registers' long Q nets, and clock-pin slew at the
  typical corner on gated branches. `make eco` (repair on the routed
  database) took rel2's database to setup -0.509 ns (201 endpoints) with
  every hold item met in a whole sign-off of its result (run r22), but that
  round left 11 antenna violations on rerouted chain nets: the stage still
  needs the flow's antenna repair after its routing, and it is not yet part
  of `make signoff`.
- Routing and DRC: 42 Metal2 spacing errors (46 M2.b in the deck) beside the
  Metal2 pads of the ground straps' via stacks, and 524 NW.b1 where rows
  start 0.5 um from the top banks' edges.
- The record: `runs/signoff.csv` was written from rel2's database by a
  second sign-off run with the rewritten pending list (rel2's own run read
  the old list, whose rows for then-unbuilt checks failed as stale).
- Size above the estimate (`runs/synth.rst`), and the plan's unit regions,
  which placement does not enforce (`runs/place.rst`).
