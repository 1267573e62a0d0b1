=====================================================
Run Record: Closure of the First Full Pass
=====================================================

1. Starting Point
=================

Run rel2 (``make signoff`` from a clean checkout of b809748) ended in SIGNOFF
OPEN with five classes open: setup on the readout chains (-2.532 ns),
hold on SRAM A_DIN (-0.106 ns), slew and capacitance (19 and 18 pins),
clock-pin slew at the typical corner (301.95 ps on 31 pins), 46 M2.b and 524
NW.b1 in the kit's deck with 42 router markers. This record covers the
changes made for each class, the trial run s1 that judged them up to
detailed routing, and the release run rel3.

2. Causes and Fixes
===================

2.1 Timing correlation
----------------------

The flow's final report read -1.855 ns on rel2's database, the sign-off
-2.532 ns. The flow extracted with its own rules and read one SPEF for both
corners. The sign-off extracts once with the kit's OpenRCX patterns after
setting the cut resistances, and writes the slow SPEF with ``*C_UNIT 1.12 PF``
and the fast one with ``*C_UNIT 0.88 PF``. ``flow/extract.tcl`` now does the
same, and the ECO stage and the flow's final report read one SPEF per
corner. On rel2's database the ECO stage's input report then read:

::

   timing eco_in slow  setup WNS   -2.532 ns  TNS   -101.742 ns     210 failing endpoints

which is the sign-off's figure to the picosecond.

2.2 Readout chains
------------------

The worst path of rel2 ran from ``g_bank[14].u_bank/ret_sel_q`` through four
buffers (one ``buf_1`` driving 0.172 pF at 1.09 ns of slew) to its 64 gates,
then through eight ``a21o`` hops, two of them with about 0.2 pF, to
``u_raster/ret_word``. Each column bus now has a register stage at the output
of its sixth bank, and the raster captures one cycle later (Block
Specification, sections 5.3 and 12). The select registers are placed beside
their gates (``flow/readout_place.tcl``).

The first placement of the 64 stage registers packed them beside the gates
at the outer channel ends. Global routing of s1 then stood at an overflow of
1,227 at its 45th extra iteration, 642 of it west of channel 1. The stage now
sits beside the column on the chain's climb to the next channel, west of the
west column and in new rows of the east corridor beside channel 5. The next
try reached an overflow of 6 by the 15th extra iteration.

2.3 Grid and rows
-----------------

