=====================================================
Run Record: Clock Tree and the First Global Route
=====================================================

1. Runs
=======

The placed design was taken through clock tree synthesis, repair and global
routing with the hooks ``flow/cts_pre.tcl``, ``flow/cts_post.tcl`` and
``flow/grt_post.tcl``. The SRAM clock pins come off the clock net before the
tree is built and join the net that feeds their own bank's clock gates
afterwards, so they run ahead of the channel flops. Four delay cells at the
clk_reg root line clk_reg up with clk_core for shift mode. Repair reads
``flow/flow.sdc``, which is func.sdc with the mode pins released and the hold
checks between the clocks kept, so one repair covers both modes. The sign-off
SDCs stay as they are.

2. Diagnosis and Fixes
======================

grt1 stopped on the unbuffered scan enable:

::

   [ERROR GRT-0228] ... scan_en (5,377 terminals)

scan_en was a constant during placement, so nothing buffered it. cts2 added
``repair_design`` to the clock tree hook, which put 962 buffers on it.

grt2 overflowed on the vertical layers (at least 62,290 in the first
congestion report) and was stopped. Two causes were found. First, the grid's
Metal1 to Metal5 via arrays ran the full width of the block, and their pads
on Metal2 to Metal4 walled off every vertical track at each Metal5 strap.
Splitting their cuts every six Metal2 tracks (``add_pdn_connect -split_cuts``)
raised the vertical capacity from 330k to 580k on Metal2 and from 347k to
599k on Metal4. grt4 with that grid still overflowed (at least 20,934 at its
tenth extra iteration) and was stopped. Second, the remaining overflow lies
on edges over the SRAMs carrying ``bank_dout`` and the readout multiplexer of
aeq_raster, which selects one of sixteen 64-bit DOUT registers: 1,024 wires
that can only reach the raster through the spine and the column edge. A
scratch global route with those 3,728 nets left out converged to an overflow
of 7. The same multiplexer is the worst path at placement.

grt3 tried a placement density of 0.45 in place of 0.60, which did not help
the overflow and cost about 1 ns of setup slack at placement. The committed
flow keeps 0.60 and the original grid, because the split-cut grid makes the
floorplan check read its Metal2 to Metal4 fill patches as straps, and neither
change closes global routing without the RTL change below.

3. Figures
==========

The clock tree figures of cts4 (placement density 0.45, split-cut grid,
placement parasitics) are listed below. cts2, with the committed settings,
ended at -0.000 ns of setup on one endpoint and +0.049 ns of hold.

======================== ========================================
Figure                   cts4
======================== ========================================
Setup, slow, after       +0.004 ns, no failing endpoint
Hold, slow, after        +0.046 ns
Setup, fast, after       +2.704 ns
Hold, fast, after        +0.050 ns
Setup, slow, before      -1.406 ns, TNS -43.7 ns
Hold buffers added       1,246
clk_core insertion       3.16 to 3.63 ns slow, 1.44 to 1.66 fast
clk_reg insertion        3.58 to 3.65 ns slow, 1.41 to 1.45 fast
SRAM clock ahead         0.32 to 0.68 ns slow, 14 banks 0.42-0.52
Clock gates              129, all kept
======================== ========================================

The hold cells per bank are listed below. Nearly all are on A_DIN.

==== == == == == == == == == == == == == == == == ==
Bank 0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
==== == == == == == == == == == == == == == == == ==
Hold 73 77 91 33 73 77 74 58 79 78 63 31 77 73 77 70
==== == == == == == == == == == == == == == == == ==

4. Global Route After the Readout Change
=========================================

The readout multiplexer became two OR chains through the banks (one per SRAM
column, specification 5.3), the split-cut grid came back with the floorplan
check taught to read its DRCFILL patches as parts of the vias, and the
outline was re-derived at RTL freeze (2,646 x 1,890 um). Each run below was
taken from synthesis to global route (``make place cts grt`` with a work
folder of its own). Overflow is the sum over the congestion report's edges
at the named extra iteration of global routing.

