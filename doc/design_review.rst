.. ============================================================================
.. design_review.rst: plan review findings and their coverage
.. ============================================================================

=============================
Pajuil-ULTA design review
=============================

Before design work the plan was reviewed against the statement of work
alone, and each finding below was shown with a failing case. The tables give the case, its severity, the fix or the reason for none,
and the test or run that covers it. Test names are runs of the top testbench
(``tb/ulta_top_tb.sv``) or the partition testbench (``tb/ulta_site_tb.sv``).

1. First review
===============

The first review found the following faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A reset of one domain alone leaves a stale acknowledge in the AXI crossing, so the first access after it completes early or gets a response for nothing
     - high
     - Both ends of the crossing are cleared by both resets, the held registers load only on acceptance, ready stays low until the crossing is idle, and the outcome of a cut transfer is specified (interface specification 4.3)
     - top runs core_reset and axi_reset: each reset alone during writes and reads, and an access in the first cycle after each; core_reset also times the ready outputs against the bound of interface specification 4.3
   * - R2
     - Latency measured from the PHY to the north pins minus 4D swings by 31 cycles over a frame, so no design passes
     - high
     - D is defined against the timeline; latency is an input part (9 cycles) plus an output part (13 cycles), each constant (specification 6.3)
     - top run workload: output latency of every word, input threshold, FIGURE latency_cycles 22
   * - R3
     - Power-up SRAM contents and stale words pass a short tag check and reach the bus
     - high
     - A slot table in flip-flops, set only by a passing CRC (specification 4.2)
     - top run lane_loss: site 3 absent from reset, site 2 lost for longer than the queue
   * - R4
     - A bad frame's first samples leave before its CRC is known; a header error writes over another frame's slots
     - medium
     - Samples are readable only after the CRC passes; while locked, a timestamp that is not the previous plus 32 is a framing error
     - top run crc and site run crc: CRC, header and framing errors at the minimum delay
   * - R5
     - The loop moves the delay by several samples, and drifts on a flat correlation until the integer wraps
     - high
     - The step is clamped below one sample; a flagged peak or an unloaded timeline holds; the integer saturates at D_MIN and D_MAX
     - top runs edge, limits and lane_loss
   * - R6
     - Two correlator lanes need two reads per cycle of the site-0 SRAM
     - high
     - Lanes take adjacent lags of one site, and the site-0 words step through a register per lane (specification 7.3)
     - top run workload: FIGURE update_cycles and corr_lanes; goal loop_overhead_cycles
   * - R7
     - The west ports do not fit a 50 um channel
     - medium
     - AXI4-Lite and both clocks enter through the channel, resets and scan through a north corridor
     - run T1: the placed top's pins and scripts/check_floorplan.tcl
   * - R8
     - Choosing CORR_LANES by cell count looks like logic added to reach a size
     - medium
     - Not adopted: one to four lanes are accepted function, and the interval is specified for each value
     - goal loop_overhead_cycles; run C1 records the choice
   * - R9
     - The SRAM read path leaves under 1 ns after the 6.45 ns clock-to-output
     - medium
     - Every SRAM output goes straight into a flip-flop; checks and multiplexers follow one stage later
     - partition placement report, SRAM read paths apart (+0.577 ns placed)
   * - R10
     - The plan understated the queue's port load
     - low
     - Up to two writes and two reads per period with a one-entry write buffer (specification 4.3)
     - site run workload: sustained burst with slips both ways; assertion that no write is lost

2. Second review
================

A second review of the plan gave these cases. Each is settled in the
specification and has its test.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The peak is never below a fraction of the mean of the 33 magnitudes, so noise moves the delays
     - high
     - The peak is compared with THRESH/16 times the mean, with THRESH up to 15.9 (specification 7.4)
     - top run noise: uncorrelated sites, delays hold
   * - S2
     - The other domain's reset, asserted asynchronously, can tear a register write or drop awready under a sampling master
     - high
     - The other domain's reset is synchronized on assertion and release and acts as a synchronous clear; the ready outputs come from clk_axi flip-flops (specification 2.2)
     - top run axi_reset: writes cut at six points, each whole or absent
   * - S3
     - One framing error discards every good frame waiting in the queue
     - medium
     - Loss of framing ends only the frame in progress; passed entries stay (specification 4.2)
     - site run framing
   * - S4
     - Clearing a slot at the next frame's header cuts the usable depth by about 28 periods
     - medium
     - An open record keeps the old entry valid for samples not yet overwritten (specification 4.2 and 9.1)
     - site run overwrite: delay near the top of the range
   * - S5
     - The 12-cycle output budget leaves out the interpolator's look-ahead and the second antenna's slot
     - high
     - Reads are issued one cycle ahead of the tick; latency recounted register by register (9 + 13 = 22); antenna 1 is measured from its own slot
     - top run workload: every word's output latency and the input threshold

3. Release 1.1
==============

