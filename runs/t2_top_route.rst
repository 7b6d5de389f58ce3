.. ============================================================================
.. t2_top_route.rst: run T2, the top through the clock tree and routing
.. ============================================================================

=============================================
Run T2: the top through the tree and routing
=============================================

T2 took the top from synthesis to detailed routing on the partition views of
run S4, with the top's own four scan chains, the clock tree and its post-tree
hooks. A trial placement before it (T1a) found two faults that T2 fixes.

Trial findings
==============

- Held constant in the flow, ``scan_en`` reached 3,071 scan enables through
  one unbuffered net and read -82 ns at those pins. The flow now leaves
  ``scan_en`` free, so the net is buffered, and sign-off's modes hold it by
  case analysis. ORFS's own slack figures then include these enable paths,
  which sign-off does not time in the functional mode.
- The stock tree put the flip-flops behind the clock gates up to 4.16 ns
  late against 2.5 ns for the rest. The post-tree hook moves the gates' clock
  inputs up the tree.

Clock tree
==========

The partitions' clock pins each get their own buffer, hung where the top's
mean latency less the partition's own insertion delay (1.106 ns, from its
Liberty view) lands. At the slow corner the top's flip-flops average
2.456 ns, the gated groups sit at 2.32 to 2.75 ns and the partitions' flip-
flops at 2.47 to 2.74 ns, with ``u_site2`` about 0.29 ns late. The PHY's
``clk`` pin lies 51 ps (slow) and 26 ps (fast) from the mean of the PHY
interface flip-flops, inside the 100 ps target.

Routing
=======

Global routing left 18 overflows, all in the one routing row that the PHY's
parallel pins leave through under the PHY's north edge::

    Metal2          193041         57216           29.64%             0 /  1 / 16
    Metal4          232984         30380           13.04%             0 /  1 /  2
    Total          1025262        219652           21.42%             0 /  2 / 18

The flow allows that overflow, and detailed routing cleared it with 0
violations and no antenna markers left after repair. Because every
incremental global route of the stage stopped on the same row (GRT-0116,
GRT-0232), repair at global routing is off, so the hold repair rests on the
estimate after the tree. The flow's estimate at global routing read -0.15 ns
of hold at the capture SRAMs' data inputs.

From the congestion report, each overflow is a vertical one in the global
routing cells from y 446.4 to 453.6 um, which straddle the PHY's north edge
at 450 um; the lower half of each is under the PHY's obstruction, and every
net of the parallel port must leave through it::

    violation type: Vertical congestion
        srcs: net:phy_rxd\[11\] net:phy_rxd\[12\] net:phy_rxd\[13\]
        comment: capacity:2 usage:3 overflow:1
        bbox = (1173.6000, 446.4000) - (1180.8000, 453.6000) on Layer -

A grid origin shifted by 3.6 um made no difference in the trial. The next
attempt is to move the global routing grid so that a cell boundary falls on
the PHY's edge by way of the core's origin, or to reserve that row for the
parallel port.

The flow's own end check then stopped on the eight serial lane nets, whose
ports lie on the PHY's pins at the die edge and need no wire. The stage now
saves the database when those nets are all it finds (post_detail_route.tcl).

Sign-off
========