====== ======================================= ============== =================
Run    Change                                  Overflow       Where
====== ======================================= ============== =================
r1     chains top channel down, trial outline  2,243 (it. 20) over SRAM bodies
r2     chains bottom up, frozen outline        3,252 (it. 20) east column bodies
r3     chain gates moved to the channel ends   7,055 (it. 15) both columns
r4     40 um corridor east of the east column  6,622 (it. 15) west column
r5     one buffer per channel on the bank bus  3,287 (it. 15) top channels
r6     other units' cells out of the channels  1,952 to 4,999 top of the spine
r7     spine blockage to top, M2/M3 0.55/0.40  358 (it. 20)   spine entrance
r8     no rows in the spine                    74 (it. 25)    spine mouth
r9     r8's tree, channel Metal3 adjustment    1,187 (it. 10) channels
r10    r8's tree, r8's settings again          74 (it. 25)    spine mouth
r11    r8's tree, spine M2/M4 0.10/0.05        70 (it. 25)    spine mouth
r12    spine mouth kept clear, 40 um           3 (final)      east bottom channel
r14    r12's tree, 60 extra iterations         0 after it. 35 -
r16    east channels fed from the corridor     1,517 (it. 20) east channels
r17    readout gates over 22 rows, 60 iter.    0 after it. 40 -
r18    r15's tree, no region adjustments       0 after it. 15 -
r19    r15's tree, committed flow, repair      0 after it. 15 -
r20    rel1's global route, fill after route   -              -
rel2   make signoff, clean checkout            0 after it. 15 -
====== ======================================= ============== =================

The diagnosis of each:

- r1: 1,822 of the 2,635 overflowing edges at iteration 15 carried a
  readout chain net. The chain hops run from one channel to the next, and
  the return of each column bus from the bottom channel to the raster ran the
  full height of the column. The SRAM LEF blocks Metal2 and Metal4 over the
  whole macro (obstructions and supply pins leave gaps of 0.26 um), so the
  vertical capacity over an SRAM is zero, and each such wire either detours
  to the spine or overflows. Global route restarted its extra iterations
  twice and was stopped.
- r2: the chains climb from the bottom channel to the top one, so no bus
  runs the full height. Overflow stayed on the east column's SRAMs, whose
  only vertical escape is the 60 um spine: about 130 to 157 nets cross each
  SRAM row of each column (counted on the placed database), against roughly
  150 vertical tracks in the spine after the layer adjustments.
- r3: the chain gates were moved to the ends of their channels
  (``flow/readout_place.tcl``), so the hops no longer cross the SRAMs. The
  overflow then showed the bank bus: repair had clustered the loads of
  ``bank_addr``, ``bank_err_*``, the BIST bus, the reset and scan enable
  into buffers that drive two or three stacked channels at one x.
  r3 also buffered the scan outputs: r2's clock tree stage ended at
  -0.637 ns because chain 7 ended 1.8 mm from ``scan_out[7]`` on an
  unbuffered wire; repair with a wire length limit of 1 mm fixed it
  (r3 tree stage: +0.001 ns setup, +0.050 ns hold at both corners).
- r4: the east column was moved 40 um off the core's east edge, leaving a
  corridor without rows, and the spine and the corridor keep more of their
  vertical tracks in global routing (region adjustments). The east column's
  overflow went away; the west column's remained, from the same bank-bus
  buffers.
- r5: after global placement, each net with loads in two or more channels
  (the bank bus, the BIST bus, ``ret_bank``, the core reset and scan
  enable: 58 nets) loses the placer's buffer tree (1,267 buffers) and gets
  one buffer per channel at the channel's spine end (391 buffers), so that
  the net's own pins meet in the spine (``flow/broadcast.tcl``). Placement
  slack fell to -2.29 ns on the reset tree, which repair after the clock
  tree closed (-0.019 ns on two endpoints, hold +0.048 ns). The overflow
  moved to the top channels, where the placer had put 150 cells of
  aeq_raster and 52 of aeq_csr.
