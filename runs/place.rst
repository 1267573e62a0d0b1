======================================
Run Record: Placement on the Floorplan
======================================

1. Runs
=======

The design at NTAPS = 12 was placed on the trial outline of 2,450 x 1,750 um
with the keep-out, the SRAM columns, the pins and the grid of the plan
(``make place``). Timing is the slow corner with 5% OCV, 225 ps of setup
uncertainty and ideal clocks. No timing repair runs before the clock tree.

2. Diagnosis and Fixes
======================

place-1 used the stock global placement with routability on. Its last
iteration diverged and was reverted by the placer:

::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0676739, HPWL increase: 139.649%.
   [WARNING GPL-0999] Revert to iter:  256 overflow: 0.173 HPWL: 3968069618

Three unlegalized cells also touched the keep-out corner, so the floorplan
check now runs on the database after detailed placement.

place-2 and place-3 tried to pull each unit into its region of the plan,
with initial positions spread over the region and at its centre. Both made
timing far worse (WNS -0.520 and -0.978 ns), because the placer then
stretched the nets between neighbouring units. Region fences
(odb::dbRegion) made the placer diverge (GPL-0305). The final flow keeps the
macros, the pins and the soft blockages over the spine and the gaps between
the pairs, and leaves the units to timing-driven placement.

place-5 turned routability-driven placement off, which ended at an overflow
of 0.099 with no divergence. place-6 repeated place-5 from a clean build with
the same hashes, and every CI check passed on it.

3. Figures
==========

The before-and-after figures are listed below.

============================ ========== ==========
Figure                       place-1    place-6
============================ ========== ==========
WNS (ns)                     -0.083     -0.194
TNS (ns)                     -0.351     -0.443
Global placement overflow    0.196      0.099
Cell area (um2)              892,906    877,197
Utilization, plan definition -          59.8%
============================ ========== ==========

place-6 holds 51,303 logic cells, 5,247 scan flops in eight chains of 655 and
656, one lockup latch, 6,951 buffers, 2,145 ties (mostly the SRAMs' tied
mask and delay pins) and 16 macros. The utilization counts cells and macros
over the core less the keep-out: (877,197 + 1,490,889) / 3,958,410 um2.

The worst paths of place-6 are listed below.

====== ============================================= ======== ===========================================
Rank   Path                                          Slack ns Cause
====== ============================================= ======== ===========================================
1      u_nco cos register to derotator product        -0.194  weak scan flop drives 0.106 pF, multiplier
2      u_regif held address to u_csr read data        -0.167  crossing bound of one clk_core period over
                                                              the tap read multiplexer in u_taps
4      y register to the CMA square in u_error        -0.016  fanout buffers, 24-level square
8      tap sign register to every tap part            +0.092  one enable fans out to all 24 parts
====== ============================================= ======== ===========================================

Paths 1, 4 and 8 are a single register driving a whole multiplier or adder
tree, which repair after the clock tree sizes and buffers. Path 2 crosses
from the register clock. The held address is stable for at least two core
cycles before the core reads it, but the bound stays at one period, and a
core-side copy of the address would shorten the path if repair does not.

4. Open
=======

The unit regions of the plan are not enforced. Measured after place-6, 81%
of the equalizer's cells lie in the northwest region, 91 to 100% of each
channel's bank logic in its channel, 25% of the carrier units in the north
centre and 2% of the output units in the northeast, and aeq_mbist is not at
the top of the spine. Utilization is 59.8% at placement against the 54%
target after routing, which the outline at RTL freeze must settle.
