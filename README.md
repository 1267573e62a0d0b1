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

![Layout at global route on the frozen floorplan, run r15](runs/layout.png)

**The block is not signed off.** RTL is frozen at commit 14c4933 and the
outline is derived from the measured area (2,646 x 1,890 um). The design has
been placed on the frozen floorplan, taken through the clock tree with
timing repaired at both corners, and global routing converges (runs r14
and r15, overflow 0), but only with detours around the top of the spine
between the SRAM columns that cost about 3.4 ns of setup at global route
(runs/route.rst records runs r1 to r17). Detailed routing, the GDS and the
whole sign-off run (`make signoff`) have not been made, so every layout and
netlist check stands open in `signoff/pending`.

## Targets and Results

The specification's targets are listed below with the figure measured so far
and the run that gave it (run records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol rate | 1 symbol per 4.0 core cycles | 4.000 cycles per symbol | bench `+test=workload` |
| Tap-update loop | at most 12 cycles | 8 cycles (y at S+8, taps at S+16) | `make check-loop` |
| Bin update | one per symbol, back-to-back hits | no hit lost on back-to-back hits | bench `+test=overflow` |
| Size | about 32,000 cells (ceiling 64,000) | 59,232 cells in the synthesized netlist of the frozen RTL (56,550 logic cells at NTAPS = 12 at first synthesis); signoff size passes | CI at 361cafa, synth-12 |
| Setup, slow corner, 133 MHz | closed after routing | -0.459 ns (TNS -142.3 ns) with global route parasitics after the flow's repair (r14); -3.387 ns without it (r15); no extracted figure yet | r14, r15 |
| Setup and hold after the clock tree | closed | setup -0.132 ns on 10 endpoints slow, hold +0.051 ns slow and +0.048 ns fast, placement parasitics | r12 |
| Hold, both corners | closed after routing | no routed database yet | |
| Utilization | 54% after routing | 54.17% after the clock tree and hold repair on the frozen outline (50.8% to 51.5% at placement) | r12, `make check-utilization` |
| Static IR drop | 24 mV at 1.25 x workload power | not run yet | |
| Memory BIST | passes on the final netlist | passes on the RTL | bench `+test=mbist` |
| Scan | eight chains within one flop | 7 x 658 and 657, one lockup latch, every chain shifts a flush and a random pattern (placed netlist) | `make check-scan` in CI at 361cafa |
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
modes func and shift, slow and fast corners, on the routed database), then the
project checks on the final database: floorplan and scan rules, utilization by
the plan's definition (54% within one point) with its self-test, scan shift
through every chain of the final netlist with its self-test, the four-state
reset check and the tap-update loop latency with their self-tests. Each step
runs even when an earlier one failed; logs are in `build/release`, the
sign-off report in `build/signoff/quail_aeq`. The specification asks for a
clock-pin slew script only where the SDC limits clock-path slew; neither SDC
does, so there is none, and signoff's own clocks check judges clock-pin slew.

Other targets:

| Target | Result |
|---|---|
| `make bench` | all testbench runs on the RTL, logs in `build/bench` |
| `make synth`, `make cells` | synthesis and logic cells per unit |
| `make place` | floorplan, grid, placement and scan stitching, `build/flow/placed.odb` |
| `make cts`, `make grt` | clock tree with repair at both corners, global route |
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

Open sign-off items stand in `signoff/pending`, each with its reason. The main ones
are routing (global routing overflows over the SRAMs), GDS and the full sign-off, the size above the
estimate (see `runs/synth.rst`), the outline to be fixed at RTL freeze from
the routed area, and the unit regions of the plan, which placement does not
enforce (see `runs/place.rst`).
