.. ============================================================================
.. r6_measure.rst: run R6, release 1.2 rebuilt and measured
.. ============================================================================

==============================================
Run R6: release 1.2 rebuilt and measured
==============================================

Run R6 rebuilt release 1.2 on a new machine and measured its power and cells
as sign-off measures them, before any change of release 2.0. Every figure of
release 2.0's targets is compared with this record.

1. What was run
===============

R6 ran in a clean checkout (``/work/r6``) of commit c88751f, which differs
from release 1.2's commit 3413765 only in documents, with an empty build
folder and signoff 1.6d. ``make signoff`` ran with its default core counts
from 22:21 to 00:17 UTC (23 to 24 Dec, 116 minutes) and exited 0. The measurement scripts were then run on
R6's databases and sign-off folders::

    make signoff
    make measure MEASURE_SITE=/work/r6/build/ulta_site/results/ihp-sg13g2/ulta_site/release_1_1 \
                 MEASURE_TOP=/work/r6/build/ulta_top/results/ihp-sg13g2/ulta_top/release_1_2 \
                 MEASURE_SITE_SIGNOFF=/work/r6/build/signoff/ulta_site \
                 MEASURE_TOP_SIGNOFF=/work/r6/build/signoff/ulta_top_1_2

``scripts/cell_census.py`` sorts the placed cells of a database by kind,
and ``scripts/power_breakdown.py`` sorts sign-off's own ``power/instances.tsv``
by group and by unit, with the partitions at their own run's figure and the
PHY at the configuration's ``macro_mw``. Its groups add up to sign-off's
``power_mw`` at both levels, and its clock, sequential, combinational and
macro sums equal sign-off's figures to 0.0001 mW. ``make measure`` fails on a
database that is not placed and on an instance list cut short.

2. Rebuild
==========

The following table gives the SHA-256 prefixes of R6's databases against
run R5's. Every one is the same.

=========================================================  ================  ================
File                                                       R5                R6
=========================================================  ================  ================
partition ``base/6_final.odb`` (release 1.0)               d67d0cf054c1c18c  d67d0cf054c1c18c
partition ``release_1_1/6_final.odb``                      44edf3bf661e32d7  44edf3bf661e32d7
partition ``views_1_1/ulta_site.lef``                      39d31a4048f96cad  39d31a4048f96cad
partition ``views_1_1/ulta_site_slow.lib``                 97e64426e3383f37  97e64426e3383f37
partition ``views_1_1/ulta_site_typ.lib``                  b443837015a4294d  b443837015a4294d
partition ``views_1_1/ulta_site_fast.lib``                 d30d03fb77bd0138  d30d03fb77bd0138
top ``eco2/6_final.odb`` (release 1.0)                     36b192b43277101e  36b192b43277101e
top ``release_1_1/6_final.odb``                            e03c77e6c7082dbf  e03c77e6c7082dbf
top ``release_1_2/6_final.odb``                            5a90b2a82672f41d  5a90b2a82672f41d
top ``release_1_2/6_final.def``                            1a37c6b3dcfb8a13  1a37c6b3dcfb8a13
=========================================================  ================  ================

The verdicts are R5's: ``ulta_site`` SIGNOFF PASS with 30 checks passed, and
``ulta_top-release_1_2`` SIGNOFF OPEN with 30 passed and parasitics and goals
open. The top's mutants are 26 of 30 and control 19 of 20; the partition's
29 of 30 and 19 of 20. Setup is +0.022 ns and hold +0.087 ns at the top,
+0.307 ns and +0.057 ns in the partition.

3. Power
========

Power is sign-off's: the workload run (``test=workload``) on the final
netlist, at the typical corner, with the parasitics extracted from the
layout. The top's 258.4 mW holds four partitions at 27.0 mW and the PHY at
108.0 mW, so its digital power is 150.4 mW, of which 42.4 mW is the top's
own.

