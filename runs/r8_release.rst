.. ============================================================================
.. r8_release.rst: run R8, release 2.0, with working runs P5, Q6 and run R7
.. ============================================================================

=======================================
Run R8: release 2.0 from a clean build
=======================================

Run R8 built and signed off release 2.0 from commit 848bcdb in a clean
checkout with an empty build folder, with signoff 1.6d. It follows the
working runs P5 (partition) and Q6 (top) and the release run R7 (commit
da37624), whose misses the commits between them answer. Release 1.2's
figures are those of run R6 (``r6_measure.rst``), measured as sign-off
measures before any change of release 2.0. The working runs P1 to P4 and
Q1 to Q5 are in ``q5_release_2_0.rst``.

1. Commands
===========

In ``/work/r8``, a clone of 848bcdb, with ``build`` a link to an empty
folder:

================================================================  ================  ======
Command                                                           UTC               Exit
================================================================  ================  ======
``make signoff``                                                  06:03 to 07:53    2
``make handoff``                                                  07:17 to 07:22    0
``signoff run signoff/ulta_site_2_0.toml --release``              07:17 to 07:23    0
``signoff run signoff/ulta_top_2_0.toml --release``               07:28 to 07:38    1
``make rel20-flat-report``                                        07:17 to 07:28    0
``make rel20-spare-reach``                                        07:17 to 07:19    0
``make measure`` (release 2.0's folders)                          07:19             0
================================================================  ================  ======

``make signoff`` ran the four release 2.0 partition and top stages, two
repair rounds, ``signoff run --record`` at each level, the project checks
(flat timing, VDDA, PHY keep-out, scan shift, strict antenna reading),
``make clock-spread``, and ``make function-1x``. It fails (exit status 2)
because ``make clock-spread`` fails (section 4); that is its only failed
step, as the console log shows. The detailed routing stage's own end
check stops on the eight serial lane nets, as in every release, and the
recipe goes on once the routed database is written. In R8's recipe the spare
reach check stood in the same make call as ``clock-spread`` and so did not
run after that failure; it ran alone after ``make signoff``, and the
recipe now calls the two apart. ``make measure`` took the release 2.0
folders by its ``MEASURE_*`` variables; its first call (07:17) failed its
own bad-input case because that case reads release 1.0's synthesized
partition, which ``make function-1x`` had not built yet, and the second
named release 2.0's synthesized partition for it (``MEASURE_UNPLACED``). The later steps ran side by side
after the top's sign-off, the top's ``--release`` run last.

2. Verdicts
===========

=========================  ================================================  ================================================
Configuration              ``signoff run --record`` (in ``make signoff``)    ``signoff run --release``
=========================  ================================================  ================================================
``ulta_site-release_2_0``  **SIGNOFF PASS**, 29 passed                       **SIGNOFF PASS**, 30 passed
``ulta_top-release_2_0``   SIGNOFF OPEN, 30 passed, open: parasitics         SIGNOFF FAIL, 31 passed, failed: parasitics
=========================  ================================================  ================================================

With the release bars, the top fails on that same row. The top's one
open row is the ``tool:`` row of every release: the eight
serial lane nets carry no wire because each port lies on its PHY pin where
the PHY abuts the die's edge, and the parasitics check counts them as
unannotated. It was tried again in R7 and R8 with the same result;
``make phy-keepout`` stands in. Equivalence and the RTL checks pass
against release 2.0's RTL at both levels. Mutants: top 26 of 30, control 19 of 20 (bar 26), partition
29 of 30, control 19 of 20.

3. Before and after
===================

Release 1.2 is run R6; release 2.0 is run R8. The flat figures are from
``make rel20-flat-report``, the clock figures from ``make clock-spread``,
the spare figures from ``make rel20-spare-reach``, the cell counts from
``make measure``, and the rest from sign-off's ``report.json`` of each
level.

==============================================================  ===================  ===================  =======  ========
Target                                                          Release 1.2 (R6)     Release 2.0 (R8)     Goal     Met
==============================================================  ===================  ===================  =======  ========
Top ``power_mw``                                                258.45 mW            230.92 mW            243.4    yes
Digital power (less the PHY's 108.0 mW)                         150.45 mW            122.92 mW (-18.3%)   135.4    yes
Partition ``power_mw``                                          27.02 mW             21.82 mW             none
Top's own power                                                 42.38 mW             35.60 mW             none
Top's placed cells, spares aside                                23,332               21,376 (-8.4%)       21,460   yes
Partition's cell area, spares aside                             227,633 um2          213,266 um2          227,633  yes
Partition core, from 54% at first synthesis 857.28 x 759.78 um  857.28 x 759.78 um   54%                  yes
Die areas, top / partition (um2)                                4,300,937 / 686,562  4,300,937 / 686,562  locked   yes
Setup, slow, top / partition                                    +0.022 / +0.307 ns   +0.385 / +0.286 ns   +0.10    yes
Hold, fast, top / partition                                     +0.087 / +0.057 ns   +0.067 / +0.076 ns   +0.03    yes
Flat, Liberty 0.1.3, setup / hold                               +0.022 / +0.046 ns   +0.319 / +0.067 ns   0        yes
Flat, Liberty 0.1.4, setup / hold                               -0.079 / +0.020 ns   +0.075 / +0.042 ns   0        yes
``clk_core`` spread, flat, slow                                 0.521 ns             0.374 ns             0.35     no
PHY clock pin against its port flip-flops                       +0.086 ns            +0.013 ns            0.100    yes
Global routing overflow, top / partition                        20 / 0               20 / 0               0        no (top)
Spares: fewest flip-flops in a group                            0                    4                    2        yes
Spares: nearest group, top / partition                          130.9 / 108.7 um     133.6 / 106.4 um     150      yes
Spares: fix of 50 gates and 10 flip-flops                       824.2 / 288.3 um     266.1 / 289.5 um     300      yes
==============================================================  ===================  ===================  =======  ========

The partition's outline is release 1.2's: its RTL and its first synthesis'
cell area are unchanged, so 54% starting utilization gives the same core.
Sign-off's own ``clock_skew_ns`` at the top reads 0.368 ns, the spread of
the top's own flip-flops; the partition's is 0.108 ns (R6: 0.258 ns).

Power after, by group (mW), from sign-off's instance list (``make measure``):

=====================  ==================  ==================  ==================  ==================
Group (mW)             Top own, R6         Top own, R8         Partition, R6       Partition, R8
=====================  ==================  ==================  ==================  ==================
Clock network          18.76               10.55               9.70                4.46
Registers              14.84               14.80               9.31                9.25
Combinational logic    2.53                2.98                3.53                3.55
Spare flip-flops       0.55                1.61                0.40                0.50
SRAM macros            5.64                5.66                4.07                4.07
Total                  42.38               35.60               27.02               21.82
=====================  ==================  ==================  ==================  ==================

The top's 230.92 mW holds four partitions at 21.82 mW (87.28 mW), the PHY
at 108.04 mW (its stated 108.0 mW and 0.04 mW of pin switching) and its own
35.60 mW. ``make measure``'s groups add up to sign-off's ``power_mw`` at
both levels; at the top it books 0.55 mW of clock-net switching that
sign-off books under combinational logic. The clock network fell by 8.2 mW
at the top and 5.2 mW in each partition; the top's larger clock figure than
Q5's (8.88 mW) comes from the balancing step's tap buffers and the repair
rounds' upsized clock drivers. Spare flip-flops rose with the spare groups
(312 at the top, each clocked).

Cells after, by kind, spares aside (``make measure``):

==================================  ==================  ==================
Kind (cells / um2)                  Top, R8             Partition, R8
==================================  ==================  ==================
Logic, as synthesized               13,302 / 118,018    9,856 / 90,805
Scan flip-flops                     3,109 / 197,510     1,574 / 99,955
Ties                                377 / 2,736         111 / 806
Clock tree                          983 / 19,850        358 / 6,663
Clock gates                         4 / 123             1 / 31
Timing repair buffers               2,180 / 18,146      1,441 / 10,605
Port buffers                        248 / 1,820         102 / 744
Hold buffers                        541 / 8,834         222 / 3,625
Antenna diodes                      632 / 3,440         6 / 33
REVISION logic                      0                   0
Placed cells, spares aside          21,376 / 370,477    13,671 / 213,266
Spare cells                         2,106 / 38,494      648 / 11,844
Placed cells with spares            23,482 / 408,971    14,319 / 225,111
==================================  ==================  ==================

Against R6 (``r6_measure.rst``, section 4), ties fell from 1,894 to 377 at
the top and from 635 to 111 in the partition, and clock tree cells from
1,162 to 983 and from 474 to 358, with a quarter to a half of their area.
The top's scan flip-flops rose by 8, as many as the flip-flops that release
1.2's ``LOCK_LOST`` logic took from spare groups g05 and g10 and that
release 2.0 synthesizes; the census was not compared name by name. Fill and decap
are left out (45,158 cells at the top, 25,286 in the partition).

Worst paths at sign-off (functional mode):

==========  ==========  ========  ===============================================================
Level       Check       Slack     Path
==========  ==========  ========  ===============================================================
ulta_top    setup slow  +0.385    ``u_corr_engine.u_peak.above[1]`` to ``u_peak.denominator[24]``
ulta_top    hold fast   +0.067    ``u_capture.capture_word[6]`` to ``u_capture.count[9]`` (scan in)
ulta_site   setup slow  +0.286    queue SRAM ``u_antenna1`` output to ``u_queue.read_data1[18]``
ulta_site   hold fast   +0.076    ``u_queue.sram_address[1]`` to the queue SRAM ``u_antenna0``
==========  ==========  ========  ===============================================================

The top's setup path is the correlator's peak division that bounded release
1.1; the repair rounds now aim at 0.35 ns of setup slack with the flow's
Liberty (section 5), so the kit's slower revision 0.1.4 closes too.

Pictures: ``r8_ulta_top.png`` and ``r8_ulta_site.png``, rendered from R8's
GDS by ``scripts/layout_png.py``.

4. Open targets
===============

Both stay in ``signoff/pending`` under keys of the project's own, with
their attempts; each has had more than three different attempts.

Flat clock spread. 0.374 ns against 0.35 ns (R8): the top's own flip-flops
spread over 0.368 ns (2.542 to 2.910 ns), and the partitions' windows, each
0.109 ns wide, lie between 2.683 and 2.916 ns. Attempts: tree-builder
options alone (Q1, Q2); the balancing step after the tree, on placement
parasitics (Q2 to Q5, 0.464 ns); flip-flops on the partition's branch nets
moved onto leaves, which took the partition's own spread from 0.258 to
0.109 ns, and clock drivers resized on sign-off's extraction in each repair
round (Q6 0.313 ns, R7 0.387 ns); each partition's clock tap buffer resized
in the same rounds (R8 0.374 ns). The working run Q6 met the target, and
the release runs did not: Q6's spare groups stood differently (before the
fix-reach groups), and its routed tree came out otherwise. What limits it:
the balancing step judges arrivals on placement parasitics, and routed and
extracted a subtree or a partition's pin arrives up to 0.2 ns from that
estimate (R7: the partitions 0.22 ns apart); a size step in a repair round
moves a subtree by 0.03 to 0.06 ns, and a larger tap buffer on a
partition's long clock wire did not make it earlier (R8: ``u_site0`` from
+0.085 to +0.117 ns against the median after ``sg13g2_buf_8`` became
``sg13g2_buf_16``).

