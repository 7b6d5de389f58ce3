.. ============================================================================
.. r13_release.rst: run R13, release 2.0 with early clock subtrees slowed
.. ============================================================================

=====================================================
Run R13: release 2.0 with early clock subtrees slowed
=====================================================

Run R13 built and signed off release 2.0 from commit 30d06a6 with signoff
1.6d. Against run R12 (commit e5985cf) each repair round on the routed top
now also slows a clock subtree whose flip-flops all arrive early: it puts
a delay element in front of the subtree's topmost buffer, a buffer or one
of three delay cells, whichever brings the subtree's mean arrival nearest
the median of the top's flip-flops without passing the latest of them,
timed on sign-off's extraction (``flow/release_2_0/top_eco.tcl``; design
review E9). Commit 30d06a6 also makes the hash of the top's detailed
routing stage count its input by content rather than by the checkout's
path, as every other stage's hash does.

1. Commands
===========

In ``/work/p13``, a clone of 30d06a6, with ``build`` a link to a copy of
run R12's build folder:

=================================================================  ==================  ======
Command                                                            UTC (25 Dec)        Exit
=================================================================  ==================  ======
``make signoff NUM_CORES=8``                                       03:17 to 04:59      0
``signoff run signoff/ulta_site_2_0.toml --release -j 4``          04:30 to 04:36      0
``make measure`` (release 2.0's folders, as in R10)                04:40 to 04:40      0
``make handoff``                                                   04:40 to 04:47      0
``signoff run signoff/ulta_top_2_0.toml --release -j 8``           04:47 to 05:04      1
=================================================================  ==================  ======

The build starts from R12's. Every stage before the top's repair rounds
has the same inputs as in R12 (between f5a8a96 and 30d06a6 only
documents, run records, the pending list, ``runs/signoff.csv``, the
repair rounds' script and the routing stage's hash rule changed, and the
hand-off copies the partition budgets), so ``make`` reran only the
top's GDS before the rounds (an order-only input of the first round,
rewritten byte for byte), both repair rounds and every later step. Two
earlier starts, at 989f4c1 and 30d06a6, were stopped within a minute: the
top's detailed routing stage started again, because its hash then held
the checkout's path (``/work/r12`` in R12). Commit 30d06a6 removes the
path; its stored hash in the copied folder was rewritten to the
path-free value of the same content, with R12's date, and R12's routed
top was copied in again.

``make signoff`` ran the top's two repair rounds, ``signoff run
--record`` at each level, the project checks, ``make rel20-flat-report``
(the kit's Liberty 0.1.4, then the flow's 0.1.3), ``make
rel20-floorplan``, ``make clock-spread`` and ``make rel20-spare-reach``.
Every step passed. The hand-off check passes: both levels' Liberty within
0.003 ns of flat port timing at three corners in both modes, and every
damaged copy fails.

Excerpts: ``r13_make_signoff.txt``, ``c13_make_signoff.txt`` (section 7), ``r13_flat_report.txt``,
``r13_handoff_check.txt``, ``r13_release_site_signoff.txt``,
``r13_release_top_signoff.txt``; picture ``r13_ulta_top.png``, rendered
from R13's GDS by ``scripts/layout_png.py``. The partition is R12's
(``r12_ulta_site.png``).

2. Verdicts
===========

=========================  ================================================  ================================================
Configuration              ``signoff run --record`` (in ``make signoff``)    ``signoff run --release``
=========================  ================================================  ================================================
``ulta_site-release_2_0``  **SIGNOFF PASS**, 29 passed                       **SIGNOFF PASS**, 30 passed
``ulta_top-release_2_0``   SIGNOFF OPEN, 30 passed, open: parasitics         SIGNOFF FAIL, 31 passed, failed: parasitics
=========================  ================================================  ================================================

The top's one open row is the ``tool:`` row of every release, tried again
here with the same result (8 unannotated serial lane nets). Equivalence
and the RTL checks pass against release 2.0's RTL at both levels. Mutants:
top 26 of 30 and control 19 of 20; partition 29 of 30 and control 18 of
20, as in R12.

