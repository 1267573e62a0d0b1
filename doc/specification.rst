=====================================
QUAIL-AEQ Block Specification
=====================================

1. Design
=========

QUAIL-AEQ is the adaptive equalizer and constellation rasterizer of a cable and
microwave test receiver, implemented on IHP SG13G2. It takes T/2-spaced complex
samples from the front end's decimator at up to 66.5 Msample/s, equalizes them
with a fractionally spaced feed-forward equalizer (FFE), removes the carrier
offset, slices square QAM of 4 to 1024 points and sends one symbol every four
core cycles (33.25 Msym/s) to the FEC decoder. Every symbol also updates one bin
of a 64 x 64 constellation histogram held in sixteen SRAM banks. A register
port on its own clock configures the block, reads and writes the taps, reads
the bins, clears the histogram and runs memory BIST.

The block is one flat level with the top module ``quail_aeq``. The chip carries
one instance. This document is the plan of the block: its function with the
number formats, the loop schedules, the histogram, BIST, resets, clocks,
modes, scan, floorplan and power grid. What is seen at the ports and registers
is given in the QUAIL-AEQ Interface Specification.

2. Parameters and Units
=======================

The block has one sizing parameter, listed below.

========== ======= ==============================================================
Parameter  Value   Meaning
========== ======= ==============================================================
NTAPS      12      FFE taps (12, 16 or 20); NTAPS/4 MAC lanes
LINE       NTAPS+9 Entries of the sample delay line (section 4.1)
========== ======= ==============================================================

The units and their planned sizes at NTAPS = 16 are listed below. The figures
are the plan's first estimates, about 32,000 cells in all. The planned size of
the block is corrected to the measured one: 59,232 synthesized cells at
NTAPS = 12 at RTL freeze (commit 14c4933), 1.85 times the first estimate. The
cause is recorded with the synthesis runs, and the design is neither padded
nor cut to meet the estimate. Measured counts are recorded with each
synthesis run.

=================== ============================================================ =======
Module              Function                                                     Planned
=================== ============================================================ =======
aeq_input           sample registers, pair tracking, delay line of LINE samples   2,000
aeq_ffe_lane        complex MAC of four taps, one a cycle (NTAPS/4 instances)     10,000
aeq_taps            24-bit tap registers, sign-error update adders                4,000
aeq_ffe_sum         lane sum, rounding and saturation to y                          600
aeq_derotator       y times exp(-j theta)                                         2,500
aeq_nco             phase accumulator and quarter-wave sine table                 1,500
aeq_carrier         phase detector, proportional-integral filter, lock detector   1,500
aeq_slicer          square QAM decisions and decision error                         700
aeq_error           CMA error sign, DD error back-rotation                        2,500
aeq_symbol_out      symbol output registers                                         100
aeq_raster          bin mapping, bank select, readout, clear and init sweeps        800
aeq_bank            one bank's read-modify-write and BIST compare (16 instances)  9,600
aeq_mbist           March C- controller and signature register                      800
aeq_regif, aeq_csr  register port, handshake, configuration and status            1,800
=================== ============================================================ =======

The wrappers ``aeq_sram`` (the SRAM), ``aeq_clock_gate`` (sg13g2_slgcp_1),
``aeq_sync`` (two-flop synchronizer) and ``aeq_reset_sync`` (reset release)
hold every kit cell and macro that the RTL names.

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The two clocks are listed below. They are asynchronous in mode func. In mode
shift one tester clock drives both pins in phase.

========= ================== ============ ================= ================
Clock     Func period        Shift period Setup uncertainty Hold uncertainty
========= ================== ============ ================= ================
clk_core  7.518 ns (133 MHz) 40 ns        225 ps            50 ps
clk_reg   20.0 ns (50 MHz)   40 ns        600 ps            50 ps
========= ================== ============ ================= ================

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner. Every input is driven by sg13g2_buf_4 and every output
drives 20 fF. Port budgets count from the mean clock arrival at the registers.

Every sample input goes straight into a register, so 7.518 - 2.7 - 0.225 =
4.6 ns remain for the input buffer, the wire from the west edge and the
register's setup. Every symbol output comes straight from a register, which
leaves 7.518 - 3.4 - 0.225 = 3.9 ns for clock-to-output and the wire to the
east edge. The register port has 20.0 - 9.0 - 0.6 = 10.4 ns on either side.

The only crossing between the clocks is the register handshake of section 7.
It carries two levels through ``aeq_sync`` and held address, data and read
data registers that are qualified by those levels.

3.2 Resets
----------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_reg_n``. A
reset is asserted asynchronously and released through ``aeq_reset_sync``, two
flops in its own domain. The core logic leaves reset at the second rising
clk_core edge after rst_core_n rises, and the register logic at the second
rising clk_reg edge after rst_reg_n rises. In test_mode the synchronizers are
bypassed, so the reset pins act directly.