Every M2.b of rel2 and every router marker lay beside the Metal2 pads of the
Metal1 to Metal5 via stacks, which ran under the whole length of every
Metal5 strap with a cut every six tracks. The grid builder needs each
followpin joined to the strap above it (without the connection it stopped
with PDN-0179, unable to repair 77 channels, and a grid of Metal5 over the
banks alone left the east feed pads' strap unconnected), so the stacks stay,
with one cut every 60 tracks (28.8 um).

NW.b1 asks for 1.8 um of PWell between NWells of different nets. The SRAM's
NWell fills its outline and reaches 0.225 um below it; a cell's NWell
reaches 0.39 um past its row and 0.24 um past its sides. Rows now keep
2.5 um from every bank edge (``flow/rows.tcl``).

2.4 Clock leaves
----------------

The clock-pin slew of rel2 came from leaf nets of the tree that clocked the
few ungated registers of several channels from one buffer: in rel2,
``clkbuf_5_0_0_clk_core_regs`` at (1336, 1164) um drove flops of banks 2, 3
and 5 up to 600 um away. ``flow/cts_post.tcl`` now groups the sinks of every
clock net that reaches more than 150 um and gives each group away from the
driver a buffer of its own (s1: 84 buffers on 48 nets).

2.5 Hold, slew, capacitance and ports
-------------------------------------

The ECO stage finishes hold with the sign-off's parasitics. A hold margin of
0.1 ns before routing (s1) put slow delay cells on the sample paths into
lane 2, and setup read -1.558 ns after global route against -0.199 ns after
its repair, so the margin stays at 0.05 ns. Repair after the tree keeps 20%
of slew and capacitance margin. Every scan_out port now has its own buffer.
Decap cells (200 pF, about 5,900 cells) go in ahead of detailed routing.

2.6 Pins under grid via pads
----------------------------

Every router marker that stayed in s1, rel3 and rel5, the three M2.b of the
kit's deck and the LVS short of rel5 lay where an ``sg13g2_a21o_1`` had its
A2 pin (0.35 x 0.56 um on Metal1, hemmed in by its own ground shapes) under
the Metal2 pad (0.2 x 0.72 um) of a grid via stack (section 3.7): every
Via1 on that pin puts its Metal2 within 0.21 um of the pad.
``flow/stack_clear.tcl`` finds each placed cell with a signal pin of which no
Via1 position (0.1 um inside the pin) lies 0.6 um or more from a grid Metal2
pad, and mirrors it about its vertical axis, which keeps its sites. On rel5's
routed database it found nine cells, all ``a21o_1`` pin A2, among them all
five marker places. The detailed placer sets every movable cell back to its
row's orientation (all nine were back after one ``detailed_placement`` on
rel5's database), so a mirrored cell is LOCKED. The check runs after
detailed placement, after the tree's repair, after the global-route repair
and its antenna diodes (with incremental global routing of the mirrored
cells' nets) and in the ECO stage, whose second round routes those nets
again.

2.7 Nets detoured over an SRAM
------------------------------

rel5's remaining slew misses and its worst setup paths were weak gates on
nets that cross a bank's SRAM (784 x 119 um, whose abstract obstructs
Metal1 to Metal4 in 3,065 rectangles), and the router takes such a net a
long way round: ``g_bank[9].u_bank/_0525_``
(``nand3_1``) has its pins 352 um apart and 1,081 um of route, 741 um of it
on Metal5 and 331 on Metal4; ``u_mbist/_052_`` (``nor4_2``, the BIST fail
gather) 877 um for 476 um. The platform's RC table gives Metal5 0.086 and
Metal4 0.166 fF/um, about 0.12 pF for the first route, where extraction at
maximum RC reads 0.254 pF: the repair after global routing found no
violation there (rel5: nothing resized or buffered), and the sign-off
read 3.53 ns of slew against 2.507. The repair after global routing now works to half of
Liberty's slew and capacitance limits (``flow/grt_pre.tcl``); placement
keeps the default, since its estimate has no detours and the utilization
target leaves little area (rel5: 54.84% against at most 55%).

2.8 The ECO's own global route
------------------------------

Every miss of rel7 eco1 lay on nets that the ECO's first round had routed
anew. That round removed every signal wire and its guides and routed the
block again from a new global route. Run g13 gave rel7's routed database
(``6_final.odb`` of the base flow) that new global route, with its filler
cells and wires removed and the layer reserve of ``flow/fastroute.tcl``,
in sessions of its own on four threads. It measured the guides of five nets
of the pocket, as the sum of their boxes' long sides:

==================================== =========================== =============================
net                                  input guides                new global route
==================================== =========================== =============================
``g_bank[10].u_bank/chain_word[58]`` x 2,556 to 2,635 um, 562 um x 1,771 to 2,635 um, 2,880 um
``g_bank[10].u_bank/chain_word[59]`` x 2,585 to 2,646 um, 367 um x 2,585 to 2,635 um, 418 um
``g_bank[10].u_bank/chain_word[60]`` x 2,578 to 2,614 um, 281 um x 2,578 to 2,635 um, 353 um
``g_bank[10].u_bank/chain_word[42]`` x 2,534 to 2,646 um, 540 um x 1,764 to 2,635 um, 2,844 um
``g_bank[11].u_bank/_0197_``         x 2,520 to 2,578 um, 180 um x 2,520 to 2,578 um, 144 um
==================================== =========================== =============================

The flow's pin access step ahead of the global route changed none of
these figures (the same run with ``pin_access`` first). The input's
guides, in which the flow's detailed router had converged, already
existed, and the east end of channel 5 is the place where any new global
route of this block has to detour someone (section 3.5): with decaps,
diodes and the ECO's cells in place, the new route picked bank 10's
chain words. The second round kept the untouched nets' wires, but the
session's global route had replaced their guides, so the wires no longer
lay in them, and the router stalled where the two differed (section
3.12).

``flow/eco.tcl`` now saves every net's guides before its own global
route. Before each detailed route it puts them back on every net whose
pins all meet them, so that only new nets, and nets whose cells moved out
of their guides, keep the new global route's. A pin counts as inside when
its shapes' box meets a guide. A test of the pin's centre left 8,975 nets
of rel7's database uncovered, since many pins straddle the edge of a
global-route cell; with the box test every net of that database is
covered.

2.9 Port registers under leaf buffers
-------------------------------------

The port skew of rel7 eco1 (0.537 ns against 0.5) was on
``g_lane[2].u_lane/c_r[3]``. In rel7's routed database that register is
clocked through lane 2's operand clock gate, three ``sg13g2_buf_16``
levels of its subtree and then ``clock_leaf_5330683``, an ``sg13g2_buf_8``
that the long-leaf step of section 2.4 put in for it and two other
``c_r`` registers. That leaf buffer adds a stage that no other branch has. The
step now leaves registers on port paths on their branch's net. These are
the ends of paths from the data and scan inputs (not the resets,
``scan_en`` or ``test_mode``) and the starts of paths to the outputs:
147 registers in rel7's tree database (run g13), ``c_r[3]`` among them,
as the last register of scan chain 5.

2.10 Rail via stacks at the east end of channel 5
------------------------------------------------

Each TopMetal1 strap joins every followpin of its net below it with a stack
of Via1 to TopVia1 as wide as the strap: 6 um, with 14 cuts on each level
from Via1 to Via4. A strap so puts a 6 um wall on Metal2 to Metal4 at every
second row. The east VSS feed strap (x 2,560 to 2,566 um) crosses the east
end of channel 5, where the readout gates of banks 10 and 11 and the chain
stage after bank 10 sit. Every router marker that the ECO left there sat on
those stacks: all eleven after the reroute of e13t (shorts with VSS on
Metal2 to Metal4 at y 850.4, 865.5, 873.0 and 880.6 um, and Metal2
spacing beside them). So did rel7's base route's last marker (Metal4,
y 865.5 um). ``flow/stack_gap.tcl``, run after the feed pads, removes the
rail stacks of every strap over the last 60 um of channel 5: 9 stacks, 54
via and pad shapes, in rel7's floorplan. The vias of the Metal5 straps
stay. The rows there keep their supply through the followpins from the
next VSS strap (x 2,482 um) and through the two Metal5 straps of each net
over the channel. The east VSS feed pads lie at y 472.5 and 1,417.5 um,
far from the channel.

3. Runs
=======

3.1 s1
------

s1 ran the changed RTL and flow to detailed routing, in its own work folder,
with a hold margin of 0.1 ns. After the tree and its repair (placement
parasitics):

::

   timing repair slow  setup WNS   -0.001 ns  TNS     -0.001 ns       1 failing endpoints
   timing repair slow  hold  WNS    0.096 ns  TNS      0.000 ns       0 failing endpoints
   timing repair fast  hold  WNS    0.090 ns  TNS      0.000 ns       0 failing endpoints

The SRAM clocks ran 0.37 to 0.94 ns ahead of their banks' registers. Global
route converged (overflow 6 at the 15th extra iteration, then none). After
its repair and antenna diodes the flow read:

::

   timing route  slow  setup WNS   -1.558 ns  TNS     -7.722 ns      96 failing endpoints
   timing route  fast  hold  WNS   -0.017 ns  TNS     -0.017 ns       1 failing endpoints

The worst endpoints were ``g_lane[2].u_lane/x_i`` and ``x_r``, fed from
``u_input`` through up to three ``dlygate4sd3_1`` hold cells (0.6 to 1.0 ns
each at the slow corner), which the hold margin of 0.1 ns had put there.

The detailed route of s1 (router limit 6 at the time) fell to 114, 37, 10
and 10 markers in its third to sixth iterations, each pass after the third
taking seconds. Its first antenna round (28 diodes) left 17. Every marker was
a Metal2 short or spacing between a signal and a supply via pad of the grid.
s1 was stopped there, ahead of the release run.

3.2 rel3
--------

rel3 is ``make signoff`` in a clean clone of 52cdb9a. Two commits that
change only ``flow/config.mk`` (the router's iteration limit) were pulled
into the clone while it ran: 6743da4 before its detailed routing began, and
7e9854a, after which the detailed routing of the first attempt was stopped
at its 34th iteration and ``make signoff`` was started again in the same
folder. It resumed at detailed routing from the stored global route, so
every stage of the result was built from the committed files of 7e9854a.

After the tree and its repair (placement parasitics):

::

   timing repair slow  setup WNS    0.007 ns  TNS      0.000 ns       0 failing endpoints
   timing repair slow  hold  WNS    0.048 ns  TNS      0.000 ns       0 failing endpoints
   timing repair fast  hold  WNS    0.051 ns  TNS      0.000 ns       0 failing endpoints

The SRAM clocks ran 0.21 to 0.78 ns ahead of their banks' registers. Hold
repair at global route spent 2,488 s on ``g_bank[3]`` SRAM A_MEN at
-0.334 ns, where bank 3's SRAM clock was only 0.21 ns ahead, and left it.
After repair and 120 antenna diodes the flow read:

::

   timing route  slow  setup WNS   -4.182 ns  TNS    -26.765 ns      32 failing endpoints
   timing route  slow  hold  WNS   -0.465 ns  TNS     -0.783 ns       2 failing endpoints
   timing route  fast  hold  WNS   -0.731 ns  TNS     -3.692 ns      17 failing endpoints

Timed again with global-route parasitics, the five worst endpoints were
``g_bank[11].u_bank/word_q[60:63]`` and ``men_q`` (-3.75 to -2.02 ns), all
behind one ``xnor2_1`` (``g_bank[11].u_bank/_0721_``) that drove 0.294 pF at
3.77 ns of slew; the rest were above -0.48 ns (``u_csr/ack_rdata[4]``,
``g_bank[10]`` chain stage -0.31 ns, tap coefficients). The ECO stage after
routing repairs slew and capacitance first.

Detailed routing with the limit of 64 held 6 markers from the sixth to the
34th iteration, every one a Metal2 spacing between VSS and a signal beside
a grid via pad, five of them at the places of s1's. The limit is now 10.

Commit 49625e5 (wire loads on the ECO's new nets, section 3.3) was pulled
into the clone during the second antenna round of detailed routing, before
the ECO stage began.

The router stopped at its tenth iteration with 6 markers; the two antenna
rounds after it inserted 28 and 1 diodes and ended with the same 6 (18
listed). 5,976 decap cells (200 pF) were placed before routing. The flow's
final report, now timed as the sign-off times (``make signoff-timing`` on
the base database), read:

::

   signoff_timing func  slow setup WNS    -7.379 ns  TNS   -101.440 ns     109 failing endpoints
   signoff_timing func  typ  setup WNS    -0.881 ns  TNS     -1.757 ns       5 failing endpoints
   signoff_timing func  fast setup WNS     2.606 ns  TNS      0.000 ns       0 failing endpoints
   signoff_timing shift slow hold  WNS    -0.144 ns  TNS     -0.257 ns       3 failing endpoints
   signoff_timing func  fast hold  WNS    -0.249 ns  TNS     -0.478 ns       9 failing endpoints

The ECO stage read the same figures at its input, and after its repair,
before its routing (the sign-off's parasitics, wire loads on new nets):

::

   timing eco_repaired slow  setup WNS   -0.756 ns  TNS     -1.088 ns       3 failing endpoints
   timing eco_repaired slow  hold  WNS    0.116 ns  TNS      0.000 ns       0 failing endpoints
   timing eco_repaired fast  hold  WNS    0.050 ns  TNS      0.000 ns       0 failing endpoints

with 282 cells resized, added or moved and 503 wires removed. Slew stayed
over the limit on 18 pins, led by ``g_bank[6].u_bank/_1233_`` (4.75 ns
against 2.51) and the ``_1186_`` gates of banks 8, 12, 9 and 4 (3.47 to
2.54 ns), and capacitance on 7 pins (DOUT registers, one chain stage
register and ``g_bank[11].u_bank/_0732_``). The ECO's detailed routing
started from 9,553 markers and fell only to 4,963, 4,706, 3,665, 3,300 and
3,299 in its next five iterations, where rel2's reroute had ended at 38
(section 3.3). With the router's limit of 10 and the stage's check against
more markers than its input (6), the stage was headed for failure, and the
session ended during it, so rel3 has no ECO result, no GDS of the ECO
variant and no whole sign-off. One difference from the rel2 trial is that
the ECO's ``remove_fillers`` also removed the 5,976 decap cells (72,612
components were left for the router); whether that, the 282 cells moved up
to 253.6 um by legalization, or the base database's own congestion drove the
count is read in section 3.6: the congestion at the east end of channel 5.

3.3 ECO stage on rel2's database
--------------------------------

``make eco`` on rel2's database with the stage as committed in 49625e5 (six
threads, router limit 6, 55 minutes): 10 buffers from repair_design, 253
cells upsized, 36 pin swaps and 244 hold buffers, 966 wires routed again.
``make signoff-timing`` and the sign-off's timing groups agreed to the
picosecond on its result:

=========== =============================== ===============================
Mode        Setup slow / typ / fast (ns)    Hold slow / typ / fast (ns)
=========== =============================== ===============================
func        -0.284 / +2.687 / +3.284        +0.097 / +0.072 / +0.050
shift       +17.377 / +18.388 / +18.927     +0.097 / +0.072 / +0.050
=========== =============================== ===============================

The worst setup path moved to the tap update (``u_taps/same_sign_q`` to
``g_tap[3].g_part[0].coef_q[14]``). 32 rerouted readout nets broke the
antenna rule (ratios up to 1,148); the stage's first antenna round added 56
diodes and left one net, the second added one diode, and the sign-off's
antenna check passed. Router markers went from 56 at the input to 52
(counted once per layer and box), all within 1 um of the input's places.
A first run of the stage without wire loads on its new nets ended at
-1.212 ns: a ``buf_1`` added by repair_design looked free and drove
0.18 pF once routed.

3.4 Power virus, IR drop and views on rel2's database
-----------------------------------------------------

``make activity`` simulated ``+test=workload`` on rel2's final netlist
(16,989 core cycles, BENCH PASS) and wrote the hand-off SAIF (814,223 bytes,
72,700 nets). Power at the typical corner was 48.633 mW: clock 17.190,
registers 12.047, logic 16.627, macros 2.769 mW (the sign-off's power check:
48.65 mW). ``make ir-virus`` scaled every instance's power by 1.25 (60.79 mW,
50.66 mA a rail) and fed each rail at its five pads alone:

======= =========== ======================= ===================================
Rail    Worst drop  Place (um)              Pad currents (mA), north 1 to 3,
                                            east 1 and 2
======= =========== ======================= ===================================
VDD     6.69 mV     (650.16, 1,353.24)      15.51, 10.67, 5.56, 11.20, 7.73
VSS     7.22 mV     (431.52, 1,288.98)      14.18, 9.72, 4.15, 13.55, 9.06
======= =========== ======================= ===================================

Both are under the 24 mV limit, and no region comes within 20% of it. At
1.0 x the same analysis read VSS 5.78 mV at the sign-off's worst place and
VDD 5.36 mV, against the sign-off's 5.86 and 5.42 mV. The highest current
density beside a pad is in the TopVia1 array at the west VDD pad (411, 1870):
1.311 mA/um2 of cut area over 12 cuts against the technology LEF's 1.4, or
94% (TopMetal1 13%, Metal5 33% of their limits). ``runs/ir_vdd.png`` and
``runs/ir_vss.png`` are the drop maps of this run. ``make views`` and ``make
check-abstract`` were built and checked on the same database (abstract
check PASS; its self-test failed the copies with a moved pad and with an
obstruction in the keep-out, as it must).

3.5 The east end of channel 5
-----------------------------

rel3's base database missed setup by -7.379 ns on nets that were short on
the floor but long in the wiring: ``g_bank[11].u_bank/_0197_`` joins three
pins within 67 um at x 2,499 to 2,566 um and y 856 to 877 um, yet its
routed wire ran on Metal5 west to x 1,806 um, down between the columns,
back east along the gap above bank 13 and up the corridor, and the
sign-off's extraction gave it 0.342 pF (0.415 pF for ``g_bank[10]``'s
``_0211_``). The guides that the global route left in the database after its
repair held the same detour, so it was made by the incremental global route
after the repair at global route, not by the detailed router. The place is
the east end of channel 5 (between banks 10 and 11): the readout gates of
both banks, the chain stage beside it in the corridor, the high bits of both
banks' error sums, 38 ``buf_16`` cells of the clock tree and 63 hold cells
placed at global route lie in 200 x 150 um. It was the last overflow of the base global route (congestion
reports at the 10th and 15th extra iterations: every remaining box at x
2,500 to 2,700 um, y 800 to 1,000 um).

