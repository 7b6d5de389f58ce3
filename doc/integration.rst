.. ============================================================================
.. integration.rst: notes for chip integration of Pajuil-ULTA
.. ============================================================================

================================
Pajuil-ULTA integration notes
================================

These notes are for the team that places ``ulta_top`` in a chip. The
hand-off gathers release 2.0 by default. Run R10 built it from commit
342445a, a new build of release 1.2's function at both levels for power and
area, which reads 0x00000200 in ``REVISION`` (run record
``runs/r10_release.rst``). Its ports, pins, outline, PHY placement and port
budgets are release 1.2's; its cells, clock trees, routing and figures are
its own, and where a section below gives a figure of an earlier run, that
figure is release 1.x's. Release 2.0's own figures are in the README's
targets table and R10's record: the top's clock arrives at its flip-flops
between 2.593 and 2.929 ns at the slow corner and the partitions' between
2.630 and 2.881 ns, the PHY clock pin is 33 ps after the mean of its port
flip-flops, and the top draws 231.55 mW at the workload. In shift mode at
the slow corner, ``rst_n`` reaches the partitions' registers through the
synchronizers' bypass 0.526 ns later than the 8.138 ns bound on
asynchronous inputs; it is held static during shift. Release 1.2
remains gathered by the variables of section 1.1: run R5 built it from
commit 3413765, by a metal-only ECO on release 1.1's routed top, and its
partition is release 1.1's, unchanged. Release 1.2 adds the sticky ``LOCK_LOST`` bit
to each site's ``STATUS`` and reads 0x00000102 in ``REVISION`` (interface
specification, sections 5.4 and 5.5). Its layout is R3's byte for byte, so
its hand-off figures below are R3's and R5's alike. Most sections describe
release 1.1, built by run R2 from commit c4e9306 by ECO on the
routed databases of release 1.0 (commit ba20a48, run R1). Release 1.1 adds
the read-only ``REVISION`` register at 0x00C (interface specification,
section 5.5) and spare cell groups at both levels (design specification,
section 8.4), and changes no placed cell, clock tree, pin or outline of
release 1.0. Release 1.0's top layout is the repair stage's second round
(``eco2``) and its partition's the ``base`` flow of ``ulta_site``; release
1.1's layouts of both levels are the flow variant ``release_1_1``. Figures
that name T5, S5 or R1 were measured on release 1.0 and are unchanged by
the ECO where the text says so. Every figure below names the run that
produced it. The ports and registers are given in the interface
specification and the function in the design specification.

1. Hand-off views
=================

``make handoff`` builds the views of both levels from their final databases
with the installed tools and gathers them in ``build/handoff/``, one folder
a block. It first builds the layouts (by default ``make phy-views
rel20-site-gds rel20-site-views rel20-top-eco-gds``, release 2.0 at both
levels) and the PHY views, then runs ``make handoff-views`` and ``make
handoff-check``, which start no layout stage of their own.

1.1 Release inputs
------------------

Release 2.0 is the default. Release 1.2, 1.1 or 1.0 is gathered by setting
the make variables in the following table to its inputs, which leaves its
databases and views unchanged. The partition's results lie under
``build/ulta_site/results/ihp-sg13g2/ulta_site/`` and the top's under
``build/ulta_top/results/ihp-sg13g2/ulta_top/``. For releases 1.0 to 1.2,
HANDOFF_SITE_ORFS is ``$(SITE_ORFS)`` and HANDOFF_TOP_ORFS ``$(TOP_ORFS)``,
the flow settings of those releases.

====================  ===========================  ========================  ==========================  ==========================  ============================
Variable              Input                        Release 1.0               Release 1.1                 Release 1.2                 Release 2.0 (default)
====================  ===========================  ========================  ==========================  ==========================  ============================
HANDOFF_SITE_RESULTS  partition database and GDS   folder ``base``           folder ``release_1_1``      folder ``release_1_1``      folder ``release_2_0``
HANDOFF_SITE_VIEWS    partition LEF and Liberty    see below                 build/ulta_site/views_1_1   build/ulta_site/views_1_1   build/ulta_site/views_2_0
HANDOFF_TOP_VARIANT   top database and GDS         folder ``eco2``           folder ``release_1_1``      folder ``release_1_2``      folder ``release_2_0_eco2``
HANDOFF_SITE_CONFIG   partition extraction         signoff/ulta_site.toml    signoff/ulta_site_eco.toml  signoff/ulta_site_eco.toml  signoff/ulta_site_2_0.toml
HANDOFF_TOP_CONFIG    top extraction               signoff/ulta_top.toml     signoff/ulta_top_eco.toml   signoff/ulta_top_1_2.toml   signoff/ulta_top_2_0.toml
HANDOFF_BUILD         make targets, last the top   ``top-eco-gds``           ``eco-top-gds``             ``rel12-top-gds``           ``rel20-top-eco-gds``
====================  ===========================  ========================  ==========================  ==========================  ============================

