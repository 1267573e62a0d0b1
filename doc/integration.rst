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
release 1.0.1's database (run rel16, make signoff SIGNOFF_RUN_FLAGS=--release from a
clean clone of 8873761) the workload drew 51.016 mW at the
typical corner (clock 18.847, registers 12.788, logic 16.614, macros
2.767 mW), 1.25 times that is 63.771 mW, and the worst static drop was
8.99 mV on VDD at (932.89, 1269.48) um and 8.77 mV on VSS at (432.00, 1432.62) um. Each pad
carries the current below (the chip's grid must deliver it):

=================================== ===================== =====================
Feed                                VDD current (mA)      VSS current (mA)
=================================== ===================== =====================
north 1, x = W/6                    15.952                14.214
north 2, x = W/2                    10.995                9.788
north 3, x = 5W/6                   5.735                 4.091
east 1, y = H/4                     12.101                14.752
east 2, y = 3H/4                    8.358                 10.298
=================================== ===================== =====================

The current density at each pad's via stack is checked against the
technology LEF's DC current limits (``ir_virus.txt`` of the hand-off); the
highest share was 93% of the limit, on TopVia1 at the VDD pad at (411.0, 1870.0) um.

4. Clocks, Resets and Test
==========================

clk_core (133 MHz) and clk_reg (50 MHz) are asynchronous in functional mode.
Each reset is asynchronous, active low and at least 80 ns long, and it may
be asserted alone while the other domain runs. The chip's clock tree must
allow for the block's insertion delay, the mean clock arrival at the block's
registers from its clock pin, which the port budgets count from. On run rel16's
database (release 1.0.1; the sign-off's extraction and timing, both modes alike):

========== =============== =============== ===============
Clock      Slow (ns)       Typical (ns)    Fast (ns)
========== =============== =============== ===============
clk_core   2.945           1.911           1.330
clk_reg    2.903           1.834           1.244
========== =============== =============== ===============

The chip balances its own registers that talk to the block against these
figures. The block's registers on port paths lie within 0.425 ns of
clk_core's mean and 0.032 ns of clk_reg's at the slow corner (the
specification allows 0.5 and 0.6 ns); the worst clock-pin slew is
66.5 ps at the typical corner (150 ps allowed).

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
pins; on run rel15r's database, which equals release 1.0.1's, they are:

========== ====== ========================================== ===============
Clock      Corner Reference pin                              Arrival less
                                                             the mean (ps)
========== ====== ========================================== ===============
clk_core   slow   ``g_bank[2].u_bank/ren_q$_DFF_PN0_/CLK``   -4.78
clk_core   fast   ``u_raster/hit1_err_r[2]$_DFF_PN0_/CLK``   -0.03
clk_reg    slow   ``u_regif/reg_rdata[31]$_DFF_PN0_/CLK``    -2.16
clk_reg    fast   ``u_regif/req_addr[12]$_DFF_P_/CLK``       +0.01
========== ====== ========================================== ===============

The pins are named as in the hand-off netlist, whose flat instance names
hold ``/`` and ``$`` inside escaped identifiers; the files give them in
braces. The typical corner has no hand-off SPEF, so no typical SDC: the
typical Liberty view serves there. ``make check-handoff-sdc`` reads each
file in a fresh OpenSTA session with the hand-off netlist, SPEF and the
kit's Liberty views, and holds the worst setup and hold slack of
register-to-register paths and of each port group (samples, symbols,
register port, scan, resets) to that of ``make signoff-timing`` on the same
database within 5 ps, and ``make signoff`` runs it with its self-test.

The timing was signed off with the IHP SG13G2 Liberty views that
OpenROAD-flow-scripts installs with its platform, which the sign-off reads:
standard cells at revision 0.1.3, and the SRAM's views as the kit gives them
(the flow reads a copy with A_DOUT's capacitance limit in the library's
unit). ``make check-handoff-sdc`` reads the same views. The kit's own
reference libraries (``libs.ref``) hold revision 0.1.4 of the standard-cell
views, whose pin capacitances are given as ranges with a larger maximum.
With those views in place of 0.1.3, the same hand-off files (netlist, SPEF,
SDC) on run rel15r's database, which equals release 1.0.1's, read in the
check's sessions:

- func, slow corner: setup -0.162 ns on register-to-register paths
  (``u_carrier/pe_q[1]`` to ``u_nco/st_phase[3]``, which has +0.159 ns
  with 0.1.3: its launch clock arrives 0.030 ns later, its capture clock
  0.034 ns earlier, and each of its data stages is 3 to 9% slower); the port
  groups' setup +2.079 ns (scan) and more; hold +0.078 ns and more.
- func, fast corner: setup +3.323 ns and more; hold +0.015 ns on
  register-to-register paths (+0.050 ns with 0.1.3), +0.075 ns and more
  on the port groups.
- shift: setup +16.861 ns (slow) and more; hold +0.015 ns (fast) and more.

The block therefore meets setup only with the views it was signed off with.
A chip timed with revision 0.1.4 sees the slow-corner setup miss above;
closing the block on that revision is the work of release 1.1, which is
not released. From commit 574a31d the flow, ``make views``, ``make
check-handoff-sdc``, the activity and IR steps and the sign-off read the
kit's ``libs.ref`` views (standard cells 0.1.4, SRAM 1.0.4), and ``make
signoff`` also times the final database with the platform's views (``make
signoff-platform``). On run d3's final database (commit 9a5816c, not
released) the flow's own timing with the kit's views (``make
signoff-timing``) reads func setup +0.105 ns at the slow corner, +2.886 ns
typical and +3.409 ns fast, hold +0.050 ns and more, and the hand-off SDC
check with the kit's views passes (4 of 4 sessions within 5 ps); the same
database timed by the sign-off with the platform's views reads setup
+0.212 ns and hold +0.063 ns at worst (``make signoff-platform``). This
section gives release 1.0.1's figures until release 1.1 replaces them.