Each reset must be held low for at least 80 ns, which is four clk_reg cycles
and ten clk_core cycles. clk_core may run at 50 to 133 MHz and clk_reg at 10 to
50 MHz, in any ratio. Each reset is held for the longest of 80 ns, four clk_reg
cycles and ten clk_core cycles. That length lets the other domain's synchronizer see a
level that the reset returned to idle, and it clears every pipeline stage of
its own domain.

The effects of a reset of one domain alone are listed below.

=============== ================================================================
Reset           Effect
=============== ================================================================
rst_core_n      Every core register returns to its reset value: delay line
                zero, taps at their reset values, carrier state zero, lock
                counter zero, configuration at reset values, symbol pipeline
                empty, sym_valid low, BIST idle with its result cleared. The
                histogram is invalid, so it is cleared by the init sweep after
                release (section 5.6). Samples are ignored until release. A
                register request waits, without reg_ack, and is executed once
                after release. The register port keeps running.
rst_reg_n       reg_ack and reg_rdata go low and the handshake returns to idle.
                A request that the core has not started is dropped. A clear
                sweep that has started runs to its end without an acknowledge.
                The core keeps running, and no configuration changes.
=============== ================================================================

3.3 Modes
---------

There are two modes, each with its own SDC. Mode func holds scan_en and
test_mode at 0. Mode shift holds both at 1 and shifts the scan chains at
25 MHz on both clocks.

4. Equalizer Data Path
======================

All arithmetic is two's complement. ``sat_n(v)`` limits v to the n-bit signed
range. ``v >>> s`` is an arithmetic right shift, which rounds toward minus
infinity. ``sgn(v)`` is +1 when v is zero or positive and -1 when v is
negative, so it is the inverted sign bit.

4.1 Samples and Delay Line
--------------------------

A sample (smp_i, smp_q) is taken in every core cycle in which smp_valid is
high. The samples are 10-bit signed, with full scale at 512. smp_valid is high
at most every other cycle, and gaps of any length are allowed. Samples are
numbered from 0 after each core reset. A sample taken in cycle t is in the
delay line from cycle t+1 on.

The delay line holds the LINE newest samples. Entry 0 is the newest. Entries
beyond the samples taken since reset read as zero.

Samples form pairs in arrival order: samples 0 and 1, 2 and 3, and so on.
Symbol n is computed from the window whose newest sample is the pair's second
sample, b_n = 2n + 1. Tap k multiplies sample b_n - k, written x_k below.

4.2 Slots and Symbol Start
--------------------------

A free-running counter divides the core clock into four-cycle slots. The first
cycle after core reset is the first cycle of a slot, which is called a slot
boundary. A symbol starts at the first boundary at which its pair is complete
in the delay line. Because samples are at least two cycles apart, pairs are at
least four cycles apart and no two symbols are ever waiting. The boundary at
which symbol n starts is called S_n.

Between the pair's second sample and S_n, zero to three cycles pass. Every
stage that reads the delay line later finds x_k at entry k + m, where m is the
number of samples taken since sample b_n. The line keeps the history by
count, so gaps in smp_valid do not disturb it.

4.3 Feed-Forward Equalizer
--------------------------

The taps c_k (k = 0 to NTAPS-1) are 24-bit signed with 1.0 at 2^22. The MAC
uses the upper twelve bits of each tap, ct_k = c_k >>> 12. Lane j computes taps
4j to 4j+3, one a cycle in the cycles S_n to S_n+3. The output is

  y_r = sat_12((sum_r + 128) >>> 8)
  y_i = sat_12((sum_i + 128) >>> 8)

with sum_r the sum over k of (x_k,r ct_k,r - x_k,i ct_k,i) and sum_i the sum
over k of (x_k,r ct_k,i + x_k,i ct_k,r). The sum is exact (27 bits at
NTAPS = 20), so the order of accumulation does not matter. With only the centre
tap at 1.0, y is four times the sample, which maps a half-scale sample onto
the 12-bit symbol scale.

The reset value of every tap is zero, except the real part of tap NTAPS/2,
which is 2^22. The registers TAP_R and TAP_I hold the upper 20 bits of each
part (1.0 at 2^18). A write sets them and clears the four bits below.

4.4 NCO and Derotation
----------------------

The carrier phase P is a 24-bit unsigned accumulator with 2^24 equal to one
turn. Symbol n uses theta_n, the value of P in cycle S_n. The upper ten bits
a = theta_n[23:14] address a quarter-wave table of 256 entries,

  T[i] = round(2047 sin(pi (i + 0.5) / 512)),  i = 0 to 255,