For releases 1.0 to 1.2, HANDOFF_BUILD holds ``phy-views site-gds
site-views top-eco-gds``, then for 1.1 and 1.2 ``eco-site-gds
eco-site-views``, then the top's target of the table. Release 2.0's is
``phy-views rel20-site-gds rel20-site-views rel20-top-eco-gds``. Release
2.0's partition folder also receives the partition budgets
(``partition_budgets.rst``).

Release 1.0's partition LEF in ``build/ulta_site/views/`` has no antenna
figures and fails the hand-off check. For release 1.0, HANDOFF_SITE_VIEWS
must name a folder that holds its three Liberty views and a copy of its LEF
written by ``scripts/lef_antenna.tcl``. The ``base`` and ``eco`` folders of
the top hold the layouts that the repair rounds start from and must not be
used.

1.2 Contents
------------

The hand-off folders hold the following files. Each SPEF is sign-off's
extraction at that corner. Each netlist is written from its level's
database, so it contains the antenna diodes that the SPEF names, and leaves
out the fill cells.

=============  =====================================================================
Folder         Files
=============  =====================================================================
ulta_top/      ``ulta_top.gds``, ``ulta_top.lef``, ``ulta_top_{slow,typ,fast}.lib``
               (functional), ``ulta_top_shift_{slow,typ,fast}.lib`` (scan shift),
               ``ulta_top.v``, ``ulta_top_{slow,typ,fast}.spef``,
               ``ulta_top_{func,shift}.sdc``
