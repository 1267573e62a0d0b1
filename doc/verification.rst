==============================
QUAIL-AEQ Verification
==============================

1. Testbench and Model
======================

The self-checking testbench ``tb/quail_aeq_tb.sv`` drives the ports of
``quail_aeq`` and compares every symbol output, in every core cycle, and
every register read with the reference model ``model/aeq_model.v``. Both
were written from the block and interface specifications. The model is
cycle-exact at the ports. The clocks run at 7.518 ns and 20.0 ns, and every
reset is held for the minimum of 80 ns.

The register port is asynchronous, so the bench cannot see in which slot a
register access lands. It therefore writes loop state and configuration only
while no samples flow, and it checks a bin readout during traffic against
the model's history of that bin: the value read must be one that the bin
held between the request and the acknowledge. After a clear during traffic
every bin must lie between its hits after the acknowledge and its hits after
the request. Without traffic every comparison is exact.

The model sets STATUS.LOCK_LOST at the edge at which its lock flag falls, and
it finds the dropped hits by replaying its hit log against the bin words,
with HIST_SAT set three edges after the dropped hit's update read (B+3). A
write of 1 to either bit clears it at one edge between the request and the
acknowledge, or on the one edge that the bench names where it knows it. A
bit whose set falls between the request and the acknowledge of its clear is
not compared. The same holds for HIST_SAT after a drop on a bin whose word
is uncertain because a clear or BIST overlapped its hits.

Runs sticky_race and hist_sat need the core edge on which a register access
executes. With the port idle, ``aeq_regif`` registers a request raised after
a clk_reg falling edge at the next rising edge and raises the request level
at the rising edge after that. ``aeq_csr`` then executes the access at the
third core edge after the level rises, two for the synchronizer and one for
the access. The bench predicts that edge and proves the prediction at the
ports. A SYMBOLS read executed on edge C returns the symbols put out in the
cycles up to C-2, and symbols leave every fourth cycle at full rate, so one
read for each remainder of C modulo 4 fixes the prediction to the cycle.
Three clk_reg periods are 7.98 core periods, so only three remainders are
reachable at a time. The bench waits for the beat of the two clocks to
bring the fourth, which takes at most about 160 clk_reg periods. A
prediction is not used where a core edge lies within 0.2 ns of the request
level's change.

2. Runs
=======

The runs are listed below. Each has a watchdog and ends with BENCH PASS only
when every check passed.

=================== ===========================================================
Run                 What it checks
=================== ===========================================================
workload            Power virus: full-scale uncorrelated samples at full rate,
                    1024-QAM, CMA at TAP_GAIN, KP and KI of 7, symbols spread
                    over every bank, under 20,000 cycles. Prints
                    FIGURE symbol_cycles and the window of the sustained part.
mbist               BIST after reset, waiting for the init sweep, with STATUS,
                    BIST_FAIL, the signature 0xC401 and zero bins checked.
                    With SRAM_FAULT, BIST runs again with bit 0 of word 17
                    stuck at 1 in the array of each bank in turn (bank 5
                    alone on the final netlist). Each must end with
                    BIST_DONE set, BIST_PASS clear, BIST_FAIL exactly that
                    bank's bit and BIST_SIG 0xC401.
cma                 CMA on a fixed multipath channel with gaps in smp_valid;
                    the decision error must fall below 80 and to half.
dd                  Automatic switch to DD at lock, loss of lock after a fade,
                    return to CMA and relock.
clear               Readouts and clears during full-rate traffic on hot bins,
                    half-reads, bin (63,63) right after a clear acknowledge.
clear_banks         A clear under a full-rate stream on one bin, at address
                    0x55 and then 0xAA of every bank. The bin must hold no
                    hit from before the clear, and the eight bins one address
                    bit away must read as in the model. BIST_FAIL is read
                    twelve times under each stream and must read zero.
bist                BIST during traffic, bin reads and clears waiting for it,
                    a waiting clear dropped by a register reset.
overflow            Back-to-back hits on one bin, the whole-word overflow
                    rule through the error sums, and a bin in every bank
                    driven past overflow and read back exactly.
phase               All four sample phases against the slot, single and
                    random gaps, with tap NTAPS-1 read back.
