==============
QUAIL-AEQ Runs
==============

The runs that decided something are listed below, failed ones included. WNS
and TNS are setup slack at the slow corner (1.08 V, 125 C) with 5% OCV and
225 ps of uncertainty on clk_core, with ideal clocks before the clock tree.
Area is standard-cell area without fill. A dash marks a figure that the stage
does not give.

========== =============================== ======== ======== ====== ======== ===== ==========
Run        Stage reached                   WNS (ns) TNS (ns) Hold   Overflow DRC   Area (um2)
========== =============================== ======== ======== ====== ======== ===== ==========
synth-16   synthesis, NTAPS = 16           -        -        -      -        -     889,303
synth-12   synthesis, NTAPS = 12           -        -        -      -        -     774,533
place-1    detailed placement              -0.083   -0.351   -      0.196    -     892,906
place-2    global placement, unit seeds    -0.520   -27.5    -      0.173    -     -
place-3    global placement, unit centres  -0.978   -149.5   -      -        -     -
place-4    detailed placement              -0.181   -0.381   -      0.199    -     885,516
place-5    detailed placement              -0.194   -0.443   -      0.099    -     877,197
place-6    make ci-flow, clean build       -0.194   -0.443   -      0.099    -     877,197
cts2       clock tree and repair           -0.000   -        0.049  -        -     -
grt2       global route, stopped           -        -        -      > 62,290 -     -
grt3       global route, density 0.45      -        -        -      > 68,240 -     -
cts4       tree, 0.45, split-cut grid      +0.004   0.000    0.046  -        -     -
grt4       global route, stopped           -        -        -      > 20,934 -     -
r1         tree; global route stopped      +0.001   0.000    0.049  2,243    -     999,818
r2         tree; global route stopped      -0.637   -1.101   0.045  3,252    -     -
r3         tree; global route stopped      +0.001   0.000    0.050  7,055    -     -
r4         tree; global route stopped      -0.015   -0.030   0.049  6,622    -     -
r5         tree; global route stopped      -0.019   -0.022   0.048  3,287    -     -
r6         tree; global route stopped      -0.158   -0.345   0.050  1,952    -     -
r7         tree; global route stopped      -0.235   -1.781   0.048  358      -     -
r8         tree; global route stopped      -0.099   -0.932   0.047  74       -     -
r12        tree; global route stopped      -0.132   -0.587   0.048  3        -     -
r14        global route (r12's tree)       -0.459   -142.3   -      0        -     -
r15        global route, no repair         -3.387   -1,319   -1.531 0        -     -
r16        tree; global route stopped      -0.134   -0.773   0.046  1,517    -     -
r17        global route, no repair         -5.747   -313.6   -1.137 0        -     -
r15d       detailed route of r15, stopped  -        -        -      0        42    -
r18        global route, no region adj.    -0.880   -176.5   -0.310 0        -     -
r19        global route and repair, r15    -0.376   -34.04   0.048  0        47    -
rel1       make signoff, stopped at route  -0.376   -34.04   0.048  0        47    -
r20        routed, fill, GDS (from rel1)   -1.855   -48.39   -0.141 0        85    1,027,331
rel2       make signoff, signed off: no    -2.532   -101.7   -0.106 0        570   1,027,331
r21        scratch ECO on r20's database   -0.086   -0.343   0.008  -        41    -
r22        make eco on rel2's database     -0.086   -0.343   0.008  -        41    -
s1         routed, stopped (readout stage) -1.558   -7.722   -0.017 0        17    -
eco-rel2   make eco with sign-off RC       -0.284   -        0.050  -        52    -
rel3-base  make signoff, before the ECO    -7.379   -101.4   -0.249 0        6     -
rel4       make signoff, stopped, = rel3   -7.379   -101.4   -0.249 0        6     -
px-base    global route of rel3, again     -        -        -      7        -     -
px-m3      the same, less H-layer reserve  -        -        -      0        -     -
e7         ECO reroute of rel3, one round  -1.577   -14.47   -0.020 0        7     -
rel5-base  make signoff, before the ECO    -2.129   -39.72   -0.146 0        5     1,050,380
rel5-eco   ECO stage, check failed         -1.374   -1.374   +0.036 0        7     -
e11        rel5's ECO round 2, mirrored    -1.374   -1.374   +0.050 -        0     -
rel7-base  make signoff, before the ECO    -0.591   -8.929   -0.253 0        1     -
rel7-eco1  ECO round 1, signed off         -2.183   -15.22   -0.413 0        0     1,055,690
rel7-eco2  ECO round 2, stalled, stopped   -        -        -      -        192   -
e12        rel7's round 2 with rip-up      -        -        -      -        285   -
g13        rel7 guides, new global route   -        -        -      0        -     -
e13a       rel7 ECO round 1, every net     -        -        -      -        27    -
e13t       rel7 ECO round 1, touched nets  -        -        -      -        11    -
e14        rel7 ECO with stack gap         -0.188   -0.362   0.038  -        0     -
rel9-base  make signoff, before the ECO    -2.430   -49.18   -0.241 0        0     -
rel9       make signoff, ECO, signed off   -0.160   -1.400   +0.050 0        0     -
e15        rel9 ECO, third round           -0.133   -0.979   +0.051 -        0     -
s15-r1     rel9 base, ECO round 1, new     -0.064   -0.077   +0.049 -        0     -
s15        rel9 base, two rounds, failed   -        -        -      -        2     -
s15t3      round 3 on s15, check failed    -        -        -      -        1     -
s15v1      rel9 base, round 1, stopped     -        -        -      -        15    -
s16-r1     rel9 base, round 1, f1f3332     -0.048   -0.074   +0.049 -        15    -
s16-r2     rel9 base, round 2, f1f3332     -0.192   -0.192   +0.051 -        5     -
s16-r3     round 3, stopped in its retry   -        -        -      -        4     -
rel10      make signoff, base, stopped     -        -        -      -        -     -
rel11-base make signoff, base, stopped     -1.970   -39.48   -0.066 0        0     -
rel11-r1   rel11 base, ECO round 1         -0.072   -0.981   +0.050 -        0     -
rel12-base make signoff, before the ECO    -1.997   -29.32   -0.129 0        0     -
rel12      make signoff, ECO stage         +0.154   0.000    +0.050 0        0     -
rel14      release run, record failed      +0.154   0.000    +0.050 0        0     1,047,163
rel15      release 1.0, SIGNOFF PASS       +0.154   0.000    +0.050 0        0     1,047,163
rel15r     release-flow of c6ff9b2 again   +0.154   0.000    +0.050 0        0     -
rel16      release 1.0.1, SIGNOFF PASS     +0.154   0.000    +0.050 0        0     1,047,163
d1         tree; global route stopped      -0.461   -1.434   0.049  -        -     -
g1         global route of d1's tree       -0.409   -36.00   0.048  0        -     -
d2-base    release-flow, before the ECO    -0.835   -11.09   -0.007 0        0     -
d2         ECO stage; sign-off: fanout     +0.052   0.000    +0.050 0        0     1,054,415
g2         global route, chains removed    -0.874   -57.95   0.050  0        -     -
d3-base    release-flow, before the ECO    -0.434   -7.063   -0.044 0        0     -
d3         ECO; ir-virus, utilization fail +0.105   0.000    +0.050 0        0     1,086,766
c1         tree of buf_4, 100 um, repair   -0.549   -73.69   +0.034 -        -     1,017,086
c2         tree of buf_8, 100 um, repair   -0.560   -10.99   +0.046 -        -     1,032,775
c3         tree of buf_16, 100 um, repair  -0.461   -1.434   +0.049 -        -     1,069,068
c4         tree of buf_8, 200 um, repair   -0.668   -4.252   +0.046 -        -     1,023,997
c5         tree of buf_8, 300 um, repair   -0.281   -0.480   +0.037 -        -     1,012,462
c6         tree of buf_4, 200 um, repair   -1.017   -25.92   +0.036 -        -     1,013,050
d4-base    release-flow, before the ECO    -0.713   -11.65   -0.096 0        0     -
d4         ECO stage; SIGNOFF PASS         +0.078   0.000    +0.050 0        0     1,026,506
rel17      release 1.1, SIGNOFF PASS       +0.078   0.000    +0.050 0        0     1,026,506
p0         release-flow of release 1.1     +0.078   0.000    +0.050 0        0     1,026,506
p1-p11     release 1.2 patch, failed       -        -        -      -        -     -
p12        release 1.2 patch               +0.079   0.000    +0.045 0        0     1,028,436
rel18      release 1.2, SIGNOFF PASS       +0.079   0.000    +0.045 0        0     1,028,436
n1-base    release-flow, issue 32 RTL      -0.560   -7.430   -0.108 0        0     -
n1         ECO stage, three rounds         -0.211   -0.212   +0.050 0        0     -
n2         n1 base, widened driver rule    -0.021   -0.021   +0.050 0        0     -
n3         fourth ECO round; clocks fail   +0.053   0.000    +0.049 0        0     1,057,521
n4         clock and hold rounds; PASS     +0.053   0.000    +0.050 0        0     1,057,650
rel19      release run of n4, SIGNOFF PASS +0.053   0.000    +0.050 0        0     1,057,648
========== =============================== ======== ======== ====== ======== ===== ==========

Overflow is the global placer's final overflow. Records:

- ``synth.rst``: the first synthesis and the choice of NTAPS.
- ``place.rst``: placement on the designed floorplan.
- ``signoff.csv``: the main figures of the whole sign-off of run n4's final
  database (the issue 32 RTL, the kit's views), written by ``signoff run
  signoff/quail_aeq.toml --record`` among the steps of ``make signoff``
  after n4's ECO rounds (verdict SIGNOFF PASS: 31 checks passed; frozen,
  levels and record not applicable). Earlier versions (release
  1.2's from p12, release 1.1's from d4, release 1.0's from rel15, and those
  of rel2, rel5's base, rel7's first ECO round and rel12's
  slack items) are in the history.
- ``rel19.txt``: excerpts of run rel19, the release run of n4's layout
  (steps, the sign-off's checks and figures, the final database's hash).
- ``status_eco.txt``: excerpts of run p12's patch (every cell added but
  fillers, the stage check, the sign-off's frozen figures, the rerouted
  nets, fast-corner hold behind the rerouted clock nets and the GDS layers
  that differ), cut from the stage's and ``make status-eco-report``'s
  files.
