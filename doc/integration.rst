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
no other source. ``make ir-virus`` checks it on the final database. On the
current layout (release run rel19, ``ir_virus.txt`` of its hand-off) the
workload drew 44.850 mW at the typical corner (clock 10.789, registers
13.004, logic 18.338, macros 2.719 mW), 1.25 times that is 56.063 mW
(46.72 mA on each rail at 1.2 V), and the worst static drop was 7.58 mV on
VDD at (351.84, 1,209.60) um and 7.96 mV on VSS at (335.28, 1,190.70) um.
Each pad carries the current below (the chip's grid must deliver it):

=================================== ===================== =====================
Feed                                VDD current (mA)      VSS current (mA)
=================================== ===================== =====================
north 1, x = W/6                    15.052                13.396
north 2, x = W/2                    9.451                 8.514
north 3, x = 5W/6                   5.004                 3.575
east 1, y = H/4                     10.157                12.451
east 2, y = 3H/4                    7.057                 8.788
=================================== ===================== =====================

The current density at each pad's via stack is checked against the
technology LEF's DC current limits (``ir_virus.txt`` of the hand-off); the
highest share in rel19 was 89% of the limit, on TopVia1 at the VDD pad at
(411.0, 1,870.0) um. With the grid and the pads fixed, that via stack bounds
the block's power: at the same share of the current it reaches its limit at
about 50 mW of workload.

4. Clocks, Resets and Test
==========================

clk_core (133 MHz) and clk_reg (50 MHz) are asynchronous in functional mode.
Each reset is asynchronous, active low and at least 80 ns long, and it may
be asserted alone while the other domain runs. The chip's clock tree must
allow for the block's insertion delay, the mean clock arrival at the block's
registers from its clock pin, which the port budgets count from. On the
current layout (release run rel19; the sign-off's extraction and timing with
the kit's views, both modes alike), as the mean arrival at the registers on
port paths:

========== =============== =============== ===============
Clock      Slow (ns)       Typical (ns)    Fast (ns)
========== =============== =============== ===============
clk_core   2.509           1.565           1.041
clk_reg    2.672           1.678           1.134
========== =============== =============== ===============

The chip balances its own registers that talk to the block against these
figures. The block's registers on port paths lie within 0.340 ns of
clk_core's mean and 0.018 ns of clk_reg's at the slow corner (the
specification allows 0.5 and 0.6 ns); the worst slew at a register's clock
pin is 112.3 ps at the typical corner (150 ps allowed; none of 5,533 pins
over).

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
pins; in rel19's hand-off SDC files they are:

========== ====== ==============================================
Clock      Corner Reference pin
========== ====== ==============================================
clk_core   slow   ``u_csr/symbols[10]$_DFF_PN0_/CLK``
clk_core   fast   ``g_bank[8].u_bank/dout_q[27]$_DFF_PN0_/CLK``
clk_reg    slow   ``u_regif/reg_rdata[18]$_DFF_PN0_/CLK``
clk_reg    fast   ``u_regif/u_sync_ack/stage1_q$_DFF_PN0_/CLK``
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

The block is timed and signed off with the kit's own reference views
(``libs.ref``): standard cells at revision 0.1.4, whose pin capacitances are
given as ranges with a larger maximum than 0.1.3's, and the SRAM at 1.0.4.
The flow, ``make views``, ``make check-handoff-sdc``, the activity and IR
steps and the sign-off all read them. The kit's only fast Liberty view of the
SRAM is characterized at 1.32 V and -55 C, while the standard cells' fast
view is at 1.32 V and -40 C. The block is timed at the fast corner with that
pair, in the flow and in the sign-off, and the fast hand-off views
(``quail_aeq_fast.lib``, ``quail_aeq_func_fast.sdc`` and
``quail_aeq_shift_fast.sdc``) are written with it. On the current layout
(release run rel19):

====================== =================== =====================
Figure                 Kit's views (0.1.4) Platform views (0.1.3)
====================== =================== =====================
func setup, slow       +0.053 ns           +0.237 ns
func setup, typical    +2.795 ns           +2.802 ns
func setup, fast       +3.320 ns           +3.323 ns
func hold, slow        +0.144 ns           +0.163 ns
func hold, typical     +0.086 ns           +0.099 ns
func hold, fast        +0.050 ns           +0.060 ns
shift setup, slow      +17.625 ns          +17.666 ns
shift hold, fast       +0.050 ns           +0.060 ns
====================== =================== =====================

The kit's column is the whole sign-off's (``signoff run``, in ``make
signoff``); the platform's is ``make signoff-platform``, the sign-off's
slack, clocks and electrical checks of the same database with the Liberty
views that OpenROAD-flow-scripts installs with its IHP SG13G2 platform
(standard cells 0.1.3), which a chip built on that platform reads; both
passed. Setup is the worst of register and output paths, hold likewise.
``make check-handoff-sdc`` with the kit's views in rel19: 44 of 44 group
figures 0.0 ps from the flow's own timing (the four reset hold groups have
no path in either).

In scan shift one tester clock drives both clock pins in phase at 25 MHz,
scan_en and test_mode are held high, and the eight chains run from
scan_in[c] to scan_out[c]. In rel19's netlist chains 0 to 3 hold 692 flops
and chains 4 to 7 hold 691, 5,532 in all (``scan_chains.txt`` of the flow's
results, ``build/flow/results/ihp-sg13g2/quail_aeq/eco/scan_chains.txt``,
which gives each chain's cells in shift order; ``make views`` does not copy
it into the hand-off, so the chip takes it from there). Chain 7 passes from clk_reg to clk_core registers and has one
lockup latch there (``scan_lockup_7``).

Memory BIST runs from the register port. A write of any value to BIST
(0x000A) starts March C- over all sixteen banks for about 2,570 core cycles.
STATUS then shows BIST_DONE and, without a fail bit, BIST_PASS. BIST_FAIL
holds one bit for each failing bank and BIST_SIG the command signature,
0xC401 when fault-free (QUAIL-AEQ Interface Specification).

5. Hand-off
===========

``make views`` builds the hand-off files from the final database into
``build/views``, listed below with their sizes in release run rel19. The LEF
and the three Liberty views are also committed in ``views/``, and the sign-off holds
them equal to the rebuilt ones. ``make views`` copies the activity and the IR
report, which ``make activity`` and ``make ir-virus`` write; ``make
signoff`` runs all three in that order.

=============================== ============ =================================================
File                            Size (bytes) Content
=============================== ============ =================================================
quail_aeq.gds                   92,016,228   merged layout
quail_aeq.lef                   27,064       abstract: OVERLAP outline without the keep-out,
                                             the ten feed pads as supply pins, obstructions
quail_aeq_slow.lib              125,945      timing model at the slow corner, without driving
                                             cells (each corner in a session of its own)
quail_aeq_typ.lib               125,940      timing model at the typical corner
quail_aeq_fast.lib              125,945      timing model at the fast corner
quail_aeq.v                     12,646,292   final netlist without supply pins
quail_aeq.pg.v                  14,966,548   final netlist with supply pins
quail_aeq_rcmax.spef            73,107,726   parasitics at maximum RC
quail_aeq_rcmin.spef            73,107,726   parasitics at minimum RC
quail_aeq_func_slow.sdc         71,355       constraints of mode func at the slow corner
                                             (plain SDC, with quail_aeq_rcmax.spef)
quail_aeq_func_fast.sdc         73,867       mode func at the fast corner (with
                                             quail_aeq_rcmin.spef)
quail_aeq_shift_slow.sdc        69,999       mode shift at the slow corner
quail_aeq_shift_fast.sdc        72,511       mode shift at the fast corner
quail_aeq_workload.saif.gz      863,151      power-virus activity on the final netlist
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

6. The Current Block Against Release 1.2
========================================

Release 1.2 is commit 0eab2e0 (run rel18). It added the sticky STATUS bits
LOCK_LOST and HIST_SAT as an ECO on release 1.1's routed database. The
current block has release 1.2's RTL with two mends: the register port gives
no reg_ack while the core is in reset, and the tap step is 16 times finer,
with 24-bit taps (QUAIL-AEQ Block Specification, sections 4.7 and 7.1). It
is laid out anew by the whole flow from that RTL, not patched on release
1.2's database, and release run rel19 signs it off. A chip that holds
release 1.2 sees the following of it.

=========================== ====================================================
Item                        The current block against release 1.2
=========================== ====================================================
Ports, pins and pin order   unchanged (``quail_aeq.pins``, section 2)
Abstract (LEF)              unchanged: the committed ``views/quail_aeq.lef`` is
                            the same file as in release 1.2, and rel19's rebuilt
                            LEF equals it (outline, keep-out, feed pads,
                            obstructions)
Supply pads                 unchanged; the pad currents are those of section 3
Liberty views               the same pins with new timing arcs and values; take
                            the three views of the hand-off
Netlist, SPEF, GDS          new: the layout is made anew by the whole flow (no
                            layer was compared with release 1.2's GDS), so the
                            chip takes the netlists, both SPEF files and the
                            GDS of the hand-off together, and repeats its own
                            LVS, DRC and fill over the block's area
Constraints (SDC)           the project's constraints are unchanged (the same
                            clocks, modes, budgets and exceptions); the hand-off
                            files have new reference pins (section 4), so take
                            the four files of the hand-off
Insertion delay             changed; the chip balances its registers against
                            the table of section 4
Scan chains                 5,532 flops in chains of 692 (chains 0 to 3) and
                            691 (chains 4 to 7), in a new order; the scan ports
                            are the same, but release 1.2's patterns do not
                            match these chains, so the chip's scan patterns
                            must be regenerated from the flow's chain list
                            (section 4)
Registers                   the same addresses, fields and reset values,
                            LOCK_LOST and HIST_SAT included; TAP_GAIN G gives a
                            step of u 2^(G-4) on the TAP_R/I scale, 16 times
                            finer than release 1.2's at the same G; TAP_R and
                            TAP_I read the upper 20 of each part's 24 bits,
                            and a write clears the four bits below
                            (QUAIL-AEQ Interface Specification, section 4.1)
Register port               no reg_ack while the core is in reset: a request
                            taken or in flight then is acknowledged once, after
                            it has executed after the core's release (QUAIL-AEQ
                            Interface Specification, section 3.2)
Resets                      the same pins and requirements (section 4);
                            rst_core_n now also clears the register port's
                            acknowledge synchronizer, through a reset
                            synchronizer of its own in the clk_reg domain
                            (``u_rst_core_reg_sync``); the hand-off SDC bounds
                            the path to it, like every path from rst_core_n,
                            to one core period
Memory BIST                 unchanged: the same command, duration and
                            fault-free signature (section 4)
=========================== ====================================================

Software written for release 1.2 that sets TAP_GAIN to G, for G up to 3,
gets the same tap step from the current block with G + 4.