with sin(a) = T[i], T[255-i], -T[i] and -T[255-i] for the quadrants a[9:8] = 0,
1, 2 and 3 and i = a[7:0]. cos(a) is sin(a + 256), with the sum taken modulo
1024. Both are 12-bit signed. The half-step offset keeps the table symmetric,
so sin(0) is T[0] = 6 and z differs slightly from y at P = 0. The table is
generated by ``scripts/gen_sine_table.py``.

The derotated symbol is z = y exp(-j theta_n):

  z_r = sat_12((y_r cos + y_i sin + 1024) >>> 11)
  z_i = sat_12((y_i cos - y_r sin + 1024) >>> 11)

4.5 Slicer
----------

QAM_LOG2 (register CTRL) sets B, the bits per axis, from 1 to 5, for 4 to 1024
points. The values 0, 6 and 7 act as 1, 5 and 5. The decision cell on each
axis is 2^(12-B) wide. For an axis value v:

  index = (v + 2048) >> (12 - B)
  d     = index 2^(12-B) - 2048 + 2^(11-B)
  e     = v - d

index runs from 0 (most negative level) to 2^B - 1. d is the odd multiple of
2^(11-B) nearest to v, and e lies in [-2^(11-B), 2^(11-B) - 1]. The decision
index leaves as sym_dec_i and sym_dec_q, zero-extended to five bits.

4.6 Carrier Loop and Lock
-------------------------

The decision-directed phase error of symbol n is

  pe_n = sgn(d_r) e_i - sgn(d_i) e_r      (13-bit signed)

The proportional-integral filter and the NCO take symbol n's update at the
boundary S_n + 16, when CARRIER_EN is set:

  F <- sat_24(F + (pe_n << KI))
  P <- (P + F + (pe_n << (KP + 3))) mod 2^24

F is the 24-bit signed frequency word, and the P update uses the new F. KI
and KP are the 3-bit fields of register GAINS. P advances once per symbol, not
once per slot, so gaps in the sample stream do not rotate the constellation.

Symbol n is good when e_r and e_i both lie in [-2^(10-B), 2^(10-B) - 1], that
is within half of its half-cell. The 8-bit lock counter LC takes symbol n's
update at S_n + 16: LC + 1 (at most 255) for a good symbol, LC - 2 (at least 0)
otherwise. The lock flag is then set when the new LC is at least LOCK_ON,
otherwise cleared when it is below LOCK_OFF, and otherwise unchanged. Symbol n
reports the lock flag as it stands in cycle S_n (sym_locked). When symbol n's
update clears the flag, STATUS.LOCK_LOST is set at the same edge, S_n + 16.

4.7 Adaptation
--------------

ADAPT (register CTRL) selects the error: 0 uses DD when symbol n's lock flag
is set and CMA otherwise, 1 always CMA, 2 always DD, 3 holds the taps.

The CMA error of symbol n is y (abs(y)^2 - R2). Only its sign is used:
s = +1 when y_r^2 + y_i^2 >= R2, else -1, and se_r = s sgn(y_r),
se_i = s sgn(y_i). R2 is the 24-bit register CMA_R2.

The DD error is e = z - d rotated back by theta_n:

  se_r = sgn(e_r cos - e_i sin)
  se_i = sgn(e_i cos + e_r sin)

with the same cos and sin as the derotation of symbol n, and exact products.

At S_n + 16 every tap takes c_k <- sat_24(c_k - (u_k << G)) for its real and
imaginary parts, with u_k = csgn(e) conj(x_k):

  u_k,r = se_r x_k,r + se_i x_k,i
  u_k,i = se_i x_k,r - se_r x_k,i

G is TAP_GAIN (0 to 7). The minus sign descends the error surface for both
errors. A sign-error update never rests, so every tap dithers by about one
step on every symbol. At TAP_GAIN 0 the step is u_k 2^-22 of 1.0, small enough
that the dither of 20 taps stays inside the decision cells of 1024-QAM.

The sign-error CMA holds the gain where the rings inside R2 and the rings at
or outside it carry equal weight abs(d_r) + abs(d_i). For a clean square
constellation with the decision levels of section 4.5, R2 is therefore set to
abs(d)^2 of the ring that splits that weight in half, as listed below.

======== ======= ============ ==========
QAM_LOG2 Points  R2           CMA_R2
======== ======= ============ ==========
1        4       2,097,152    0x20_0000
2        16      2,621,440    0x28_0000
3        64      3,276,800    0x32_0000
4        256     3,571,712    0x36_8000
5        1024    3,481,600    0x35_2000
======== ======= ============ ==========

4.8 Loop Schedule
-----------------