- r6: those cells are moved above the columns after global placement (210
  cells). Global route oscillated between 1,952 and 4,999 over two rounds of
  extra iterations, with the overflow at the top of the spine, where the
  spine's soft blockage ended 250 um below the columns' top and the placer
  had filled it, and over the east column's top row next to it.
- r7: the spine's soft blockage reaches the columns' top, and the global
  Metal2 and Metal3 adjustments were lowered from 0.65 and 0.50 to 0.55 and
  0.40. Overflow fell to 1,605, 654, 527 and 358 at iterations 5 to 20, then
  rose to 4,109 at iteration 25. The 358 sat in 14 gcells at the spine's
  top entrance (x 1,742 to 1,793 um, y 1,353 to 1,375 um): the bank bus from
  the raster above the columns to its channel buffers, the clock trunk and
  ``ret_bank``. The spine's two TopMetal1 straps had a Metal1 to TopMetal1
  via stack at every row of the spine, which took about 48 of its vertical
  Metal2 and Metal4 tracks. Stopped.
- r8: the spine has no rows, so no followpins and no via stacks there.
  Overflow fell to 877, 333, 77, 77 and 74 at iterations 5 to 25 and stayed
  there. About a third was one Metal3 track over along the top west channel
  (x 1,346 um), most of the rest at the spine's mouth (x 1,728 to 1,822 um,
  y 1,353 to 1,400 um), where vertical capacity is 5 or less per gcell.
- r9 tried a region adjustment of 0.30 on Metal3 over the channels from r8's
  tree. The router's resource table then gave Metal3 a derated capacity of
  -1,367% (14,957,281 against 1,019,264 tracks), which is wrong, and the
  overflow rose; the adjustment was dropped.