3. The clock spread
===================

In R12 the flat ``clk_core`` spread over all flip-flops was 0.453 ns
against 0.35 ns: 18 top flip-flops (spare groups g23 to g26 and both
stages of the core reset synchronizer) arrived at 2.365 to 2.381 ns on
four leaf buffers behind the balancing step's relay
``clock_balance_relay_0``, at the west end of the north corridor, while
every other flip-flop lay within 2.500 to 2.818 ns. The balancing step
places its relays on placement parasitics, and the repair rounds sized
only late subtrees.

The rounds' own lines (``r13_make_signoff.txt``), with the slow-corner
arrivals that they read from sign-off's extraction:

- Round 1 read the top's flip-flops at 2.387 to 2.960 ns, median
  2.651 ns. The relay's subtree (the relay's tap buffer
  ``clock_balance_relay_0_tap`` down) was early at 2.393 ns. Of the four
  elements in front of its tap, ``sg13g2_dlygate4sd1_1`` brought it
  nearest the median (2.621 ns; ``sg13g2_buf_1`` 2.513, ``dlygate4sd2``
  2.701, ``dlygate4sd3`` 2.997 ns), with its loads slewing 0.070 ns. The
  round also resized 40 clock buffers of late subtrees and slow edges, as
  in R12.
- Round 2 read 2.492 to 2.769 ns, median 2.619 ns. The relay's subtree
  was no longer early. One leaf of the correlator's gated clock
  (``clkbuf_leaf_5``, two flip-flops at 2.492 ns) was, and took an
  ``sg13g2_buf_1`` (2.583 ns). Six buffers were resized.

``make clock-spread`` on R13's layouts (slow corner, flat):

================  ==========  =========  =========  =========  =========
Level             Flip-flops  Earliest   Mean       Latest     Spread
================  ==========  =========  =========  =========  =========
top               3,329       2.507      2.624      2.807      0.300
``u_site0``       1,672       2.522      2.618      2.660      0.137
``u_site1``       1,672       2.550      2.645      2.685      0.135
``u_site2``       1,672       2.530      2.625      2.666      0.135
``u_site3``       1,672       2.570      2.664      2.705      0.135
all               10,017      2.507      2.633      2.807      **0.300**
================  ==========  =========  =========  =========  =========

The spread passes at 0.300 ns against 0.35 ns (R12: 0.453 ns, R10:
0.336 ns), and the PHY clock pin stands +0.035 ns from its port
flip-flops (limit 0.100 ns). The 18 flip-flops behind the relay now arrive
at 2.615 to 2.632 ns and the leaf's two at 2.600 ns (a dump of every top
flip-flop's arrival, read once for this record and not kept in the tree).
The earliest flip-flops are now the correlator's ``raw_site`` registers on
its gated clock (2.507 ns) and the latest spare group g39 (2.807 ns). The
damaged partition still fails (0.797 ns).

4. Before and after
===================

The flat figures are from ``make rel20-flat-report``, the clock figures
from ``make clock-spread``, the spare figures from ``make
rel20-spare-reach``, the cell counts and power groups from ``make
measure``, and the rest from sign-off's ``report.json`` of each level. The
partition is R12's, so its figures are too.

