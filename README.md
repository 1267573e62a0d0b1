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

**The current layout, run n4, is signed off: SIGNOFF PASS.** It is release
1.2's RTL with two mends, no reg_ack during a core reset and a tap step 16
times finer with 24-bit taps (Block Specification, sections 4.7 and 7.1),
laid out anew by the whole flow from rtl/ (variants base and eco). The ECO
stage runs four repair rounds, a clock round that buffers each register
clock pin over 120 ps at the typical corner, and a hold round. The whole
sign-off with the kit's views passed 31 checks, and every step of `make
signoff` after the flow passed. Setup is +0.053 ns and hold +0.050 ns at
worst, clock-pin slew 112.3 ps, IR at 1.25 x 7.96 mV (`runs/closure.rst`,
section 3.27). `make eco-build` from n1's routed base (with `make eco-hold` run after it)
reproduced n4's final database byte for byte, but no release run from a clean clone has been made
of this commit. The table below still gives release 1.2's figures (run p12)
except where it names n3 or n4.

**Release 1.2 is commit 0eab2e0.** It adds two sticky STATUS bits,
LOCK_LOST and HIST_SAT, as a functional ECO on release 1.1's routed
database (Block Specification, section 13). `make signoff` builds release
1.1's final database from release 1.1's RTL (rtl/ with `eco/rtl.patch`
taken back), checks it against the hash in `runs/start_database.txt`, and
then runs the patch (`eco/status_eco.tcl`, flow variant `status`), which
adds cells only, moves and removes no start cell but fillers, and routes
again only the nets whose pins changed. Run rel18, `make signoff
SIGNOFF_RUN_FLAGS=--release` from a clean clone of 0eab2e0 on twelve
threads, ended in SIGNOFF PASS under the release bars: 33 checks passed,
frozen (pins, pin order, outline and placement of release 1.1) and the
record (19 of 19) among them, levels not applicable, and the flow and all
29 steps of `make signoff` after it passed (2 h 34 min in all). Its start database
equals release 1.1's and its final database equals run p12's byte for
byte, so the figures below, which name p12, are rel18's
(`runs/closure.rst`, sections 3.24 and 3.25). With the flow platform's
views the same database reads setup +0.225 ns and hold +0.059 ns at worst
(`make signoff-platform`).

**Release 1.1 is commit 6d46054.** Run rel17, `make signoff
SIGNOFF_RUN_FLAGS=--release` from a clean clone of 6d46054 on twelve
threads, ended in SIGNOFF PASS under the release bars: 32 checks passed
(frozen and levels not applicable), and the flow and all 24 steps of `make
signoff` after it passed (1 h 49 min in all). Release 1.1 is timed and
signed off with the kit's own reference views (`libs.ref`: standard cells
at revision 0.1.4, the SRAM at 1.0.4), which a chip owner reads; the same
database also passes the sign-off's slack, clocks and electrical checks
with the views of the flow's platform (standard cells 0.1.3; `make
signoff-platform`). Release 1.1 stays buildable from its commit. Release
1.0.1 was commit 8873761 (run rel16), release 1.0 commit c6ff9b2 (run
rel15).

RTL was frozen at commit 14c4933; one change after freeze, a register stage
in each readout column (commit 817a0ba), has its reason from run rel2's
sign-off (Block Specification, section 12). The outline is 2,646 x 1,890 um.
The planned size is corrected to the measured one: 59,232 synthesized cells
at NTAPS = 12 against the requirements' first estimate of about 32,000 (1.85
times), and the design is neither padded nor cut to meet the estimate.

## Targets and Results

The specification's targets are listed below with the figure measured and
the run that gave it (run records in `runs/`). p12 is the release 1.2 patch
on release 1.1's final database (twelve threads), signed off whole with the
kit's views and `--record`; rel18, release 1.2, rebuilt its final database
byte for byte. rel17 is release 1.1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol rate | 1 symbol per 4.0 core cycles | 4.000 cycles per symbol | bench `+test=workload` |
| Tap-update loop | at most 12 cycles | 8 cycles (y at S+8, taps at S+16) | `make check-loop`, rel17 |
| Bin update | one per symbol, back-to-back hits | no hit lost on back-to-back hits | bench `+test=overflow` |
| Register port at a core reset | no reg_ack during the reset, the access executed after release | 149 write and 68 BIST-start spacings of the reset, each acknowledged once and executed | bench `+test=reset_ack`, `+test=reset_ack_bist` |
| QAM orders | 256- and 1024-QAM on a clean channel without a decision error, NTAPS 12 and 20 | 24,000 symbols each, no decision error, the last 4,000 locked, seeds 1 to 4 | bench `+test=qam256`, `+test=qam1024` (`make bench`, both builds) |
| Sticky status (release 1.2) | LOCK_LOST and HIST_SAT set by their events, write one to clear, set wins, reset rules of the Interface Specification | eight bench runs pass on the RTL and on p12's final netlist, sticky_race met a set and its clear on one edge for each bit | `make bench`, `make bench-netlist` (p12) |
| ECO cells added | at most 200, the patch logic of 56 cells with buffers, delay cells and diodes | 81 (signoff frozen's cells_added: 56 logic, 14 scan-link buffers, 7 wire buffers, 4 delay cells) and 20 antenna diodes | signoff frozen and `make check-status-eco`, p12 |
| ECO start cells | none moved, none removed but fillers | cells_moved 0, cells_removed 0, cells_resized 0; 3,103 fillers gave way, 2,980 added; nets_rerouted 642 | signoff frozen (pins, pin order, outline, placement), p12 |
| ECO equivalence | the patched layout holds to the new RTL | equiv with the synthesis of rtl/ (variant r12) and rtl pass | signoff equiv and rtl, p12 |
| ECO start | release 1.1's final database | SHA-256 44ec1496...53210fd, the same as rel17 and d4 | `make check-start`, p0 |
| Abstract | unchanged | the rebuilt LEF equals `views/quail_aeq.lef` | signoff rebuilt, p12 |
| Size | about 32,000 cells (ceiling 64,000); planned size corrected to the measured 59,232 | 59,110 cells in the synthesized netlist of rtl/ (59,362 in release 1.1), 75,870 in the final database; signoff size passes | signoff size and `make check-utilization`, p12 |
| Setup, 133 MHz | closed at every corner and mode | n4: func +0.053 ns slow (the tap steps; the tap coefficients +0.167 ns), +2.795 typical, +3.319 fast; hold +0.050 ns fast. p12: func +0.079 ns slow, +2.834 typical, +3.366 fast; shift +17.543 ns slow and more at the other corners; recovery and removal met | signoff slack, p12 |
| Hold | closed at every corner and mode | func +0.072 ns slow, +0.063 typical, +0.045 fast; shift the same | signoff slack, p12 |
| Clocks | port registers within 0.5 ns (clk_core) and 0.6 ns (clk_reg) of their mean; clock-pin slew at most 150 ps | n4: 0.340 ns on clk_core at the slow corner; 112.3 ps at the typical corner (n3 failed with 182.65 ps before the clock round). p12: 0.311 ns on clk_core at the slow corner; 91.2 ps at the typical corner; insertion 2.240 ns (clk_core) and 2.647 ns (clk_reg) at the slow corner | signoff clocks, p12 |
| Utilization | 54% after routing | n4: 55.00% (77,309 cells, 1,057,648 um2). p12: 54.37% of the core less the keep-out (cells 1,028,436 um2, macros 1,490,889 um2) | `make check-utilization`, p12 |
| Static IR drop | 24 mV at 1.25 x workload power (1.6% at 1.0 x) | n4: 1.25 x (56.06 mW) VDD 7.58 mV, VSS 7.96 mV, TopVia1 89%. p12: 1.25 x (55.37 mW), fed at the ten pads only: VDD 8.46 mV at (508.32, 937.44) um, VSS 9.31 mV at (10.32, 1220.94) um; 1.0 x 7.52 mV (0.63%); TopVia1 under the first north VDD pad at 90% of its DC current limit | `make ir-virus` and signoff ir, p12 |
| Power | workload (power virus) | 44.31 mW at the typical corner on the workload's activity: clock 10.43, registers 12.83, logic 18.28, macros 2.77 mW | signoff power, p12 |
| DRC and LVS | clean, no waiver | the kit's deck clean, its extra rules included (density not checked by the deck), LVS clean, no router marker, no antenna net | signoff drc, lvs, routing, antenna, p12 |
| Electrical | Liberty's slew, capacitance and fanout limits | no pin over at any corner or mode | signoff electrical, p12 |
| Memory BIST | passes on the final netlist, and is seen to fail | fault-free signature 0xC401 on the RTL and the final netlist; in `make bench` a stuck cell (word 17, bit 0) in each bank's array in turn gives BIST_FAIL exactly that bank's bit with BIST_PASS clear (bank 5 alone on the final netlist), and with one bank's BIST read enable inverted the run fails; the sign-off's two planted faults, a stuck bit of bank 5's DOUT register and a stuck array cell of bank 5 seen only when its stored word is read, each fail its bench | `make bench` (mbist), `make bench-netlist`, signoff faults |
| Scan | eight chains within one flop | 677, 677 and six of 676 (674 each in release 1.1), one lockup latch; every chain shifts a flush and a random pattern on the final netlist | `make check-scan-final`, p12 |
| Reset | no control output unknown after reset | every output known and zero after reset from an all-X start | `make check-xreset`, rel17 |
| Hand-off constraints | the chip owner uses them with no change | plain SDC for each mode at the slow and fast corners, checked against the flow's own timing within 5 ps | `make check-handoff-sdc` with its self-test, rel17 |
| Line coverage | at least 90% | 100% (616 lines) | signoff coverage, p12's record run |
| Branch coverage | at least 90% | 99.6% | signoff coverage, p12's record run |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90%; the four survivors are unreachable (doc/verification.rst) | signoff mutants, p12's record run |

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
(`make eco`, in four repair rounds, each on the extraction of the one before,
extracted as the sign-off extracts: slew and capacitance repair with the
next drive strength for a driver near its limit, a buffer behind each gate
at its family's largest strength that drives a long net on a near-critical
path (in the last round also behind one that drives over 50 fF at 0.3 ns
or more on a failing path) and behind each such driver near the slew limit, setup
repair by resizing and hold repair on the routed database, then only the
changed nets routed again in the routed database's own guides, antenna
repair, final report and GDS as flow variant `eco`), which the sign-off
judges. The flow runs on twelve threads and repeats exactly at that count.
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
  clocks, test and hand-off files.
- `runs/`: the run table and the records of the runs that decided something.

## Open Items

Open sign-off items stand in `signoff/pending`: only the project's own
testplan rows are left there (bench cases that the testbench cannot reach
within its budget, each with its reason, and testplan_mutant_review_draws, a
missed bar: 25 and 24 of 30 mutants in two review draws, against 85%). `runs/closure.rst` records the
causes, the fixes and runs s1, rel3, e1 to e15, rel4, rel5, rel7, rel9,
s15, s16, rel11, rel12, rel14, rel15 (release 1.0), rel15r, rel16
(release 1.0.1), d1 to d4, c1 to c6 and rel17 (release 1.1).

- Base flow before the ECO: the base flow's routed database reads
  -0.713 ns of setup at the slow corner, extracted with the kit's views
  (d4; d3 -0.434 ns), against release 1.1's target of -0.150 ns, missed in
  four attempts (d1 to d4). The global route's estimate is 0.30 ns
  pessimistic on average and optimistic on the readout chains, whose weak
  stages drive 0.15 to 0.25 pF, and the setup repair after the tree strings
  chains of `sg13g2_buf_1` on paths whose hold needs no delay. The ECO
  stage does most of the closure (474 cells in d4's first round).
- Setup margin: +0.078 ns at the slow corner after the ECO (d4, rel17),
  on `u_taps/same_sign_q` to the tap coefficients; release 1.0.1 had
  +0.154 ns with the platform's views.
- Clock balance: the tree builder leaves the free registers' tree later
  than the gated branches; in rel11 `u_taps/same_sign_q` was clocked
  0.44 ns after the tap coefficients that it updates, and its paths are
  the worst at global route in d3 and d4 and after the ECO in d4 and
  rel17. No
  clock balancing step is in the flow.
- Port skew: 0.303 ns on clk_core at the slow corner against 0.5 ns.
- Supply: at 1.25 x the workload, the TopVia1 cuts under the first north
  VDD pad carry 90% of the technology LEF's DC current limit (`make
  ir-virus`, d4 and rel17; 93% in release 1.0.1, 105% in run d3 with a tree
  of `sg13g2_buf_16`). With the grid and pads fixed, that via stack bounds
  the workload at about 49 mW.
- The plan's unit regions are not enforced by placement (`runs/place.rst`).
- Run n4 is signed off, but not by a release run of `make signoff` from a
  clean clone. Bank 1's BIST clock gate has 244 ps at its clock input at
  the typical corner, on a delay net of the base tree, which the sign-off
  does not judge and no ECO round changes.
- Release 1.2's start is shown to be release 1.1's final database by its
  hash, which equals that of rel17, whose release sign-off reproduced
  release 1.1's record; a sign-off of the rebuilt start with release 1.1's
  configuration was not run again (`runs/closure.rst`, 3.24).
- HIST_SAT is exercised from banks 0 and 15 only, and the review draws of
  the mutants with seeds 4 and 5 catch 83.3% against 85%, with every
  survivor in logic that release 1.2 did not change (`signoff/pending`,
  `doc/verification.rst`).
- The patch adds 2,980 filler cells where 3,103 gave way (the fillers
  beside the touched nets' gates are taken out before routing, so that
  diodes find sites), and seven scan links of the new registers reach up
  to about 0.8 mm, each with a buffer at both ends.
- `make status-eco-report` found no hold path behind 9 of the 241 clock
  nets whose wiring the patch changed.
- DRC coverage: the release run's drc check leaves out the kit's extra
  rules for a layout of over 10,000 cells (its note in rel15 and rel16);
  the record runs of rel15's and d4's databases ran the deck with them
  (862 rules in d4's, 1,636 s) and passed.
  Neither run checks density: the sign-off's deck does not, and the block
  has no fill of its own beyond the filler cells (what the chip's fill must
  do: `doc/integration.rst`, section 5).
- Hand-off SDC: one file for each mode at the slow and fast corners; the
  typical corner has neither SPEF nor SDC in the hand-off (its Liberty view
  serves there).
