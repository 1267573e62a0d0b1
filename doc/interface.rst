=======================================
QUAIL-AEQ Interface Specification
=======================================

1. Ports
========

The ports of ``quail_aeq`` are listed below by interface. Every input is
driven by sg13g2_buf_4 and every output drives 20 fF. Budgets count from the
mean clock arrival at the registers.

=============== ===== ===== ========= ==================================== ============
Port            Dir   Width Clock     Function                             Budget
=============== ===== ===== ========= ==================================== ============
clk_core        in    1               core clock, 133 MHz
rst_core_n      in    1               core reset, asynchronous, active low
clk_reg         in    1               register clock, 50 MHz
rst_reg_n       in    1               register reset, asynchronous, low
smp_valid       in    1     clk_core  sample strobe                        input 2.7 ns
smp_i, smp_q    in    10    clk_core  sample, signed, full scale 512       input 2.7 ns
sym_valid       out   1     clk_core  symbol strobe                        output 3.4 ns
sym_i, sym_q    out   12    clk_core  equalized, derotated symbol z        output 3.4 ns
sym_dec_i/_q    out   5     clk_core  decision index, 0 = most negative    output 3.4 ns
sym_locked      out   1     clk_core  carrier lock flag of the symbol      output 3.4 ns
reg_req         in    1     clk_reg   request, held until reg_ack          input 9.0 ns
reg_we          in    1     clk_reg   1 = write                            input 9.0 ns
reg_addr        in    16    clk_reg   word address                         input 9.0 ns
reg_wdata       in    32    clk_reg   write data, bits 31:24 unused        input 9.0 ns
reg_ack         out   1     clk_reg   one-cycle acknowledge                output 9.0 ns
reg_rdata       out   32    clk_reg   read data, valid with reg_ack        output 9.0 ns
scan_en         in    1     both      scan shift enable                    40% of period
test_mode       in    1     both      reset synchronizer bypass            static
scan_in         in    8     both      chain inputs                         40% of period
scan_out        out   8     both      chain outputs                        40% of period
=============== ===== ===== ========= ==================================== ============