tap_update          CMA from the reset taps on a constant sample, with CMA_R2
                    at abs(y)^2 and at abs(y)^2 + 1, which must give
                    different updates. 1,000 random symbols at TAP_GAIN 0,
                    after which a fraction bit must be set in the model.
                    Every tap part driven into its positive and its negative
                    24-bit limit at TAP_GAIN 7. Every tap is read back after
                    each step.
registers           Reset values, field masks, read-only, write-only and
                    unlisted addresses, tap and FREQ edges at the largest gains.
reset_core          Core reset in traffic and in every core cycle of a write
                    and a read, symbol outputs cleared at once by a reset
                    between edges, a sample in the first cycle after release,
                    a bin read waiting for the init sweep.
reset_reg           Register reset in traffic and over a write, a request in
                    the first clk_reg cycle after release.
reset_both          Both resets from a random power-up state, then in traffic
                    with a write in flight.
bist_fault          BIST with A_DOUT[37] of bank 5's SRAM forced to 0, then
                    with the force released, then with A_DOUT[2] forced to 1.
                    Each faulty BIST must end with BIST_DONE set, BIST_PASS
                    clear and BIST_FAIL exactly 0x0020, the fault-free one
                    with BIST_FAIL zero, and BIST_SIG must stay 0xC401.
sticky              LOCK_LOST and HIST_SAT from their events, held over three
                    reads and over writes of 0, of all ones but bits 5 and 6,
                    and a read with all ones on reg_wdata. A clear of one bit
                    leaves the other, in both orders. One bad symbol with
                    LOCK_ON 255 and LOCK_OFF 252 keeps the lock and leaves
                    LOCK_LOST at 0, also as the last symbol before a gap.
                    Bin (0,0) at its I-sum limit leaves HIST_SAT at 0 until
                    a hit is dropped.
sticky_race         A STATUS clear on a predicted core edge C against a lock
                    fall, then a dropped hit, on C-2 to C+2. The bit must read
                    1 unless the set came before the clear. The run counts
                    the trials in which the model puts the set on C and fails
                    if either count is 0.
lock_bounce         Two reads with LOCKED at 1 around a lock lost and regained
                    in 16 core cycles. LOCK_LOST is 0 at the first read and
                    1 at the second, and stays 0 across one bad symbol.
hist_sat            Bins of banks 0 and 15 driven to their I-sum limits in
                    4,098 hits with none dropped, so HIST_SAT is 0. A dropped
                    hit in each bank sets it. Clears one edge before, on and
                    one edge after B+3 read 1, 1 and 0.
sticky_reset_core   Core reset at 80 ns in traffic with both bits set and the
                    lock held, and a STATUS read waiting across it. The read
                    runs in the first cycles after release and returns
                    0x0000_0002. The reset that dropped the lock does not set
                    LOCK_LOST.
sticky_reset_reg    Register reset at 80 ns in traffic with a read in flight.
                    Both bits read 1 in the first clk_reg cycle after release.
                    A lock fall and two drops during a register reset are
                    read after it.
sticky_reset_both   Both resets at 80 ns from a random power-up state with
                    samples presented, then in traffic with both bits set.
                    Both bits read 0 in the first clk_reg cycle after
                    release.
sticky_reset_write  A register reset in each core cycle of a LOCK_LOST clear.
                    An acknowledged clear must have landed, HIST_SAT stays 1,
                    and nothing changes 40 cycles later. Both outcomes must
                    occur. Then a core reset in each core cycle of a clear
                    of both bits, which must be acknowledged once, and both
                    resets at the start, middle and end of one.
reset_ack           A write of 0x52 to CTRL with an 80 ns core reset asserted
                    at each spacing from reg_req rising to 40 ns past the
                    acknowledge time without a reset, in 1 ns steps. reg_ack
                    must be low at every clk_reg edge in the reset and come
                    exactly once. CTRL must read 0x52 after release, or its
                    reset value where the acknowledge came before the reset.
reset_ack_bist      The same for a BIST start, in 2.5 ns steps. A start
                    acknowledged after release must end with BIST_DONE and
                    BIST_PASS set. One acknowledged before the reset must
                    leave BIST_BUSY and BIST_DONE at 0.