=====================  ===============  ==================
Group (mW)             Top, own cells   Partition, each
=====================  ===============  ==================
Clock network          18.76            9.70
Registers              14.84            9.31
Combinational logic    2.53             3.53
Spare flip-flops       0.55             0.40
SRAM macros            5.64             4.07
Total                  42.38            27.02
=====================  ===============  ==================

The clock network comes first at both levels: 44% of the top's own power and
36% of the partition's. The tree builder drove every branch and leaf with
``sg13g2_buf_16`` (1,162 tree cells at the top, 474 in the partition, of
which 150 and 132 are dummy loads). The registers come second, mostly their
clock pins' internal power. Synthesized logic, repair and hold buffers
together are under 1.1 mW at the top and 3.5 mW in the partition, and SRAM
power follows the accesses that the function needs.

The following table gives the power of each unit, with synthesized logic
counted to the registers it feeds.

========================  ==========  ===========================  ==========
Top unit                  mW          Partition unit               mW
========================  ==========  ===========================  ==========
Clock tree                18.74       Clock tree                   9.69
``u_capture`` with SRAMs  6.51        ``u_farrow``                 5.16
``u_correlator``          3.31        ``u_queue`` with SRAMs       5.03
``u_sample_pipe``         2.61        ``u_read_side``              2.81
``u_peak``                2.32        ``u_slot_table``             1.73
``u_regfile``             2.29        ``u_deframer``               0.56
Registers without a unit  1.19        Partition's own registers    0.40
``u_loop_filter``         0.78        ``u_write_side``             0.20
``u_phy_if``              0.74        Repair buffers               0.67
Lane pipes, four          1.41        Spare flip-flops             0.40
Other                     2.48        Other                        0.37
========================  ==========  ===========================  ==========

4. Cells
========

The following table gives the placed cells of each level by kind, with
their area. Fill and decap are left out (44,046 cells at the top, 24,304 in
the partition).

==================================  ==================  ==================
Kind                                Top                 Partition
==================================  ==================  ==================
Logic, as synthesized               13,373 / 119,036    9,856 / 90,827
Scan flip-flops                     3,101 / 196,995     1,574 / 99,955
Ties                                1,894 / 13,746      635 / 4,609
Clock tree                          1,162 / 41,299      474 / 17,531
Clock gates                         4 / 123             1 / 31
Timing repair buffers               2,160 / 17,892      1,441 / 10,600
Port buffers                        248 / 1,820         102 / 744
Hold buffers                        673 / 10,990        202 / 3,299
Antenna diodes                      691 / 3,761         7 / 38
REVISION logic                      26 / 303            0
Placed cells, spares aside          23,332 / 405,965    14,292 / 227,633
Spare cells                         1,390 / 22,854      622 / 10,643
Placed cells with spares            24,722 / 428,819    14,914 / 238,276
==================================  ==================  ==================

Areas are in um2. The totals equal sign-off's own cell counts and areas.

5. Causes
=========

Ties. The kit has no flip-flop without a reset pin, so each register
without a reset holds its ``RESET_B`` high through a tie cell, and the
flow's tie repair gives every load its own cell: 1,418 tie-highs at the top
and 396 in each partition drive nothing but one ``RESET_B``.

Duplicated loop results. ``u_loop_filter`` holds each site's result
(``loop_offset``, ``loop_peak``: 3 x 59 = 177 bits in the RTL, 153 flip-flops
after synthesis merged the sign bits) as each site's peak arrives, and the
register file copies all three into ``offset_value``, ``offset_flags`` and
``peak_value`` together at ``loop_update``. The filter needs its copy while
it computes the new delays, and software must read the three results of one
update together, so both copies are part of the function. They are kept.

6. Not run
==========

The flat report and the layout picture were not made of R6, whose
databases are R5's and R3's byte for byte. The project checks that
``make signoff`` runs (flat timing, VDDA, PHY keep-out, scan shift and the
strict antenna reading) passed on R6.
