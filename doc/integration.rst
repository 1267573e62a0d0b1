==================================
QUAIL-AEQ Integration Notes
==================================

1. Placement in the Chip
========================

The block is a rectangle of W x H = 2,646 x 1,890 um (5,000,940 um2), fixed
at RTL freeze, with its origin at the southwest corner. The square from
(0, 0) to (529.2, 529.2) um is reserved for the sampling clock's PLL. The
block has no cell, route, strap, pin or obstruction there on Metal1 to
TopMetal1, and nothing of the block lies on TopMetal2 anywhere. The LEF
abstract gives the block an OVERLAP outline of the rectangle less that
square, so a placer that honours OVERLAP geometry can put the PLL into it.
OpenROAD's ``place_macro`` checks the bounding box instead and refuses an
overlapping PLL (MPL-0041); there the PLL must be placed by its location
with a FIRM status, which ``check_placement`` accepts.

2. Pins
=======

The signal pins sit on the edges listed below. The file ``quail_aeq.pins``
of the hand-off gives every pin with its direction, layer and centre, in
order along each edge (west and east edges from south to north, north and
south edges from west to east).

=========== ====== ================================ ====================================
Edge        Pins   Ports                            First and last pin centre (um)
=========== ====== ================================ ====================================
west        23     clk_core, rst_core_n, smp_valid, (0.48, 559.02) to (0.48, 1,293.60),
                   smp_i, smp_q                     Metal3
north       85     clk_reg, rst_reg_n, reg_req,     (1,455.36, 1,889.52) to
                   reg_we, reg_addr, reg_wdata,     (1,858.56, 1,889.52), Metal2
                   reg_ack, reg_rdata
east        36     sym_valid, sym_i, sym_q,         (2,645.52, 1,441.44) to
                   sym_dec_i, sym_dec_q, sym_locked (2,645.52, 1,588.44), Metal3
south       18     scan_en, test_mode, scan_in,     (559.20, 0.48) to (722.40, 0.48),
                   scan_out                         Metal2
=========== ====== ================================ ====================================

3. Supply
=========

The chip grid feeds each rail through five via arrays from TopMetal2 onto
the block's ten TopMetal1 pads, each 30 x 30 um on its own rail's strap.
These pads are the block's only supply pins. Their centres are listed below.

=================================== ===================== =====================
Feed                                VDD pad centre (um)   VSS pad centre (um)
=================================== ===================== =====================
north 1, x = W/6                    (411, 1,870)          (471, 1,870)
north 2, x = W/2                    (1,293, 1,870)        (1,353, 1,870)
north 3, x = 5W/6                   (2,175, 1,870)        (2,235, 1,870)
east 1, y = H/4                     (2,626, 472.5)        (2,566, 472.5)
east 2, y = 3H/4                    (2,626, 1,417.5)      (2,566, 1,417.5)
=================================== ===================== =====================

The block's share of the chip's IR budget is 24 mV on each rail at 1.25
times the power of the power-virus workload, measured from these pads with
no other source. ``make ir-virus`` checks it on the final database. On
run d4's database (the record of release 1.1, which rel17's final
database equals byte for byte) the workload drew 44.132 mW
at the typical corner (clock 10.385, registers 12.714, logic 18.266,
macros 2.767 mW), 1.25 times that is 55.167 mW, and the worst static drop
was 8.45 mV on VDD at (508.32, 937.44) um and 9.30 mV on VSS at (10.32,
1220.94) um. Each pad carries the current below (the chip's grid must
deliver it):

=================================== ===================== =====================
Feed                                VDD current (mA)      VSS current (mA)
=================================== ===================== =====================
north 1, x = W/6                    15.015                13.009
north 2, x = W/2                    8.378                 7.574
north 3, x = 5W/6                   4.819                 3.411
east 1, y = H/4                     10.735                13.251
east 2, y = 3H/4                    7.028                 8.724
=================================== ===================== =====================