Proxy runs px-base, px-ndr, px-spread and px-m3 routed rel3's netlist after
global-route repair globally again (20 extra iterations, four threads each):

============ =============================================== ======== ===========
Run          Change                                          Overflow Wire (um)
============ =============================================== ======== ===========
px-base      none                                            7        5,221,749
px-ndr       clock nets without their non-default rules      11       5,202,043
px-spread    channel 5's gates in 16 x 8 instead of 8 x 16   21       5,269,939
px-m3        Metal3 reserve 0.30 and Metal5 0.10             0        5,139,741
============ =============================================== ======== ===========

Every remaining overflow of px-base lay at the same place. The reserve on
the two horizontal layers is now 0.30 and 0.10 (``flow/fastroute.tcl``,
f79d858); the other two changes were not taken.

3.6 The ECO stage's routing
---------------------------

Runs e1 to e9 worked on rel3's base database and the ECO repair of its
session (282 cells resized, added or moved):

- e1: the stage as in 49625e5, with the decaps kept (``remove_fillers``
  removes every CORE SPACER cell, the 5,976 decaps too; the stage now
  removes only the filler cells). The router began at 9,750 markers, against
  rel3's 9,553 without the decaps, and stood at 4,791 after two iterations.
  3,624 of them lay in one 100 um square at x 2,500 um and y 800 um, and
  3,017 involved no net that the repair had touched, among them 427 Metal1
  spacings at clock nets.
