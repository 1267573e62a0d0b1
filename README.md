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

![Routed layout of run rel7 after its ECO stage's first round (make signoff from a clean clone, commit a733101; variant eco1; flow/layout_image.tcl)](runs/layout.png)

**The block is not signed off.** RTL was frozen at commit 14c4933; one
change after freeze, a register stage in each readout column (commit
817a0ba), has its reason from run rel2's sign-off (Block Specification,
section 12). The outline is 2,646 x 1,890 um. The last whole sign-off is
that of run rel7's database after the first round of its ECO stage
(`make signoff` from a clean clone of a733101; the second round stalled in
routing and was stopped, so the first round's result was signed off as
variant eco1, `runs/signoff.csv`): SIGNOFF OPEN with 27 checks passed,
routing, LVS, DRC, antenna, grid and IR among them, and slack, clocks,
electrical and rebuilt open (`signoff/pending`). Apart from the views and
one port register, every open item lies on bank 10's chain stage in the
east end of channel 5 (`runs/closure.rst`, section 3.11). The planned size
is corrected to the measured one: 59,232 synthesized cells at NTAPS = 12 against the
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
| Setup, 133 MHz | closed at every corner and mode | rel7 eco1: func -2.183 ns slow (24 endpoints, bank 10's chain stage), +1.660 ns typ, +3.583 ns fast; recovery -0.123 ns slow; shift passes at every corner. rel5 after its ECO stage: func -1.374 ns slow on one endpoint | signoff, rel7 eco1 (a733101); `make signoff-timing`, rel5 ECO (bef41e3) |
| Hold | closed at every corner and mode | rel7 eco1: -0.336 ns slow, -0.395 ns typ, -0.413 ns fast (8 or 9 endpoints, bank 10's chain stage), in func and shift; rel5 after its ECO stage and e11: met at every corner (+0.050 ns fast in e11) | signoff, rel7 eco1; `make signoff-timing`, rel5 ECO and e11 |
| Setup and hold after the clock tree | closed | setup +0.007 ns slow, hold +0.048 ns slow and +0.051 ns fast, placement parasitics | rel3, rel5 |
| Utilization | 54% after routing | 54.95% of the core less the keep-out (cells 1,055,690 um2, macros 1,490,889 um2), within 0.05 points of the check's upper bound | `make check-utilization` on rel7 eco1 |
| Static IR drop | 24 mV at 1.25 x workload power (1.6% at 1.0 x) | rel7 eco1 at 1.0 x: VDD 7.18 mV (0.60%) at (2589.36, 891.57) um, VSS 6.82 mV (0.57%) at (824.13, 1402.17) um; rel5 base: VDD 6.36 mV, VSS 6.81 mV. rel2's database at 1.25 x (60.79 mW, fed at the ten pads): VDD 6.69 mV at (650.16, 1353.24) um, VSS 7.22 mV at (431.52, 1288.98) um | signoff ir, rel7 eco1 and rel5 base; `make ir-virus`, rel2's database |
| Power | workload (power virus) | rel7 eco1: 52.03 mW (signoff power); rel5 base: 51.78 mW. rel2's database: 48.63 mW on the workload's activity from the final netlist at 133 MHz, typical corner: clock 17.19, registers 12.05, logic 16.63, macros 2.77 mW (signoff: 48.65 mW) | signoff power, rel7 eco1 and rel5 base; `make activity`, rel2's database |
| DRC and LVS | clean, no waiver | rel7 eco1: the kit's deck clean (density not checked by the deck), LVS clean, no router marker, no antenna net; e11 the same. rel5 base: DRC 3 (M2.b), LVS one short at a grid via stack | signoff, rel7 eco1; signoff --only, e11; signoff, rel5 base |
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
the whole sign-off of rel7's ECO first round (variant eco1).
`runs/closure.rst` records the causes, the fixes and runs s1, rel3, e1 to
e11, rel4, rel5 and rel7.

- Timing and electrical: every setup, hold, recovery, slew and capacitance
  miss of rel7 eco1 lies on bank 10's chain stage in the east end of
  channel 5 (setup -2.183 ns, hold -0.413 ns, 48 slew and 14 capacitance
  pins), where the ECO's full reroute lengthened the nets. The ECO's second
  round, which repairs on those parasitics, stalled in routing at that
  place (192 markers), and a rip-up of the 756 nets there (f4a5018, run
  e12) left 285. The place needs room for bank 10's chain stage ahead of
  routing, or the grid's via stacks out of it.
- Clocks: lane 2's `c_r[3]` is 37 ps over the port skew limit (0.537 ns
  against 0.5; its registers sit behind the operand clock gate), and one
  clock pin of bank 10's chain stage is at 304 ps against 150 at the
  typical corner.
- Utilization is 54.95%, 0.05 points below the upper bound of the check.
- Release: `views/` holds rel2's views; no later database has reached the
  views, the activity, the 1.25 x IR run or the abstract check, so those
  stand on rel2's database. Release 1.0 needs SIGNOFF PASS under
  `signoff run --release`, which allows no open item.
- The plan's unit regions are not enforced by placement (`runs/place.rst`).