ulta_site/     ``ulta_site.gds``, ``ulta_site.lef`` (with pin antenna figures),
               ``ulta_site_{slow,typ,fast}.lib`` (functional),
               ``ulta_site_shift_{slow,typ,fast}.lib`` (scan shift), ``ulta_site.v``,
               ``ulta_site_{slow,typ,fast}.spef``, ``ulta_site_{func,shift}.sdc``,
               ``partition_budgets.rst`` (the partition's port budgets)
rxphy_x4/      ``rxphy_x4.lef``, three Liberty views and the behavioural model, as
               committed
=============  =====================================================================

1.3 Partition antenna figures
-----------------------------

Every signal pin in the partition's LEF carries the antenna figures of the
net that it reaches inside the partition, taken from the LEF antenna models
of the cells in the routed database. ANTENNAGATEAREA is the gate area of
the cell inputs on that net, and ANTENNADIFFAREA the diffusion area of its
drivers and antenna diodes. Every input has ANTENNAGATEAREA and every output
ANTENNADIFFAREA. An SRAM pin that states its gate area for each layer counts
with its largest figure. The inputs ``cfg_frac[5:0]`` reach no cell and carry
ANTENNAGATEAREA 0. No partial metal area is given, so the top's antenna
check counts no wire inside the partition.

In release 1.0 the inputs reach 0.1092 to 2.9016 um² of gate, the largest
being ``clk_core`` with two clock buffers, and the outputs drive with
0.7068 to 0.7086 um² of diffusion. ``scan_in[0]`` also carries an antenna
diode of 2.0154 um².

1.4 Timing views
----------------

The top's Liberty views carry no on-chip variation and no clock
uncertainty, which the chip's own constraints apply. Each is written in a
session with only its own corner loaded, from the sign-off SPEF of that
corner, and from a copy of the top's SDC without ``set_driving_cell`` and
``set_load``. ``write_timing_model`` would count an input's driving cell
into every arc from it, the clock ports' included, and would put the SDC's
output load into the output arcs beneath the chip's own load.

Each partition Liberty view is also written with only its own corner loaded
and without the ports' driving cells, so the fast view keeps its own
clock-to-output. Release 1.0's partition views were written from the flow's
own extraction, whose capacitance is the same at every corner, whereas
sign-off's extraction scales capacitance by 1.12 at the slow corner and by
0.88 at the fast corner. Section 1.5 gives the difference that this makes.
Release 1.1's partition views are written from sign-off's extraction of
their own corner (``eco/ulta_site_abstract.tcl``), which removes it.

Each level also has a Liberty view of scan shift at every corner
(``ulta_top_shift_slow.lib`` and so on), and a chip-level analysis of shift
must use these. A functional view holds only what the reset ports reach
with ``scan_mode`` at 0, the two flip-flops of each reset synchronizer. In shift mode ``scan_mode`` passes each reset port around its
synchronizer onto the whole reset tree of its domain. In the partition
``rst_n`` then reaches the reset pins of 1,178 registers. At the top it
reaches those of 1,638 registers and the four partitions' ``rst_n``, and
``s_axi_aresetn`` those of 45 registers. A shift view is written in the
same way as the functional view of its level and corner, from the same
database and sign-off SPEF, but from the level's shift SDC, and at both
levels without ``set_driving_cell`` and ``set_load``
(``scripts/handoff_shift_lib.tcl``). The top's shift views are written with
the partitions' shift views. The shift SDC holds ``scan_en`` and
``scan_mode`` at 1, so the shift views have no arcs from those two pins.

Every view times a reset port as a setup check against its clock port,
with the level's own clock insertion delay inside the arc. A chip-level
bound on the reset wire set with ``set_max_delay -ignore_clock_latency``,
as the top's SDC sets it at 8.138 ns in both modes, cannot be checked on
the views, since ``-ignore_clock_latency`` does not remove the insertion
delay that the arc contains. Under that bound ``rst_n`` reaches the partitions' registers in
shift mode with 0.199 ns to spare at the slow corner (run record R2, flat
timing), so the bound must be checked with the netlists, the SPEF and the
shift SDC.

Every view is characterised with the standard-cell Liberty of the flow
platform (revision 0.1.3), which the flow and sign-off read. The kit's own
copy is revision 0.1.4 and is slower. Flat timing with it gives the whole
design +0.061 ns of setup at the slow corner and +0.020 ns of hold at the
fast corner, against +0.298 ns and +0.046 ns with 0.1.3 (run record R2,
flat timing). Both pass, but a chip that signs off with 0.1.4 has that much
less margin in ``ulta_top``.

1.5 Hand-off check
------------------

``make handoff-check`` reads every view back into OpenROAD and OpenSTA. It
reads each level's netlist with its slow SPEF and both modes' SDC, and fails
if the SPEF names a net or pin that the netlist lacks. It requires
ANTENNAGATEAREA on every input of the partition's LEF, and writes the
antenna figures again from the partition's database, which must give the
same LEF. It then times the ports of each level in both modes at the slow,
typical and fast corners, each twice: flat (netlist, sign-off SPEF, the
SRAMs, and at the top the PHY and the partitions by their Liberty view of
the same mode) and by the level's own Liberty view of that mode. Both are
timed with the same bare constraints: ideal clocks at the ports, ideal
drive, 0.01 pF on each output and zero external delays. The two must agree
within a margin of 0.05 ns of slack in every check of every port group, and
a check that has a path in one view only fails. Where the paths from a port
fall into several path groups, the least slack of all of them counts. This
matters at the top in shift mode, where ``rst_n`` reaches the recovery
checks of the top's registers and the partitions' ``rst_n`` pins, which the
partition's view times as setup checks of ``clk_core``.

In functional mode each level is timed as its functional view was written.
The top's view is written with ``scan_en`` and ``scan_mode`` at 0 and
without a hold check on the resets, as its functional SDC sets them. The
partition's is written as its flow times it, with ``scan_mode`` at 0 and
``scan_en`` free, whose setup belongs to shift mode. In shift mode both
levels are timed as their shift SDC sets them, with every clock at the
40 ns shift period and ``scan_en`` and ``scan_mode`` at 1, and the top
again has no hold check on the resets. The port groups and the checks
compared in functional mode are as follows.

=========  ==========================================  ========  ====================
Level      Ports                                       Clock     Checks
=========  ==========================================  ========  ====================
ulta_top   sb_data, sb_valid, sb_ant, sb_frame         clk_core  max, min
ulta_top   ``s_axi_*`` inputs, ``s_axi_*`` outputs     clk_axi   max, min
ulta_top   scan_in[11:0], scan_out[11:0]               clk_core  max, min
ulta_top   scan_in[12], scan_out[12]                   clk_axi   max, min
ulta_top   rst_n                                       clk_core  max
ulta_top   s_axi_aresetn                               clk_axi   max
ulta_top   scan_en, scan_mode                          none      held at 0
ulta_site  ``lane_*``, ``tl_*``, ``cfg_*`` inputs      clk_core  max, min
ulta_site  ``smp_*``, ``sts_*`` outputs                clk_core  max, min
ulta_site  scan_in[1:0], scan_out[1:0], rst_n          clk_core  max, min
ulta_site  scan_en                                     clk_core  min
ulta_site  scan_mode                                   none      held at 0
=========  ==========================================  ========  ====================

Shift mode compares the same groups, except that ``scan_en`` and
``scan_mode`` are held at 1 at both levels. A check without a path must
have none in both views. The check does not cover the PHY's serial pins
``rx_p`` and ``rx_n``, which reach no register, or the clock ports, whose
insertion delay is part of every arc. The antenna figures are written again
by the same script, so they are not counted independently.

The check must also fail on six damaged copies that it makes itself. In
two of them a level's slow Liberty is replaced by its fast one, which is
compared in functional mode. In two more a level's slow shift view is
replaced by its functional view, and the shift comparison must fail on
``rst_n``. In the fifth the gate area of ``lane_valid`` is removed from the
partition's LEF, and in the sixth the ``lane_valid`` pin is removed from the
abstract that the antenna figures are added to.

The release 1.1 hand-off check gave the following largest differences of
Liberty slack less flat slack. Run R2's check compared functional mode at
the slow and fast corners only, with the same figures (run record R2,
hand-off check).

=========  =====  ======  ==========  ======
Level      Mode   Corner  Difference  Result
=========  =====  ======  ==========  ======
ulta_top   func   slow    0.003 ns    pass
ulta_top   func   typ     0.003 ns    pass
ulta_top   func   fast    0.003 ns    pass
ulta_top   shift  slow    0.003 ns    pass
ulta_top   shift  typ     0.003 ns    pass
ulta_top   shift  fast    0.003 ns    pass
ulta_site  func   slow    0.001 ns    pass
ulta_site  func   typ     0.001 ns    pass
ulta_site  func   fast    0.001 ns    pass
ulta_site  shift  slow    0.001 ns    pass
ulta_site  shift  typ     0.001 ns    pass
ulta_site  shift  fast    0.001 ns    pass
=========  =====  ======  ==========  ======

In shift mode the reset ports have the following slacks in the max check,
flat and by the shift views, which differ by less than 0.001 ns.

=========  ===============  =========  =========  =========
Level      Port             Slow (ns)  Typ (ns)   Fast (ns)
=========  ===============  =========  =========  =========
ulta_top   rst_n            34.342     36.675     38.020
ulta_top   s_axi_aresetn    38.103     38.868     39.317
ulta_site  rst_n            37.079     38.301     39.002
=========  ===============  =========  =========  =========

At every corner the worst ``rst_n`` path of the top ends at the ``rst_n`` pin
of ``u_site3``. The damaged copies failed: the fast views in functional mode
in 14 checks at the top and 10 in the partition, and the functional views
in shift mode on the resets alone. There the functional views give 41.392 ns
on the top's ``rst_n`` (7.050 ns more than flat), 40.049 ns on
``s_axi_aresetn`` (1.945 ns more) and 40.097 ns on the partition's
``rst_n`` (3.019 ns more). Both antenna copies failed on ``lane_valid``
alone.

The same check on release 1.0's views, with a partition LEF from
``scripts/lef_antenna.tcl``, passed at the top (0.003 ns) but found the
partition's slow view optimistic by 0.058 ns on its status outputs (6.183 ns
of slack by Liberty, 6.125 ns flat), because of the extraction difference of
section 1.4. Timed flat with the flow's own extraction instead, those ports
agree with the view within 0.001 ns. Release 1.0's hand-off was not built
again.