- e3: the global route of the same database with its wires kept routed the
  1,213 nets without wires and ended at an overflow of 40, at that place.
- e2: every signal wire removed, detailed route from the same guides:
  25,432, 9,754, 8,998, 3,172, 3,001, 2,792 and 2,606 markers in seven
  iterations (stopped).
- e4: every signal wire removed and a new global route of every net with
  the old reserve: overflow 79, every box at x 2,500 to 2,650 um and y 750
  to 1,000 um (GRT-0116).
- e6 and e8: the same with the new reserve, in a session of its own (e6)
  and inside the stage (e8): no overflow, 73,336 nets, 5,193,172 and
  5,183,301 um.
- e7: detailed route of e6 (eight threads, limit 10): 21,108, 6,610, 6,420,
  174, 32, 25, 25, 8, 7, 7 and 7 markers in 21 minutes. Six of the seven sit
  at the base database's places, the seventh at the same kind of place
  (``g_bank[11].u_bank/_0208_``, Metal3 against VSS at (2,563.58, 880.64)).
  ``make signoff-timing``: func setup -1.577 / +2.054 / +3.365 ns (slow,
  typical, fast; 35 endpoints at the slow corner), hold +0.087 / +0.079 /
  -0.020 ns (2 endpoints); shift setup +17.161 ns slow, hold as func. The
  repair had estimated -0.756 ns before the route; the new worst path is the
  reset's recovery into ``g_bank[10].u_bank/word_q[25]`` through ``buf_1``
  fanout cells.
