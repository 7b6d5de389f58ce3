.. ============================================================================
.. design_review.rst: plan review findings and their coverage
.. ============================================================================

=============================
Pajuil-ULTA design review
=============================

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. Each finding below was shown with a failing
case. The table gives the case, its severity, the fix or the reason for none,
and the test or run that covers it. Test names are runs of the top testbench
(``tb/ulta_top_tb.sv``) or the partition testbench (``tb/ulta_site_tb.sv``).

1. First review
===============

The first review found the following faults.

====  ===============================================  ========  ===============================================  ===================================
No.   Failing case                                     Severity  Fix or reason                                    Covered by
====  ===============================================  ========  ===============================================  ===================================
R1    A reset of one domain alone leaves a stale       high      Both ends of the crossing cleared by both        top: reset runs, each reset alone
      acknowledge in the AXI crossing, so the first              resets, held registers load only on              during a write and a read, access
      access after it completes early or gets a                  acceptance, ready low until idle, cut            in the first cycle after
      response for nothing                                       transfer outcome specified (interface 4.3)
R2    Latency measured PHY-to-north minus 4D swings    high      D defined against the timeline; input part       top: workload, prints
      by 31 cycles over a frame, so no design passes             (9 cycles) plus output part (13 cycles),         FIGURE latency_cycles
                                                                 each constant (specification 6.3)
R3    Power-up SRAM contents and stale words pass a    high      Slot table in flip-flops, set only by a          top: lane absent from reset and
      short tag check and reach the bus                          passing CRC (specification 4.2)                  lost mid-traffic
R4    A bad frame's first samples leave before its     medium    Samples readable only after the CRC passes;      top: CRC and header errors at the
      CRC is known; a header error writes over                   while locked a timestamp not previous plus 32    minimum delay
      another frame's slots                                      is a framing error
R5    The loop moves the delay by several samples,     high      Step clamped below one sample; flagged peak or   top: delay limits, offsets of 16
      and drifts on a flat correlation until the                 unloaded timeline holds; integer saturates at    and 15 at the largest gain, lane
      integer wraps                                              D_MIN and D_MAX                                  down during the loop
R6    Two correlator lanes need two reads per cycle    high      Lanes take adjacent lags of one site, site-0     top: workload prints
      of the site-0 SRAM                                         words step through a register per lane           FIGURE update_cycles and corr_lanes;
                                                                 (specification 7.3)                              goal loop_overhead_cycles
R7    The west ports do not fit a 50 um channel        medium    AXI4-Lite and clocks through the channel,        placed top's pin report and the
                                                                 resets and scan through a north corridor         floorplan check
R8    Choosing CORR_LANES by cell count looks like     medium    Not adopted: one to four lanes are accepted      goal loop_overhead_cycles
      logic added to reach a size                                function, and the interval is specified for
                                                                 each value
R9    The SRAM read path leaves under 1 ns after the   medium    Every SRAM output goes straight into a flop;     placed timing at the slow corner,
      6.45 ns clock-to-output                                    checks and multiplexers one stage later          SRAM read paths reported apart
R10   The plan understated the queue's port load       low       Up to two writes and two reads per period,       site: sustained burst with slips
                                                                 one-entry write buffer (specification 4.3)       both ways, write-lost assertion
====  ===============================================  ========  ===============================================  ===================================

2. Second review
================

A second reading of the plan gave these cases. Each is settled in the
specification and has its test.

====  ===============================================  ========  ===============================================  ===================================
No.   Failing case                                     Severity  Fix or reason                                    Covered by
====  ===============================================  ========  ===============================================  ===================================
S1    The peak is never below a fraction of the mean   high      The peak is compared with THRESH/16 times the    top: uncorrelated noise on every
      of the 33 magnitudes, so noise moves the                   mean, with THRESH up to 15.9 (specification      site, delays hold
      delays                                                     7.4)
S2    The other domain's reset, asserted               high      The other domain's reset is synchronized on      top: reset runs; a delay write of
      asynchronously, can tear a register write or               assertion and release and acts as a              255 to 256 cut by each reset is
      drop awready under a sampling master                       synchronous clear; ready comes from clk_axi      whole or absent
                                                                 flops (specification 2.2)
S3    One framing error discards every good frame      medium    Loss of framing ends only the frame in           site: framing error with frames
      waiting in the queue                                       progress; passed entries stay (specification     waiting
                                                                 4.2)
S4    Clearing a slot at the next frame's header       medium    An open record keeps the old entry valid for     site: delay near the top of the
      cuts the usable depth by about 28 periods                  samples not yet overwritten (specification       range
                                                                 4.2, 9.1)
S5    The 12-cycle output budget leaves out the        high      Reads issued one cycle ahead of the tick,        top: workload, every word's output
      interpolator's look-ahead and the second                   latency recounted register by register (9 +      latency and the input threshold
      antenna's slot                                             13 = 22), antenna 1 measured from its own slot
====  ===============================================  ========  ===============================================  ===================================
