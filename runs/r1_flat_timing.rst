.. ============================================================================
.. r1_flat_timing.rst: flat timing of release run R1 across both levels
.. ============================================================================

===================================
Run R1: flat timing of release 1.0
===================================

Run R1 is the release run: ``make signoff`` and ``make handoff`` from a
clean checkout of commit ba20a48 with an empty build folder (``r1_release.rst``).
Its routed databases are byte for byte those of the clean rebuild of commit
f3e0551 that repeated every figure of runs S5 and T5. This record
times the routed top (``eco2``) flat with the four copies of the partition,
each level with its own netlist and the parasitics that sign-off extracted
in R1. Every path closes at both corners in both modes, the PHY port
included, with either revision of the standard-cell Liberty.

1. How it was run
=================

``make flat-report`` ran in the release checkout with
``scripts/flat_report.tcl`` of commit 0fae85e (the only change after ba20a48
that touches a script; ``make signoff`` and ``make handoff`` do not read it).
It runs OpenSTA once per corner and mode, reads both netlists, links the top,
reads the top's SPEF and the partition's SPEF once per copy
(``read_spef -path``), and reads the top's SDC of the mode. The partition's
own SDC is not read, since its ports are internal pins of the flat design;
ulta_site port timing budgets, section 4, compares its budgets with these
paths instead. Each session found parasitics on every loaded net (972
drivers unannotated, none with a load).

It ran twice, once with each revision of the standard-cell Liberty found on
this machine:

- revision 0.1.3, the flow platform's copy
  (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), which synthesis, placement,
  repair and sign-off all read; set with ``FLAT_CELL_LIB_DIR``;
- revision 0.1.4, the kit's own copy
  (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), the script's
  default. It differs from 0.1.3 in the pins' rise and fall capacitance
  ranges and in about 1,200 rows of the delay tables; the pins' nominal
  capacitances are equal.

::

    make flat-report                                                   # 0.1.4
    FLAT_CELL_LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib make flat-report   # 0.1.3

2. PHY port
===========

The PHY port closes in both directions at both corners. The worst paths of
functional mode are given in the following table, in ns.

============================  ======  ============  ============  ============  ============  ===================
Path                          Check   Slow, 0.1.3   Fast, 0.1.3   Slow, 0.1.4   Fast, 0.1.4   Worst pin
============================  ======  ============  ============  ============  ============  ===================
PHY outputs to ``u_phy_if``   setup   1.657         2.039         1.622         2.017         ``u_phy/rxd[20]``
PHY outputs to ``u_phy_if``   hold    5.131         5.053         5.095         5.031         ``u_phy/rxd[9]``
``u_phy_if`` to PHY inputs    setup   0.755         1.916         0.714         1.891         ``u_phy/ctl[2]``
``u_phy_if`` to PHY inputs    hold    0.397         0.096         0.380         0.087         ``u_phy/ctl[19]``
============================  ======  ============  ============  ============  ============  ===================

The report lines of the slow corner with revision 0.1.3 read::

    pass  PHY outputs to u_phy_if          max      1.657 ns  u_phy/rxd[20] -> u_phy_if.lane_data[20]$_DFF_P_/D
    pass  u_phy_if to PHY inputs           max      0.755 ns  u_phy_if.phy_ctl[2]$_DFF_PN0_/Q -> u_phy/ctl[2]

3. Partition boundaries and hold
================================

The worst paths into and out of any partition, and those of the whole
design, are given in the following table for functional mode, in ns.

======================  ======  ============  ============  ============  ============
Path                    Check   Slow, 0.1.3   Fast, 0.1.3   Slow, 0.1.4   Fast, 0.1.4
======================  ======  ============  ============  ============  ============
Into a partition        setup   1.880         3.577         1.828         3.540
Out of a partition      setup   2.154         3.664         2.142         3.657
Into a partition        hold    0.946         0.284         0.901         0.254
Out of a partition      hold    0.543         0.237         0.493         0.207
Whole design            setup   0.291         1.916         0.054         1.891
Whole design            hold    0.249         0.044         0.222         0.019
======================  ======  ============  ============  ============  ============