- e9: a second round on e7's result (``ECO_REROUTE=touched``, the first
  round's parasitics): repair to -1.015 ns (2 endpoints), 44 cells and 151
  nets; the router, keeping the other wires, went 2,169, 949, 860, 177, 77,
  9, 9, 7 and 7. Its first antenna round (109 nets, from e7's route without
  one) left 9 markers; e9 was stopped in its second.

The stage now runs in two rounds (``Makefile``, ``eco``; 7d02e13): the first
routes the whole block again, globally and in detail, the second repairs on
the first round's parasitics and routes only what it touched. The stage's
check holds the second round's result to the routed database's markers,
which the first round writes to a file.

3.7 Router markers beside the grid's via stacks
-----------------------------------------------

The six markers that every route since s1 left are each at an
``sg13g2_a21o_1`` whose top-right corner lies under a Metal1 to Metal5 via
stack of VSS (a split cut every 60 tracks where a Metal5 ground strap
crosses a ground followpin): for example ``g_bank[2].u_bank/_0771_`` spans
x 1,698.24 to 1,701.60 um and the stack's pads x 1,700.975 to 1,701.265 um at
its top edge (857.805 um), the marker of net ``_0182_`` beside them. The
same holds at (981.1, 555.3), (688.3, 1,099.4), (400.3, 1,159.9),
(2,548.8, 1,190.2) and (2,577.6, 1,220.4). A keep-out for that cell's pin
beside the stacks is not yet in the flow.

3.8 rel4 and rel5
-----------------

rel4 was ``make signoff`` in a clean clone of ceedad9. Its base flow
repeated rel3's exactly (the same router marker count at every iteration,
20,506 to 6 and the antenna rounds after it), so it was stopped at its final
report, ahead of the ECO stage that e1 had shown would stall.

rel5 is ``make signoff`` in a clean clone of f79d858 (the new reserve on
Metal3 and Metal5, the decaps kept by the ECO stage). Commits a1e7a77 and
7d02e13 (the ECO stage's routing and its second round) were pulled into the
clone before its ECO stage began; they change only ``flow/eco.tcl`` and the
``eco`` target. The tree was the same as rel3's (setup +0.007 ns, hold
+0.048 ns slow and +0.051 ns fast). Global route:

- no overflow after 15 extra iterations, 5,064,768 um of wire (rel3:
  5,119,092 um), 58 s;
- repair at global route in 313 s (rel3 spent 2,488 s on hold alone), 197
  buffers and 27 hold cells, 106 diodes; the whole step took 9 minutes;

::

   timing route  slow  setup WNS   -0.215 ns  TNS     -4.003 ns      54 failing endpoints
   timing route  slow  hold  WNS    0.090 ns  TNS      0.000 ns       0 failing endpoints
   timing route  fast  hold  WNS   -0.146 ns  TNS     -0.696 ns      12 failing endpoints

against -4.182 ns setup and -0.731 ns fast hold in rel3. The detailed route
fell from 21,013 to 5 markers in its ten iterations; the antenna rounds
after it ended at 15 listed, 5 places, the same as rel3's but for
``g_bank[9]``'s. The base database, timed as the sign-off times:

::

   signoff_timing func  slow setup WNS    -2.129 ns  TNS    -39.722 ns      80 failing endpoints
   signoff_timing func  typ  setup WNS     1.773 ns  TNS      0.000 ns       0 failing endpoints
   signoff_timing func  fast setup WNS     3.406 ns  TNS      0.000 ns       0 failing endpoints
   signoff_timing func  slow hold  WNS    -0.031 ns  TNS     -0.055 ns       2 failing endpoints
   signoff_timing func  typ  hold  WNS    -0.070 ns  TNS     -0.282 ns       7 failing endpoints
   signoff_timing func  fast hold  WNS    -0.146 ns  TNS     -1.022 ns      22 failing endpoints

(rel3: -7.379, -0.881 and +2.606 ns setup). The worst path runs from
``g_bank[4].u_bank/fail`` through ``u_mbist/_168_`` (``nor4_2``, 0.217 pF,
2.82 ns of slew) and ``_170_`` (``nand3_1``, 0.136 pF) to
``u_csr/ack_rdata[4]``: the BIST fail lines' gather at the spine's top.

The ECO stage's first round repaired to -1.456 ns (one endpoint) and hold
+0.080 / +0.050 ns before its route; the new global route of every net had
no overflow, and the router went from 20,765 to 6 markers. The reroute left
107 nets over the antenna rule; two antenna rounds left 1, and the stage,
as committed then, stopped there (its result was written first). Commit
bef41e3 hands that net to the second round, and the rest of the ``eco``
target was run by hand in the clone on the first round's result
(extraction, second round, final report and GDS). The second round read
the first round's route at -1.580 ns (20 endpoints) with fast hold -0.110 ns
(12 endpoints), and repaired to -1.152 ns (2 endpoints), hold +0.096 /
+0.050 ns, with 81 cells resized, added or moved and 198 nets routed again.
Its router went from 3,994 to 5 markers; the first antenna round (7 nets,
14 diodes) kept 5, the second (1 net, 2 diodes) ended at 16 listed and no
antenna violation. Of the seven boxes left, six lie at the five places of
section 3.7 and one is new: ``bank_chain[734]`` against VSS on Metal4 at
(2,564.54, 865.48) um, at the east end of channel 5. The stage's check
failed on it (7 markers, 1 at a new place, against 5), so ``make eco`` in
rel5 ended without its final report and GDS; the database was written
before the check. ``make signoff-timing`` on it:

=========== =============================== ===============================
Mode        Setup slow / typ / fast (ns)    Hold slow / typ / fast (ns)
=========== =============================== ===============================
func        -1.374 / +2.178 / +3.415        +0.103 / +0.074 / +0.036
shift       +17.178 / +18.250 / +18.821     +0.103 / +0.074 / +0.036
=========== =============================== ===============================