The current density at each pad's via stack is checked against the
technology LEF's DC current limits (``ir_virus.txt`` of the hand-off); the
highest share was 90% of the limit, on TopVia1 at the VDD pad at (411.0,
1870.0) um. With the grid and the pads fixed, that via stack bounds the
block's power: at the same share of the current it reaches its limit at
about 49 mW of workload. Release 1.0.1 (run rel16, the platform's views)
drew 51.016 mW and reached 93% there.

4. Clocks, Resets and Test
==========================

clk_core (133 MHz) and clk_reg (50 MHz) are asynchronous in functional mode.
Each reset is asynchronous, active low and at least 80 ns long, and it may
be asserted alone while the other domain runs. The chip's clock tree must
allow for the block's insertion delay, the mean clock arrival at the block's
registers from its clock pin, which the port budgets count from. On run
d4's database (the record of release 1.1; the sign-off's extraction and
timing with the kit's views, both modes alike), as the mean arrival at the
registers on port paths:

========== =============== =============== ===============
Clock      Slow (ns)       Typical (ns)    Fast (ns)
========== =============== =============== ===============
clk_core   2.235           1.393           0.922
clk_reg    2.648           1.666           1.129
========== =============== =============== ===============

The chip balances its own registers that talk to the block against these
figures. The block's registers on port paths lie within 0.303 ns of
clk_core's mean and 0.039 ns of clk_reg's at the slow corner (the
specification allows 0.5 and 0.6 ns); the worst clock-pin slew is
91.1 ps at the typical corner (150 ps allowed). Release 1.0.1 (run rel16)
had 2.945 and 2.903 ns at the slow corner, 0.425 ns of port skew and
66.5 ps of slew: its tree was built of ``sg13g2_buf_16``, release 1.1's of
``sg13g2_buf_8``.

The project's constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``, which the sign-off reads. Port budgets count from
the mean clock arrival at the block's registers: 2.7 ns on the sample
inputs, 3.4 ns on the symbol outputs, 9.0 ns on the register port and 40% of
the period on the scan ports. Every input assumes an sg13g2_buf_4 driver and
every output a 20 fF load. Those files take the mean arrival from the
sign-off command's helper, so they are not handed off.

The hand-off carries the constraints as plain SDC instead, one file for each
mode at each corner of the handed-off parasitics: ``quail_aeq_func_slow.sdc``
and ``quail_aeq_shift_slow.sdc`` with ``quail_aeq_rcmax.spef``,
``quail_aeq_func_fast.sdc`` and ``quail_aeq_shift_fast.sdc`` with
``quail_aeq_rcmin.spef``. ``make views`` writes each from the final database
in a session of its own, with that corner's Liberty views and parasitics,
as the flow's timing of that mode and corner reads them (``make
signoff-timing``). They hold the clocks, uncertainties, derates, case
analysis, port environment and exceptions of the mode, and every port delay
with its clock and a reference pin (``-reference_pin``): the clock pin of
the block's register whose clock arrival at that corner lies nearest the
registers' mean, as the sign-off picks it. The header of each file names the
two pins, the database (by its SHA-256) and the corner. The arrival at a
reference pin is the insertion delay of the table above at that corner
(the registers' mean), as near as a register comes to it, so a port delay
in these files counts from that insertion delay, and the chip's flow reads
them unchanged with the hand-off netlist and SPEF. Both modes have the same
pins; on run d4's database they are:

========== ====== ==============================================
Clock      Corner Reference pin
========== ====== ==============================================
clk_core   slow   ``g_bank[11].u_bank/word_q[32]$_DFF_PN0_/CLK``
clk_core   fast   ``g_bank[6].u_bank/word_q[9]$_DFF_PN0_/CLK``
clk_reg    slow   ``u_regif/reg_rdata[30]$_DFF_PN0_/CLK``
clk_reg    fast   ``u_regif/reg_rdata[16]$_DFF_PN0_/CLK``
========== ====== ==============================================

The pins are named as in the hand-off netlist, whose flat instance names
hold ``/`` and ``$`` inside escaped identifiers; the files give them in
braces. The typical corner has no hand-off SPEF, so no typical SDC: the
typical Liberty view serves there. ``make check-handoff-sdc`` reads each
file in a fresh OpenSTA session with the hand-off netlist, SPEF and the
kit's Liberty views, and holds the worst setup and hold slack of
register-to-register paths and of each port group (samples, symbols,
register port, scan, resets) to that of ``make signoff-timing`` on the same
database within 5 ps, and ``make signoff`` runs it with its self-test.

Release 1.1 is timed and signed off with the kit's own reference views
(``libs.ref``): standard cells at revision 0.1.4, whose pin capacitances are
given as ranges with a larger maximum than 0.1.3's, and the SRAM at 1.0.4.
The flow, ``make views``, ``make check-handoff-sdc``, the activity and IR
steps and the sign-off all read them. On run d4's final database (the
record of release 1.1):