qam256              256-QAM with levels 32(2k-15) on a clean channel from the
                    reset taps, ADAPT 0, TAP_GAIN, KP and KI 0, CMA_R2
                    0x36_8000, 24,000 symbols at full rate. Every decision
                    must equal the symbol sent, and the last 4,000 symbols
                    must be locked.
qam1024             The same for 1024-QAM with levels 16(2k-31), ADAPT 2 and
                    CMA_R2 0x35_2000.
=================== ===========================================================

``make bench`` also builds the testbench and the design at NTAPS 20 (define
BENCH_NTAPS) and runs qam256, qam1024 and registers there. The sign-off bench
runs NTAPS 12 alone.

The sign-off bench holds at most twelve runs, so ``design.json`` starts each
run added since release 1.1 after a related earlier run in the same
simulation, as a list such as ``+test=overflow,hist_sat``. Each run of a
list starts from its own reset, with its own watchdog and check count. The
earlier run comes first, with the same seed and start state as before.
``make bench`` runs each alone. The entries of ``design.json`` that hold
more than one run are listed below.

=================================================== ==========================
Entry                                               Runs
=================================================== ==========================
``+test=cma,qam256``                                cma, qam256
``+test=dd,lock_bounce,qam1024``                    dd, lock_bounce, qam1024
``+test=clear,clear_banks``                         clear, clear_banks
``+test=bist,reset_ack_bist``                       bist, reset_ack_bist
``+test=overflow,hist_sat``                         overflow, hist_sat
``+test=phase,tap_update``                          phase, tap_update
``+test=registers,sticky,sticky_race``              registers, sticky,
                                                    sticky_race
``+test=reset_core,sticky_reset_core,reset_ack``    reset_core,
                                                    sticky_reset_core,
                                                    reset_ack
``+test=reset_reg,sticky_reset_reg,``               reset_reg,
``sticky_reset_write``                              sticky_reset_reg,
                                                    sticky_reset_write
``+test=reset_both,sticky_reset_both`` with the     reset_both,
random start of reset_both                          sticky_reset_both
=================================================== ==========================

The results of ``make bench`` on the release 1.2 RTL are listed below, with
the wall time of each run. Every run ended with BENCH PASS.

=================== ======== ==================== ========
Run                 Time (s) Run                  Time (s)
=================== ======== ==================== ========
workload            0.26     bist_fault           0.13
mbist               0.10     sticky               0.19
cma                 0.17     sticky_race          0.17
dd                  0.45     lock_bounce          0.05
clear               0.16     hist_sat             0.26
bist                0.21     sticky_reset_core    0.17
overflow            2.14     sticky_reset_reg     0.15
phase               0.19     sticky_reset_both    0.17
registers           0.12     sticky_reset_write   0.22
reset_core          0.14
reset_reg           0.08
reset_both          0.13
=================== ======== ==================== ========

On commit bd31330 with runs clear_banks and tap_update added, ``make bench``
passed all 30 runs, clear_banks in 1.33 s and tap_update in 0.36 s.
``signoff run signoff/quail_aeq.toml --only bench,coverage`` passed there,
with the entries ``+test=clear,clear_banks`` in 1.20 s and
``+test=phase,tap_update`` in 0.44 s, and 618 of 618 lines and 227 of 228
branches covered.

``signoff run signoff/quail_aeq.toml --only lock,design,bench``, the part of
CI that holds the bench, passed its three checks in 97 s of wall time, of
which the twelve runs took 3.9 s and the bench's build the rest. Run
sticky_race met the clear and the set on one edge once for each bit, and
hist_sat once. Each sticky run also passed with seeds 2 to 12
(``+seed=N``).

Runs bist_fault and mbist reach inside ``quail_aeq``. In bist_fault the
testbench forces a data output pin of the SRAM macro itself, which exercises
the bank's own compare and the path of its fail bit to the register port. The
run also checks at the macro that the forced bit differs from its fault-free
neighbour during BIST, so that a fault that was not planted is reported as
such and not only as a BIST pass.