One endpoint misses setup: ``g_bank[0].u_bank/fail`` through
``u_mbist/_168_`` (``nor4_2``, 0.202 pF, 2.65 ns of slew) and ``_170_``
(``nand3_1``, 0.141 pF, 2.12 ns) to ``u_csr/ack_rdata[4]``. Slew stays over
the limit on 22 pins at the slow corner (the ``_1186_`` nets of banks 8, 9,
5, 12 and 4, worst 3.64 ns against 2.507, and the two ``u_mbist`` gates),
capacitance on one (``g_bank[10].u_bank/chain_out[6]``, 338.8 fF). Every
hold check is met. No whole sign-off of this database was run.

3.9 Whole sign-off of rel5's base database
------------------------------------------

``signoff run signoff/quail_aeq.toml -D variant=base --record`` in rel5's
clone (four cores, 36 minutes) ended in SIGNOFF FAIL: 24 checks passed,
lvs failed, routing, drc, slack, clocks, electrical and rebuilt open, and
the pending row of the record failed once the run wrote its figures (the
row is removed). Against rel2's sign-off:

- grid passes on the sparse via lines, and ir passes at 1.0 x: VDD
  6.36 mV (0.53%), VSS 6.81 mV (0.57%) against 1.6% (rel2: 5.42 and
  5.86 mV);
- the kit's deck finds 3 M2.b and no NW.b1 (rel2: 46 and 524), with the
  5,976 decaps in place;
- clock-pin slew passes; one port register misses the port skew by 8 ps
  (0.508 ns against 0.5);
- slack: setup -2.129 ns (func, slow; 80 endpoints), hold -0.031 / -0.070 /
  -0.146 ns (slow, typical, fast), the same figures as ``make
  signoff-timing``; typical and fast setup and all of shift setup pass;
- electrical: 45 slew pins and 9 capacitance pins at the slow corner;
- lvs: one short, VSS with ``g_bank[2].u_bank/_0182_`` and
  ``g_bank[5].u_bank/net29214``, at the two router Short markers of
  section 3.7; routing lists the same five places;
- power 51.78 mW (rel2: 48.65), cell area 1,050,380 um2.

3.10 e11: the ECO's second round with mirrored cells
----------------------------------------------------

e11 ran the ECO stage's second round of a733101 (``flow/eco.tcl`` with
``ECO_REROUTE=touched``) on rel5's first-round database and parasitics, on
four threads (70 minutes), into its own folder. Its repair was rel5's (81
cells resized, added or moved; estimate -1.152 ns setup, hold met), and
``stack_clear`` then mirrored the nine ``a21o_1`` of section 2.6, whose nets
joined the touched ones (234 nets, 181 wires removed, against 198 and 145 in
rel5's round). The router's markers:

============================== ======= =====
after                          rel5    e11
============================== ======= =====
reroute of the touched nets    5       0
antenna round 1 (7 nets)       5       0
antenna round 2 (1 net)        7       0
============================== ======= =====

with no antenna net left. The flow's final report and GDS (``make
do-6_report do-gds`` of that database) and ``signoff run --only
lvs,drc,routing,antenna`` on them: antenna passes, and routing, lvs and
drc pass every item; each fails only on its pending row, which has nothing
left to hold (LVS 922 s, routing 876 s, drc 1,758 s on four cores). The
kit's deck found no M2.b, and LVS no short.

3.11 rel7
---------

rel7 ran ``make signoff`` in a clean clone of a733101 (mirrored cells
locked, repair after global routing to half of the electrical limits, the
ECO's further routes) on eight threads. A first try of 9a687cd was stopped
at global routing when the placer was seen to undo the mirroring.

- ``stack_clear`` mirrored 12 cells after detailed placement, 2 after the
  tree's repair, none after the global-route repair and 1 after the
  antenna diodes (``g_bank[5].u_bank/_1121_``, set back by the diode
  legalization).
- The tree and its repair matched rel5's (+0.007 ns setup, +0.048 /
  +0.051 ns hold). Global routing had no overflow (5,080,118 um); its
  repair_design at half the limits found 197 slew and 53 capacitance
  violations and inserted 217 buffers (+0.1% area). After its repair the
  flow read -0.174 ns setup and +0.057 / +0.007 ns hold (rel5: -0.215,
  -0.146 ns hold).
- Detailed routing reached 0 markers at its tenth pass (21,210, 6,792,
  6,313, 286, 113, 42, 7, 7, 2, 2, 0; 48 minutes). Its first antenna round
  (19 nets, 28 diodes) left one marker, a Metal4 short of
  ``g_bank[10].u_bank/dout_q[32]`` with a VSS via stack's pad at (2,563.2,
  865.6) um in the east end of channel 5, and one antenna net; the second
  round left both. The flow's final report: -0.591 ns setup (27
  endpoints), hold -0.193 ns slow and -0.253 ns fast.
- The ECO's first round (332 cells resized, added or moved; every net
  routed again) ended with no marker and no antenna net (94 nets in its
  first antenna round, one in its second). Its result read -2.183 ns setup
  (26 endpoints) and -0.336 / -0.413 ns hold with its own extraction.
- The second round (85 cells; 214 nets touched, 170 wires removed, the
  other wires kept) stalled in the east end of channel 5: 301 markers at
  the seventh pass, 192 at the tenth, all in x 2,500 to 2,600 um, y 850 to
  900 um. It was stopped during its first antenna round; ``make signoff``
  ended there. The kept wires of untouched nets there do not follow the
  round's new global route, whose guides the touched nets got; f4a5018
  rips up every net whose guides come within 20 um of the markers and
  routes it again (section 3.12).

The first round's database was signed off on its own (variant eco1: the
flow's final report and GDS of ``eco_round1.odb``, then ``signoff run
signoff/quail_aeq.toml -D variant=eco1`` on six cores; once the pending
rows of routing, drc and lvs were removed, the same run with ``--record``
wrote ``runs/signoff.csv`` and ended in SIGNOFF OPEN with 27 checks passed,
and slack, clocks, electrical and rebuilt open):

- routing, lvs and drc pass every item and fail only on their pending
  rows, which have nothing left to hold; antenna, grid, ir, power,
  parasitics, equiv, bench, gatesim and mutants pass;