Global routing overflow. 20 at the top (Metal2 15, Metal4 5), all in the
routing row from y 446.4 to 453.6 um that straddles the PHY's north edge,
where the PHY's obstruction covers the lower half of each 7.2 um routing
cell and its parallel pins stand at 2.88 um pitch in 0.96 um pockets; a
cell holds two or three pins and two free vertical tracks. Attempts: a
grid origin of 3.6 um (reported taken, grid unmoved, 20); Metal2 and
Metal4 capacity adjustments of 0 (21); a region at full capacity over the
row (``GRT-0114``, 20); and, in this session, a routing grid with a line on
the PHY's edge built in the database before global routing, on run R6's
release 1.0 top, which global routing replaced by its own (the same 20
cells). Releases 1.0 to 1.2 tried wider pin pockets and other capacities
(T2, T5). Detailed routing ends clean, and sign-off's routing, DRC and LVS
checks pass.

5. Changes since run Q5
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Change
     - Cause
     - First run
   * - Partition flip-flops on branch nets move onto leaves after the tree (``site_post_cts.tcl``)
     - eight flip-flops up to 0.2 ns early set the partition's spread at 0.258 ns (P4)
     - P5
   * - PHY clock buffer ``sg13g2_buf_8``; each repair round resizes late subtrees, slow-edged drivers and the PHY's buffer on sign-off's extraction (``top_eco.tcl``)
     - the PHY pin 0.154 ns late behind a buf_4 whose wire ran 830 um round the PHY edge; routed spread 0.421 ns (Q5)
     - Q6
   * - Groups added where a fix would reach beyond 280 um (``spare_fix_cover.tcl``), at every free row point
     - fix reach 534.4 um in the strip east of the PHY's halo (Q5); 379.3 um at the west strip's south end once logic came there (Q6)
     - Q6 (logic only), R7
   * - Repair rounds aim at 0.35 ns of setup slack (was 0.05)
     - Liberty 0.1.4 read Q6's worst path -0.067 ns against +0.129 ns with 0.1.3
     - R7
   * - Partition clock tap buffers resized in the repair rounds
     - partitions routed 0.22 ns apart, flat spread 0.387 ns (R7)
     - R8 (first start)
   * - Spare flip-flops over 150 um from their leaf's driver move to a nearer leaf (``far_sinks.tcl``)
     - ``spare_g71_sdfrbpq_2`` 283 um from its driver slewed 420 ps; sign-off's clocks check failed (R7)
     - R8
   * - ``make handoff`` gathers release 2.0 with SPEF at each corner, the PHY views and the partition budgets
     - the hand-off default follows the release
     - R7