- ``start_database.txt``: SHA-256 of release 1.1's final database, the start
  of the release 1.2 patch (runs d4, rel17 and p0), which ``make
  check-start`` compares.
- ``rc_fit.txt``: the fit of the flow's parasitic estimate to rel16's
  extraction, written by ``make rc-fit`` (``scripts/fit_rc.py``) with the
  committed table ``flow/rc_table.tcl``.
- ``grt_correlation.txt``: run d4's global-route slack against its
  extracted base database at the worst setup endpoints of each path group,
  written by ``make grt-correlation``; the line that names the run was added
  when the file was committed.
- ``closure.rst``: the closure of the first full pass (timing correlation,
  the readout register stage, grid joins and row halo, clock leaves, the
  ECO stage inside ``make signoff``), with runs s1, eco-rel2 and rel3; then
  the east end of channel 5, the ECO stage's routing (e1 to e9, px-base to
  px-m3), the via-stack markers, and runs rel4 and rel5; then the pins
  under grid via pads, the nets detoured over an SRAM, e11, rel7 and e12;
  then the ECO's own global route, port registers under leaf buffers and
  the rail via stacks at the east end of channel 5, with g13, e13a, e13t
  and e14; then rel9.
- ``route.rst``: the clock tree and the global routes, with runs r1 to r20
  and rel1 and rel2 of the first full pass (readout chains, frozen outline,
  routing around the SRAM columns, detailed routing, the first whole
  sign-off).

