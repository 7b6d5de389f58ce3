.. ============================================================================
.. r3_flat_timing.rst: flat timing of release run R3 across both levels
.. ============================================================================

===================================
Run R3: flat timing of release 1.2
===================================

Run R3 is the run of release 1.2 (``r3_release.rst``). This record times its
routed top (flow variant ``release_1_2``) flat with the four copies of
release 1.1's partition (``release_1_1``), each level with the netlist
written from its database (antenna diodes included) and the parasitics
that sign-off extracted in R3. With the standard-cell Liberty that the flow
and sign-off read (revision 0.1.3), every path closes at the slow, typical
and fast corners in both modes, the PHY port included, and the worst setup path equals the
top's sign-off figure. With the kit's own Liberty (revision 0.1.4), the
new read path of ``STATUS`` bit 1 misses setup by 0.079 ns at the slow
corner; every other path closes.

1. How it was run
=================

``make flat-report`` ran in R3's checkout of 8c97e2f after R3 had ended
(23 Dec, 13:38 to 13:44 UTC), on R3's databases and the parasitics of R3's
sign-off folders ``ulta_top_1_2`` and ``ulta_site``, once with each revision
of the standard-cell Liberty, each in its own folder::

    make flat-report CHECKS_BUILD=build/checks_report_013 FLAT_CELL_LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib
    make flat-report                                       # revision 0.1.4, first session only

The recipe of 8c97e2f stopped at its first failing session, so the other
three sessions with revision 0.1.4 were started by hand with the same
settings (``build/checks_report_014``). The recipe of commit bd7e69a runs
all four sessions and fails after them; run from R3's checkout with that
Makefile (``CHECKS_BUILD=build/checks_report_014b``), it printed the same
pass and fail lines, byte for byte, and ended with::

    flat-report: failed in func_slow

The recipe of commit 51a6f33 adds the typical corner (six
sessions). Run in the same way from a checkout of it on R3's build, once
with each revision (``build/checks_report_013_3c`` and
``build/checks_report_014_3c``, 15:46 to 15:53 UTC), it passed every
session with revision 0.1.3 and failed only ``func_slow`` with 0.1.4; its
slow and fast lines equal those of the first runs, byte for byte.

Each session found parasitics on every loaded net (3,979 drivers
unannotated, none with a load) and no parasitic naming an object missing
from the netlists.

2. Worst paths
==============

The worst slack of each group, in ns, functional mode. "Through the metal
patch" is the worst path through a net that release 1.2 rerouted.

============================  ======  ============  ============  ============  ============
Path                          Check   Slow, 0.1.3   Fast, 0.1.3   Slow, 0.1.4   Fast, 0.1.4
============================  ======  ============  ============  ============  ============
Whole design                  setup   0.022         1.917         **-0.079**    1.892
Whole design                  hold    0.260         0.046         0.231         0.020
Through the metal patch       setup   0.022         5.086         **-0.079**    5.031
Through the metal patch       hold    0.541         0.187         0.536         0.184
PHY outputs to ``u_phy_if``   setup   1.655         2.038         1.620         2.016
PHY outputs to ``u_phy_if``   hold    5.132         5.054         5.097         5.032
``u_phy_if`` to PHY inputs    setup   0.755         1.917         0.715         1.892
``u_phy_if`` to PHY inputs    hold    0.396         0.096         0.379         0.086
Into a partition              setup   1.877         3.574         1.827         3.538
Out of a partition            setup   2.155         3.663         2.138         3.655
Into a partition              hold    0.951         0.285         0.903         0.256
Out of a partition            hold    0.538         0.238         0.492         0.207
============================  ======  ============  ============  ============  ============

The whole design's worst setup path with revision 0.1.3 is the top's new
read path, 0.022 ns, equal to the top's sign-off figure in R3::

    pass  design                           max      0.022 ns  u_axi_bridge.stage_address[5]$_DFFE_PN0P_/Q -> u_regfile.reg_rdata[1]$_DFFE_PP_/D

Release 1.1's worst setup path (run R2, 0.298 ns, in the correlator) is no
longer the worst. The worst hold path is still the SRAM address inside a
partition at the fast corner, 0.046 ns, as in R2.

3. The miss with the kit's Liberty
==================================