The worst setup path across a boundary is a scan path, from the top's port
into a partition's first scan flip-flop::

    pass  into any partition               max      1.880 ns  scan_in[3] -> u_site1/u_read_side.read_index[2]$_DFFE_PN0P_/SCD

Hold at the fast corner is worst inside a partition, on an SRAM address,
and at the boundary on the sample outputs (0.1.3)::

    pass  design                           min      0.044 ns  u_site2/u_queue.sram_address[1]$_DFF_PN0_/Q -> u_site2/u_queue.u_antenna1.u_macro/A_ADDR[1]
    pass  out of any partition             min      0.237 ns  u_site0/u_farrow.out_data[3]$_DFF_PN0_/Q -> u_sample_pipe.mid_data[3]$_DFF_P_/D

With revision 0.1.3 the whole design's worst setup path is the top's own
correlator path (``u_corr_engine.u_peak.above[1]`` to ``numerator[23]``) at
0.291 ns, the figure of the top's sign-off. With revision 0.1.4 the same
path reads 0.054 ns. This explains the difference between the flat report
and sign-off that run record T5, flat timing, left open: that report read
the kit's revision, and sign-off reads the flow platform's. The 0.24 ns
is spread over the path: in a session of the same layout and parasitics,
each of its 30 data cells was 0.3 to 7.2% slower with 0.1.4 (half of them
by more than 4.9%), the flip-flop's clock-to-output included.

4. Shift mode
=============

At 40 ns every boundary path keeps more than 20 ns of setup slack except
the reset. ``scan_mode`` bypasses the reset synchronizers, so ``rst_n``
reaches every partition register straight from the port under the top's
8.138 ns bound (0.1.3)::

    pass  design                           max      0.202 ns  rst_n -> u_site3/u_queue.sram_address[1]$_DFF_PN0_/RESET_B

With revision 0.1.4 the path has 0.152 ns; at the fast corner it has 5.138
ns (0.1.3) and 5.111 ns (0.1.4). The port has no hold check in shift, and
hold in shift equals that of functional mode, because the same paths
remain.

5. Clock insertion delay and skew
=================================

The ``clk_core`` arrival, the mean of early and late, at the flip-flop clock
pins of each level is given in the following table (revision 0.1.3). SRAM
and PHY clock pins are not counted.

===========  ==========  ==========================  ==========================
Level        Flip-flops  Slow min / mean / max (ns)  Fast min / mean / max (ns)
===========  ==========  ==========================  ==========================
Top          3009        2.072 / 2.300 / 2.593       0.871 / 0.980 / 1.163
``u_site0``  1574        2.201 / 2.350 / 2.409       0.966 / 1.032 / 1.055
``u_site1``  1574        2.103 / 2.251 / 2.310       0.906 / 0.972 / 0.996
``u_site2``  1574        2.176 / 2.324 / 2.382       0.996 / 1.062 / 1.085
``u_site3``  1574        2.179 / 2.327 / 2.386       0.948 / 1.014 / 1.037
All          9305        2.072 / 2.309 / 2.593       0.871 / 1.007 / 1.163
===========  ==========  ==========================  ==========================

The skew over all flip-flops is 0.521 ns at slow and 0.292 ns at fast, set
by the top's own registers; within each partition it is 0.206 to 0.208 ns
and 0.088 to 0.091 ns. With revision 0.1.4 every figure of this table lies
within 0.005 ns of these, and each skew within 0.001 ns. The PHY's clock
pin sees 2.199 to 2.430 ns at slow and 0.943 to 1.043 ns at fast (0.1.4:
2.175 to 2.452 and 0.928 to 1.056 ns), inside the range of the top's
flip-flops.

6. Not run
==========

The typical corner was not timed flat. The partition's netlist lacks its
seven antenna diodes, which its parasitics name, so their pin capacitance is
missing. The revision 0.1.4 figures are a cross-check only: no stage of the
flow and no sign-off check reads that revision.
