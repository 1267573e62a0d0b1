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

4. Open
=======

Global routing does not converge, so there is no detailed route, DRC count,
fill or GDS. The change that should close it is in the RTL: each aeq_bank
drives its DOUT word onto a column readout bus only when selected, the
channels of a column OR their buses with a register stage where 133 MHz
needs one, and aeq_raster selects between the two column buses. About 128
wires then reach the raster in place of 1,024, and the added latency falls
inside the register handshake. With it the split-cut grid should be taken
up again, with the floorplan check taught to skip fill patches. The hooks
for antenna repair, fill before detailed routing and the final report have
not run on the full design. The picture ``layout.png`` is of cts4.