The first start of R8, at commit 1bc619f, was stopped after 16 minutes,
when R7's sign-off showed the spare flip-flop's clock slew; R8 was then
started again from an empty build folder at 848bcdb.

Runs of this session:

=====  ==========  ====================================================================================
Run    Commit      Result
=====  ==========  ====================================================================================
P5     working     partition SIGNOFF PASS, 30 passed (not ``--record``); equal to R7's and R8's partition
Q6     working     top: setup +0.129 ns, hold +0.051 ns, 229.15 mW, flat spread 0.313 ns, PHY +0.045 ns,
                   fix reach 379.3 um, 21 overflows; Liberty 0.1.4 setup -0.067 ns; sign-off failed
                   ``record`` only on the count of excepted endpoints against Q5's row (4,620 to 4,606)
R7     da37624     clean ``make signoff`` (04:49 to 06:47 UTC, exit 2): partition PASS; top FAIL on
                   ``clocks`` (one spare flip-flop's clock pin at 420 ps), open parasitics; setup +0.361 ns,
                   hold +0.068 ns, 230.98 mW, flat spread 0.387 ns; ``make handoff`` passed on it
R8     848bcdb     this record
=====  ==========  ====================================================================================

6. Releases 1.2, 1.1 and 1.0 rebuilt
====================================

In ``/work/r7old``, a clean checkout of 791b6d3 (release 2.0's code did not
change releases 1.x's stages after it) with an empty build folder, ``make
signoff-1.2`` (03:30 to 05:25 UTC, exit 0), then ``make signoff-1.1``
(exit 0) and ``make signoff-1.0`` (exit 2, as its recipe's comment
foresees). Every database and view equals run R5's:

=========================================================  ================  ================
File                                                       R5                This rebuild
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

Verdicts, as the README gives them:

- release 1.2 (``signoff-1.2``, with ``--record``): ``ulta_site`` SIGNOFF PASS,
  30 passed; ``ulta_top-release_1_2`` SIGNOFF OPEN, 30 passed, open:
  parasitics, goals (the two ``tool:`` rows); project checks pass;
- release 1.1 (``signoff-1.1``): ``ulta_site`` SIGNOFF PASS, 31 passed;
  ``ulta_top`` SIGNOFF OPEN, 32 passed, open: parasitics; project checks
  pass. R2's table gives 30 and 31 passed with the same verdicts;
- release 1.0 (``signoff-1.0``): ``ulta_site`` SIGNOFF FAIL on ``record``
  alone and ``ulta_top`` SIGNOFF FAIL on ``record`` and ``levels``, open:
  parasitics, because ``runs/signoff.csv`` holds release 1.1's figures
  under the same names, as the README's release 1.0 section says; every
  other check passes, and so do the project checks.

After ``signoff-1.0``, the same checkout was brought to 848bcdb (only
release 2.0's flow, documents and the hand-off defaults differ from
791b6d3) and ``make handoff`` ran with release 1.2's variables, as the
README gives them: no layout stage reran, and the hand-off check passed.

7. Not run
==========

- ``make flat-report`` on release 1.2's R5 databases was not run again;
  ``r3_flat_timing.rst`` stands for them, since they are byte-equal.
- The three-attempt rule leaves the flat clock spread and the top's global
  routing overflow open (section 4); no further attempt was made after R8.