The bare check's slacks are not budgets. A negative hold slack, such as
-0.117 ns on the AXI4-Lite inputs or -0.983 ns on the top's scan inputs at
the slow corner, means that with the clock ideal at the port the input must
be held that long after the edge. Under each level's SDC, whose budgets
count from the registers' mean clock arrival, every port passes.

2. Outline and placement
========================

2.1 Outline
-----------

The two levels have the following outlines, read from the released
databases.

=========  ===================  ======================================  =====
Level      Die (um)             Core (um)                               Run
=========  ===================  ======================================  =====
ulta_top   2,574.24 x 1,670.76  (9.60, 7.56) to (2,564.64, 1,663.20)    T5
ulta_site  877.44 x 782.46      857.28 x 759.78                         S5
=========  ===================  ======================================  =====

The top signals on Metal2 to TopMetal1 and keeps TopMetal2 for VDD, VSS and
the VDDA straps. The partition signals on Metal1 to Metal5 and has its
supply pins on TopMetal1.

2.2 Macros
----------

The macros of the top are placed as follows (lower left and upper right
corners, run T5).

============================  ===============================  ======  ===============================
Instance                      Cell                             Orient  Box (um)
============================  ===============================  ======  ===============================
u_phy                         rxphy_x4                         R0      (936.96, 0) to (1,636.96, 450)
u_site0                       ulta_site                        R0      (9.60, 7.56) to (887.04, 790.02)
u_site1                       ulta_site                        R0      (9.60, 840.00) to (887.04, 1,622.46)
u_site2                       ulta_site                        MY      (1,687.20, 7.56) to (2,564.64, 790.02)
u_site3                       ulta_site                        MY      (1,687.20, 840.00) to (2,564.64, 1,622.46)
capture SRAM 0 to 3           RM_IHPSG13_1P_256x32_c2_bm_bist  R0      x 1,078.98 to 1,495.62,
                                                                       y 910.98 to 1,522.42