On the current layout (release run rel19: ``make signoff
SIGNOFF_RUN_FLAGS=--release`` from a clean clone of f58dd71, the sign-off's
extraction and the kit's Liberty views) every port path meets its budget at
the slow, typical and fast corners in modes func and shift. The mean clock
arrival at the registers on port paths, from which the budgets count, is
2.509, 1.565 and 1.041 ns on clk_core and 2.672, 1.678 and 1.134 ns on
clk_reg (slow, typical, fast); those registers lie within 0.340 ns of
clk_core's mean and 0.018 ns of clk_reg's at the slow corner.

2. Sample and Symbol Streams
============================

smp_valid may be high at most every other clk_core cycle. Gaps of any length
are allowed. A sample presented while the core is in reset, including the two
cycles of its release, is ignored. Samples pair up in arrival order from the
first sample after each core reset.

Symbol n leaves twelve cycles after its slot boundary S_n with sym_valid high
for one cycle. The other symbol outputs are valid in that cycle and hold their
values until the next symbol. After a core reset they are zero. With samples
every other cycle, sym_valid is high every fourth cycle. There is no
backpressure.

3. Register Port
================

3.1 Protocol
------------

The host raises reg_req with reg_we, reg_addr and reg_wdata and holds them
stable until reg_ack is high for one cycle. reg_rdata is valid in that cycle
and holds its value until the next acknowledge. A write returns zero. The host
must drop reg_req at the edge that ends the reg_ack cycle, unless it presents
its next request, which the port takes once the handshake is idle again.
clk_reg may stop while no request is in flight.

An access takes about two clk_reg cycles and four clk_core cycles for the two
synchronizers, plus the time that the core needs for the access itself. Most
registers answer in one core cycle. At the rated clocks, an access other than
a bin read, CLEAR or BIST is acknowledged at most ten clk_reg cycles after
reg_req rises, also when presented right after the previous acknowledge. A bin
read waits for the next slot and answers about four core cycles later. A clear
is acknowledged after its last write, 1,024 core cycles after it starts. Bin
reads, clears and BIST start wait while a sweep or BIST runs.

3.2 Resets
----------

While rst_reg_n is low, reg_ack is low and requests are ignored. While the
core is in reset, a request is taken by the port but not acknowledged. It is
executed once after the core's release. A request in flight when the core is
reset is executed again after release. Every register access leaves the same
state when executed twice, so the host sees one access. A register reset in
the middle of an access drops it if the core has not started it, and gives no
acknowledge in any case. The port accepts a request in the first clk_reg cycle
after its own release.

4. Register Map
===============

Addresses are word addresses. The registers are listed below. Unlisted
addresses read as zero and ignore writes, with a normal acknowledge. Writes to
read-only registers are ignored, and write-only registers read as zero.
STATUS is read-only except bits 5 and 6, which a write of 1 clears (type W1C,
section 4.4).

=============== ========= ====== ===================================================
Address         Name      Type   Reset
=============== ========= ====== ===================================================
0x0000          ID        RO     0x51AE_NN01, NN = NTAPS (0x51AE_0C01)
0x0001          CTRL      RW     0x0000_001C
0x0002          GAINS     RW     0x0000_0002
0x0003          CMA_R2    RW     0x0020_0000
0x0004          LOCK      RW     0x0000_2040
0x0005          STATUS    RO/W1C 0x0000_0000 (SWEEP_BUSY set after reset)
0x0006          FREQ      RW     0x0000_0000
0x0007          PHASE     RW     0x0000_0000
0x0008          SYMBOLS   RO     0x0000_0000
0x0009          CLEAR     WO
0x000A          BIST      WO
0x000B          BIST_FAIL RO     0x0000_0000
0x000C          BIST_SIG  RO     0x0000_0000
0x0100 + 2k     TAP_R[k]  RW     0, except 0x0004_0000 for k = NTAPS/2
0x0101 + 2k     TAP_I[k]  RW     0
0x2000-0x3FFF   BIN       RO     cleared by the init sweep
=============== ========= ====== ===================================================

4.1 Fields
----------

The fields of the configuration and status registers are listed below.

========= ======= ========== =====================================================
Register  Bits    Name       Function
========= ======= ========== =====================================================
CTRL      1:0     ADAPT      0 CMA until lock then DD, 1 CMA, 2 DD, 3 taps held
CTRL      2       CARRIER_EN 1 = F and P take the loop's updates
CTRL      3       RASTER_EN  1 = symbols are counted in the histogram
CTRL      6:4     QAM_LOG2   bits per axis B, 1 to 5 (0 acts as 1, 6 and 7 as 5)
GAINS     2:0     TAP_GAIN   G, tap step u 2^(G-4) on the TAP_R/I scale
GAINS     6:4     KP         proportional shift KP + 3
GAINS     10:8    KI         integral shift KI
CMA_R2    23:0    R2         CMA radius, unsigned; 0x20_0000, 0x28_0000,
                             0x32_0000, 0x36_8000 and 0x35_2000 for
                             QAM_LOG2 1 to 5
LOCK      7:0     LOCK_ON    lock flag set at LC >= LOCK_ON
LOCK      15:8    LOCK_OFF   lock flag cleared at LC < LOCK_OFF
STATUS    0       LOCKED     lock flag
STATUS    1       SWEEP_BUSY clear or init sweep running, falls at the edge of
                             the sweep's last write (edge 1,022 of the init
                             sweep)
STATUS    2       BIST_BUSY  BIST running, from edge B_k - 1 to edge
                             B_k + 2,566, where BIST_DONE is set
STATUS    3       BIST_DONE  a BIST has ended since core reset
STATUS    4       BIST_PASS  BIST_DONE and no fail bit
STATUS    5       LOCK_LOST  lock flag has fallen since reset or clear
STATUS    6       HIST_SAT   a hit was dropped on overflow since reset or clear
STATUS    15:8    LC         lock counter
FREQ      23:0    F          frequency word, signed; reads sign-extended
PHASE     23:0    P          carrier phase, unsigned
SYMBOLS   31:0    count      symbols sent since core reset, wrapping
BIST_FAIL 15:0    fail       fail bit of each bank
BIST_SIG  15:0    S          BIST command signature
TAP_R/I   19:0    c          tap part, signed, upper 20 of its 24 bits;
                             reads sign-extended, a write clears the 4 below
========= ======= ========== =====================================================

Bits not listed read as zero. The reset values give 4-QAM (B = 1), automatic
CMA-to-DD adaptation, the carrier loop and histogram on, TAP_GAIN 2, KP 0
(a shift of 3) and KI 0, R2 = 2^21 (the 4-QAM radius with levels at 1024),
LOCK_ON 64 and LOCK_OFF 32.

4.2 Bin Addresses
-----------------

A bin address is 0x2000 + (i << 7) + (q << 1) + h, with bin (i, q) as in the
QUAIL-AEQ Block Specification, section 5.1, and h = 0 for bits 31:0 and h = 1
for bits 63:32 of the bin word. The word holds the count in bits 19:0, the
I error sum in bits 41:20 and the Q error sum in bits 63:42.