- r10 repeated r8's global route and gave the same figures at every
  iteration. r11 lowered the spine's and the corridor's adjustments to 0.10
  on Metal2 and 0.05 on Metal4 (they have no rows): 400, 172, 73, 74 and 70.
  The capacity at the mouth did not change, because the placer had packed
  cells right above it (aeq_error's path, the raster's bank bus registers,
  the raster's readout clock buffers: 40 cells in 60 x 20 um), whose pins
  take the tracks.
- r12: a soft blockage keeps the spine's mouth clear (40 um above the
  columns, 30 um wider than the spine on each side), and the cells moved out
  of the channels land above it. Overflow 307, 22 and 10 at iterations 5,
  10 and 15 of the second round, and 3 at its end, when the router stopped:

  ::

     [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  The three edges are one Metal3 track over each in the east bottom channel,
  beside the block of readout chain gates at its corridor end (x 2,470 to
  2,484 um), where 128 words converge on 16 rows.

- r13 spread the readout gates over 22 rows of each channel in place of 16
  and was stopped at the clock tree when r14 converged; the committed flow
  keeps r12's 16 rows.
- r14: r12's clock tree database with 60 extra iterations in place of 30
  (``GLOBAL_ROUTE_ARGS``). Overflow 554, 65, 56, 42, 15, 11 and 2 at
  iterations 5 to 35, and none after. The flow's incremental repair at
  global route then ran on global route parasitics: setup from -1.53 ns
  (994 endpoints) to -0.459 ns (TNS -142.3 ns, 580 endpoints), worst on the
  tap update (``u_taps/g_tap[1].g_part[0].coef_q[17]``). Hold repair then
  found 1,033 endpoints and stayed at -1.193 ns on
  ``u_raster/ret_word[54]/SCD`` for 90 iterations, and r14 was stopped
  before detailed routing.
- r15 repeated r14's global route without the flow's incremental repair
  (``SKIP_INCREMENTAL_REPAIR=1`` on the command line, a diagnostic run) to
  read the timing of the routes themselves. With global route parasitics:

  ::

     timing route  slow  setup WNS   -3.387 ns  TNS  -1319.452 ns    1227 failing endpoints
     timing route  slow  hold  WNS   -1.471 ns  TNS   -107.038 ns     290 failing endpoints
     timing route  fast  hold  WNS   -1.531 ns  TNS   -271.974 ns     848 failing endpoints

  The worst path starts at ``u_raster/bank_err_r[2]``, whose clock arrives
  4.92 ns after the edge against 2.84 ns at the bank it feeds, and whose Q
  drives 0.545 pF: global route converged by sending the bank bus and the
  raster's gated clocks on long detours around the spine's top. The spine
  is too narrow for the bank bus of both columns.
- r16 fed the east column's channels from the corridor (the channel
  buffers at each channel's east end), so that each climb would carry one
  column's share of the bank bus. Overflow rose to 4,176, 2,363, 3,428,
  1,517, 2,672 and 3,874 at iterations 5 to 30, mostly horizontal in the
  east channels (words of ``dout_q`` to the chain gates and the channel
  buffers now crowd the same corridor end). Stopped, and the change was not
  kept.
- r17 spread the readout gates over 22 rows of six in each channel (r13's
  change) on r12's flow, with 60 iterations and, as in r15, without the
  flow's repair at global route. Overflow 653, 76, 62, 50, 22, 18, 9 and 2
  at iterations 5 to 40, then none. With global route parasitics:

  ::

     timing route  slow  setup WNS   -5.747 ns  TNS   -313.567 ns     786 failing endpoints
     timing route  slow  hold  WNS   -0.920 ns  TNS    -17.847 ns     126 failing endpoints
     timing route  fast  hold  WNS   -1.137 ns  TNS   -113.692 ns     824 failing endpoints

  Fewer endpoints fail than in r15, but the register read path
  (``u_regif/req_addr[0]`` to ``u_csr/ack_rdata[22]``) now carries two
  nets of 0.45 and 0.43 pF, again detours, and the BIST address to bank 15
  misses by 1.87 ns. The change is not kept either.

- r15d took r15's global route through detailed routing (8 threads) to see
  the router's classes of error early. Violations after iterations 0 to 4:
  21,417, 6,510, 5,728, 104 and 43; then 42 at iterations 6, 8 and 10, when
  it was stopped. All 42 are on Metal2 between VSS and a signal net (41
  spacing, 1 short), at the rows where a VSS Metal5 strap lies over a
  followpin, i.e. beside the Metal2 pads of the grid's split-cut via stacks.
  The "stubborn tiles" iterations (6, 8, 10) took 11 to 12 minutes each and
  fixed none; the flow now stops the router after its seventh iteration
  (``DETAILED_ROUTE_END_ITERATION``).
- r18 is a scratch global route of r15's clock tree database (4 threads,
  pattern routing and 60 extra iterations, no repair; script outside the
  flow), with the variants listed below. The congestion report with no
  extra iterations (r18c) shows the spine's only shortage: the row of
  global-route cells at y 1,375.2 to 1,382.4 um, across the spine's top
  edge (x 1,757 to 1,807 um), has a vertical capacity of 5 a cell, against
  10 to 20 elsewhere in the spine. Removing the grid's via stacks from the
  spine's mouth did not change it (r18a: 0 overflow, setup -3.206 ns, hold
  -1.213 ns fast, wirelength 5.257 m; r18b, a wider box: 10 overflow left).
  Without the region adjustments of the spine and the corridor (r18d) the
  shortage is gone, and the router has 4,086 more Metal2 and 6,344 more
  Metal4 tracks in all: the adjustment meant to keep tracks removed them,
  most of all at the region's edge (r18e, the region 40 um taller, moved
  the shortage to its new top edge, capacity 3). r18 itself, with no
  region adjustments, converged to no overflow by extra iteration 15 (499,
  then 1 at iterations 5 and 10), with 5.048 m of wire against 5.209 m:

  ::

     timing grt    slow  setup WNS   -0.880 ns  TNS   -176.536 ns     592 failing endpoints
     timing grt    slow  hold  WNS   -0.310 ns  TNS    -21.530 ns     131 failing endpoints
     timing grt    fast  setup WNS    3.413 ns  TNS      0.000 ns       0 failing endpoints
     timing grt    fast  hold  WNS   -0.275 ns  TNS    -22.582 ns     181 failing endpoints

  The worst paths are now the readout chain of the west column
  (``g_bank[6].u_bank/ret_sel_q`` to ``u_raster/ret_word[61]``, -0.880 ns)
  and the derotator's multiply (``u_nco/nco_cos[0]`` to
  ``u_derotator/ic_q[22]``, -0.732 ns), both of the kind that repair at
  global route shortens, and no longer the bank bus. The region
  adjustments were removed from the flow.