====================== =================== =====================
Figure                 Kit's views (0.1.4) Platform views (0.1.3)
====================== =================== =====================
func setup, slow       +0.078 ns           +0.224 ns
func setup, typical    +2.834 ns           +2.937 ns
func setup, fast       +3.372 ns           +3.373 ns
func hold, slow        +0.071 ns           +0.087 ns
func hold, typical     +0.062 ns           +0.074 ns
func hold, fast        +0.050 ns           +0.060 ns
shift setup, slow      +17.542 ns          +17.583 ns
shift hold, fast       +0.050 ns           +0.060 ns
====================== =================== =====================

The kit's column is the whole sign-off's (``signoff run ... --record``);
the platform's is ``make signoff-platform``, the sign-off's slack, clocks
and electrical checks of the same database with the Liberty views that
OpenROAD-flow-scripts installs with its IHP SG13G2 platform (standard cells
0.1.3), which a chip built on that platform reads; both passed. Setup is the
worst of register and output paths, hold likewise. ``make
check-handoff-sdc`` with the kit's views: 44 of 44 group figures 0.0 ps
from the flow's own timing (rel17). Release 1.0.1 was signed off with the platform's
views; with the kit's, its database read func setup -0.162 ns at the slow
corner (run rel15r).

In scan shift one tester clock drives both clock pins in phase at 25 MHz,
scan_en and test_mode are held high, and the eight chains run from
scan_in[c] to scan_out[c]. Each of the eight chains holds 674 flops in
rel16's and d4's netlists (``scan_chains.txt`` of the flow results, 5,392 flops in
all). Release 1.2 changes the chains (section 6.3). The chain that passes
from clk_reg to clk_core registers has one lockup latch (``scan_lockup_7``).

Memory BIST runs from the register port. A write of any value to BIST
(0x000A) starts March C- over all sixteen banks for about 2,570 core cycles.
STATUS then shows BIST_DONE and, without a fail bit, BIST_PASS. BIST_FAIL
holds one bit for each failing bank and BIST_SIG the command signature,
0xC401 when fault-free (QUAIL-AEQ Interface Specification).

5. Hand-off
===========

``make views`` builds the hand-off files from the final database into
``build/views``, listed below with their sizes in run d4 (the record of release 1.1). The LEF and the
three Liberty views are also committed in ``views/``, and the sign-off holds
them equal to the rebuilt ones. ``make views`` copies the activity and the IR
report, which ``make activity`` and ``make ir-virus`` write; ``make
signoff`` runs all three in that order.

=============================== ============ =================================================
File                            Size (bytes) Content
=============================== ============ =================================================
quail_aeq.gds                   90,094,220   merged layout
quail_aeq.lef                   27,064       abstract: OVERLAP outline without the keep-out,
                                             the ten feed pads as supply pins, obstructions
quail_aeq_slow.lib              125,777      timing model at the slow corner, without driving
                                             cells (each corner in a session of its own)
quail_aeq_typ.lib               125,772      timing model at the typical corner
quail_aeq_fast.lib              125,777      timing model at the fast corner
quail_aeq.v                     12,381,785   final netlist without supply pins
quail_aeq.pg.v                  14,655,841   final netlist with supply pins
quail_aeq_rcmax.spef            71,234,495   parasitics at maximum RC
quail_aeq_rcmin.spef            71,234,495   parasitics at minimum RC
quail_aeq_func_slow.sdc         73,016       constraints of mode func at the slow corner
                                             (plain SDC, with quail_aeq_rcmax.spef)
quail_aeq_func_fast.sdc         72,714       mode func at the fast corner (with
                                             quail_aeq_rcmin.spef)
quail_aeq_shift_slow.sdc        71,660       mode shift at the slow corner
quail_aeq_shift_fast.sdc        71,358       mode shift at the fast corner
quail_aeq_workload.saif.gz      872,851      power-virus activity on the final netlist
                                             (make activity)
ir_virus.txt                    6,697        IR drop at 1.25 x, worst place, pad currents
                                             and via stack current densities (make ir-virus;
                                             it names the database's path, so
                                             its size follows the build folder)
quail_aeq.pins                  11,537       pin order along each edge
=============================== ============ =================================================

Metal fill and density
----------------------

The GDS carries the standard cells' filler cells (the flow's fill step
after routing) but no metal or Activ fill: no fill step of the project
writes any. No run checked density: the sign-off's DRC deck leaves the
kit's density rules out, and the project has no density check of its own.
The chip's fill over the block's area must therefore bring it within the
kit's density rules (from the kit's density deck): Metal1 to Metal5 at 35
to 60% over the chip and 25 to 75% with fill in any 800 x 800 um window,
TopMetal1 and TopMetal2 at 25 to 70% over the chip, Activ at 35 to 55% over
the chip and 25 to 65% in any 800 x 800 um window, and GatPoly at 15% or
more over the chip. The fill keeps the kit's spacing to every shape of the
block, and leaves the square from (0, 0) to (529.2, 529.2) um to the PLL,
whose own fill rules apply there. Over the rest of the outline the block
has no fill keep-out of its own.