- slack: setup -2.183 ns (func, slow; 24 endpoints, from
  ``g_bank[15].u_bank/ret_sel_q`` to ``g_bank[10].u_bank/chain_out[58]``),
  hold -0.336 ns slow and -0.395 ns typical (8 endpoints, ``dout_q[42]``
  to ``chain_out[42]`` of bank 10), recovery -0.123 ns (reset to
  ``g_bank[10].u_bank/chain_out[40]``);
- electrical: 48 slew pins (worst ``g_bank[10].u_bank/chain_out[60]`` D,
  4.151 ns against 2.507) and 14 capacitance pins (``_1119_`` X, 629.3 fF
  against 300) at the slow corner, all on bank 10's chain stage;
- clocks: port skew 0.537 ns against 0.5 (``g_lane[2].u_lane/c_r[3]``),
  and one clock pin at 304.1 ps against 150 at the typical corner
  (``g_bank[10].u_bank/chain_out[42]``);
- rebuilt fails, since no view of this database was built.

Every remaining miss of slack and electrical lies on bank 10's chain stage
in the east end of channel 5, where the ECO's full reroute lengthened the
nets, and on the port skew of lane 2's ``c_r`` registers behind the operand
clock gate. The DEFs of the two databases give the lengths: the nets
``g_bank[10].u_bank/chain_word[58]`` to ``[60]`` (driven by ``_1121_``,
``_1120_`` and ``_1119_``) are routed over 258, 284 and 207 um in rel7's
base database and over 2,822, 2,763 and 2,917 um after the first round,
the same kind of detour out of the east end of channel 5 as rel3's
(section 3.5), which the base flow's global route no longer takes.

3.12 e12: rip-up of the stalled place
-------------------------------------

e12 ran the ECO's second round again on rel7's first-round database and
parasitics with f4a5018's ``flow/eco.tcl`` (eight threads, in rel7's
clone). Its repair and reroute matched the stalled round (85 cells, 214
nets, 192 markers after the tenth pass, all in x 2,492 to 2,570 um, y 851
to 901 um). The rip-up then removed the wires of 756 nets whose guides
come within 20 um of a marker and routed them again: 3,759 markers at the
first pass, 1,523, 1,330, 1,270, 734, then 334, 334 and 289 at the tenth,
285 places, all in the same box (228 on Metal2, 178 shorts). The run was
stopped there, ahead of its second rip-up, since the first had left more
markers than the reroute. Routing the nets of that box again along the
same guides does not close it: the guides of the round's new global route
give the east end of channel 5 more than the detailed router can use
there, and bank 10's chain stage, which takes 64 chain bits into the east
corridor beside it, sits in that place (section 2.2). This is the third
attempt on that place after the reserve of section 3.5 and the full
reroute of the ECO's first round.

3.13 g13, e13a, e13t and e14: the ECO on rel7's routed database
---------------------------------------------------------------

All four ran in sessions of their own on rel7's base databases and its
first-round parasitics (``spef_in``), beside the release run of the next
commit.

- g13 (four threads): the guide measurements of section 2.8, the pin
  access comparison, the clock path of ``g_lane[2].u_lane/c_r[3]`` in the
  routed database (section 2.9), and the port registers of the tree
  database (147, by the timer's paths from the data and scan inputs and
  to the outputs).
- e13a (f4a5018's two-round scheme with 99632bd's guides, eight threads):
  the first round with every signal wire removed and each net routed
  again in its input guides, 530 nets on the new global route's. The same
  332 cells were repaired as in rel7's round. The router went 21,821,
  6,945, 6,829, 484, 197, 164, 117, 90, 70, 70 and 27 markers in ten
  passes, all 27 at the east end of channel 5 (x 2,559 to 2,567 um). The
  rip-up then raised them (2,206 at its first pass, 48 at its tenth), and
  the run was stopped there.
- e13t (the same with the other wires kept, four threads): 2,791, 1,215,
  1,126, 172, 134, 86, 86, 13, 11, 11 and 11 markers. All eleven were
  shorts with VSS or spacing beside the east VSS feed strap's rail
  stacks (section 2.10). The rip-up raised them to 101 after seven
  passes, and the run was stopped there.