Every loop state (taps, F, P, LC and the lock flag) changes only at slot
boundaries, and symbol n's updates all land at S_n + 16. The cycles of symbol n
are listed below, counted from S_n. Edge t is the rising edge that ends cycle
t - 1.

=========== ====================================================================
Cycle/edge  Step
=========== ====================================================================
S to S+3    MAC operand selection, taps 4j + c in cycle S + c
edge S+8    y registered (tap-update loop cycle 0)
edge S+10   z registered after two derotation stages
edge S+11   d, e, pe and the good flag registered
edge S+12   symbol output registers, bin address, DD and CMA products
edge S+13   error signs registered
edge S+14   error signs registered beside the tap bank
edge S+15   signed tap steps (sign ? pick : -pick) registered
edge S+16   taps, F, P, LC and lock flag updated (loop cycle 8)
edge S+16   histogram read of the symbol's bin (section 5.3)
=========== ====================================================================

The tap-update loop takes 8 cycles from y to the taps, within the
specification's 12. Symbol n+4 at full rate is the first that uses symbol n's
update, so each symbol is computed with one tap set. A later boundary would
need a longer line, by two entries for each four cycles.

LINE is derived from the last read of the line. The tap bank reads x_k in
cycle S_n + 14 and registers the signed steps for the update in cycle
S_n + 15. Sample b_n entered at most three cycles before S_n, so at most eight
newer samples have entered by S_n + 14, and x_k lies at entry k + m with m at
most 8. A new sample stays one cycle in the sample register before it shifts
into the line, so the sample register and a line of NTAPS + 8 entries, LINE =
NTAPS + 9 registers in all, hold every x_k that the taps read.

The configuration acts on symbol n as it stands in these cycles: QAM_LOG2 in
cycle S_n + 10, RASTER_EN in S_n + 11, CMA_R2 in S_n + 12, ADAPT in S_n + 13,
and TAP_GAIN, KP, KI, CARRIER_EN, LOCK_ON and LOCK_OFF in S_n + 15.

4.9 Symbol Output
-----------------

Symbol n leaves in cycle S_n + 12: sym_valid is high for that cycle, with
sym_i and sym_q carrying z, sym_dec_i and sym_dec_q the decision indices and
sym_locked the lock flag of symbol n. The outputs hold their values between
symbols. There is no backpressure. At full input rate one symbol leaves every
four cycles.

5. Constellation Histogram
==========================

5.1 Bins and Banks
------------------

Each symbol falls in bin (i, q) with i = z_r[11:6] + 32 and q = z_i[11:6] + 32,
both modulo 64, so bin 0 is the most negative edge. A 12-bit axis therefore
gives 64 LSB per bin. Bin (i, q) lives in bank {i[1:0], q[1:0]} at address
{i[5:2], q[5:2]}, so the eight neighbours of a bin are in other banks. Each
bank is one RM_IHPSG13_1P_256x64_c2_bm_bist.

A bin word holds the hit count in bits 19:0 (unsigned), the sum of e_r in bits
41:20 and the sum of e_i in bits 63:42 (both signed), where e is the slicer's
decision error.

5.2 Hits
--------

When RASTER_EN is set, every symbol adds one hit to its bin: count + 1,
sum_r + e_r and sum_i + e_i. No hit is counted while the init sweep or BIST
runs. Hits during a clear sweep count as section 5.5 states. A hit that would overflow any
of the three fields leaves the whole word unchanged, so that the count and
the sums stay consistent and the mean error stays right. The count saturates
at 2^20 - 1 this way.

The bank decides the overflow in cycle B+1 and drops the hit's write. It
registers its dropped-hit flag HIT_DROP at edge B+2, and STATUS.HIST_SAT is
set from the OR of the sixteen flags at edge B+3. The flag is registered in
the bank because the banks lie up to about 1,350 um from ``aeq_csr`` and each
decides the overflow after a 22-bit add in the same cycle. Hits that are not
counted for any other reason (RASTER_EN clear, the init sweep or BIST) do not
set HIST_SAT.

5.3 Read-Modify-Write Slot
--------------------------

Each bank serves a four-cycle slot that starts at a slot boundary B:

====== ==================================================================
Edge   Operation
====== ==================================================================
B      update read of the hit's address
B+1    DOUT registered; readout read (register port)
B+2    updated word registered; clear write (sweeps)
B+3    update write
====== ==================================================================

For symbol n, B = S_n + 16. The next symbol's read is at B+4, after the write,
so back-to-back hits on one bin need no forwarding and one bin update per
symbol is sustained. The SRAM's DOUT goes straight into a register at its pins.