- r19 took r15's clock tree database through the committed flow from
  global route on (6 threads): the flow's repair at global route, antenna
  repair, detailed route, with no region adjustments. Global route took
  53 s (no overflow), repair 568 s; its figures with global route
  parasitics:

  ::

     timing route  slow  setup WNS   -0.376 ns  TNS    -34.043 ns     324 failing endpoints
     timing route  slow  hold  WNS    0.078 ns  TNS      0.000 ns       0 failing endpoints
     timing route  fast  setup WNS    3.304 ns  TNS      0.000 ns       0 failing endpoints
     timing route  fast  hold  WNS    0.048 ns  TNS      0.000 ns       0 failing endpoints

  Setup repair stopped at -0.354 ns on the tap update
  (``u_taps/g_tap[0].g_part[0].coef_q[4]``) with 127 buffers and 308
  resized cells; hold repair reached +0.050 ns with 56 resized cells. This
  is the state in which detailed routing was started: no overflow, hold
  met, setup 0.376 ns short with global route parasitics, which read about
  0.6 ns pessimistic against extracted ones at this stage. The router's
  violations after iterations 0 to 6: 20,583, 6,411, 5,441, 123, 49, 47
  and 47. All 47 involve VSS on Metal2 (39 spacing, 8 shorts), and the
  ones looked at lie under a TopMetal1 strap, where the grid's Metal1 to
  TopMetal1 via stack has a Metal2 pad 6 um wide on each followpin
  (``via1_2_6000_440``), next to a cell pin that the router reaches only
  through that pad's space. The flow's antenna repair after routing then
  inserted 22 diodes and could not legalize them among the filler cells
  placed ahead of routing:

  ::

     [ERROR DPL-0036] Detailed placement failed.

- rel1, the first ``make signoff`` from a clean checkout (commit 0cbfeb7),
  reproduced every figure of r12 (clock tree) and r19 (global route) to
  the last digit and stopped at the same error 56 minutes in. Filler cells
  now go in after routing, in the flow's own stage, the router stops after
  its sixth iteration (the seventh fixed nothing in r15d and r19), and
  antenna repair after routing gets two rounds.

- r20 took rel1's global route database (identical to r19's) through the
  changed routing stage (6 threads): fill after routing, the router's end
  iteration 6 (which runs iterations 0 to 6), two rounds of antenna
  repair. Violations after iterations 0 to 6: 20,594, 6,409, 5,439, 140,
  47, 43 and 43. The antenna repair then placed its diodes (197 antenna
  cells in the final database, with those of global route) and routed
  again: 560, 115, 109, 85, 85 and 85. Fill, the final report and the
  merged GDS followed; the run took 61 minutes. The flow's final report,
  with its own extraction:

  ::

     timing final  slow  setup WNS   -1.855 ns  TNS    -48.387 ns      78 failing endpoints
     timing final  slow  hold  WNS   -0.070 ns  TNS     -0.675 ns      24 failing endpoints
     timing final  fast  setup WNS    3.347 ns  TNS      0.000 ns       0 failing endpoints
     timing final  fast  hold  WNS   -0.141 ns  TNS     -5.299 ns      78 failing endpoints

  Setup is 1.5 ns worse than at global route. The worst path is a
  readout chain: ``g_bank[14].u_bank/ret_sel_q`` reaches its 64 gates
  through four buffers (one ``buf_1`` drives 0.172 pF at 1.09 ns of slew,
  3.6 ns in all), and the chain then crosses eight banks, two of its hops
  with 0.20 pF. A preview of the whole sign-off on r20 gave the same
  classes of failure as rel2 below and was stopped when rel2 reached its
  own.
