=====================================
Run Record: First Synthesis and NTAPS
=====================================

1. Runs
=======

The first synthesis of the full RTL ran at NTAPS = 16 (run synth-16), with
the ORFS synthesis script, the ABC area script and the hierarchy kept
(``make synth``, then ``make cells``). The RTL was then set to NTAPS = 12 and
synthesized again (run synth-12). Logic counts every cell except buffers,
ties and macros, flops included.

2. Figures
==========

The logic cells per unit of both runs are listed below beside the plan's
estimate at NTAPS = 16.

=================== ======= ========== ==========
Unit                Plan 16 synth-16   synth-12
=================== ======= ========== ==========
aeq_input            2,000       4,614      3,656
aeq_ffe_lane (all)  10,000      17,436     13,077
aeq_taps             4,000      14,622     11,001
aeq_ffe_sum            600       1,066        806
aeq_derotator        2,500       4,505      4,505
aeq_nco              1,500       1,628      1,628
aeq_carrier          1,500         695        696
aeq_slicer             700         279        279
aeq_error            2,500       5,842      5,842
aeq_raster             800       2,294      2,294
aeq_bank (all)       9,600      11,742     11,742
aeq_mbist              800         187        187
aeq_regif, aeq_csr   1,800         766        786
aeq_symbol_out           -          39         39
reset synchronizers      -          12         12
Total               38,300      65,727     56,550
=================== ======= ========== ==========

synth-16 also had 3,926 buffers and 22 ties, synth-12 3,237 buffers and 22
ties.

3. Diagnosis and Decision
=========================

The multipliers dominate. The library has no full-adder cell, so a 10 x 12
or 12 x 12 product maps to about 1,000 cells, and the lanes, the derotator
and the error unit hold eighteen of them at NTAPS = 12. Each of the 24 tap
parts carries its own shifter, 21-bit adder and saturation, about 270 cells
at the unit level.

NTAPS = 12 is the accepted value nearest the planned 32,000 logic cells, so
the RTL default was set to 12. Its 56,550 logic cells are 1.77 times the
estimate and stay below the locked ceiling of 64,000. NTAPS = 16 would have
exceeded the ceiling.

4. Open
=======

The size is far above the estimate. Two changes would cut it without
changing the function: sharing one set of four multipliers between the
derotation (cycle S+8) and the DD back-rotation (cycle S+11), which use them
in different cycles of the slot, and landing tap 4j + c at S_n + 16 + c so
that one update unit serves each lane. The second changes the plan's rule
that all taps change together, so it needs the same review as any change of
the architecture. Neither was made.