============================  ===============================  ======  ===============================

The PHY abuts the middle of the south edge. Its halo of 30 um is made by
cutting the standard-cell rows, so no cell of any kind can be placed within
30 um of the macro, and no signal wire, via or pin of the top crosses it.
The PHY keep-out check on T5 found no cell within 30 um and no signal shape
over the PHY other than on its own pins. A chip-level route must not cross
the PHY either.

3. Signal ports
===============

All 277 signal ports of ``ulta_top`` lie on the die edge. The table groups
them by side and layer, read from the T5 database. Pins on the west edge are
0.72 x 0.20 um, on the north edge 0.20 x 0.72 um, and the serial lane pins
1.0 x 1.5 um.

=====  =======  =====  ======================================================  ==========================
Side   Layer    Count  Ports                                                   Span (um)
=====  =======  =====  ======================================================  ==========================
West   Metal3   57     clk_core, clk_axi, s_axi_awaddr, s_axi_awvalid,         y 791.60 to 838.84
                       s_axi_awready, s_axi_araddr, s_axi_arvalid,
                       s_axi_arready, s_axi_bready, s_axi_bresp,
                       s_axi_bvalid, s_axi_rdata[29:10], s_axi_rdata[2:0]
West   Metal5   51     s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready,   y 791.60 to 833.80
                       s_axi_rdata[31:30], s_axi_rdata[9:3], s_axi_rresp,
                       s_axi_rvalid, s_axi_rready
West   Metal3   30     rst_n, s_axi_aresetn, scan_en, scan_mode,               y 1,624.04 to 1,662.04
                       scan_in[12:0], scan_out[12:0]
North  Metal2   131    sb_data[127:0], sb_valid, sb_ant, sb_frame              x 1,542.14 to 1,667.14
South  Metal4   8      rx_p[3:0], rx_n[3:0]                                    x 1,131.82 to 1,442.42
=====  =======  =====  ======================================================  ==========================

The AXI4-Lite ports and both clocks enter through the channel between
``u_site0`` and ``u_site1``, and the resets and scan ports through the
corridor along the north edge above ``u_site1``. On the north edge
``sb_data[63:0]`` (sites 0 and 1) lie west of the three strobes and
``sb_data[127:64]`` (sites 2 and 3) east of them.

Each serial lane port lies on its PHY pin where the PHY abuts the die edge,
so these eight nets carry no wire inside the block. The chip must connect
them at the south edge, where the PHY's pins lie.

4. Power
========

4.1 Supply pins
---------------

The block has three supplies, all with pins on TopMetal2 (run T5).

======  ===========================================================================  =========
Supply  Pins                                                                         Current
======  ===========================================================================  =========
VDD     21 horizontal straps, 10 um wide, at y = 10 + 80 k um (k = 0 to 20)          see 4.3
VSS     21 horizontal straps, 10 um wide, at y = 50 + 80 k um (k = 0 to 20)          see 4.3
VDDA    4 vertical straps, 20 um wide, from the south edge to y = 170 um             70 mA
======  ===========================================================================  =========