- rel2, ``make signoff`` from a clean checkout of b809748, ran every stage
  to the merged GDS in 4,268 s (its figures equal r20's), then the whole
  sign-off and the project checks; the results are in the run table
  (``README.rst``) and ``signoff/pending``. Its sign-off run read the
  pending list of the commit it was built from, which still named the
  checks that had had no database before; each of those rows now failed
  as stale ("nothing fails under the pending row"), so the list was
  rewritten from this run's real failures, and the same database was
  judged again with it (``signoff run ... -D work=<rel2's flow folder>
  --record``), which wrote ``runs/signoff.csv``.

  rel2's clock tree stage (``4_1_cts.log``, placement parasitics, slow
  corner) equals r12's: setup -0.132 ns on 10 endpoints, hold +0.051 ns
  slow and +0.048 ns fast after repair; three delay cells at the root of
  clk_reg bring its registers from 2.234 to 0.151 ns before clk_core's.
  Each SRAM is clocked from its own bank's clock-gate net, ahead of the
  bank's 159 registers by:

  ==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
  Bank 0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
  ==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
  ns   0.529 0.553 0.494 0.445 0.466 0.768 0.454 0.852 0.459 0.449 0.473 0.458 0.470 0.767 0.427 0.473
  Hold 90    76    81    95    84    76    88    14    82    80    85    81    85    52    84    84
  ==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

  "Hold" counts the cells that repair after the tree added, each counted
  against the bank whose pins it finally drives (146 more drive other
  units). On the final database, signoff's clocks check gives the mean
  register clock arrival of clk_core as 2.859, 1.859 and 1.295 ns and of
  clk_reg as 2.867, 1.814 and 1.234 ns at the slow, typical and fast
  corners, a clock skew figure of 0.944 ns (its ``clock_skew_ns``), and port-register skew
  of 0.294 ns (clk_core) and 0.020 ns (clk_reg) at the slow corner.

- r21 tried timing repair on r20's routed database in a scratch script
  (4 threads), reading the final SPEF. With ``global_route
  -start_incremental`` and no global route in the session, repair_timing
  stopped at once:

  ::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_taps/_17031_/Y' and net 'u_taps/_08947_' at grid (918000, 1810800): found route to 1 pins, expected 2

  Without the incremental global route it crashed in the first resize
  (``grt::GlobalRouter::addDirtyNet``, signal 11); with a full global
  route first and then the incremental one, buffering stopped on the same
  RSZ-0074. The round that worked: a full global route, the SPEF read
  again, ``global_route -start_incremental``, setup repair with resizing
  and pin swaps only (``-sequence "sizeup,swap"``: 112 cells upsized, 9
  pin swaps), hold repair (79 hold buffers), detailed placement, the wires
  of the 1,826 touched nets removed, ``global_route -end_incremental``,
  detailed route (5,629 violations at the first iteration, 41 after the
  seventh, of the same kind as before), fill and OpenROAD's own
  extraction:

  ::

     timing after  slow  setup WNS   -0.086 ns  TNS     -0.343 ns      14 failing endpoints
     timing after  slow  hold  WNS    0.008 ns  TNS      0.000 ns       0 failing endpoints
     timing after  fast  setup WNS    3.134 ns  TNS      0.000 ns       0 failing endpoints
     timing after  fast  hold  WNS    0.023 ns  TNS      0.000 ns       0 failing endpoints

  against -1.855 ns and -0.150 ns before it, in the flow's figures (rel2's
  sign-off read -2.532 ns for the same database before repair, with its
  own extraction and maximum RC). The readout chains no longer lead; the
  worst path is the tap update (``u_taps/same_sign_q`` to
  ``u_taps/g_tap[1].g_part[0].coef_q[15]``). That round is now the
  scripted stage ``make eco`` (``flow/eco.tcl``), which writes the
  flow variant "eco" and runs the flow's final report and GDS on it.