A whole ``signoff run`` on T2 (out folder ``build/signoff/top_full1``) passed
lock, rebuilt, design, size, antenna, placement, bench, equivalence, corners,
coverage, constrained, exceptions, sdc, macros, gate simulation, power,
routing and rtl. Structure and crossings failed only for want of entries in
the configuration; with them added, a run of those two checks passed
(``build/signoff/top_cdc``). LVS (11 items), levels and the three goals
(latency, latency spread and loop overhead) passed. The rest failed::

    FAIL  grid         16 supply pins are on no net of their kind: scan_in_buffer9/VDD, ...
    ERROR ir           the current of scan_in_buffer9, scan_out_buffer8, ... cannot be counted
    FAIL  parasitics   8 of 22272 loaded nets have no or partial parasitics: rx_n[0], ...
    FAIL  electrical   slow: 84 pins over slew, worst capture SRAM A_ADDR[5] 1.509 ns (at most 0.5952);
                       19 over capacitance, worst u_lane_pipe3.site_tl_value[2] 734.6 fF (at most 600)
    FAIL  slack        setup/func/slow: -1.1245 ns, u_correlator.raw_site[0][111] to site_re[5], 15 endpoints
                       hold/func/fast: -0.034045 ns, capture_word[96] to capture SRAM A_DIN[0], 5 endpoints
                       setup/shift/slow: -0.86865 ns, u_axi_slave.request_address[5] to u_regfile.reg_rdata[24]
    FAIL  clocks       slew/typ: 156.82 ps (at most 150), 2 capture SRAM address flip-flops
    FAIL  drc          rule/NW.b1: 132 of '5.1.NW.b1 : Min. PWell width between NWell regions
                       (different net) is 1.8 um' at (1391.45, 1030.65) in ulta_top and 131 more

Diagnosis
=========

- Grid and IR drop: the stitch script marked the four buffers at the top's
  scan ports do-not-touch before its ``global_connect``, which skips such
  cells (ODB-0383), so their supply pins stayed on no net. The script now
  connects first (fixed in the flow, not rerun). ``eco_supply.tcl`` joins the
  pins of the routed T2 database for a run of the grid, power and IR checks.
- Parasitics: the serial lane nets have no wire, since each port lies on its
  PHY pin at the die edge. The routing check, which traces pins and wires,
  finds no open on them.
- Electrical and setup: the correlator path has ten logic levels but slews of
  1.0 to 1.5 ns, because cells of size 1 drive long wires. The flow repairs
  no design rule or timing after global routing at the top (see Routing), so
  long wires found there stay unbuffered. The same cause leaves the capture
  SRAM addresses, the lane pipe's timeline flops and the two late clock pins
  over their limits. The fix is to remove the overflow in the row under the
  PHY's parallel pins, so that repair can run at global routing again.
- Hold: the capture SRAMs' data inputs, the same cause.
- DRC: the 132 NW.b1 markers lie along the north edge of capture SRAM 3,
  whose top edge is at y 1029.76 um. The first row above it starts 2.18 um
  away, and the cells and fillers there bring their n-well within 1.8 um of
  the SRAM's. The capture SRAMs need a halo of at least one row on their well
  sides, as the partition's SRAMs have.
- Crossing bound: the path from the AXI slave's held request address
  through the address decode and read multiplexer into the register file's
  read data takes 9.0 ns against the 8.138 ns ``set_max_delay`` of the
  crossing, in both modes (-0.869 ns; the functional mode lists it in the
  group ``path delay``). Besides the missing repair, the core end decodes the
  held address in the same cycle as it crosses, so an RTL stage that
  registers the request in ``clk_core`` first is the lasting fix.

With ``eco_supply.tcl`` applied to the routed database, a run of the grid,
power and IR checks (``build/signoff/top_eco_supply``) passed them::

    drop/VDDA  0.10908 % (at most 2), 1.31 mV at u_phy (1286.96, 100)
    drop/VSS   0.98292 % (at most 2), 11.8 mV at u_phy (1286.96, 335)
    drop/VDD   0.98292 % (at most 2), 11.8 mV at u_phy (1286.96, 295)
    figures: power_mw=256.15

Sign-off draws the PHY's 108 mW from each of its supply nets, so the drops at
the PHY are pessimistic. The total power counts each partition at the
26.51 mW of its own run.

The project's own checks on T2: the scan shift passes all twelve chains
(8 x 787, 3 x 993 and 92 flip-flops); the VDDA check reads 1.269 mV (0.106%)
of drop against 24 mV and 0.875 mA/um against the LEF's TopMetal2 limit; the
PHY keep-out finds no cell in the halo and no signal wire over the PHY. Flat
timing with both levels' netlists and parasitics fails at the slow corner on
the same correlator path (-0.579 ns) and at a capture SRAM data input
(-0.022 ns hold). The PHY port passes flat: +1.598 ns from the PHY's outputs,
+0.880 ns into its inputs (setup), +0.300 ns hold.