Readout data leaves the banks on two 64-bit OR buses, one for each SRAM
column of the floorplan (banks 0 to 7 and 8 to 15). Each runs from the
bottom channel up to the top one, next to the raster.
Each bank registers, one cycle after the raster's read bin, whether that bin
is its own, and ORs its registered word onto the bus gated by that select;
the bus passes from bank to bank, and the raster captures the OR of the two
column buses when the read returns. The read bin holds from the read's
acceptance to its return five or more cycles later, so the select is settled
by then. Only 64 wires pass between neighbouring channels, in place of all
sixteen words converging on the raster.

Each column bus is registered once, at the output of its sixth bank (banks 2
and 10). The DOUT register of the read bank is loaded at B+2 and holds the
word until B+5, when the next slot's update read of that bank lands. The
stage captures the banks above it at B+3, and the raster captures the stage
and the banks below it at B+4, so both see the same word.

5.4 Clear and Readout Against Hits
----------------------------------

A clear write at B+2 and the update in flight meet on one address when the
sweep reaches the hit's bin in the hit's own slot. The clear wins. The bank
compares the clear address with the update's address and on a match adds the
hit to zero in place of DOUT, so the bin holds exactly that hit after the
slot. In every other slot a bin is either cleared before the hit's read or
after its write.

A readout read at B+1 returns the bin as it was before the hit in flight. The
64-bit word is captured whole by the read of the low half (section 7.3).

5.5 Clear Sweep
---------------

A clear command writes zero to address a of all sixteen banks at edge B+2 of
256 consecutive slots, a = 0 to 255, which takes 1,024 cycles (7.7 us). Each
bin is thereby cleared at one instant, and a hit counts when its read comes
after that instant or in the same slot. The command is acknowledged after the
last write.

5.6 Init Sweep
--------------

A core reset can be asserted in the middle of an SRAM write, so the histogram
is invalid after it. After every release of the core reset the block runs the
same sweep once. It takes the first 256 slots after release, with slot 0
starting in the first core cycle after release (edge 0), and clears address a
at edge 4a + 2. A hit whose update read is before edge 1,024 is not counted.
Bin reads, clears and BIST start wait for the sweep. The SRAM contents at power-up are cleared the same
way. STATUS.SWEEP_BUSY is set during either sweep.

6. Memory BIST
==============

Memory BIST runs March C- on all sixteen banks at once through their BIST
ports:

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The six elements take 10 x 256 = 2,560 operations, one a cycle, with an
all-zero or all-one 64-bit background. ``aeq_mbist`` broadcasts the address,
the operation and one data bit, and each ``aeq_bank`` drives its BIST port
from them, so only a few wires reach each bank. Each bank compares its
registered DOUT with the expected background two cycles after each read and
sets its sticky fail bit on a mismatch.

A write of BIST starts BIST once no sweep or BIST runs. It is accepted, and
the write acknowledged, in cycle 1 of a slot, at the earliest in the last slot
of a running sweep or BIST (cycle 1,021 after a core reset, B_k + 2,565 after a
BIST). The next slot, k, is idle.
A_BIST_EN is high at the SRAMs from edge B_k + 1 to edge B_k + 2,565, the
2,560 operations fall on edges B_k + 4 to B_k + 2,563, and BIST_DONE is set at
edge B_k + 2,566. Symbols keep streaming, but hits whose update read lies in
slots k to k + 641 are not counted, so the first counted hit reads at
B_k + 2,568. BIST_DONE is cleared only by a core reset, and the fail bits are
cleared when a BIST starts. A_BIST_EN changes only in the middle of an idle slot, with A_MEN and
A_BIST_MEN low in the cycle before and the cycle after, as the SRAM datasheet
requires. An assertion in ``aeq_sram`` holds that rule in every simulation.
March C- ends with every bin at zero, so the histogram is clear when BIST ends.