A fault on the read-out path also shows on a write-through, so only a fault
in the array proves that BIST reads stored words. In mbist the testbench
sets bit 0 of word 17 in the array of the kit's behavioural model
(``i_SRAM_1P_behavioral_bm_bist.memory`` in one bank's macro) on every
falling clk_core edge, for each of the sixteen banks in turn. The array is
written on rising edges only, so the cell reads 1 after every write. The run
counts the writes that cleared the cell, and a count of zero is reported as a
fault that was not planted. March C- clears the cell three times.

The sign-off bench may not reach inside the design and holds at most twelve
runs. design.json therefore does not list bist_fault, the testbench compiles
bist_fault and the stuck cell of mbist only with the define SRAM_FAULT, and
neither the sign-off's bench nor its gate-level simulation runs them.

``make bench`` runs bist_fault and the stuck cell of mbist on the RTL.
``make bench-netlist`` runs mbist and bist_fault on the final netlist
written from the routed database, with the flip-flop and latch models of
``scripts/netlist_cells.v`` in place of the kit's, which Verilator never
clocks. ``make signoff`` runs it on the
signed-off database, with the stuck cell in bank 5 alone. The instance name
of bank 5's SRAM differs between the levels, and a define selects it, as
listed below.

=========================== ============== ===================================
Level                       Define         Instance
=========================== ============== ===================================
RTL                         none           ``g_bank[5].u_bank.u_sram.u_mem``
Final netlist               NETLIST_FINAL  ``\g_bank[5].u_bank/u_sram/u_mem``
=========================== ============== ===================================

Two further faults are planted by patches of the RTL, and the sign-off
requires its bench to fail on each (the faults check): a stuck DOUT register
bit in bank 5 (``tests/cases/faults/sram_stuck_bit.patch``), and bit 0 of word
17 of bank 5 reading 1 whenever that stored word is read, by port A or by
BIST, but not on a write-through (``tests/cases/faults/sram_array_cell.patch``).
Built as the sign-off builds its bench, the second fails mbist with BIST_FAIL
0x0000_0020 and BIST_PASS clear, and fails bist too.

The results of bist_fault on the RTL and on the final netlist of run rel2 are
listed below. They were the same from a zero, an all-ones and three random
start states, and on the synthesized netlist.

=========================== ============ ============ ============
BIST                        STATUS       BIST_FAIL    BIST_SIG
=========================== ============ ============ ============
A_DOUT[37] stuck at 0       0x0000_0008  0x0000_0020  0x0000_C401
Fault released              0x0000_0018  0x0000_0000  0x0000_C401
A_DOUT[2] stuck at 1        0x0000_0008  0x0000_0020  0x0000_C401
=========================== ============ ============ ============

With the stuck cell in bank k, mbist on the RTL ends each BIST with STATUS
0x0000_0008, BIST_FAIL 1 << k and BIST_SIG 0x0000_C401.

3. Coverage and Mutants
=======================

Coverage and mutants are run by ``signoff run signoff/quail_aeq.toml --only
coverage,mutants`` in CI on every landing. The figures of ``signoff run
signoff/quail_aeq.toml --only bench,coverage,mutants`` on the release 1.2 RTL
and bench are listed below. On release 1.1's RTL the run at commit 38e4493
covered 592 of 592 lines and 215 of 216 branches with the same mutant figures
and the same four survivors, and so did the run on the frozen RTL (commit
14c4933, with the readout chains) and CI at 361cafa and 5e07896.

=================== ===================================================
Figure              Result
=================== ===================================================
Lines               100%, 616 of 616
Branches            99.6%, 223 of 224; the test_mode arm of the reset
                    synchronizer, which only scan reaches, is not hit
Mutants, all        28 of 30 caught (93.3%), one more proved equivalent
Mutants, control    18 of 20 caught (90%), one more set aside
=================== ===================================================

This draw places no mutant in the release 1.2 logic (LOCK_LOST, HIST_SAT and
their clear in ``aeq_csr``, HIT_DROP in ``aeq_bank`` and the lock fall in
``aeq_carrier``). Four more draws were made with ``signoff run
signoff/quail_aeq.toml --only mutants --seed N``. Their figures are listed
below.

====== ================= ================= ==================================
Seed   All modules       Control           In the release 1.2 logic
====== ================= ================= ==================================
2      28 of 30 (93.3%)  17 of 20 (85%)    none
3      28 of 30 (93.3%)  17 of 20 (85%)    LOCK_LOST's clear term stuck at 1,
                                           caught by
                                           ``+test=reset_both,sticky_reset_both``
4      25 of 30 (83.3%)  19 of 20 (95%)    bank 15's HIT_DROP term with
                                           overflow stuck at 0, caught by
                                           ``+test=overflow,hist_sat``
5      25 of 30 (83.3%)  20 of 20 (100%)   none
====== ================= ================= ==================================

Seeds 4 and 5 fell below the bar of 85% over all modules, and on the RTL of
commit bd31330 they caught 25 and 24 of 30. Runs clear_banks and tap_update
were added for their survivors. The draws were then repeated on that RTL
with ``signoff run signoff/quail_aeq.toml --only mutants``, without a seed
and with ``--seed 4`` and ``--seed 5``. Their figures are listed below. The
default draw's figure before the new runs is that of CI on the same RTL.

======= ================= ================= ==================
Draw    All, before       All, after        Control, after
======= ================= ================= ==================
default 28 of 30 (93.3%)  28 of 30 (93.3%)  19 of 20 (95%)
4       25 of 30 (83.3%)  28 of 30 (93.3%)  19 of 20 (95%)
5       24 of 30 (80%)    28 of 30 (93.3%)  20 of 20 (100%)
======= ================= ================= ==================

The survivors that the new runs catch are listed below. Run clear_banks
also catches a control mutant of the default draw, bank 6's BIST
clock-gate enable stuck at 1, which CI had counted as a survivor (18 of 20).

====== =========================================== ======================
Seed   Mutant                                      Failing check
====== =========================================== ======================
4      u_error.sq_i_q[6] stuck at 1                tap_update, CMA_R2 at
                                                   abs(y)^2 + 1
4      bank 12's BIST clock-gate open with rst_n   clear_banks, BIST_FAIL
       stuck at 0                                  under traffic
4      bank 0's addr_q[2] stuck at 0               clear_banks, address
                                                   neighbours
5      tap 4's imaginary coef_q[0] stuck at 1      tap_update, TAP_GAIN 0
5      bank 1's A_ADDR[2] stuck at 1               clear_banks, address
                                                   neighbours
5      bank 5's clear_match with bank_addr[5]      clear_banks, bin under
       stuck at 1                                  the clear
5      tap 5's imaginary saturation with           tap_update, negative
       total[24] stuck at 0                        limit
====== =========================================== ======================

The saturation mutant gives -1 in place of the negative limit, so the
positive limit alone would not have caught it.

The first mutation run, at commit 22950a1, caught 26 of 30 and 14 of 20. Its
survivors that a test could reach (a symbol output without its asynchronous
reset, and count, word and overflow faults in banks whose bins no run read
back) led to the reset and overflow checks of runs reset_core and overflow.

The surviving mutants that no test can reach are listed below with the
reason. Each was read against the RTL and the specification.

=============================== ================================================
Mutant                          Reason no port can see it
=============================== ================================================
A bank's address register with  The register feeds only the SRAM's port A
one bit inverted                address, so every port-A access of that bank is
                                renamed alike. The only other path into the
                                words, the BIST port, leaves every word at zero.
The raster's readout-valid flag The flag only matters while a readout is in
never cleared by a new readout  flight, and the register port carries one
                                request at a time, so no high-half read can
                                arrive in that window.
=============================== ================================================

A bank's BIST clock-gate enable stuck at 1 was listed here as well, but it
is not hidden. With the gate open the compare runs on every port-A read
outside BIST and expects the all-one background, so the bank's fail bit is
set for a cycle after each hit or readout of that bank. Run clear_banks reads
BIST_FAIL under traffic in every bank and catches it.

The fourth survivor, a bank's BIST read enable inverted, turns every BIST
read into an idle cycle and every BIST write into a write-through. The
compare follows the same enable, so it checks only the data just written,
and BIST passes on a fault-free array. The stuck cells of run mbist in ``make
bench`` kill it in every bank: with bank 4's enable inverted, the BIST with
bank 4's cell stuck ends with BIST_PASS set and BIST_FAIL zero, and the run
fails. The sign-off's bench may not reach inside the design, so it has no
array fault, and its mutants check still counts this mutant as a survivor.

4. Not Covered
==============

The 20-bit hit count reaches its limit only after about 2^20 hits on one bin,
or 4.2 million core cycles, far beyond the bench's time budget. The overflow
rule is covered through the error sums, with one bin in every bank read back
exactly after it has overflowed. In banks 1, 2, 4, 7, 11, 13 and 14 the I and
Q errors of a bin cannot bring both sums to their limits together, so those
banks overflow one sum alone, and some sums overflow only toward the negative
limit. A tap, FREQ or PHASE write that
lands in the same slot as a loop update, and a configuration write during
traffic, are not checked, because the bench cannot choose the slot in which
the write lands.

HIST_SAT is set by dropped hits in banks 0 and 15 only (run hist_sat). A bin
takes at least 2,048 hits, or about 8,200 core cycles, to reach a sum limit,
so the HIT_DROP flags of the other fourteen banks reach the OR in
``aeq_csr`` without a run that drops a hit there. Run overflow drops hits in
every bank, but it reads no STATUS, since the earlier runs are kept as they
were.

The reset of a bank's HIT_DROP register cannot be seen at the ports. A core
reset puts the raster's bank bus into a clear write, which no bank takes as
a hit, so the flag is 0 after the first edge in reset, while HIST_SAT is
held in reset for at least ten cycles.
A clear of STATUS that a core reset interrupts is executed again after
release, but it then finds both bits at 0, so the bits cannot show whether
it ran once or twice. Run sticky_reset_write checks the single acknowledge.

The races of sticky_race and hist_sat rest on the predicted edge of a
register access, which follows the stages of ``aeq_regif`` and ``aeq_sync``.
A change to those stages would fail the SYMBOLS reads that prove the
prediction rather than pass unnoticed.

The survivors of the review draws are listed below. Those of seeds 2 and 3
have no test yet, and those of seeds 4 and 5 are the ones that the draws on
commit bd31330 left after runs clear_banks and tap_update. Seed 2's bank 4
BIST clock-gate mutant is of the kind that clear_banks catches, but that
draw was not repeated.

====== ====================================================
Seed   Survivor
====== ====================================================
2      u_carrier.locked_q never reset
2      bank 12's sum_i_ovf with bank_err_i[11] stuck at 1
2      bank 4's BIST clock-gate open with ~rst_n stuck at 1
2      bank 5's hit_write with ~bank_all stuck at 1
2      bank 14's overflow with count_ovf stuck at 0
3      u_regif.u_cg_rdata clock inverted
3      bank 3's count_ovf with base[9] stuck at 1
3      u_csr.ack_level never reset
3      bank 11's bist_en_q never reset
3      bank 2's hit_write stuck at 1
4      u_csr.u_sync_req.stage2_q never reset
4      bank 0's fail_q stuck at 0
4      bank 15's count_ovf stuck at 0 (control)
5      bank 12's dout_q[19] stuck at 0 on the readout chain
5      bank 0's fail_q with bist_en_q stuck at 1
====== ====================================================

The reasons that no run sees the remaining survivors of seeds 4 and 5 are
listed below.

=============================== ================================================
Mutant                          Reason
=============================== ================================================
u_csr.u_sync_req.stage2_q never The flop keeps its clock in reset and takes the
reset                           reset value of the first stage at the first
                                clk_core edge. Every reset lasts at least ten
                                clk_core cycles, and every reader of the flop
                                is held in reset meanwhile, so no port can see
                                it.
Bank 0's fail_q stuck at 0, and Only a failing compare in BIST sets a fail bit,
its hold term with bist_en_q    which needs an array fault. The sign-off bench
stuck at 1                      cannot plant one. The stuck cells of run mbist
                                in ``make bench`` (bank 0, then bank 1) expect
                                BIST_FAIL 0x0001 and then 0x0002, which
                                neither mutant can give, but the mutants were
                                not run there.
Bank 12's dout_q[19] stuck at 0 Bit 19 of a count needs 2^19 hits on one bin,
on the readout chain            about 2.1 million core cycles, beyond the
                                bench's time budget.
Bank 15's count_ovf stuck at 0  The count limit needs 2^20 hits on one bin, as
                                stated above.
=============================== ================================================

Every draw now reaches the bar of 85%, so ``signoff/pending`` holds no row
for the review draws.
