==============================
QUAIL-AEQ Design Review
==============================

1. Scope
========

The plan was reviewed against the requirements in independent reads by
readers who had no part in it. Each read worked concrete cases through the
plan and reported only faults that it could show. A second review of the plan
added the cases C1 to C4, and a review of the first full pass to GDS (run
rel2) added L1 to L11; runs rel3 and e1 to e9 of the closure showed L12
and L13, rel5 showed L14 and L15, rel7 with runs g13 and e13 showed
L16 and L17, rel9 with runs e15 and s15 showed L18, and the kit's own
cell views and the flow's parasitic estimate (rel15r, rel16 and runs d1 to
d2) showed L22 and L23, and the clock tree's power on run d3 showed L24. The
release 1.2 change request, which adds two sticky STATUS bits as an ECO on
release 1.1's routed database, added E1 to E7, the risks of that change. The
findings are
listed below with the failing case, the fix now in the specification or the
flow and the test or run that covers it. The outcome of each L finding on the
release run is given in ``runs/closure.rst``.

2. Findings
===========

The table below lists every finding. A test named ``+test=NAME`` is a run of
the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Taps are written about twelve cycles after the MAC window was read. By
       then new samples have entered a delay line of NTAPS samples, so tap k
       is updated with the sample of a later tap, and gaps in smp_valid move
       the offset. The equalizer cannot converge.
     - high
     - The line keeps NTAPS + 9 samples and x_k is found by the count of
       samples taken since the window (Block Specification, sections 4.1,
       4.2 and 4.8).
     - ``+test=cma``, ``+test=dd``, ``+test=phase``
   * - R2
     - With the update c + mu csgn(e) conj(x), a main tap that is slightly
       high grows on every symbol, and CMA diverges the same way.
     - high
     - The update is c - mu csgn(e) conj(x) for the DD and the CMA error
       (section 4.7).
     - ``+test=cma``, ``+test=dd``
   * - R3
     - A clear at edge 1 or 2 loses against the update in flight, which
       writes old + 1 at edge 3. A readout followed by a clear counts hits
       twice, and two half-reads can mix two updates.
     - high
     - The clear wins and the hit is added to zero. A readout returns the
       value before the hit in flight, and the low-half read captures all
       64 bits (sections 5.4 and 7.3).
     - ``+test=clear``
   * - R4
     - BIST started by a register write switches A_BIST_EN within one cycle
       of a bin access, which the SRAM datasheet forbids, and timing has no
       arc on that pin.
     - medium
     - BIST enters and leaves in idle slots with both enables low around
       the change, no hit is counted during BIST and March C- leaves every
       bin at zero (section 6). An assertion in aeq_sram holds the rule.
     - aeq_sram assertion in every run, ``+test=bist``
   * - R5
     - Toggle handshakes reset per domain raise a stray acknowledge, lose a
       request made during a core reset, or start a false access after a
       register reset.
     - high
     - Four-phase level handshake with held crossing registers that have no
       reset, each reset at least 80 ns (sections 3.2 and 7.1).
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``
   * - R6
     - The east feed pads cannot be both 20 um inside the edge and 60 um
       apart in x, and two pads 60 um apart in y would land on one
       TopMetal1 strap.
     - medium
     - The pad centres are a table of coordinates (section 10).
     - floorplan check
   * - R7
     - The unit budget gave 32,000 cells where the units need about
       38,000 at NTAPS = 16.
     - medium
     - The unit table is re-derived and NTAPS is set after the first
       synthesis to the value nearest 32,000 logic cells.
     - first synthesis
   * - R8
     - The SRAM inputs need up to 1.05 ns of hold at the slow corner against
       about 0.4 ns of flop clock-to-Q, so every SRAM input would fail hold.
     - medium
     - The SRAM clock pins are scheduled about 0.5 ns ahead of the channel's
       flops, and the remaining hold is fixed with delay cells in the
       channel.
     - clock tree run
   * - R9
     - The locked cell ceiling of 64,000 lets a netlist three times the
       planned size pass.
     - medium
     - None. The ceiling guards against gross mapping errors, and the size
       is held by the choice of NTAPS.
     - each synthesis
   * - C1
     - The plan leaves bin overflow undefined. The 22-bit error sums
       overflow long before the count, and a wrapped or singly saturated
       field gives a plausible but wrong mean error.
     - medium
     - A hit that would overflow any field leaves the whole word unchanged
       (section 5.2).
     - ``+test=overflow`` (sums); the count field is listed as not covered
   * - C2
     - An asynchronous core reset can fall inside an SRAM write and corrupt
       a bin, and a reset during BIST breaks the A_BIST_EN rule. The plan
       never says that bins are invalid after a core reset.
     - medium
     - The init sweep clears every bin after each core reset, and bin reads
       wait for it (section 5.6).
     - ``+test=reset_core``
   * - C3
     - A clear acknowledged at once is still sweeping when the next read
       arrives, and a bin read during BIST has no defined result.
     - medium
     - A clear is acknowledged after its last write, and bin reads, clears
       and BIST start wait while a sweep or BIST runs. A waiting request is
       dropped when its level falls (Interface Specification, section 5).
     - ``+test=clear``, ``+test=bist``
   * - C4
     - With samples arriving off the slot phase, the taps are updated when
       one sample more than NTAPS + 8 has entered, so tap NTAPS-1 is
       updated with a wrong sample.
     - high
     - The line is derived from the last read, NTAPS + 9 entries for the
       schedule of section 4.8, where sample b_n enters up to three cycles
       before its slot.
     - ``+test=phase``
   * - L1
     - The flow and the sign-off disagree on timing: on rel2's database the
       flow's final report read -1.855 ns and the sign-off -2.532 ns, so
       every repair aimed at the wrong figure.
     - high
     - ``flow/extract.tcl`` extracts as the sign-off does, with one SPEF for
       each corner; the ECO stage and the flow's final report read them.
     - ECO input on rel2's database: -2.532 ns, equal to the sign-off
   * - L2
     - Each column's readout chain crosses eight banks in one cycle behind a
       select that fans out to 64 gates: setup -2.532 ns on 210 endpoints.
     - high
     - A register stage after the sixth bank of each column and the raster's
       capture one cycle later (Block Specification, section 5.3).
     - all bench runs, ``+test=overflow`` and ``+test=clear`` read every bank
   * - L3
     - The Metal1 to Metal5 via stacks under every Metal5 strap wall off
       Metal2 to Metal4 every eighth row; every M2.b and router marker of
       rel2 lay beside their pads.
     - medium
     - One cut every 60 tracks in place of every six (``flow/pdn.tcl``).
     - signoff routing, drc, grid and ir on the release run
   * - L4
     - Rows start 0.5 um from the SRAMs, closer than NW.b1 allows to the
       macros' NWell: 524 errors.
     - medium
     - Rows keep 2.5 um from every bank edge, derived from the rule and the
       NWell overhangs (``flow/rows.tcl``).
     - signoff drc on the release run
   * - L5
     - The router is stopped after six iterations with violations left.
     - medium
     - The router runs to its own limit and stops at zero.
     - routing log of the release run
   * - L6
     - Clock-pin slew of 302 ps at the typical corner against 150 ps on 31
       pins: one tree buffer drove flops of three channels up to 600 um away.
     - medium
     - Long leaf nets of the tree get a buffer per group of sinks
       (``flow/cts_post.tcl``).
     - signoff clocks on the release run
   * - L7
     - SRAM A_DIN hold is met before routing and missed by 0.106 ns after.
     - medium
     - The ECO stage repairs hold on the routed database with the sign-off's
       parasitics.
     - signoff slack on the release run
   * - L8
     - Slew and capacitance misses on 19 and 18 pins (DOUT registers and
       chain hops), and scan_out[0] has no port buffer.
     - medium
     - Repair after the tree keeps 20% margin, the ECO stage repairs slew and
       capacitance after routing, and every scan_out port gets a buffer.
     - signoff electrical on the release run
   * - L9
     - The ECO stage is outside ``make signoff`` and leaves 11 antenna
       violations on rerouted nets.
     - medium
     - Antenna repair and a check after the ECO's routing; ``make signoff``
       runs the stage and signs off its result.
     - signoff antenna on the release run
   * - L10
     - Decap cells are left out of fill with an unproven reason.
     - low
     - 200 pF of decap cells before detailed routing (``flow/route_pre.tcl``),
       so that the router sees them.
     - signoff drc on the release run
   * - L11
     - Memory BIST is never seen to fail.
     - medium
     - ``+test=bist_fault`` forces stuck DOUT bits of bank 5's SRAM and
       expects its fail bit through the register port, on the RTL and the
       final netlist; a planted fault must fail the sign-off's bench.
     - ``make bench``, ``make bench-netlist``, signoff faults
   * - L12
     - Setup on the routed database misses by up to 7.379 ns (rel3) on
       short nets routed through 2 mm detours out of the east end of
       channel 5, the last place of global-route overflow, where the ECO's
       reroute later stalled.
     - high
     - Less reserve on Metal3 and Metal5 in global routing (no overflow in
       the proxy run px-m3, 1.6% less wire); rel5's base route then read
       -2.129 ns.
     - ``runs/closure.rst`` (px runs, rel5); signoff slack on the release run
   * - L13
     - The ECO stage's incremental routing stalls at thousands of markers
       and its repair loses the decaps.
     - high
     - Only filler cells are removed; the first round routes the whole
       block again from a new global route, a second round routes only what
       it touched, and the stage's result is held to the routed database's
       markers.
     - ``runs/closure.rst`` (e1 to e9, rel5); signoff routing on the release run
   * - L14
     - Every router marker left since s1, the M2.b errors and rel5's LVS
       short sit where the A2 pin of an ``sg13g2_a21o_1`` lies under a
       grid via stack's Metal2 pad.
     - high
     - ``flow/stack_clear.tcl`` mirrors each cell with a pin under a pad
       and locks it, after every legalization up to routing and in the ECO
       stage.
     - ``runs/closure.rst`` (e11: routing, lvs and drc pass); signoff lvs on
       the release run
   * - L15
     - Weak gates on nets that detour round an SRAM read no violation after
       global routing (the platform's RC table gives such a route about
       half of its extracted capacitance) and miss slew by up to 1 ns at
       sign-off.
     - medium
     - The repair after global routing works to half of Liberty's slew and
       capacitance limits (``flow/grt_pre.tcl``).
     - signoff electrical on the release run
   * - L16
     - The ECO's new global route of the whole block detours bank 10's
       chain words by 2.3 mm at the east end of channel 5, where the
       routed database's own guides do not (run g13), and the kept wires
       of its second round no longer lie in their guides; every remaining
       router marker there sits on the 6 um via stacks of the east VSS
       feed strap.
     - high
     - The ECO routes each net in its input guides wherever its pins still
       lie in them, and only the touched nets again; the feed strap's rail
       stacks over the last 60 um of channel 5 are left out
       (``flow/stack_gap.tcl``).
     - ``runs/closure.rst`` (g13, e13a, e13t, e14); signoff routing and ir
       on the release run
   * - L17
     - A port register on a long-leaf clock buffer is clocked 0.537 ns
       after the port registers' mean (rel7 eco1).
     - medium
     - The long-leaf step leaves registers on port paths on their branch.
     - signoff clocks on the release run
   * - L18
     - The ECO's estimate of its own repair loses about 0.2 ns once the
       touched nets are routed (rel9: +0.058 ns estimated, -0.160 ns
       signed off). Its pin swaps were timed on parasitics that name the
       other pin; the worst path's ``o21ai_1`` drives 44 fF at 0.68 ns of
       slew and has no larger size; repair_design listed the 302.5 fF pin
       and left it.
     - medium
     - Resizing without pin swaps, a buffer behind a single-strength gate
       that drives a long net on a near-critical path, the next drive
       strength for a driver within 10% of its capacitance limit
       (``flow/eco_repair.tcl``), a setup margin of 0.15 ns, and a third
       round on the second's extraction.
     - ``runs/closure.rst`` (3.15: s15, s15v1, rel10); signoff slack and
       electrical on the release run
   * - L19
     - Timing repair after the clock tree and after global route packs the
       east end of channel 5 (banks 10 and 11, beside the corridor) to 96%
       of its sites (rel9's base route); the ECO then finds no free site
       near a resized gate there, moves it up to 61 um away, and every
       router marker of its rounds lies in that place (s15, s16).
     - high
     - The corridor keeps its rows beside the whole of channel 5
       (``flow/rows.tcl``), and the stack gap reaches into the corridor
       (``flow/stack_gap.tcl``); only rows that continue the channel's own
       reach in, since a halo row's corridor piece had a ground rail that
       joined nothing (PSM-0069 in CI on 6b2006a).
     - ``runs/closure.rst`` (3.17: rel11, rel12); signoff grid, ir, drc
       and routing on the release run
   * - L20
     - One ``nand4_1`` of bank 15's BIST compare tree drives a load 445 um
       along its row at 2.676 ns of slew against 2.507 ns (rel12); the
       resizer's design repair found it in each ECO round and left it.
     - medium
     - The ECO buffers every logic driver at its largest strength that
       comes within 10% of the slew limit (``flow/eco_repair.tcl``).
     - signoff electrical on the release run
   * - L21
     - A release run with ``--release --record`` stops at once: the
       command records figures only in a run of its own (rel12).
     - low
     - ``make signoff`` takes ``SIGNOFF_RUN_FLAGS=--release`` alone; the
       record is written beforehand by a sign-off of its own.
     - ``release.mk``; the release run's sign-off log
   * - L22
     - The block meets setup only with the standard-cell views of the flow's
       platform (revision 0.1.3). With the kit's reference views (revision
       0.1.4, ``libs.ref``), which a chip owner reads, release 1.0.1's
       database misses func setup at the slow corner by 0.162 ns
       (``u_carrier/pe_q[1]`` to ``u_nco/st_phase[3]``) and keeps 0.015 ns
       of hold at the fast corner (rel15r).
     - high
     - The flow, the block's Liberty views, the hand-off SDC check, the
       activity and IR steps and the sign-off read the kit's views
       (``flow/config.mk``, ``signoff/views_kit.toml``); ``make signoff``
       also times the same database with the platform's views
       (``signoff-platform``).
     - signoff slack with the kit's views and ``make signoff-platform`` on
       the release run; ``runs/closure.rst`` (3.21)
   * - L23
     - The repair stages optimize a timing model that the sign-off does not
       use: the platform's RC table reads Metal5 at 0.086 fF/um where this
       block's extraction reads 0.227, Metal1 at zero, and every cut at 2 ohm
       where the kit's cuts have 20. Global-route repair saw -0.252 ns on
       rel16's base, which read -1.997 ns once routed and extracted.
     - high
     - Every estimating stage reads a table fitted to this block's own
       extraction (``scripts/fit_rc.py``, ``flow/rc_table.tcl``,
       ``runs/rc_fit.txt``); global-route repair keeps the same 20% margin
       as the repair after the tree, since the table now sees the detours
       round the SRAMs; ``make grt-correlation`` compares the global
       route's slack with the extracted slack, endpoint by endpoint.
     - ``runs/rc_fit.txt``, ``runs/closure.rst`` (3.21: d1, g1, d2, g2)
   * - L24
     - With no buffer list the tree builder takes ``sg13g2_buf_16`` for the
       root, every repeater and every sink buffer. In run d3 1,951 of them
       took 14.4 of the workload's 53.09 mW, and at 1.25 x the workload the
       TopVia1 cuts under the first north VDD pad carried 105% of their DC
       current limit (``make ir-virus`` failed); the tree's 92,796 um2 also
       put utilization at 55.62%, over the 53 to 55% that the floorplan
       allows.
     - high
     - The tree is built of ``sg13g2_buf_8`` with repeaters every 300 um
       (``flow/config.mk``, CTS_BUF_LIST and CTS_BUF_DISTANCE), and the
       nets over the fanout limit of 8 that this spacing gives are split
       after the tree (``flow/cts_post.tcl``). Run d4: tree 9.24 mW of
       44.15 mW, TopVia1 at 90%, utilization 54.32%.
     - ``make ir-virus``, ``make check-utilization`` and signoff
       electrical on the release run; ``runs/closure.rst`` (3.22: c1 to c6,
       d4)
   * - E1
     - An event that sets LOCK_LOST or HIST_SAT in the core cycle in which a
       write to STATUS clears the same bit is lost if the clear wins, so
       software misses a loss of lock or a dropped hit.
     - medium
     - The set wins, and the bit is 1 after the write (Interface
       Specification, section 5).
     - ``+test=sticky_race``
   * - E2
     - A clear that acted in clk_reg, or after reg_ack, would need a new
       crossing, and a STATUS read issued just after the write's reg_ack
       could still return the old bit.
     - medium
     - The clear acts in clk_core at the edge at which the core raises its
       acknowledge level. The read data and reg_ack use the existing
       qualified crossing, and no crossing is added (Interface
       Specification, section 4.4).
     - ``+test=sticky``, ``+test=sticky_race``, signoff crossings
   * - E3
     - A core reset during a write to STATUS makes the write execute again
       after release, which could clear an event set in between, and a
       register reset can drop the acknowledge of a write that the core has
       already executed.
     - medium
     - A core reset clears both bits, and neither can be set again before
       the repeated write executes. Against a register reset the existing
       rule decides whether the write reaches the core, and a write that
       reaches it clears its bits (Interface Specification, section 5).
     - ``+test=sticky_reset_write``, ``+test=sticky_reset_core``,
       ``+test=sticky_reset_reg``, ``+test=sticky_reset_both``
   * - E4
     - The banks lie up to about 1,350 um from ``aeq_csr``, and each decides
       the overflow after a 22-bit add. An OR of the sixteen decisions into
       HIST_SAT in the same cycle cannot close setup at the slow corner. The
       readout bus over the same span missed by 2.532 ns until it was
       registered (L2).
     - high
     - Each bank registers its dropped-hit flag HIT_DROP where it decides the
       overflow, and HIST_SAT is set from the OR of the flags one cycle later
       (Block Specification, section 5.2).
     - signoff slack on the ECO database; at the slow corner in run p12,
       +0.155 ns into HIT_DROP (the overflow decision) and +2.17 ns from
       the flags to HIST_SAT (an OpenSTA session on the flow's extraction)
   * - E5
     - The 18 new scan flops, added to one chain, would leave it 18 flops
       longer than the others, against the rule that the eight chains differ
       by at most one flop.
     - medium
     - The new flops are stitched so that the eight chains stay within one
       flop of each other. The chip's scan patterns are regenerated for the
       new lengths and cell order (Integration Notes, section 6).
     - ``make check-scan-final``
   * - E6
     - The block's detailed placer, legalizing new cells among the start's,
       moves start cells beside them, and cells destroyed between detailed
       routes in one session broke the database's instance table (runs p8
       and p9 reported 443 and 520 start cells gone).
     - high
     - Each new cell goes to the nearest run of fillers that holds it, and
       only the fillers under it are removed, so no legalizer runs on the
       block. Every filler goes before the global route (Block
       Specification, section 13; ``runs/closure.rst``, 3.24).
     - signoff frozen (pins, pin order, outline and placement held) and
       ``make check-status-eco`` (no start cell moved or removed, run p12)
   * - E7
     - Detailed routing, antenna repair and fill of an all-layer ECO also move
       neighbouring wires and clock trunks. A target that reroutes only the
       nets whose pins changed cannot be met, and a moved clock trunk shifts
       hold at the fast corner.
     - medium
     - The changed nets are rerouted, nets_rerouted counts every net whose
       wiring differs from release 1.1's, and the ECO's record names the
       clock nets that moved with fast-corner hold before and after.
     - signoff frozen (nets_rerouted 642 in run p12) and ``make
       status-eco-report`` (570 start nets with other wiring, 241 of them
       clock nets; fast-corner hold behind them +0.050 ns before and
       +0.045 ns after in both modes, run p12; ``runs/closure.rst``, 3.24)