BIST also compacts its own command sequence, following the signature analysis
of microprogram control sequences described in the thesis abstract "Synthesis
and diagnosis of testable microprogram control units". A 16-bit register S,
zero at the start, takes every operation's command word

  v = {2'b00, element[2:0], write, read, data, address[7:0]}
  S <- {S[14:0], 1'b0} xor (S[15] ? 16'h1021 : 16'h0000) xor v

so a controller that skips or repeats an operation gives another signature.
BIST_FAIL holds the sixteen fail bits and BIST_SIGNATURE the final S. The
fault-free signature is computed by the reference model.

7. Register Interface
=====================

7.1 Handshake
-------------

The register port runs on clk_reg. A request is reg_req held high with reg_we,
reg_addr and reg_wdata stable until a one-cycle reg_ack, which also qualifies
reg_rdata. Configuration and status live in the core domain and are reached
through a four-phase level handshake:

1. ``aeq_regif`` takes a request when idle, copies the address, data and write
   flag into held registers that have no reset, and raises the request level.
2. ``aeq_csr`` sees the level through ``aeq_sync``, executes the access, puts
   the read data in a held register and raises the acknowledge level.
3. ``aeq_regif`` sees the acknowledge level, registers reg_rdata and pulses
   reg_ack, and drops the request level at the edge after it.
4. ``aeq_csr`` sees the request level fall and drops the acknowledge level.
   ``aeq_regif`` becomes idle when it sees that.

Because each side compares levels, a reset of either side alone returns both
to idle without a stray acknowledge, and a request in flight at a core reset
is executed once after release. The core reset also clears the register
side's acknowledge synchronizer at once, through its own ``aeq_reset_sync`` in
the clk_reg domain, so an acknowledge level that the reset withdrew never
becomes reg_ack. reg_ack alone decides that a request is answered, and the
request level follows that decision, so a reset that falls at a clk_reg edge
gives either the acknowledge or a pending request, never both. A request that is not acknowledged yet is
dropped when its level falls (a register reset).

7.2 Register Map
----------------

The registers are listed in the QUAIL-AEQ Interface Specification, with every
field, reset value and the outcome wherever two requests can meet on one
address or resource. STATUS is the only register with bits that a write
clears (LOCK_LOST and HIST_SAT). The clear is executed in ``aeq_csr`` like any
other register write, and the handshake is unchanged.

7.3 Bin Readout
---------------

A bin is read as two 32-bit halves. Reading the low half reads the SRAM in
the next slot and captures the whole 64-bit word. Reading the high half of the
same bin returns the captured upper half without a new SRAM read, so a
low-half read followed by the high half of the same bin never mixes two
updates. A high-half read of another bin reads the
SRAM first.

8. Scan and Clock Gating
========================

Every enabled register group (the delay line, each lane, the tap bank, each
bank's read-modify-write, MBIST and the CSRs) is clocked through
``aeq_clock_gate``, a wrapper of sg13g2_slgcp_1 whose SCE input is scan_en.
Full scan uses sg13g2_sdfrbpq_1 in eight chains whose lengths differ by at
most one flop, stitched by placement after global placement. A chain that
passes between clk_core and clk_reg registers has a lockup latch
(sg13g2_dllrq_1) at the change, and no chain ends on a synchronizer's first
stage. scan_out is tied low in the RTL and driven by the chains after
stitching.

9. Floorplan
============

The outline is a rectangle with width W = 1.4 H. Utilization is standard-cell
area plus macro area, without fill, over the core area less the keep-out, and
it must be 54%. The trial outline is 2,450 x 1,750 um, from 1.49 mm2 of SRAM
and an estimated 0.70 mm2 of cells after tree and repair:
(1.49 + 0.70) / 0.54 = 4.06 mm2, plus the keep-out of 0.24 mm2, gives 4.30 mm2.
The outline is fixed at RTL freeze from the measured area.

RTL freeze is declared at commit 14c4933 (the readout chains of section
5.3). The outline is sized from the area measured on the trial outline after
the clock tree and hold repair, which add the last cells of the flow (run r1:
999,818 um2 of standard cells, 1,490,889 um2 of SRAM; global routing adds
only antenna diodes). ``scripts/derive_outline.py`` solves W = 1.4 H with the
core inset by the grid margins and the W/5 keep-out taken from the core, for
54%, and rounds H up to 5 um:

=========================== ===================================================
Outline                     W = 2,646 um, H = 1,890 um, die 5.001 mm2
Keep-out                    529.2 x 529.2 um at the southwest corner
Core                        (10.08, 11.34) to (2,635.92, 1,878.66)
Core less keep-out          4.634 mm2, utilization 53.7% on the measured area
VDD feed pads               (411, 1870), (1293, 1870), (2175, 1870),
                            (2626, 472.5), (2626, 1417.5)
VSS feed pads               (471, 1870), (1353, 1870), (2235, 1870),
                            (2566, 472.5), (2566, 1417.5)
=========================== ===================================================

The routed figure is checked by ``make check-utilization`` against 54% with a
tolerance of one point: on the current layout, release run rel19 (``make
signoff`` from a clean clone of f58dd71) measured 55.00%, 1,057,648 um2 of
standard cells in 77,309 cells and 1,490,889 um2 of SRAM in 4,634,004 um2.
A later RTL change needs a reason from a report, a review or a failing test.

A square keep-out of side W/5 at the southwest corner is reserved for the
sampling clock's PLL. It holds no cells, routes or straps on Metal1 to
TopMetal1. Signals use Metal2 to Metal5 and power uses Metal1, Metal5 and
TopMetal1. Nothing of the block is on TopMetal2.

The SRAMs stand in two columns of eight at the southeast, with a vertical
spine of about 60 um between the columns. Each column is four back-to-back
pairs. An MX bank and an R0 bank face each other across a logic channel of
about 100 um that holds their two ``aeq_bank`` instances under the pins. A
pair is 2 x 118.78 + 100 = 338 um high, so a column of four pairs is about
1,350 um high, and the two columns with the spine are 2 x 784.48 + 60 =
1,629 um wide. The SRAMs block Metal2 and Metal4 over their whole area, so
every net between two channels of one column climbs beside the column: in
the spine, west of the west column, or in a routing corridor of 40 um left
between the east column and the core's east edge. The spine has no rows.
The corridor has rows only beside channel 5 (banks 10 and 11) and beside
the readout pipeline stage above it, so that the channel's east end, where
the readout gates meet the corridor, has room for the repairs (run rel12).
The BIST controller sits above the spine's top end, whose mouth is kept
clear of placed logic for 40 um. The bank bus, the BIST bus,
the core reset and scan enable reach each channel through one buffer at the
channel's spine end, and the readout chain gates sit at the channel's outer
end (flow/broadcast.tcl, flow/readout_place.tcl). On
the frozen outline that leaves about 960 um of width west of the columns and
500 um of height above them for the equalizer and the control units.

The units are placed along the data flow, as listed below.

================================ ===============================================
Region                           Contents
================================ ===============================================
northwest, above the keep-out    aeq_input, FFE lanes, aeq_taps, aeq_ffe_sum
north, centre                    aeq_derotator, aeq_nco, aeq_carrier,
                                 aeq_slicer, aeq_error
northeast                        aeq_raster, aeq_symbol_out, aeq_regif, aeq_csr
spine, top                       aeq_mbist
channels                         aeq_bank instances, their hold cells and ties
================================ ===============================================

Samples enter on the west above the keep-out, symbols leave on the east, the
register port is on the north edge east of centre and the test ports on the
south edge east of the keep-out.

10. Power Grid
==============

The chip grid on TopMetal2 feeds each rail through five via arrays placed by
the chip owner, three on the north edge and two on the east edge. Each lands
on a 30 x 30 um TopMetal1 pad on its own rail's straps. The pad centres, with
the origin at the die's southwest corner, are listed below. These ten pads
are the block's supply pins, and the IR analysis is fed only at them.

=================================== ===================== =====================
Feed                                VDD pad centre        VSS pad centre
=================================== ===================== =====================
north 1 to 3, x_k = W/6, W/2, 5W/6  (x_k - 30, H - 20)    (x_k + 30, H - 20)
east 1 and 2, y_k = H/4, 3H/4       (W - 20, y_k)         (W - 80, y_k)
=================================== ===================== =====================

The grid has Metal1 followpins, vertical TopMetal1 straps and horizontal
Metal5 straps, which also cross the SRAMs' Metal4 supply pins. The straps are
denser under the two western north feeds, above the FFE and derotator.

The static drop limit is 24 mV (2% of 1.2 V) at 1.25 times the power of the
power-virus workload. The drop is linear in current, so the limit is 1.6%
(19.2 mV) at the workload's own power at the typical corner. At a planned
workload power of 60 mW each rail carries up to 50 mA, so the grid may have
about 0.38 ohm between the feed points and the worst cell.

On the current layout, release run rel19 measured 44.85 mW on the workload
at the typical corner (clock 10.79, registers 13.00, logic 18.34, macros
2.72 mW) and, at 1.25 times that (56.06 mW) fed only at the ten pads, a
worst static drop of 7.58 mV on VDD and 7.96 mV on VSS (``make ir-virus``);
46.72 mA flow through each rail's pads together. The TopVia1 cuts under the
first north VDD pad then carry 89% of their DC current limit, which bounds
the workload at about 50 mW with the grid and pads as they are.

11. Verification
================

The reference model (``model/aeq_model.v``) is written from this document and
is cycle-exact at the ports. The self-checking testbench (``tb/quail_aeq_tb.sv``)
compares every symbol and every register read with it. The run
``+test=workload`` is the power virus: full-scale uncorrelated samples at full
rate, both loops at their largest gains and successive symbols spread over
every bank, under 20,000 cycles. It prints ``FIGURE symbol_cycles X``, the
mean core cycles per symbol over its sustained part, which must be at most
4.0.

12. Changes After RTL Freeze
============================

Each change below has its reason from a report of a run of the frozen design.

========== ====================================================================
Section    Change and reason
========== ====================================================================
5.3        A register stage in each readout column bus after its sixth bank,
           and the raster's capture one cycle later. The whole sign-off of
           run rel2 failed setup by 2.532 ns at the slow corner on 210
           readout endpoints (bank 14's select through eight banks to the
           raster's return word). The register-port behaviour is unchanged.
4.3, 4.7   Taps of 24 bits with 1.0 at 2^22, so that TAP_GAIN G moves a tap
           by u 2^(G-4) on the TAP_R/I scale, and the signed step registered
           in cycle S+15. The bench runs qam256 and qam1024 on a clean channel failed
           on the RTL before the change with 21,823 and 58 wrong decisions at
           NTAPS 12 (22,915 and 23,348 at NTAPS 20); section 4.7 gives the
           cause, the sign-error dither of the coarser step. The loop keeps
           its eight cycles.
7.1        The core reset also clears the register side's acknowledge
           synchronizer, and reg_ack alone decides that a request is
           answered. The bench runs reset_ack and reset_ack_bist failed on
           the RTL before the change with 138 and 24 errors: an acknowledge
           level that a core reset withdrew could still become reg_ack.
========== ====================================================================

The functional change of release 1.2 was made as an ECO on release 1.1's
routed database and is described in section 13.

13. Revision 1.2
================

13.1 Change
-----------

Release 1.2 adds two sticky bits to STATUS (0x0005), LOCK_LOST in bit 5 and
HIST_SAT in bit 6, which are cleared by a register write of 1 (QUAIL-AEQ
Interface Specification, section 4.4). They are set as sections 4.6 and 5.2
state. In release 1.1 a hit that would overflow left its bin word unchanged
without a trace. LOCKED follows the lock flag, so software that polls STATUS
could not see a loss of lock that ended between two polls.

The RTL was frozen at commit 14c4933, so release 1.2 (commit 0eab2e0) made
the change as an ECO on release 1.1's routed database, to the patch logic
and targets of sections 13.2 and 13.3. The block has no spare cells, and the
new cells were placed in the rows. The patch was written against release
1.1's netlist. It only added cells and took its inputs from nets that the
netlist already had, so no existing cone was resynthesized or swept.

The RTL holds the same change. The current layout is laid out whole by the
flow from that RTL with the two later changes of section 12 (QUAIL-AEQ
Integration Notes, section 6), so the targets of section 13.3 were those of
release 1.2's ECO and are not checked on the current layout.

13.2 Patch Logic
----------------

The cell count of the patch is derived from its logic, listed below with the
IHP SG13G2 standard cells that implement each function.

=============================== ========================================= =====
Function                        Cells                                     Count
=============================== ========================================= =====
HIT_DROP term, per bank         sg13g2_and2_1                                16
HIT_DROP register, per bank     sg13g2_sdfrbpq_1                             16
OR of the sixteen flags         4 + 1 sg13g2_or4_1                            5
STATUS address decode           3 sg13g2_nor4_1, 2 sg13g2_nor2_1,             7
                                2 sg13g2_nand3_1
Clear strobe                    sg13g2_and3_1                                 1
Read select                     sg13g2_nor3_1                                 1
Read data, bits 5 and 6         sg13g2_a21o_1                                 2
Lock fall                       sg13g2_nand2_1, sg13g2_nor2_1                 2
LOCK_LOST next state, register  sg13g2_nand2_1, sg13g2_a21o_1,                3
                                sg13g2_sdfrbpq_1
HIST_SAT next state, register   sg13g2_nand2_1, sg13g2_a21o_1,                3
                                sg13g2_sdfrbpq_1
Total                                                                        56
=============================== ========================================= =====

Each bank's HIT_DROP term is the AND of hit_write and overflow, taken from the
two terms that the bank already forms for its SRAM enable. The decode compares
req_addr with 0x0005. The clear strobe is the AND of the acknowledge, the
write and the decode, and the read select is the read qualified by the decode.
The read data of bits 5 and 6 is ORed into the existing D inputs of
ack_rdata[5] and ack_rdata[6]. The lock fall is the update AND the flag AND
NOT its next state. The 18 new registers are scan flops and join the eight
chains (section 8).

Buffers on the long wires of the bank flags, a buffer at each end of a scan
link longer than 150 um, delay cells for hold and antenna diodes come on top
of the patch logic, within the bound of section 13.3.

13.3 Targets
------------

Release 1.2's ECO was signed off against the same limits as release 1.1. Its
targets are listed below. A start cell is a cell of release 1.1's final
database.

=============================== ================================================
Target                          Value
=============================== ================================================
Patch logic                     56 cells (section 13.2)
Cells added in the layout       at most 200, the patch logic with the buffers,
                                hold buffers and antenna diodes of repair
Start cells moved               none
Start cells removed             none except fillers
Hand-off abstract (LEF)         unchanged from release 1.1
Figures recorded                cells_added, cells_removed, cells_resized,
                                cells_moved and nets_rerouted
=============================== ================================================

The sign-off's frozen check holds the pins, the pin order, the outline and
the placement of the start cells. nets_rerouted counts the nets whose wiring
differs from release 1.1's, since the router also moves neighbouring wires.