With revision 0.1.4 at the slow corner the same path reads::

    FAIL  design                           max     -0.079 ns  u_axi_bridge.stage_address[5]$_DFFE_PN0P_/Q -> u_regfile.reg_rdata[1]$_DFFE_PP_/D

==============================  ===========  ===========
Slow corner (ns)                0.1.3        0.1.4
==============================  ===========  ===========
Launch clock latency            2.374        2.394
Data path                       7.500        7.590
Capture latency less CRPR       1.939        1.885
Setup time                      0.337        0.338
Slack                           +0.022       -0.079
==============================  ===========  ===========

The path runs from the bus bridge's address register through the
register file's site decode, which release 1.1 drew (an ``inv_1`` and a
``nor2_1`` on nets of 90 and 83 fF, 0.91 and 1.16 ns), into ``rev_or_1``
and then through the spare cells ``spare_g10_or2_1`` and
``spare_g10_buf_0`` to ``reg_rdata[1]``; the two rerouted nets around the
spare OR carry 75 and 74 fF. Revision 0.1.4 adds about 1% to each stage.
Sign-off reads revision 0.1.3, the flow platform's copy, and passes; the
project's flat timing check of ``make signoff`` (the flow's own
extraction, revision 0.1.4) found 0.297 ns as the design's worst setup
slack, on another path. The miss is listed as open in the README. It is
not mended: a mend would be a new metal ECO and a new release of the top.

Typical corner
--------------

At the typical corner (sign-off's typical extraction; functional mode)
every path closes with both revisions:

============================  ======  ===========  ===========
Path                          Check   Typ, 0.1.3   Typ, 0.1.4
============================  ======  ===========  ===========
Whole design                  setup   1.499        1.469
Whole design                  hold    0.123        0.094
Through the metal patch       setup   3.263        3.191
Through the metal patch       hold    0.318        0.315
PHY outputs to ``u_phy_if``   setup   1.898        1.872
``u_phy_if`` to PHY inputs    setup   1.499        1.469
``u_phy_if`` to PHY inputs    hold    0.198        0.187
Into a partition              hold    0.533        0.498
Out of a partition            hold    0.355        0.317
============================  ======  ===========  ===========

The worst setup path is the PHY's control port (sign-off's typical setup
figure for the top is the same 1.499 ns); the worst hold path is the
partition's SRAM address, as at the other corners. The ``clk_core`` skew
over all flip-flops is 0.382 ns.

4. Clock insertion delay and skew
=================================

The ``clk_core`` arrival, the mean of early and late, at the flip-flop
clock pins (revision 0.1.3). The counts include the spare flip-flops; the
eight that release 1.2 wired stay on the clock leaves they sat on.

===========  ==========  ==========================  ==========================
Level        Flip-flops  Slow min / mean / max (ns)  Fast min / mean / max (ns)
===========  ==========  ==========================  ==========================
Top          3165        2.076 / 2.304 / 2.597       0.872 / 0.982 / 1.165
``u_site0``  1652        2.200 / 2.350 / 2.409       0.967 / 1.033 / 1.056
``u_site1``  1652        2.101 / 2.251 / 2.310       0.906 / 0.973 / 0.997
``u_site2``  1652        2.173 / 2.323 / 2.381       0.998 / 1.064 / 1.086
``u_site3``  1652        2.177 / 2.327 / 2.386       0.949 / 1.015 / 1.038
All          9773        2.076 / 2.310 / 2.597       0.872 / 1.008 / 1.165
===========  ==========  ==========================  ==========================

The skew over all flip-flops is 0.521 ns at slow and 0.293 ns at fast
(R2: 0.523 and 0.293).

5. Shift mode
=============

The reset is still the only boundary path in shift mode with less than
20 ns of setup slack: ``rst_n`` reaches every partition register under the
top's 8.138 ns bound with 0.199 ns at the slow corner (0.149 ns with
0.1.4) and 5.137 ns at the fast corner (5.110 ns with 0.1.4), as in R2.
Through the metal patch, shift mode's worst paths are the reset of the
spare flip-flop ``spare_g10_sdfrbpq_1`` (setup 4.046 ns slow) and its scan
input from ``spare_g10_sdfrbpq_0`` (hold 0.187 ns fast).
