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

![Routed layout of run n4's final database (flow/layout_image.tcl)](runs/layout.png)

**The current layout is run n4's, and release run rel19 signs it off:
SIGNOFF PASS.** It is release 1.2's RTL with two mends, no reg_ack during a
core reset and a tap step 16 times finer with 24-bit taps (Block
Specification, sections 4.7 and 7.1), laid out by the whole flow from rtl/
(variants base and eco). The ECO stage runs four repair rounds, a clock
round that buffers each register clock pin over 120 ps at the typical
corner, and a hold round. Run rel19, `make signoff SIGNOFF_RUN_FLAGS=--release`
from a clean clone of commit f58dd71 on twelve threads, ended in SIGNOFF PASS
under the release bars: 32 checks passed, the record (19 of 19) among them, frozen and levels not applicable, and the flow and all
25 steps of `make signoff` after it passed (4 h 16 min in all). Its
figures match n4's record (`runs/signoff.csv`), and its layout picture
equals n4's pixel for pixel, so the figures below, which name rel19, are
those of the current layout (`runs/closure.rst`, section 3.28).

Earlier releases, each buildable from its commit:

- Release 1.2 is commit 0eab2e0 (run rel18, SIGNOFF PASS under the release
  bars). It added two sticky STATUS bits, LOCK_LOST and HIST_SAT, as a
  functional ECO on release 1.1's routed database (Block Specification,
  section 13).
- Release 1.1 is commit 6d46054 (run rel17, SIGNOFF PASS under the release
  bars).
- Release 1.0.1 was commit 8873761 (run rel16), release 1.0 commit c6ff9b2
  (run rel15).

The block is timed and signed off with the kit's own reference views
(`libs.ref`: standard cells at revision 0.1.4, the SRAM at 1.0.4), which a
chip owner reads; the same database is also timed with the views of the
flow's platform (standard cells 0.1.3; `make signoff-platform`).