In scan shift one tester clock drives both clock pins in phase at 25 MHz,
scan_en and test_mode are held high, and the eight chains run from
scan_in[c] to scan_out[c]. Each of the eight chains holds 674 flops in
rel16's netlist (``scan_chains.txt`` of the flow results, 5,392 flops in
all). The chain that passes from clk_reg to clk_core registers has one
lockup latch (``scan_lockup_7``).

Memory BIST runs from the register port. A write of any value to BIST
(0x000A) starts March C- over all sixteen banks for about 2,570 core cycles.
STATUS then shows BIST_DONE and, without a fail bit, BIST_PASS. BIST_FAIL
holds one bit for each failing bank and BIST_SIG the command signature,
0xC401 when fault-free (QUAIL-AEQ Interface Specification).

5. Hand-off
===========

``make views`` builds the hand-off files from the final database into
``build/views``, listed below with their sizes in rel16 (release 1.0.1). The LEF and the
three Liberty views are also committed in ``views/``, and the sign-off holds
them equal to the rebuilt ones. ``make views`` copies the activity and the IR
report, which ``make activity`` and ``make ir-virus`` write; ``make
signoff`` runs all three in that order.

=============================== ============ =================================================
File                            Size (bytes) Content
=============================== ============ =================================================
quail_aeq.gds                   88,501,666       merged layout
quail_aeq.lef                   27,064       abstract: OVERLAP outline without the keep-out,
                                             the ten feed pads as supply pins, obstructions
quail_aeq_slow.lib              125,777      timing model at the slow corner, without driving
                                             cells (each corner in a session of its own)
quail_aeq_typ.lib               125,772      timing model at the typical corner
quail_aeq_fast.lib              125,777      timing model at the fast corner
quail_aeq.v                     11,968,475      final netlist without supply pins
quail_aeq.pg.v                  14,136,331       final netlist with supply pins
quail_aeq_rcmax.spef            69,939,723     parasitics at maximum RC
quail_aeq_rcmin.spef            69,939,723     parasitics at minimum RC
quail_aeq_func_slow.sdc         72,110       constraints of mode func at the slow corner
                                             (plain SDC, with quail_aeq_rcmax.spef)
quail_aeq_func_fast.sdc         71,609       mode func at the fast corner (with
                                             quail_aeq_rcmin.spef)
quail_aeq_shift_slow.sdc        70,754       mode shift at the slow corner
quail_aeq_shift_fast.sdc        70,253       mode shift at the fast corner
quail_aeq_workload.saif.gz      812,582      power-virus activity on the final netlist
                                             (make activity)
ir_virus.txt                    6,695        IR drop at 1.25 x, worst place, pad currents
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