Release 1.1 changes the register map by ECO and adds spare cells to both
levels. The changes are listed in the same form as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - Software cannot tell release 1.1 from release 1.0, since no register holds the release
     - medium
     - REVISION at 0x00C reads 0x00000101, and a write to it is ignored with OKAY (interface specification 5.5); each bit is a tie cell with a spare of the other value beside it, for a metal-only change in a later release; release 1.0 answers 0x00C with SLVERR
     - release 1.1 top bench (make eco-bench): every run reads REVISION after reset, every run with loop updates reads it while a correlation is busy, and workload and core_reset write it and read it back; release 1.1 mutants (make eco-mutants) and four REVISION faults on which the bench must fail (make eco-revision-faults); layout sign-off run R2
   * - E2
     - A later fix cannot be made in metal alone, since neither level carries spare cells
     - medium
     - Spare groups at both levels on a 150 um grid, with every row within 150 um of a group outside the channels between partitions (specification, section 8.4)
     - layout sign-off run R2 (frozen, structure, constrained and electrical at both levels); spare reach report of eco/spare_reach.tcl in run record R2

4. Release 1.2
==============

Release 1.2 changes the site registers by a metal-only ECO. The change is
listed in the same form as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E3
     - Software that polls STATUS.LOCK misses a loss of lock that recovers between two polls
     - medium
     - STATUS bit 1 LOCK_LOST is set by every fall of the site's lock and cleared by any write to that STATUS or by a core reset; a fall wins over a write in the same cycle (interface specification 4.2 and 5.4); REVISION reads 0x00000102, with the ties of bits 0 and 1 moved in metal (interface specification 5.5)
     - runs R3 and R5 (release 1.2 sign-off, frozen, equiv, rtl; R5 with the scan-mode reset step); release 1.2 top bench (make rel12-bench): run lock_lost sweeps reads and writes of each site's STATUS across the fall and requires the exact cycles of 4.2 and 5.4, clears with no byte strobe, each single strobe and all four, clears each site alone, clears by a core reset, and stays clear after a reset pulse in scan mode that spans no rising clock edge, at sites with the bit set and clear before it, and every run checks LOCK_LOST against the model; release 1.2 mutants (make rel12-mutants) and ten faults on which the bench must fail (make rel12-faults)

5. Release 2.0
==============