Every VDD and VSS strap runs the width of the die and ends in a 2 x 10 um pin
shape on the west and on the east edge. The six lowest pairs (y below 460 um)
are split around the PHY, so they end at x 933 to 935 um on its west side
and start at x 1,639 to 1,641 um on its east side. A further VSS strap at
y 793 to 803 um, between the partition rows, is a pin that does not reach the
die edge. Sign-off's IR analysis takes every one of these pin shapes as an
ideal supply (69 for VDD, 71 for VSS), so the chip grid must tie every strap
to hold the drops of section 4.3.

4.2 VDDA
--------

The PHY takes its own 1.2 V supply VDDA on TopMetal2 pins at y 30 to 50 um
and 150 to 170 um. Four TopMetal2 straps feed those pins from the south edge
and never touch the digital grid, and the chip must bring VDDA to them at
the die edge. The straps and their figures from the project's VDDA check on
T5 are as follows, with the PHY's 70 mA shared evenly.

===============  ========  =========  ===========  ==========  ============
Strap x (um)     Width     Length     Current      Drop        Density
===============  ========  =========  ===========  ==========  ============
1,014.46         20 um     170 um     17.5 mA      1.269 mV    0.875 mA/um
1,189.46         20 um     170 um     17.5 mA      1.269 mV    0.875 mA/um
1,364.46         20 um     170 um     17.5 mA      1.269 mV    0.875 mA/um
1,539.46         20 um     170 um     17.5 mA      1.269 mV    0.875 mA/um
===============  ========  =========  ===========  ==========  ============

The drop is 0.106% of 1.2 V against the 2.0% limit, and the density is 5.5%
of the DC limit of 16 mA/um in the LEF. Sign-off's own static analysis of
VDDA gives 0.109% (1.31 mV) at the PHY (T5).

4.3 IR drop and power
---------------------

The static IR-drop limit of 3% on VDD and VSS is shared as 1.0% inside a
partition and 2.0% at the top, because the drops add. VDDA is held to 2.0%.
A chip grid that adds its own drop above the block's TopMetal2 straps must
leave room for that. Sign-off measured the following static drops, with
ideal supplies at the block's pins.

======  ===================  ===============================  =====  ======
Supply  Level                Drop                             Limit  Run
======  ===================  ===============================  =====  ======
VDD     ulta_top             0.983% (11.8 mV) at the PHY      2.0%   T5
VSS     ulta_top             0.983% (11.8 mV) at the PHY      2.0%   T5
VDDA    ulta_top             0.109% (1.31 mV) at the PHY      2.0%   T5
VDD     ulta_site            0.121% (1.46 mV)                 1.0%   S5
VSS     ulta_site            0.125% (1.50 mV)                 1.0%   S5
======  ===================  ===============================  =====  ======

The total power is 258.4 mW at the typical corner (1.2 V, 25 C) on the
sustained workload of the testbench (R2; 255.7 mW in release 1.0, T5). It
contains 27.0 mW for each partition (R2) and 108 mW for the PHY, which is its
70 mA of VDDA and 20 mA of VDD at 1.2 V. Release 1.1's clocked spare
flip-flops account for most of the rise. Glitch power is not included, since the activity comes from
a simulation without cell delays.

5. Clocks
=========

5.1 Clock ports
---------------

Two clocks enter at the west edge. ``clk_core`` (122.88 MHz) and ``clk_axi``
(61.44 MHz) share a source but are treated as asynchronous, so the
integrator need not control their phase. Every signal between the domains
passes through a two-flop synchronizer or a handshake with held data.

=========  ==========  ================  ============  =========================
Clock      Frequency   Functional        Shift         Registers at the top (T5)
=========  ==========  ================  ============  =========================
clk_core   122.88 MHz  8.138 ns          40 ns         3,009
clk_axi    61.44 MHz   16.276 ns         40 ns         92
=========  ==========  ================  ============  =========================

5.2 Insertion delay and skew
----------------------------

The clock arrival at every register clock pin of the top was measured with
OpenROAD on the T5 database, with sign-off's extracted SPEF of each corner,
the functional SDC and 5% on-chip variation. A pin's arrival is taken midway
between its early and late arrival of the rising edge, as sign-off does, and
the skew is the maximum less the minimum. All times are in ns, and macro
pins are not counted.

