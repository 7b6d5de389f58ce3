.. ============================================================================
.. r2_flat_timing.rst: flat timing of release run R2 across both levels
.. ============================================================================

===================================
Run R2: flat timing of release 1.1
===================================

Run R2 is the run of release 1.1 (``r2_release.rst``). This record times its
routed top (flow variant ``release_1_1``) flat with the four copies of the
partition (``release_1_1``), each level with its own netlist and the
parasitics that sign-off extracted in R2. Every path closes at both corners
in both modes, the PHY port included, with either revision of the
standard-cell Liberty. The figures move by a few picoseconds from release
1.0's (``r1_flat_timing.rst``), where the ECO's clock leaves took their new
spare flip-flops.

1. How it was run
=================

``make flat-report`` ran in R2's checkout (03:34 to 03:41 UTC) while the
top's sign-off of ``make signoff`` was running, on the parasitics that
sign-off had extracted of both levels, once with each revision of the
standard-cell Liberty, each run in its own folder::

    make flat-report CHECKS_BUILD=build/checks_report_013 FLAT_CELL_LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib
    make flat-report CHECKS_BUILD=build/checks_report_014

Revision 0.1.3 is the flow platform's copy, which the flow and sign-off
read; 0.1.4 is the kit's own, the script's default. Each of the eight
sessions found parasitics on every loaded net (4,023 drivers unannotated,
none with a load; the spare cells' open outputs and the ECO's tie cells add
to release 1.0's 972) and ended with ``pass``.

2. PHY port and partition boundaries
====================================

The worst paths of functional mode are given in the following table, in
ns, with release 1.0's figure (run R1, revision 0.1.3) for comparison.

============================  ======  ============  ============  ============  ============  =========
Path                          Check   Slow, 0.1.3   Fast, 0.1.3   Slow, 0.1.4   Fast, 0.1.4   R1, 0.1.3
============================  ======  ============  ============  ============  ============  =========
PHY outputs to ``u_phy_if``   setup   1.658         2.039         1.623         2.017         1.657
PHY outputs to ``u_phy_if``   hold    5.130         5.053         5.095         5.031         5.053
``u_phy_if`` to PHY inputs    setup   0.753         1.916         0.713         1.891         0.755
``u_phy_if`` to PHY inputs    hold    0.398         0.097         0.381         0.087         0.096
Into a partition              setup   1.878         3.576         1.828         3.541         1.880
Out of a partition            setup   2.154         3.663         2.138         3.655         2.154
Into a partition              hold    0.948         0.284         0.900         0.255         0.284
Out of a partition            hold    0.540         0.238         0.493         0.207         0.237
Whole design                  setup   0.298         1.916         0.061         1.891         0.291
Whole design                  hold    0.260         0.046         0.231         0.020         0.044
============================  ======  ============  ============  ============  ============  =========

The R1 column gives the slow corner for setup and the fast corner for hold.
The whole design's worst setup path is still the top's correlator path,
0.298 ns with revision 0.1.3, equal to the top's sign-off figure::

    pass  design                           max      0.298 ns  u_corr_engine.u_peak.above[1]$_DFFE_PP_/Q -> u_corr_engine.u_peak.numerator[23]$_DFFE_PP_/D

Its worst hold path is still the SRAM address inside a partition, at the
fast corner::

    pass  design                           min      0.046 ns  u_site2/u_queue.sram_address[1]$_DFF_PN0_/Q -> u_site2/u_queue.u_antenna1.u_macro/A_ADDR[1]

3. Shift mode
=============

As in release 1.0, the reset is the only boundary path in shift mode with
less than 20 ns of setup slack: ``rst_n`` reaches every partition register
under the top's 8.138 ns bound with 0.199 ns at the slow corner (0.150 ns
with 0.1.4) and 5.137 ns at the fast corner (5.110 ns with 0.1.4).

4. Clock insertion delay and skew
=================================

The ``clk_core`` arrival, the mean of early and late, at the flip-flop clock
pins is given in the following table (revision 0.1.3). The counts include
the spare flip-flops (156 at the top, 78 in each partition), which the ECO
hung on existing clock leaves.

===========  ==========  ==========================  ==========================
Level        Flip-flops  Slow min / mean / max (ns)  Fast min / mean / max (ns)
===========  ==========  ==========================  ==========================
Top          3165        2.072 / 2.302 / 2.595       0.870 / 0.981 / 1.164
``u_site0``  1652        2.200 / 2.350 / 2.408       0.966 / 1.032 / 1.056
``u_site1``  1652        2.101 / 2.251 / 2.310       0.906 / 0.972 / 0.997
``u_site2``  1652        2.174 / 2.323 / 2.381       0.997 / 1.063 / 1.086
``u_site3``  1652        2.177 / 2.327 / 2.386       0.948 / 1.014 / 1.037
All          9773        2.072 / 2.309 / 2.595       0.870 / 1.008 / 1.164
===========  ==========  ==========================  ==========================

The skew over all flip-flops is 0.523 ns at slow and 0.293 ns at fast,
against 0.521 ns and 0.292 ns in release 1.0.

5. Not checked
==============

The partition's netlist in these sessions is the flow's ``6_final.v``,
which lacks the partition's seven antenna diodes; their parasitics are
read but their pin loads are not. The hand-off netlist, written from the
database, includes them. The typical corner was not timed flat.