6. Release 1.2
==============

Release 1.2 adds the sticky bits LOCK_LOST and HIST_SAT to STATUS (0x0005).
They record a loss of carrier lock and a hit dropped on overflow until
software clears them (QUAIL-AEQ Interface Specification, section 4.4). The
change is made as an ECO on release 1.1's routed database, and its logic and
targets are given in the QUAIL-AEQ Block Specification, section 13.

6.1 Boundary
------------

What the chip sees of the change is listed below.

=========================== ====================================================
Item                        Release 1.2 against release 1.1
=========================== ====================================================
Ports                       unchanged, no port added or removed
Pins and pin order          unchanged (``quail_aeq.pins``)
Abstract (LEF)              unchanged, with the same OVERLAP outline, keep-out,
                            feed pads and obstructions
Supply pads                 unchanged (section 3)
Registers                   STATUS bits 5 (LOCK_LOST) and 6 (HIST_SAT) added,
                            cleared by a write of 1, reset value unchanged
Flops                       18 added, one dropped-hit flag in each bank and the
                            two STATUS bits, all of them scan flops
=========================== ====================================================

Release 1.2 therefore replaces release 1.1 in the chip with no change to the
PLL or the feed points.

6.2 Layers and Masks
--------------------

The block has no spare cells, so the ECO places new standard cells in the
rows. Because the new cells change the front-end layers as well as the metal
and via layers, release 1.2 is an all-layer ECO. The layers whose shapes
differ from release 1.1's GDS are listed below (``make status-eco-report``,
``eco/layers.py``, run p12). TopMetal1, TopVia1, the pins and the boundary
are unchanged, so the chip's grid and feed pads see no change.

=================================== ============================================
Layers                              Release 1.2 against release 1.1
=================================== ============================================
Activ, GatPoly, Cont, pSD, NWell    changed (new cells and diodes)
Metal1 (drawing and pin)            changed
Metal2 to Metal5, Via1 to Via4      changed (new and rerouted nets)
Recog.diode                         changed (new antenna diodes)
TopVia1, TopMetal1                  unchanged
SRAM, prBoundary, text layers       unchanged
=================================== ============================================

6.3 Scan
--------

The 18 new flops are stitched into the eight chains, which stay within one
flop of each other. The chains now hold 677, 677, 676, 676, 676, 676, 676 and 676 flops (chains 0 to 7, run p12; 674 each in release 1.1). The scan
ports are the same, but the chain lengths and the order of cells along the
chains have changed. The chip's scan patterns must therefore be regenerated
for release 1.2, because release 1.1's patterns do not match its chains.

6.4 Timing and Views
--------------------

The ECO database is timed and signed off with the same limits and Liberty
views as release 1.1 (section 4). The kit's only fast Liberty view of the
SRAM is characterized at 1.32 V and -55 C, while the standard cells' fast
view is at 1.32 V and -40 C. The block is timed at the fast corner with that
pair, in the flow and in the sign-off, and the fast hand-off views
(``quail_aeq_fast.lib``, ``quail_aeq_func_fast.sdc`` and
``quail_aeq_shift_fast.sdc``) are written with it.

The figures of the ECO database that replace release 1.1's in sections 3 and
4 are listed below, from run p12's whole sign-off with the kit's views and
its ``make ir-virus``.

=================================== ============================================
Figure                              Release 1.2 (ECO database)
=================================== ============================================
func setup, slow                    +0.079 ns (release 1.1: +0.078 ns)
func hold, fast                     +0.045 ns (release 1.1: +0.050 ns)
clk_core mean arrival, slow         2.240 ns (release 1.1: 2.235 ns)
clk_reg mean arrival, slow          2.647 ns (release 1.1: 2.648 ns)
Workload power, typical             44.31 mW (release 1.1: 44.15 mW)
Worst static drop at 1.25 x, VDD    8.46 mV (release 1.1: 8.45 mV)
Worst static drop at 1.25 x, VSS    9.31 mV (release 1.1: 9.30 mV)
=================================== ============================================

``make views`` writes the hand-off files of release 1.2 from the ECO
database. The pad currents, reference pins and file sizes given in sections
3 to 5 are release 1.1's. The header of each hand-off SDC names the
reference pins of its corner.