- e14 (ca22d14's ``flow/eco.tcl``, four threads): rel7's routed database
  with ``flow/stack_gap.tcl`` applied (54 shapes removed), then both rounds
  as ``make eco`` runs them. Round 1 repaired the same 332 cells, routed
  the touched nets in 2,819, 1,145, 1,094, 114, 9 and 0 markers, and
  left 10 antenna nets. The first antenna round routed to 0 markers in
  eight passes and left 1 net.
  The second antenna round routed to 0 markers and left no antenna net,
  so the first round ended with no router marker and no antenna net,
  where the input had one marker. Its database, extracted, read setup
  -0.188 ns (2 endpoints) and hold +0.056 ns slow and +0.038 ns fast in
  the second round's own timing, against -1.226 ns, -0.212 ns and
  -0.118 ns on the input. rel7's first round read -2.183 ns at sign-off.
  The second round repaired 23 cells (its estimate: setup +0.053 ns, hold
  +0.056 ns and +0.050 ns), routed 45 nets to 0 markers in nine passes,
  gave one antenna net a diode, and routed again to 0 markers. It ended
  with no router marker and no antenna net, and passed the stage check.
  That database was neither extracted nor signed off, since the
  floorplan of ca22d14 leaves the stacks out from the start (run rel9).

3.14 rel9: make signoff from a clean clone of ca22d14
-----------------------------------------------------

rel9 is ``make signoff`` from a clean clone of ca22d14 (the guides of the
ECO, the port registers on their branch, the stack gap, and the ECO's
touched-only rounds), eight threads. rel8, the same from 079b0fe (before
the stack gap), was stopped in its detailed route once e13t had shown the
stacks.

- Floorplan: the stack gap removed 54 shapes (9 stacks). Tree: the
  long-leaf step kept 147 port registers on their nets and put 80
  buffers on 47 nets; after repair +0.007 ns setup and +0.048 and
  +0.051 ns hold (placement parasitics), as in rel7.
- Global route: no overflow, 5,084,208 um. After the repair there: setup
  -0.521 ns (28 endpoints, ``g_bank[15].u_bank/ret_sel_q`` to
  ``g_bank[10].u_bank/chain_out[55]``), hold +0.045 ns slow and -0.202 ns
  fast.
- Detailed route: 20,921 markers at the first pass and none at the
  eighth. The antenna repair's routes also ended at none.
- Base timing (flow's final report, the sign-off's extraction, one session
  a mode and corner): func setup -2.430 ns slow on 76 endpoints, all on
  bank 10's chain stage, where ``ret_sel_q`` drives six ``sg13g2_buf_1``
  in a row (1.1 to 1.8 ns of slew each); hold -0.241 ns slow and -0.099 ns
  fast.
- ECO round 1: 221 cells resized or added, 475 nets touched, 322 of them on
  the new global route's guides. The reroute went 3,464 markers at the
  first pass, then 1,254, 1,142, 265, 197, 88, 19, 4, 1, 1 and 1. The last
  was a Metal2 spacing of one net (``g_bank[11].u_bank/_0530_``, beside
  the A1 pin of ``_1292_``, an ``a21oi_1``, at 2,545.3, 878.8 um), which both antenna
  rounds left too. The round ended with 1 antenna net. Its database,
  extracted, read setup -0.191 ns (17 endpoints) and hold +0.053 ns slow
  and +0.051 ns fast.
- ECO round 2: 8 cells, 27 nets (estimate: setup +0.058 ns), rerouted to
  no marker in five passes; one antenna net got a diode and its route
  ended with no marker. The stage check passed (no marker, no antenna
  net). ``release-flow`` passed in 11,253 s.
- The flow's final report of the ECO's database: func setup -0.160 ns at
  the slow corner (16 endpoints, ``u_taps/same_sign_q`` to
  ``u_taps/g_tap[3].g_part[0].coef_q[10]``; the path's ``_14175_``,
  an ``o21ai_1``, drives 44 fF at 0.68 ns of slew), +2.754 ns typical,
  +3.417 ns fast; hold +0.053, +0.065 and +0.050 ns; shift met at every
  corner.
- The release steps ``activity``, ``ir-virus`` and ``ir-virus-selftest``
  failed: the ECO variant had no ``6_final.sdc``, which the flow's finish
  copies from the routed stage (2379887 adds the copy to the ECO stage).

The ECO stage's database was signed off in a run of its own
(``signoff run signoff/quail_aeq.toml -j 6`` in rel9's clone, beside the
release steps; without ``--record``). It ended in SIGNOFF FAIL with 27
checks passed. Failed: clocks, only because its pending row had nothing
left to hold (the row is removed), and record, whose figures are rel7
eco1's. Open: slack, electrical and rebuilt.

- routing, antenna, drc (the kit's deck, 2,418 s; density not checked by
  the deck), lvs, grid, ir, power, parasitics, corners, equiv, bench,
  gatesim, mutants, coverage and the rest pass;
- slack: setup -0.160 ns (func, slow; 16 of 13,314 endpoints, TNS
  -1.40 ns, ``u_taps/same_sign_q`` to
  ``u_taps/g_tap[3].g_part[0].coef_q[10]``); worst hold +0.050 ns; every
  other item passes;
- electrical: capacitance on ``g_bank[0].u_bank/_1154_`` X, 302.5 fF
  against 300, in func and shift at the slow corner; no slew pin;
- clocks: port skew and clock-pin slew pass at every corner;
- ir: VDD 6.36 mV (0.53%) at (841.68, 1,390.53) um, VSS 6.85 mV (0.57%)
  at (876.93, 1,402.17) um; power 51.798 mW; cell area 1,056,300 um2;
  wire 3,935,100 um; 59,361 synthesized cells.

4. Open
=======

- Slack: rel9's whole sign-off misses setup by 0.160 ns on 16 endpoints
  of the tap update at the slow corner (``u_taps/same_sign_q`` to tap 3's
  ``coef_q``); every other slack item passes, hold included. The ECO's
  second round estimated +0.058 ns on its input's parasitics, and its own
  reroute took that back. Run e15 gave rel9's ECO database a third round
  (``ECO_ROUND=2`` on the flow's extraction of that database, four
  threads): 2 cells resized and 10 pin swaps, estimate +0.056 ns, 4 nets
  routed again to no marker and no antenna net. The flow's final report of
  its result (variant eco3 in rel9's clone) read -0.133 ns on 14 endpoints
  at the slow corner, hold +0.051 ns and more. Each round's estimate thus
  loses about 0.19 ns on this path once routed. A repair margin of that
  size, or a stronger cell on the path ahead of routing, is the next
  step. Either changes the database, so the views committed from rel9
  must then be built again.
- Electrical: one capacitance pin at 302.5 fF against 300
  (``g_bank[0].u_bank/_1154_``).
- Bank 10's chain stage still starts the flow's base route at -2.430 ns:
  ``ret_sel_q`` drives six ``sg13g2_buf_1`` in a row. The ECO mends it,
  but a stronger fanout tree ahead of routing would leave the ECO less to
  do.
- Release steps of rel9's ``make signoff``: ``activity``, ``ir-virus`` and
  ``ir-virus-selftest`` failed for want of ``6_final.sdc`` (fixed in
  2379887), so the 1.25 x IR run and the power by group still stand on
  rel2's database. ``views`` passed (122 s). ``signoff-run`` ended as the
  separate sign-off above did, in SIGNOFF FAIL (2,369 s), and
  ``signoff-timing`` (107 s) gave the figures of the flow's final report.
  ``bench-netlist`` passed on rel9's final netlist (memory BIST and the
  planted fault among its runs), as did ``check-abstract`` and its
  self-test, ``check-floorplan-final``, ``check-utilization`` (54.97%:
  72,872 cells of 1,056,329 um2 and 16 macros of 1,490,889 um2 in 4,634,004
  um2 of core less the keep-out) and its self-test, and
  ``check-scan-final``. The steps after these had not ended when this was
  written.