==============================================  ===================  ===================  =======  ========
Target                                          R12                  R13                  Goal     Met
==============================================  ===================  ===================  =======  ========
Top ``power_mw``                                229.71 mW            229.72 mW            243.4    yes
Digital power (less the PHY's 108.0 mW)         121.71 mW            121.72 mW            135.4    yes
Partition ``power_mw``                          21.98 mW             21.98 mW             none
Top's placed cells, spares aside                21,097               21,099               21,460   yes
Partition's cell area, spares aside             215,627 um2          215,627 um2          227,633  yes
Die areas, top / partition (um2)                4,300,937 / 686,562  4,300,937 / 686,562  locked   yes
Setup, slow, top / partition                    +0.570 / +0.307 ns   +0.529 / +0.307 ns   +0.10    yes
Hold, fast, top / partition                     +0.080 / +0.079 ns   +0.089 / +0.079 ns   +0.03    yes
Flat, Liberty 0.1.3, setup / hold, func         +0.337 / +0.080 ns   +0.337 / +0.089 ns   0        yes
Flat, Liberty 0.1.4, setup / hold, func         +0.314 / +0.066 ns   +0.279 / +0.064 ns   0        yes
Flat, shift, slow, ``rst_n`` (0.1.4 / 0.1.3)    +1.734 / +1.773 ns   +1.734 / +1.772 ns   0        yes
``clk_core`` spread, flat, slow                 0.453 ns             0.300 ns             0.35     yes
PHY clock pin against its port flip-flops       +0.035 ns            +0.035 ns            0.100    yes
Global routing overflow, top / partition        20 / 0               20 / 0               0        no (top)
Spares: fewest flip-flops in a group            4                    4                    2        yes
Spares: nearest group, top / partition          132.6 / 106.9 um     132.6 / 106.9 um     150      yes
Spares: fix of 50 gates and 10 flip-flops       265.5 / 292.0 um     265.5 / 292.0 um     300      yes
Static IR drop, partition / top                 0.085% / 0.983%      0.085% / 0.983%      1 / 2%   yes
Strict antenna reading, gates over 200 / 220    4 / 0                4 / 0                220      yes
==============================================  ===================  ===================  =======  ========

The two delay elements are the top's two new cells. The worst setup path
of the flat report with Liberty 0.1.4 is now the correlator's
``site_re[7]`` into its lane (+0.279 ns); R12's worst, the partition's
queue read, reads +0.337 ns with 0.1.3 as before.

The floorplan and scan check passed every item on both routed levels:
channels 49.98 um, central column 800.16 um, north corridor 40.74 um, no
cell within 30 um of the PHY and no signal wire over it off its own pins
(0 of 21,291 nets), no top signal wire on TopMetal2, every pin on its
side, thirteen chains each in one clock domain. The VDDA check reads
0.106% at 70 mA and 0.875 mA/um; the strict antenna reading finds four
gates between 200.3 and 200.7 and none over 220.

5. Open targets
===============

Global routing overflow. 20 at the top (Metal2 16, Metal4 4), R12's
global routing, in the row that straddles the PHY's north edge, as in
every release; detailed routing ends clean, and the routing, DRC and LVS
checks pass.

6. Changes since run R12
========================

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Change
     - Cause
     - First run
   * - Each repair round on the routed top puts a delay element in front of the topmost buffer of each early clock subtree, or sizes again the element of an earlier round whose subtree lies early or late (989f4c1)
     - the rounds sized only late subtrees, so nothing delayed a relay subtree that routing left early (R12: 0.453 ns)
     - R13
   * - The hash of the top's detailed routing stage counts its input by content, not by path (30d06a6)
     - a checkout at another path reran the top's detailed routing with unchanged inputs
     - R13

7. Other runs of this session
=============================

Run C13 rebuilt the release from committed files alone: ``make signoff
NUM_CORES=8`` at 30d06a6 in a clean checkout (``/work/c13``) with an empty
build folder, 03:25 to 05:55 UTC beside R13, exit 0 with every step
passing (``c13_make_signoff.txt``). Its routed partition, its routed top
before the repair rounds and the top after each round
(``6_final.odb`` of ``release_2_0``, ``release_2_0_eco`` and
``release_2_0_eco2``) equal R13's byte for byte, and so does the
partition's routed database; the top's final GDS differs from R13's only
in the date stamps of its library and structure headers (read record by
record). Every figure of both levels' ``report.json`` is R13's, and its
``--record`` wrote the same ``runs/signoff.csv``. R12's routing, which R13
started from, is therefore what the committed files give.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at 65ba824,
the commit that carries this record's first version, in 19.9 minutes.

8. Not run
==========

- ``make signoff-1.2``, ``signoff-1.1``, ``signoff-1.0`` and ``make
  function-1x`` were not run; releases 1.0 to 1.2 run at commit 3f401c8.
- No attempt was made on the top's global routing overflow in this
  session.