RTL was frozen at commit 14c4933. Two changes after freeze have their
reasons in the Block Specification: a register stage in each readout column
(commit 817a0ba, section 12, from run rel2's sign-off) and the two mends
above (commit 67f288f, sections 4.7 and 7.1). The outline is 2,646 x
1,890 um. The planned size is corrected to the measured one, 59,232
synthesized cells at NTAPS = 12 against the requirements' first estimate of
about 32,000 (1.85 times); the current RTL synthesizes to 60,730 cells, and
the design is neither padded nor cut to meet the estimate.

## Targets and Results

The specification's targets are listed below with the figure measured on
the current layout and the run that gave it (run records in `runs/`).
rel19 is the release run of the current layout (section 3.28 of
`runs/closure.rst`); the bench figures are those of the sign-off's bench on
the RTL of the same commit, run in rel19.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol rate | 1 symbol per 4.0 core cycles | 4 cycles per symbol (sign-off goal and record) | bench `+test=workload`, rel19 |
| Tap-update loop | at most 12 cycles | 8 cycles in 5 runs | `make check-loop`, rel19 |
| Bin update | one per symbol, back-to-back hits | no hit lost on back-to-back hits | bench `+test=overflow` (`make bench`) |
| Register port at a core reset | no reg_ack during the reset, the access executed after release | each write and BIST-start spacing of the reset acknowledged once and executed | bench `+test=reset_ack`, `+test=reset_ack_bist` (`make bench`) |
| QAM orders | 256- and 1024-QAM on a clean channel without a decision error, NTAPS 12 and 20 | no decision error, the last 4,000 symbols locked | bench `+test=qam256`, `+test=qam1024` (`make bench`, both builds) |
| Sticky status | LOCK_LOST and HIST_SAT set by their events, write one to clear, set wins, reset rules of the Interface Specification | the sticky runs pass on the RTL and on the final netlist | `make bench`; `make bench-netlist`, rel19 |
| Abstract | unchanged | the rebuilt LEF and Liberty views equal those in `views/` | signoff rebuilt and `make check-abstract`, rel19 |
| Size | about 32,000 cells (ceiling 64,000); planned size corrected to the measured 59,232 | 60,730 cells in the synthesized netlist of rtl/, 57,305 without buffers and ties in the sign-off's count, 77,309 in the final database | signoff size and `make check-utilization`, rel19 |
| Setup, 133 MHz | closed at every corner and mode | func +0.053 ns slow (the tap steps; the tap coefficients +0.167 ns), +2.795 typical, +3.320 fast (to an output); shift +17.625 ns slow; recovery and removal met | signoff slack, rel19 |
| Hold | closed at every corner and mode | func +0.144 ns slow, +0.086 typical, +0.050 fast; shift +0.144 ns slow | signoff slack, rel19 |
| Clocks | port registers within 0.5 ns (clk_core) and 0.6 ns (clk_reg) of their mean; clock-pin slew at most 150 ps | 0.340 ns on clk_core and 0.018 ns on clk_reg at the slow corner; 112.3 ps at the typical corner, 0 of 5,533 pins over | signoff clocks, rel19 |
| Utilization | 54% after routing | 55.00% of the core less the keep-out (77,309 cells, 1,057,648 um2; macros 1,490,889 um2), within 53% to 55% | `make check-utilization`, rel19 |
| Static IR drop | 24 mV at 1.25 x workload power (1.6% at 1.0 x) | 1.25 x (56.06 mW), fed at the ten pads: VDD 7.58 mV, VSS 7.96 mV; 1.0 x VDD 6.13 mV (0.51%), VSS 6.44 mV (0.54%); TopVia1 under the first north VDD pad at 89% of its DC current limit | `make ir-virus` and signoff ir, rel19 |
| Power | workload (power virus) | 44.85 mW at the typical corner on the workload's activity: clock 10.79, registers 13.00, logic 18.34, macros 2.72 mW (sign-off 44.86 mW) | `make activity`, signoff power, rel19 |
| DRC and LVS | clean, no waiver | the kit's deck clean (590 rules; its extra rules and density not run in a release), LVS clean, no router marker, no antenna net | signoff drc, lvs, routing, antenna, rel19 |
| Electrical | Liberty's slew, capacitance and fanout limits | no pin over at any corner or mode | signoff electrical, rel19 |
| Memory BIST | passes on the final netlist, and is seen to fail | fault-free signature 0xC401 on the RTL and the final netlist; a stuck cell in each bank's array in turn gives BIST_FAIL exactly that bank's bit (bank 5 alone on the final netlist); the sign-off's two planted faults each fail its bench | `make bench` (mbist); `make bench-netlist` and signoff faults, rel19 |
| Scan | eight chains within one flop | four of 692 and four of 691; every chain shifts 1,448 bits intact on the final netlist | `make check-scan-final`, rel19 |
| Reset | no control output unknown after reset | every output known and zero after reset from an all-X start | `make check-xreset`, rel19 |
| Hand-off constraints | the chip owner uses them with no change | plain SDC for each mode at the slow and fast corners, checked against the flow's own timing within 5 ps | `make check-handoff-sdc` with its self-test, rel19 |
| Line coverage | at least 90% | 100% (618 of 618 lines) | signoff coverage, rel19 |
| Branch coverage | at least 90% | 99.6% (227 of 228; the test_mode arm of the reset synchronizer) | signoff coverage, rel19 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 95% (19 of 20); the survivors in `doc/verification.rst` | signoff mutants, rel19 |

## Using the Repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, OpenSTA (`sta`, for the hand-off SDC check),
Verilator and the `signoff` command, which is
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
(`make eco`, in six rounds, each on the extraction of the one before,
extracted as the sign-off extracts. Four repair rounds: slew and capacitance repair with the
next drive strength for a driver near its limit, a buffer behind each gate
at its family's largest strength that drives a long net on a near-critical
path (in the fourth round also behind one that drives over 50 fF at 0.3 ns
or more on a failing path) and behind each such driver near the slew limit, setup
repair by resizing and hold repair on the routed database, then only the
changed nets routed again in the routed database's own guides, with
antenna repair; a clock round, which gives each register clock pin over
120 ps at the typical corner a leaf buffer of its own; a hold round, which
repairs hold again on the clock round's extraction; then final report and
GDS as flow variant `eco`), which the sign-off judges. The flow runs on
twelve threads and repeats exactly at that count.
On the ECO stage's database it then runs the power-virus activity and the IR
drop at 1.25 times its power (`make activity`, `make ir-virus` with its
self-test), the hand-off views (`make views`), the whole sign-off (`signoff
run signoff/quail_aeq.toml`: every group, modes func and shift, slow,
typical and fast corners, with the kit's Liberty views), the same database's
slack, clocks and electrical checks with the flow platform's views (`make
signoff-platform`), the flow's own timing of each mode and corner (`make
signoff-timing`), the global route's slack against the extracted base
database (`make grt-correlation`), the check of the hand-off SDC against that timing with its
self-test (`make check-handoff-sdc`), memory BIST with and without the planted fault on the
final netlist (`make bench-netlist`), the abstract check with its self-test,
and the floorplan, utilization, scan, reset and loop checks with their
self-tests. Each step runs even when an earlier one failed; logs are in
`build/release`, the sign-off report in `build/signoff/quail_aeq`. A run
folder of the record is judged again with `signoff run
signoff/quail_aeq.toml -D work=build/rN` (`-D variant=base` for the flow
before the ECO stage).

A release is `make signoff SIGNOFF_RUN_FLAGS=--release` from a clean
checkout: the sign-off then applies the release bars, under which nothing
may be open, and compares its figures with `runs/signoff.csv`. The command
writes that file only in a sign-off of its own (`signoff run
signoff/quail_aeq.toml --record`, then commit it), never in a release.

The release 1.2 patch on release 1.1's database (`eco/status_eco.tcl`,
`eco/rtl.patch`, `eco/release_1_1.sha256`, `eco/rerouted.py`,
`eco/clock_hold.tcl`, `eco/layers.py` and `runs/start_database.txt`) is not
part of the build or CI, since the layout is now made whole from rtl/. Its
make targets (`make start-rtl`, `make status-eco`, `make check-start`, `make
status-eco-report`) and the sign-off configuration that judges it are those
of commit 7b1e474, where `make signoff` rebuilds release 1.2.

Other targets:

| Target | Result |
|---|---|
| `make bench` | all testbench runs on the RTL, logs in `build/bench` |
| `make synth`, `make cells` | synthesis and logic cells per unit |
| `make place` | floorplan, grid, placement and scan stitching, `build/flow/placed.odb` |
| `make cts`, `make grt`, `make route`, `make finish` | clock tree with repair at both corners, global route, detailed route, GDS |
| `make eco`, `make check-eco` | the ECO stage on the routed database, as flow variant `eco`, and its check (no router marker more than the routed database had, none at a new place, no antenna net) |
| `make signoff-timing` | setup and hold of each mode and corner, one session each, with the sign-off's parasitics |
| `make activity`, `make ir-virus` | workload SAIF on the final netlist, power by group, static IR drop at 1.25 x fed at the ten pads (fails over 24 mV) |
| `make views`, `make check-abstract` | hand-off views in `build/views`, and the check of the LEF abstract against the chip's keep-out and feed pads |
| `make check-handoff-sdc` | each hand-off SDC (plain SDC for each mode at the slow and fast corners) in a fresh OpenSTA session with the hand-off netlist and SPEF and the Liberty views that the sign-off reads: worst setup and hold slack of register-to-register paths and of each port group within 5 ps of `make signoff-timing`'s; after `make views` and `make signoff-timing` |
| `make signoff-platform` | the sign-off's slack, clocks and electrical checks on the same final database with the flow platform's Liberty views (`-D views=platform`), in `build/signoff_platform` |
| `make grt-correlation` | the worst setup endpoints of each path group as global-route repair left them, against the same endpoints on the base flow's routed database, extracted; after `make eco-build` |
| `make rc-fit` | fits `flow/rc_table.tcl` and `runs/rc_fit.txt` to a routed database of the record and its sign-off SPEF at maximum RC (`RC_RUN`, `RC_DEF`, `RC_SPEF`); the rebuild reads the committed table and never runs it |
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
  clocks, test and hand-off files, and what a chip that holds release 1.2
  sees of the current block.
- `runs/`: the run table and the records of the runs that decided something.

## Open Items

Open sign-off items stand in `signoff/pending`: only the project's own
testplan rows are there, each a bench case that the testbench cannot reach
within its budget, with its reason (testplan_bin_count_saturation,
testplan_tap_write_discard, testplan_config_write_in_traffic,
testplan_lock_thresholds_crossed, testplan_sum_overflow_one_sum and
testplan_hist_sat_banks). `runs/closure.rst` records the causes, the fixes
and the runs from s1 to n4 and rel19, the releases among them.

- Base flow before the ECO: the base flow's routed database reads
  -0.560 ns of setup at the slow corner, extracted with the kit's views
  (n1), against the target of -0.150 ns. The global
  route read -0.764 ns in n1, worst on lane 2's MAC and on the tap step
  registers. The ECO stage's four repair rounds do most of the closure.
- Setup margin: +0.053 ns at the slow corner (rel19), on the tap step
  registers (`u_input/tap_pos_q[0]` to `u_taps/steps_q[263]`); the update
  of the tap coefficients has +0.167 ns.
- Clock balance: the tree builder clocks the step registers' gated leaf
  apart from the sample line's leaf (0.57 ns of skew at n1's global route,
  where those paths read -0.546 ns). No clock balancing step is in the
  flow.
- Port skew: 0.340 ns on clk_core at the slow corner against 0.5 ns (rel19).
- Supply: at 1.25 x the workload, the TopVia1 cuts under the first north
  VDD pad carry 89% of the technology LEF's DC current limit (`make
  ir-virus`, rel19). With the grid and pads fixed, that via stack bounds the
  workload at about 50 mW.
- Bank 1's BIST clock gate has 244 ps at its clock input at the typical
  corner (n4), on a delay net of the base tree, which the sign-off does not
  judge and no ECO round changes.
- The plan's unit regions are not enforced by placement (`runs/place.rst`).
- HIST_SAT is set by dropped hits in banks 0 and 15 only
  (testplan_hist_sat_banks). On the current RTL (unchanged since commit
  bd31330) the mutant draws with the default seed and with seeds 4 and 5
  each catch 28 of 30, against 85%; the six survivors
  of seeds 4 and 5 and the reason that no run sees each are listed in
  `doc/verification.rst`, section 3, as are the survivors of seeds 2 and 3,
  which have no test yet.
- DRC coverage: a release's drc check leaves out the kit's extra rules for a layout
  of over 10,000 cells (rel19 ran 590 rules); the current layout has not
  been run through the deck with them. No run checks density: the
  sign-off's deck does not, and the block has no fill of its own beyond the
  filler cells (what the chip's fill must do: `doc/integration.rst`,
  section 5).
- Hand-off SDC: one file for each mode at the slow and fast corners; the
  typical corner has neither SPEF nor SDC in the hand-off (its Liberty view
  serves there).
