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

![Routed layout of run rel5 before its ECO stage (make signoff from a clean clone, commit f79d858; flow/layout_image.tcl)](runs/layout.png)

**The block is not signed off.** RTL was frozen at commit 14c4933; one
change after freeze, a register stage in each readout column (commit
817a0ba), has its reason from run rel2's sign-off (Block Specification,
section 12). The outline is 2,646 x 1,890 um. The last whole sign-off is
that of run rel5's base database, before its ECO stage (`make signoff` from
a clean clone of f79d858, `runs/signoff.csv`): SIGNOFF FAIL with 24 checks
passed, LVS failed on one short, and routing, drc, slack, clocks, electrical
and rebuilt open (`signoff/pending`). The planned size is corrected to the
measured one: 59,232 synthesized cells at NTAPS = 12 against the
requirements' first estimate of about 32,000 (1.85 times), and the design is
neither padded nor cut to meet the estimate.

## Targets and Results

The specification's targets are listed below with the figure measured so far
and the run that gave it (run records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol rate | 1 symbol per 4.0 core cycles | 4.000 cycles per symbol | bench `+test=workload` |
| Tap-update loop | at most 12 cycles | 8 cycles (y at S+8, taps at S+16) | `make check-loop`, rel2 |
| Bin update | one per symbol, back-to-back hits | no hit lost on back-to-back hits | bench `+test=overflow` |
| Size | about 32,000 cells (ceiling 64,000); planned size corrected to the measured 59,232 | 59,361 cells in the synthesized netlist with the readout stage (59,232 at RTL freeze); signoff size passes | signoff size, CI at 1cce3e5 |
| Setup, 133 MHz | closed at every corner and mode | rel5 base database: func -2.129 ns slow (80 endpoints, BIST fail gather), +1.773 ns typ, +3.406 ns fast; shift passes at every corner. After rel5's ECO stage: func -1.374 ns slow on one endpoint (the same gather), +2.178 typ, +3.415 fast; shift +17.178 ns slow | signoff, rel5 base (f79d858); `make signoff-timing`, rel5 ECO (bef41e3) |
| Hold | closed at every corner and mode | rel5 base database: -0.031 ns slow, -0.070 ns typ, -0.146 ns fast (2 to 25 endpoints); after rel5's ECO stage: +0.103 / +0.074 / +0.036 ns in func and shift | signoff, rel5 base; `make signoff-timing`, rel5 ECO |
| Setup and hold after the clock tree | closed | setup +0.007 ns slow, hold +0.048 ns slow and +0.051 ns fast, placement parasitics | rel3, rel5 |
| Utilization | 54% after routing | 54.34% of the core less the keep-out (cells 1,027,331 um2, macros 1,490,889 um2) | `make check-utilization`, rel2 |
| Static IR drop | 24 mV at 1.25 x workload power (1.6% at 1.0 x) | rel5 base database, sparse via lines, at 1.0 x: VDD 6.36 mV (0.53%), VSS 6.81 mV (0.57%). rel2's database at 1.25 x (60.79 mW, fed at the ten pads): VDD 6.69 mV at (650.16, 1353.24) um, VSS 7.22 mV at (431.52, 1288.98) um | signoff ir, rel5 base; `make ir-virus`, rel2's database |
| Power | workload (power virus) | rel5 base database: 51.78 mW (signoff power). rel2's database: 48.63 mW on the workload's activity from the final netlist at 133 MHz, typical corner: clock 17.19, registers 12.05, logic 16.63, macros 2.77 mW (signoff: 48.65 mW) | signoff power, rel5 base; `make activity`, rel2's database |
| DRC and LVS | clean, no waiver | rel5 base database: DRC 3 (M2.b), no NW.b1; LVS one short (VSS with two signal nets at grid via stacks); router 5 places. rel2: DRC 570 (46 M2.b, 524 NW.b1), LVS clean | signoff, rel5 base; signoff, rel2 |
| Memory BIST | passes on the final netlist, and is seen to fail | fault-free signature 0xC401 on the RTL and the final netlist; with A_DOUT[37] of bank 5 stuck at 0 or A_DOUT[2] stuck at 1, BIST_FAIL reads exactly 0x0020 on both; a planted stuck bit fails the sign-off's bench | `make bench`, `make bench-netlist` (rel2's netlist), signoff faults |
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
mutants, every testbench run (`make bench`, with the planted SRAM fault of
`+test=bist_fault`) and the sign-off's faults check, then synthesis,
floorplan and placement (`make ci-flow`) with the constraint, macro and
supply checks, the floorplan and scan rules check and its self-test,
`signoff run --early` on the placed database, the scan shift simulation of
every chain, the four-state reset check and the tap-update loop latency, with
the self-tests of the last two. It takes about 20 minutes.