4.3 Commands
------------

A write of any value to CLEAR clears the histogram with the sweep of the Block
Specification, section 5.5, and is acknowledged after the last write. A write
of any value to BIST starts memory BIST and is acknowledged once BIST has been
accepted. BIST runs for about 2,570 core cycles. Its result is read from
STATUS, BIST_FAIL and BIST_SIG. The fault-free BIST_SIG follows from the
definition in the Block Specification, section 6, and is 0xC401.

4.4 Sticky Status Bits
----------------------

LOCK_LOST and HIST_SAT hold events that LOCKED and the bins do not keep.
LOCK_LOST is set in the core cycle in which the lock flag falls from 1 to 0,
so it rises at the clk_core edge at which LOCKED falls. A core reset that
clears the lock flag does not set it. HIST_SAT is set when a hit is left
uncounted because its bin word would overflow, at the edge given in the Block
Specification, section 5.2. A bit that is set stays set until it is cleared.

A write to STATUS with 1 in bit 5 or bit 6 clears that bit. A 0 leaves the
bit as it is, and the other bits of STATUS ignore the write. The clear takes
effect at the clk_core edge at which the core raises its acknowledge level,
so the write's reg_ack comes after the clear has taken effect. A write to
STATUS is handled like any other register access against both resets
(section 3.2).

Both bits reset to 0. A core reset clears them. A register reset alone leaves
them, and so do CLEAR and BIST.

5. Requests That Meet
=====================

The outcome wherever two requests can meet on one address or resource is
listed below.

=============================== =================================================
Case                            Outcome
=============================== =================================================
Clear against a hit in flight   The clear wins and the hit counts after it: the
on the same bin                 bin holds exactly that hit after the slot.
Clear against other hits        A hit counts if its read comes after the sweep
                                has written its address, or in the same slot.
Readout against a hit in flight The readout returns the bin before the hit.
on the same bin
Two half-reads of one bin       The low-half read captures all 64 bits. The
                                high-half read of the same bin returns the
                                captured upper half, so both come from one
                                SRAM read.
High-half read of another bin   Reads the SRAM first, then returns bits 63:32.
High-half read of the captured  Answers at once, also during a sweep or BIST
bin                             and after a clear. The captured word is kept
                                until the next SRAM readout or a core reset.
BIST against traffic            Symbols keep streaming. No hit is counted from
                                the BIST start until BIST ends. Every bin is
                                zero when BIST ends.
Bin read, clear or BIST start   Waits until the sweep or BIST ends, then
during a sweep or BIST          executes. A BIST start is accepted in cycle 1
                                of the last slot of the sweep or BIST (cycle
                                1,021 after a core reset, B_k + 2,565 after a
                                BIST). A register reset while it waits drops
                                it.
BIST start during BIST          Waits until the running BIST ends, then starts
                                a new one, accepted in cycle B_k + 2,565 of the
                                running BIST.
Tap, FREQ or PHASE write        Lands at the next slot boundary. A tap write
against loop updates            discards that boundary's update of every tap.
                                A FREQ or PHASE write discards that boundary's
                                carrier update of both F and P. The lock
                                counter is updated as usual.
Configuration write during      CTRL, GAINS, CMA_R2 and LOCK act from the next
traffic                         cycle. Which symbol first sees the change
                                depends on the handshake's timing.
Register access against core    Waits during the reset, executes once after
reset                           release (section 3.2).
Register access against         No acknowledge, dropped if not started. A
register reset                  started clear runs to its end.
Hit that would overflow         The whole bin word stays unchanged, and
                                HIST_SAT records the dropped hit (section 4.4).
Sticky bit set in the core      The set wins. The bit is 1 after the write, and
cycle of its clear              a read issued after the write's reg_ack
                                returns 1.
STATUS read against a clear of  A read issued after the clear's reg_ack returns
STATUS                          0 in each cleared bit unless an event has set
                                it again. A read issued before the write
                                returns the value before the clear.
STATUS clear against core       The reset clears both bits. The write follows
reset                           the core-reset rule of section 3.2. When it is
                                executed after release it finds both bits at 0,
                                because the lock flag is 0 after release and no
                                hit is counted during the init sweep.
STATUS clear against register   The register-reset rule of section 3.2 decides
reset                           whether the write reaches the core. If it does,
                                the clear takes effect, without an
                                acknowledge.
=============================== =================================================