After the clock tree, WNS is the slow corner's and Hold the worse of the
slow and fast corners' worst hold slack, with placement parasitics (r14,
r15, r17 to r19 and rel1: global route parasitics, r14, r19 and rel1 after
the flow's repair there, the others without it; r20: the flow's final
report with its own extraction, as for r21 and r22 (repair on the routed
database); rel2: signoff's slack check, worst over the
slow, typical and fast corners and both modes; s1: global route parasitics
after the flow's repair there; eco-rel2, rel3-base, rel4, e7, rel5-base and
rel7-base: the flow's final report (6_report, slow and fast corners);
rel7-eco1: signoff's slack check, worst over the corners and both modes;
rel5-eco and e11: the sign-off's extraction and one session for each mode
and corner (make signoff-timing), setup at the slow corner and hold the worst
of the corners; rel5-base agrees with its whole sign-off). DRC of s1,
eco-rel2, rel3-base, rel4, e7, rel5-base, rel5-eco and e11 is the router's
count of markers (eco-rel2, rel5-base and rel5-eco counted once per layer
and box; the kit's
deck found 3 M2.b on rel5-base and nothing on e11 and rel7-eco1; rel7-eco2
is the count after its reroute, when it was stopped, e12's after its first
rip-up, e13a's and e13t's after their reroutes, before the rip-ups that
were stopped, and e14's after its second round). e14's WNS, TNS and Hold
are its second round's timing of its first round's database with the
sign-off's extraction (setup at the slow corner, hold the worse of the
slow and fast corners). g13's overflow is its global route's. rel9-base:
the flow's final report of the base database with the sign-off's
extraction, one session a mode and corner (func, slow; hold the worst of
the corners); rel9: setup from its whole sign-off (``signoff run`` in a
run of its own on the ECO stage's database), hold from the flow's final
report of that database (the sign-off's hold items all pass); DRC of
rel9-base and rel9 is the router's count of markers, and the overflow
rel9's global route's. e15: the flow's final report of its result (setup
at the slow corner, hold the worst of the corners), and its router
markers. s15-r1: the second round's timing of the first round's database
(``make eco`` of cb9f30e's ECO changes on rel9's base results, two rounds,
thresholds of 0.3 ns and 15 fF), with the sign-off's extraction (setup at
the slow corner, hold the worse of the corners); s15 and s15t3: the
router's markers left at the end, where the stage check failed; s15v1
(cb9f30e as committed, three rounds, 0.4 ns and 25 fF): the markers left by
its first round, after which it was stopped, since f1f3332 routes marker
nets again (``runs/closure.rst``, 3.15). s16-r1: as s15-r1, for s16's
first round (f1f3332 on rel9's base, three rounds, marker nets routed
again), with the markers that round left; s16-r2: the same for its second
round (timed by the third round on its extraction); s16-r3: the markers
after the third round's reroute, before the retry in which s16 was
stopped (3.16). rel10: ``make signoff`` from a clean clone of
f1f3332, stopped after the base flow, whose routed DEF equals rel9's. rel11-base and rel12-base: the ECO's first round's
timing of the base flow's routed database (the sign-off's extraction;
hold the worse of the slow and fast corners), with the base route's
overflow and router markers; rel11 (6b2006a) was stopped after its base,
and its ECO ran on three threads for the record only (rel11-r1, timed by
its second round). rel12: ``make signoff`` from a clean clone of 5cb724e,
twelve threads; setup and hold from ``signoff run --only slack`` on its
ECO database, overflow of its global route, DRC the router's markers
(``runs/closure.rst``, 3.17). rel14: ``make signoff
SIGNOFF_RUN_FLAGS=--release`` from a clean clone of cd5be8c; setup, hold,
DRC (the kit's deck) and area from its whole sign-off, which failed only
the record check (3.18); overflow of its global route. rel15: ``make signoff
SIGNOFF_RUN_FLAGS=--release`` from a clean clone of c6ff9b2, release 1.0;
its figures from its whole sign-off (SIGNOFF PASS, 3.19), overflow of its
global route; its final database equals rel14's byte for byte. rel15r:
``make release-flow`` from a clean clone of c6ff9b2 on twelve threads (rel15's
database was not kept), then 8873761's ``make views-layout views-sdc
signoff-timing check-handoff-sdc`` on its result; setup and hold from that
``signoff-timing``, overflow of its global route, DRC its ECO check's
router markers (``runs/closure.rst``, 3.20). rel16: ``make signoff
SIGNOFF_RUN_FLAGS=--release`` from a clean clone of 8873761, release 1.0.1;
its figures from its whole sign-off (SIGNOFF PASS), overflow of its global
route; its final database equals rel15r's byte for byte. From d1 on the
flow reads the kit's Liberty views (``libs.ref``) and the fitted parasitic
table, and every figure is with the kit's views (``runs/closure.rst``,
3.21). d1: ``make release-flow`` that stopped at global route (GRT-0116
after the repair); WNS, TNS and Hold after the tree's repair, placement
parasitics. g1: global route of d1's tree with the 20% margins, its own
estimate after repair. d2-base: d2's base routed database with the
sign-off's extraction, one session a mode and corner (``make
signoff-timing``, func slow; Hold the worst over the corners), overflow of
its global route, DRC the ECO check's count of the input's router
markers. d2: figures and cell area from a whole sign-off of its ECO
database (failed electrical: clock fanout). g2: global route of d2's
placement with the repair's buffer chains removed, its own estimate;
stopped. d3-base: as d2-base. d3: setup, hold and cell area from a whole
sign-off of its ECO database with the kit's views (SIGNOFF PASS, no
release bars); ``make ir-virus`` and ``make check-utilization`` failed on it
(``runs/closure.rst``, 3.21).
c1 to c6: the clock-tree stage alone on d3's placement (``make cts`` with
CTS_BUF_LIST and CTS_BUF_DISTANCE on the command line, four threads),
WNS, TNS and Hold after its repair, placement parasitics; area of all
cells after the stage (``runs/closure.rst``, 3.22).
d4-base: as d2-base. d4: setup, hold and cell area from a whole sign-off
of its ECO database with the kit's views (SIGNOFF PASS, no release bars),
whose record is ``signoff.csv`` (``runs/closure.rst``, 3.22).
rel17: ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean clone of
6d46054, release 1.1; its figures from its whole sign-off (SIGNOFF PASS),
overflow of its global route; its final database equals d4's byte for
byte (``runs/closure.rst``, 3.23).
p0: ``make release-flow`` with release 1.1's RTL taken back from rtl/ by
``eco/rtl.patch``; its final database equals rel17's byte for byte, so its
figures are rel17's. p1 to p11: tries of the release 1.2 patch
(``eco/status_eco.tcl``) on that database, each stopped by a fault of the
script or of its result (``runs/closure.rst``, 3.24). p12: the patch,
twelve threads; setup, hold and cell area from a whole sign-off of its
database with ``--record``, whose record is ``signoff.csv``; DRC is the
router's markers. rel18: ``make signoff SIGNOFF_RUN_FLAGS=--release`` from
a clean clone of 0eab2e0, release 1.2; its final database equals p12's
byte for byte (``runs/closure.rst``, 3.25).
Overflow of px-base and px-m3 is the
global route's after 20 extra iterations on rel3's netlist after its
repair at global route. rel5-base's and rel7-eco1's area is the sign-off's cell area. DRC is the detailed
router's count for r15d to r22 and the kit's deck for rel2 (46 M2.b and 524
NW.b1; the router left 42). Global
route overflow of grt2 to grt4 is a lower bound from the first congestion
report; for r1 to r17 it is the lowest sum over a congestion report of the
run (runs/route.rst names the iteration). Runs r2 to r17 are on the frozen
outline of 2,646 x 1,890 um, r1 on the trial one. Area is given where the
outline was derived from it.