The release command rebuilds the block from the committed files and signs
it off:

    make signoff

It runs synthesis, floorplan, placement, clock tree, global and detailed
routing, fill and the merged GDS (flow variant `base`), then the ECO stage
(`make eco`, in two rounds: extraction as the sign-off extracts, slew,
capacitance, setup and hold repair on the routed database, then the whole
block routed again from a new global route in the first round and only the
changed nets in the second, antenna repair, final report and GDS as flow
variant `eco`). On the ECO
stage's result it then runs the power-virus activity and the IR drop at 1.25
times its power (`make activity`, `make ir-virus` with its self-test), the
hand-off views (`make views`), the whole sign-off (`signoff run
signoff/quail_aeq.toml`: every group, modes func and shift, slow, typical
and fast corners), the flow's own timing of each mode and corner (`make
signoff-timing`), memory BIST with and without the planted fault on the
final netlist (`make bench-netlist`), the abstract check with its self-test,
and the floorplan, utilization, scan, reset and loop checks with their
self-tests. Each step runs even when an earlier one failed; logs are in
`build/release`, the sign-off report in `build/signoff/quail_aeq`. A run
folder of the record is judged again with `signoff run
signoff/quail_aeq.toml -D work=build/rN` (`-D variant=base` for the flow
before the ECO stage).

Other targets:

| Target | Result |
|---|---|
| `make bench` | all testbench runs on the RTL, logs in `build/bench` |
| `make synth`, `make cells` | synthesis and logic cells per unit |
| `make place` | floorplan, grid, placement and scan stitching, `build/flow/placed.odb` |
| `make cts`, `make grt`, `make route`, `make finish` | clock tree with repair at both corners, global route, detailed route, GDS |
| `make eco` | the ECO stage on the routed database, as flow variant `eco` |
| `make signoff-timing` | setup and hold of each mode and corner, one session each, with the sign-off's parasitics |
| `make activity`, `make ir-virus` | workload SAIF on the final netlist, power by group, static IR drop at 1.25 x fed at the ten pads (fails over 24 mV) |
| `make views`, `make check-abstract` | hand-off views in `build/views`, and the check of the LEF abstract against the chip's keep-out and feed pads |
| `make bench-netlist` | memory BIST and the planted SRAM fault on the final netlist |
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
- `doc/integration.rst`: placing the block in the chip, its pins, supply,
  clocks, test and hand-off files.
- `runs/`: the run table and the records of the runs that decided something.

## Open Items

Open sign-off items stand in `signoff/pending`, each with its figure from
the whole sign-off of rel5's base database. `runs/closure.rst` records the
causes, the fixes and runs s1, rel3, e1 to e9, rel4 and rel5.

- Timing: rel5's base database misses setup by 2.129 ns (func, slow) and
  hold by up to 0.146 ns (fast), on weak gates driving long nets (the BIST
  fail gather, the reset fanout, one gate per bank in banks 8, 9 and 12).
  After the ECO stage one endpoint misses by 1.374 ns (the BIST fail
  gather) and every hold check is met; the stage's own check failed on one
  new router marker at the east end of channel 5, so rel5 has no GDS of
  the ECO variant and no whole sign-off of it.
- LVS and DRC: two shorts and three M2.b at five places where an
  `sg13g2_a21o_1` pin lies under a ground via stack of the grid (the same
  places since s1); the flow has no keep-out for them yet. NW.b1 is clean.
- Electrical: 45 slew and 9 capacitance pins on rel5's base database; one
  port register 8 ps over the port skew limit.
- Release: `views/` holds rel2's views; rel5 did not reach its views,
  activity, 1.25 x IR run or abstract check, so those stand on rel2's
  database.
- The plan's unit regions are not enforced by placement (`runs/place.rst`).