Release 2.0 rebuilds release 1.2's function at both levels for power and
area. Its plan was reviewed before the build, and its changes are listed in
the same form as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - A release 2.0 change leaves a new survivor at the top, whose bar (26 of 30) has no margin, and the locked benches cannot change
     - high
     - Release 2.0 may add tests by its own patch on the locked benches, which only adds lines; its mutants run in CI from the first landing
     - make rel20-mutants in CI: top 26 of 30 and control 19 of 20, partition 29 of 30 and 19 of 20, with no bench patch needed
   * - P2
     - At 150 um pitch a line of groups along the north corridor puts the fourth group about 525 um from the corridor's west end
     - medium
     - The corridor's groups stand at 75 um pitch with four flip-flops each (specification, section 8.4)
     - make rel20-spare-reach on both levels' layouts
   * - P3
     - Release 2.0 recorded under release 1.x's names moves their figures, so their record and levels checks fail
     - high
     - Release 2.0's configurations are ulta_site-release_2_0 and ulta_top-release_2_0, with their own rows in runs/signoff.csv and their own folders; the top's partition macro reads release 2.0's partition report
     - each older release's make target (signoff-1.2, signoff-1.1, signoff-1.0)
   * - P4
     - A target missed after three attempts leaves a level open while the plan asked for SIGNOFF PASS
     - medium
     - Sign-off-measured targets are goals of release 2.0's configurations; a target listed under the three-attempt rule may stand open, and the README says which level is then not signed off
     - signoff run --release at each level
   * - P5
     - A hand-off without SPEF would have met the plan against the statement of work's deliverables
     - medium
     - SPEF at each corner, the PHY views and the partition budgets join release 2.0's hand-off and its check
     - make handoff and its read-back check at release 2.0
   * - E4
     - The kit has no flip-flop without a reset pin, and tie repair gives each one a tie-high of its own (1,418 at the top, 396 in each partition, run R6)
     - medium
     - After global placement the loads of each tie master are served by one tie per tile of 60 um and per fanout limit of 8 (flow/release_2_0/share_ties.tcl)
     - sign-off's structure, electrical and equiv checks at both levels; cell census of make measure
   * - E5
     - The clock tree takes 44% of the top's own power and 36% of the partition's, every branch and leaf being sg13g2_buf_16 (run R6)
     - high
     - sg13g2_buf_8 branches and sg13g2_buf_4 leaves without dummy loads, and a balancing step after the tree at the top (flow/release_2_0/clock_balance.tcl)
     - sign-off's power, clocks and slack checks at both levels; make clock-spread on both layouts flat
   * - E6
     - A new synthesis of release 1.2's RTL folds REVISION into the read multiplexer, so no tie is left for a metal change
     - medium
     - The register file instantiates each bit's tie and its spare of the other value (interface specification 5.5), and the flow keeps them out of tie repair and tie sharing
     - release 2.0 bench and four REVISION faults (make rel20-faults); equiv and rtl at the top
   * - E7
     - Spare flip-flops hung on clock leaves after the tree left 15 of the top's groups without one and a 10 flip-flop fix 824.2 um away
     - medium
     - Spare groups are placed after global placement and before the tree, four flip-flops each on the clock port's net, so the tree serves them
     - make rel20-spare-reach on both levels' layouts
   * - E8
     - The partition's tree builder hangs eight flip-flops straight on branch nets, which arrive up to 0.2 ns before the other 1,662 and set the partition's own spread of 0.258 ns (run P4)
     - medium
     - After the tree each flip-flop on a branch net moves to the nearest leaf below that net with room under the fanout limit (flow/release_2_0/site_post_cts.tcl)
     - make clock-spread on both layouts flat; sign-off's clocks and slack checks of the partition
   * - E9
     - Routed and extracted, the top's flip-flops spread over 0.421 ns against 0.304 ns on placement parasitics, and the PHY clock pin is 0.154 ns late behind an sg13g2_buf_4 whose wire runs 830 um round the PHY's north edge (run Q5)
     - medium
     - The PHY's own clock buffer is sg13g2_buf_8; each repair round on the routed top reads sign-off's extraction and gives the next size up to the topmost buffer of each late subtree and to buffers whose loads slew over 0.15 ns, sizes the PHY's buffer while its pin stands over 0.05 ns from its port flip-flops, and sizes each partition's clock tap buffer while its window's middle stands over 0.04 ns from the median; the topmost buffer of each early subtree gets a delay element in front of it (a buffer or one of three delay cells), the one that brings the subtree's mean arrival nearest the median without passing the latest flip-flop (flow/release_2_0/top_eco.tcl)
     - make clock-spread on both layouts flat: the PHY pin passes (+0.035 ns) and the flat spread is 0.300 ns against 0.35 ns (run R13)
   * - E10
     - Groups placed by nearest-group reach alone leave a 50-gate and 10 flip-flop fix 534.4 um away in the strip east of the PHY's halo (run Q5)
     - medium
     - After the groups of the reach rule, a group is added at each free row point whose fix would reach beyond 280 um (flow/release_2_0/spare_fix_cover.tcl, top only)
     - make rel20-spare-reach on both levels' layouts (top 266.1 um, run R8)
   * - E11
     - The balancing step, on placement parasitics, leaves a spare flip-flop 283 um from its clock leaf's driver; routed, its clock pin slews 420 ps against sign-off's 150 ps (run R7)
     - medium
     - After the balancing step, spare flip-flops more than 150 um from their leaf's driver move to the nearest leaf of their domain within that distance (flow/release_2_0/far_sinks.tcl)
     - sign-off's clocks check at the top (run R8)
   * - E12
     - The flow and sign-off time with the platform's Liberty 0.1.3; the kit's 0.1.4 read the worst path of run Q6 0.196 ns slower, -0.067 ns
     - medium
     - The repair rounds on the routed top aim at 0.35 ns of setup slack in place of 0.05 ns (flow/release_2_0/release_2_0.mk)
     - make rel20-flat-report with both Liberty revisions, three corners and both modes
   * - E13
     - In shift mode ``rst_n`` reaches every partition register through both reset synchronizers' bypass, and only the top's 8.138 ns bound on its port holds that path: no budget gave either level its part, the flow held ``scan_mode`` at 0, and a new layout of the partition used 4.95 ns behind its pin (run R10, flat slack -0.526 ns at the slow corner)
     - high
     - The top keeps 4.0 ns up to each partition's ``rst_n`` pin and the partition 4.138 ns behind it, each bound in its own shift constraints; the partition's flow leaves ``scan_mode`` free so that it times the bypass; the scan ports' budgets allow for the top's buffers (partition budgets, sections 1 and 2)
     - sign-off's slack check in shift mode at both levels; make rel20-flat-report with both Liberty revisions, run by make signoff (run R12: +1.734 ns with Liberty 0.1.4, +1.773 ns with 0.1.3)
   * - E14
     - Each 1.6 um Metal5 stripe of the partition's grid lies 0.23 um from the Metal5 pad of a rail's stacked via to TopMetal1 over a 1.93 um run, under the 0.24 um of rule M5.e beside a wide line: 165 places in the partition of commit b142e71. pdngen checks only the 0.21 um minimum, and the kit's deck runs M5.e with shielding on, in which the wide pad shields its own edge, so neither that deck nor sign-off's DRC marks them
     - high
     - The stripes lie midway between two rails, 0.78 um from the nearest via stack (flow/ulta_site/pdn.tcl)
     - make wide-space on both levels' GDS, run by make signoff, with a damaged layout that must fail on M5.e (run R14: no marker at either level; 165 on b142e71's partition)
   * - E15
     - A start pass of the correlator that reads site 0 one sample late makes site 1's lag -16 sum equal to its lag -15 sum, and no bench run puts site 1's peak near lag -16, so the fault passes every test although OFFSET and DELAY show it
     - medium
     - The top bench's edge run moves site 1 to lag -15 for a second update, which must be acquired, not flagged at the edge (delay 71.2000 to 70.2001 against the reference model)
     - release 2.0 top bench run edge; make rel20-faults, in CI, applies the fault to a copy of the correlator and requires the bench to fail