- r22 is ``make eco`` with the committed ``flow/eco.tcl`` on rel2's final
  database (8 threads, 1,530 s with the final report and GDS of variant
  eco): 112 cells upsized, 9 pin swaps, 79 hold buffers, 934 cells
  resized, added or moved by legalization, 1,826 nets touched and 1,109
  wires removed and routed again (5,629, 1,633, 1,540, 85, 42, 42 and 41
  violations at iterations 0 to 6). The flow's final report on it:

  ::

     timing final  slow  setup WNS   -0.086 ns  TNS     -0.343 ns      14 failing endpoints
     timing final  slow  hold  WNS    0.008 ns  TNS      0.000 ns       0 failing endpoints
     timing final  fast  setup WNS    3.142 ns  TNS      0.000 ns       0 failing endpoints
     timing final  fast  hold  WNS    0.009 ns  TNS      0.000 ns       0 failing endpoints

  The whole sign-off on variant eco (``-D variant=eco``, a preview, not
  recorded) read setup -0.509 ns in func at the slow corner (201 of 13,056
  endpoints, TNS -30.2 ns; worst ``g_bank[6].u_bank/ret_sel_q`` to
  ``u_raster/ret_word[61]``), every other setup and every hold item met;
  slew over on 23 pins and capacitance on 17 (slow), clock-pin slew 288.1
  ps at typ on 31 pins, 41 Metal2 spacing errors (the deck: 45 M2.b and
  the same 524 NW.b1), LVS clean, and a new failure: 11
  nets break the antenna rule, all rerouted readout chain nets
  (``bank_chain[131]`` on Metal4, ratio 357.75 against 200), since the ECO
  round had no antenna repair (verdict SIGNOFF FAIL: antenna, and the
  record check, whose figures are rel2's). The stage needs the flow's antenna repair
  after its detailed route; r23, ``make eco`` with that change on a copy
  of rel2's database, found the same 11 nets, and its reroute stood at 679,
  123, 133, 82 and 82 router violations at iterations 0 to 4 (41 without
  the antenna round) when it was stopped at the end of the session. The
  committed ``flow/eco.tcl`` is r22's.

5. Open
=======

Global and detailed routing now complete on the frozen floorplan, and
``make signoff`` builds the GDS from a clean checkout and runs the whole
sign-off on it (rel2). What rel2 leaves open, with the cause as far as it
was read, and the change each calls for:

- Setup, -2.532 ns on the readout chains (210 endpoints). Each bank's
  ``ret_sel_q`` drives 64 chain gates along its channel through a buffer
  tree that placement built and nothing rebuilt after routing, and each
  column's chain crosses eight banks, with hops of 0.10 to 0.20 pF between
  channels. At global route the chains were not among the worst paths;
  the difference after detailed routing was not traced further. Candidates:
  repair after detailed routing (an ECO stage), a stronger drive for the
  select tree, and, as an RTL change with a reason from this report, a
  register stage in each column's chain or a two-cycle path with a bench
  assertion.
- Hold, -0.106 ns on SRAM A_DIN (33 to 49 endpoints), met at global route
  with a margin of 0.05 ns: the routed clock and data wires moved it.
- Slew (19 pins) and capacitance (18 pins): the chain hops and the DOUT
  registers' Q nets to the readout gates at the channel end (up to about
  780 um on ``sdfrbpq_1``), which repair before routing left at the limit.
- Clock-pin slew at the typical corner: 301.95 ps against 150 on 31 pins
  (worst ``g_bank[5].u_bank/read_issued``): gated branches in the channels.
- Router and deck: 42 Metal2 spacing errors (46 M2.b in the deck), every one
  on a row where a ground Metal5 strap lies over a ground followpin, next to
  the Metal2 pads of the split-cut Metal1 to Metal5 via stacks, 36 of them in
  the packed readout gates at the channels' outer ends; and 524 NW.b1 along
  the top banks' edges, where rows start 0.5 um from the macro. Candidates:
  keep the readout gates off the ground-strap rows or thin the stacks'
  cuts there, and a row halo at the SRAM edges that leaves the 1.8 um of
  PWell the rule asks for.

The picture ``layout.png`` is of rel2's final database: the keep-out at the
southwest, the two SRAM columns with the spine between them and the
corridor east of them, the logic in the north and northwest, and the ten
feed pads on the north and east edges.