=========  ===============  =====  ========  ========  ========  ========
Clock      Corner           Pins   Min       Mean      Max       Skew
=========  ===============  =====  ========  ========  ========  ========
clk_core   slow_1p08V_125C  3,009  2.071     2.298     2.592     0.521
clk_core   typ_1p20V_25C    3,009  1.298     1.453     1.681     0.383
clk_core   fast_1p32V_m40C  3,009  0.870     0.979     1.162     0.292
clk_axi    slow_1p08V_125C  92     0.935     0.959     1.002     0.067
clk_axi    typ_1p20V_25C    92     0.583     0.598     0.625     0.042
clk_axi    fast_1p32V_m40C  92     0.386     0.396     0.414     0.028
=========  ===============  =====  ========  ========  ========  ========

The earliest ``clk_core`` pin is a lane pipeline flip-flop
(``u_lane_pipe2``) and the latest the first stage of the core reset
synchronizer. Sign-off's own means (2.300, 1.455 and 0.980 ns for
``clk_core``) agree within 2 ps.

Each partition is clocked through its own buffer on the top's tree, and its
flip-flops see the arrival at its ``clk_core`` pin plus its own insertion.
The arrival at the four partition pins (T5) and the insertion inside the
partition (S5, measured the same way on its own database and SPEF) are as
follows.

===============  =====================  ==============================
Corner           Partition pins (T5)    Inside the partition (S5)
===============  =====================  ==============================
slow_1p08V_125C  1.088 to 1.184 ns      1.304 / 1.452 / 1.510 ns
typ_1p20V_25C    0.707 to 0.752 ns      0.818 / 0.914 / 0.955 ns
fast_1p32V_m40C  0.463 to 0.504 ns      0.549 / 0.614 / 0.637 ns
===============  =====================  ==============================

The partition figures are minimum, mean and maximum over its 1,576 register
clock pins, so a partition's skew is 0.205 ns at the slow corner.

The PHY's clock pin is balanced against the 100 flip-flops of its parallel
port. At the slow corner ``u_phy/clk`` arrives at 2.314 ns and those
flip-flops at 2.096 to 2.256 ns (mean 2.227 ns), 86 ps before the pin. The
offset is 66 ps at the typical and 55 ps at the fast corner, within the
100 ps target (T5).

6. Resets
=========

Each domain has its own active-low reset: ``rst_n`` for ``clk_core`` and
``s_axi_aresetn`` for ``clk_axi``. Each is asserted asynchronously and
released through a two-flop reset synchronizer in its domain, and each
partition resynchronizes the top's synchronized core reset once more. A
reset must stay low for at least 16 cycles of its own clock, with that clock
running, so that the other end of the AXI crossing sees it before it ends.

The resets have no required order. Either can be asserted and released
alone, and the outcome of a reset of one domain is given in the interface
specification, section 4.3. At power-up both resets are held low until both
clocks have run for 16 cycles of their own, and they can then be released
in either order. The AXI ready outputs then stay 0 until both domains are out
of reset and the crossing is idle. After ``rst_n`` is released, the core end
of the crossing is ready at the twelfth rising edge of ``clk_core`` counted
from the first at which ``rst_n`` is sampled high. A waiting transfer then
sees its ready output rise after the fourth or fifth rising edge of
``clk_axi`` after that edge, and is accepted at the next one.

In scan mode (``scan_mode`` at 1) both reset ports reach the registers
directly, bypassing the synchronizers. Both must therefore be held high
during shift.

7. Test
=======

Full scan covers every flip-flop outside the PHY, 9,397 in all, in thirteen
chains of at most 1,000 flip-flops. Release 1.1's spare flip-flops (156 at
the top, 78 in each partition) are on no chain: their outputs are open and
their inputs tied (design specification, section 8.4). Each chain lies within one clock domain,
and none is inverted. The chains are as follows (T5 and S5, traced from the
netlists).

==========  ===============  ========  ================================  ======
Chain       Ports            Clock     Contents                          Length
==========  ===============  ========  ================================  ======
0 to 7      scan_in[7:0],    clk_core  two per partition, site *k* on    787
            scan_out[7:0]              chains 2\ *k* and 2\ *k* + 1
8           scan_in[8]       clk_core  top                               752
9           scan_in[9]       clk_core  top                               752
10          scan_in[10]      clk_core  top                               752
11          scan_in[11]      clk_core  top                               753
12          scan_in[12]      clk_axi   AXI4-Lite slave and its end of    92
                                       the crossing
==========  ===============  ========  ================================  ======

