==================================
QUAIL-AEQ Integration Notes
==================================

1. Placement in the Chip
========================

The block is a rectangle of W x H = 2,450 x 1,750 um in its trial outline,
which is fixed at RTL freeze. Its southwest corner holds a square keep-out of
W/5 on a side for the sampling clock's PLL, with no cells, routes or straps of
the block on Metal1 to TopMetal1. The block uses Metal1 to TopMetal1 and
leaves TopMetal2 to the chip grid, so the PLL and the chip grid can be placed
against the block without any change to either.

The pins sit on the edges listed below, in the order of ``flow/pins.tcl``,
buses from bit 0 upward (west and east edges bottom to top, north and south
edges left to right).

=========== ================================= ===================================
Edge        Ports                             Start
=========== ================================= ===================================
west        clk_core, rst_core_n              30 um above the keep-out, Metal3
west        smp_valid, smp_i, smp_q           half way up the edge above the
                                              keep-out, Metal3, 4.2 um pitch
east        sym_valid, sym_i, sym_q,          60 um above the SRAM columns,
            sym_dec_i, sym_dec_q, sym_locked  Metal3, 4.2 um pitch
north       clk_reg, rst_reg_n, reg_req,      at 0.55 W, Metal2, 4.8 um pitch
            reg_we, reg_addr, reg_wdata,
            reg_ack, reg_rdata
south       scan_en, test_mode, scan_in,      30 um east of the keep-out,
            scan_out                          Metal2, 9.6 um pitch
=========== ================================= ===================================

2. Supply
=========

The chip grid feeds each rail through five via arrays from TopMetal2 onto the
block's ten TopMetal1 pads, each 30 x 30 um on its own rail's strap. The pad
centres are given in the QUAIL-AEQ Block Specification, section 10, and they
are the block's only supply pins. The IR analysis of the block is fed at
these pads alone. The static drop limit of the block is 24 mV at 1.25 times
the power-virus power, which is the block's share of the chip's budget.

3. Clocks, Resets and Test
==========================

clk_core (133 MHz) and clk_reg (50 MHz) are asynchronous in functional mode.
Each reset is asynchronous, active low and at least 80 ns long, and it may be
asserted alone while the other domain runs. In scan shift one tester clock
drives both clock pins in phase at 25 MHz, scan_en and test_mode are held
high, and the eight chains run from scan_in[c] to scan_out[c].

The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``.
Port budgets count from the mean clock arrival at the block's registers:
2.7 ns on the sample inputs, 3.4 ns on the symbol outputs, 9.0 ns on the
register port and 40% of the period on the scan ports. Every input assumes an
sg13g2_buf_4 driver and every output a 20 fF load.

4. Hand-off
===========

The hand-off views (GDS, LEF abstract, Liberty, netlist, SPEF, SDC by mode,
the power-virus activity, the IR report and the pin order) are built by the
Makefile from the routed database. The flow ends at placement in the current
state, so none of them has been built yet.