Each chain *n* leaves on ``scan_out[n]``. In shift mode ``scan_en`` and
``scan_mode`` are 1, both resets are high and both clocks run at 25 MHz.
``scan_in`` is changed after a falling edge and taken at the next rising
edge, so a bit appears on ``scan_out`` after as many rising edges as its
chain is long. Clock gates take their test enable from ``scan_en`` or
``scan_mode``, so they are open during shift. The scan shift simulation of
the T5 netlist shifted a random pattern through all thirteen chains with no
mismatch.

8. Constraints
==============

Each mode has its own SDC, and both are signed off at every corner. The
table gives the file for each mode.

========  ==============================  ==============================================
Mode      SDC                             Settings
========  ==============================  ==============================================
func      constraints/ulta_top_func.sdc   ``scan_en`` and ``scan_mode`` held at 0,
                                          ``clk_core`` 8.138 ns, ``clk_axi`` 16.276 ns
shift     constraints/ulta_top_shift.sdc  ``scan_en`` and ``scan_mode`` held at 1,
                                          both clocks 40 ns
========  ==============================  ==============================================

The port budgets of both modes are as follows. Setup uncertainty is 240 ps
and hold uncertainty 50 ps on both clocks, with 5% on-chip variation.

==========================================  ========  ==============================  =============
Ports                                       Clock     Functional                      Shift
==========================================  ========  ==============================  =============
sb_data, sb_valid, sb_ant, sb_frame         clk_core  3.3 ns output                   16 ns
``s_axi_*``                                 clk_axi   8.9 ns input and output         16 ns
scan_in/out 0 to 11, scan_en, scan_mode     clk_core  3.256 ns (40% of the period)    16 ns
scan_in[12], scan_out[12]                   clk_axi   6.510 ns (40% of the period)    16 ns
rst_n, s_axi_aresetn                        none      8.138 ns maximum delay, no      as functional;
                                                      hold check                      rst_n 4.0 ns
                                                                                      to each
                                                                                      partition's
                                                                                      rst_n pin
==========================================  ========  ==============================  =============

Port delays are counted from the register nearest to the mean clock arrival
of its clock, which the SDC finds with ``at_mean_arrival`` from the sign-off
command's own Tcl (``/opt/signoff/sdc.tcl``). A chip-level analysis must
source that file, or replace the reference pins with a clock latency of the
mean arrival in section 5.2. The variable ``::clock_tree_built`` set to 1
makes the SDC propagate the clocks. The crossings between ``clk_core`` and
``clk_axi`` are bounded by a maximum delay of one ``clk_core`` period with
the hold check removed, and the serial lane ports are analog and reach no
register. The PHY's parallel port is timed by the PHY's Liberty arcs at its
clock pin.

9. Estimates and open items
===========================

Some figures rest on models rather than on silicon data, and these are
estimates.

- The PHY's LEF and Liberty are written by this project from the PHY
  figures of the requirements: its outline and pins, the 5.29 ns arcs of its
  parallel port and its 70 mA of VDDA and 20 mA of VDD. The PHY port
  timing (flat setup slack +1.658 ns from the PHY and +0.753 ns into it at
  the slow corner, hold +0.097 ns into it at the fast corner; run record
  R2, flat timing, revision 0.1.3), the PHY clock pin balance, every VDDA figure, the top's VDD and
  VSS drop (whose worst point is at the PHY) and the 108 mW of the PHY in the
  total power rest on these views. The PHY has no layout, so its cell is
  empty in the GDS and DRC and LVS do not cover it.
- The capture SRAMs and the partitions' queue SRAMs are timed and powered
  from the kit's Liberty models of the SRAM macros, so the SRAM paths, the
  clock arrival at the SRAM pins and the SRAM share of the power are
  estimates.
- The partition is timed at the top from its own Liberty abstract. The
  project's flat timing of both levels' netlists with their sign-off
  parasitics covers the paths across the boundary: the worst setup path
  across it has +1.878 ns at the slow corner and the worst hold path +0.238
  ns at the fast corner, and the whole design +0.298 ns of setup and +0.046
  ns of hold (run record R2, flat timing, revision 0.1.3).

The top is not signed off. In run R2, as in R1 and T5, sign-off's parasitics check
counts the eight serial lane nets as unannotated, because they carry no
wire: each port lies on its PHY pin at the die edge, where the
specification places it. This is a limit of the check (a ``tool:`` row of
the pending list), and the PHY keep-out check stands in for it by
confirming that each port overlaps its PHY pin. Every other check of the top
passes, and the partition gives ``SIGNOFF PASS``, with the release bars too.
