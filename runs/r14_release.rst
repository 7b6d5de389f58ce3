.. ============================================================================
.. r14_release.rst: run R14, release 2.0 with the partition grid moved
.. ============================================================================

===================================================
Run R14: release 2.0 with the partition grid moved
===================================================

Run R14 built and signed off release 2.0 from commit 3cf6650 with signoff
1.6d. Against run R13 (commit 30d06a6) the partition's Metal5 stripes
start 0.55 um lower, midway between two rails (1290fa6). Each 1.6 um
stripe stood 0.23 um from the Metal5 pad of a rail's stacked via to
TopMetal1 over a 1.93 um run, where rule M5.e of the kit wants 0.24 um
beside a line wider than 0.39 um: 165 places in the partition, one where
each stripe crosses a VDD strap of TopMetal1, whose via stack lands on
the rail just above the stripe. pdngen
checks only the 0.21 um minimum, and the kit's deck runs M5.e with
shielding on, in which the pad, itself wide, shields its own edge, so
neither the deck nor sign-off's DRC marked them. The stripes now clear
the nearest via stack by 0.78 um on both sides, with the same 6,910
Metal5 shapes of the grid in the partition's floorplan (6,913 in the
commit message of 1290fa6 counts three lines of the dump that are not
shapes). Commit 3cf6650 adds the
project check ``make wide-space`` (design review E14) and a test of the
top bench's ``edge`` run with a correlator fault in ``make rel20-faults``
(design review E15); neither changes a stage's input.

1. Commands
===========

In ``/work/main`` at 3cf6650, with ``build`` a link to a folder under
``/var/cache`` that began empty on this machine:

===============================================================================  ==================  ======
Command                                                                          UTC (26 Dec)        Exit
===============================================================================  ==================  ======
``make signoff NUM_CORES=8`` (flow of 1290fa6), stopped in the partition's       02:18 to 03:13      -
sign-off
``make signoff NUM_CORES=8``                                                     03:22 to 04:20      0
``make handoff NUM_CORES=8``                                                     04:20 to 04:24      0
``make measure`` (release 2.0's folders, as in R10)                              04:24               0
``signoff run signoff/ulta_site_2_0.toml --release -j 8``                        04:24 to 04:28      0
``signoff run signoff/ulta_top_2_0.toml --release -j 8``                         04:28 to 04:40      1
===============================================================================  ==================  ======

The first start built every stage of both levels, the partition's
synthesis reused from a start of ``make rel20-site-gds`` at b142e71 a
minute earlier with the same inputs, and was stopped once the routed top
and its GDS were written, so that the new check and test could be
committed first. The second start, at 3cf6650, found every stage's hash
unchanged (the new bench patch changes the testbench, not the RTL) and ran
``signoff run --record`` at each level, the project checks (``make
wide-space`` among them), ``make rel20-flat-report`` (the kit's Liberty
0.1.4, then the flow's 0.1.3), ``make rel20-floorplan``, ``make
clock-spread`` and ``make rel20-spare-reach``. Every step passed. The
hand-off check passes: both levels' Liberty within 0.003 ns of flat port
timing at three corners in both modes, and every damaged copy fails.

Excerpts: ``r14_make_signoff.txt``, ``r14_flat_report.txt``,
``r14_handoff_check.txt``, ``r14_release_site_signoff.txt``,
``r14_release_top_signoff.txt``; pictures ``r14_ulta_top.png`` and
``r14_ulta_site.png``, rendered from R14's GDS by
``scripts/layout_png.py``.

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
and the RTL checks pass against release 2.0's RTL at both levels. The top
bench passes its 16 items with the new ``edge`` run. Mutants: top 26 of
30 and control 19 of 20; partition 29 of 30 and control 19 of 20 (R13:
18 of 20).

3. Wide-line spacing
====================

``scripts/wide_space.py`` runs the kit's separation between each of
Metal1 to Metal5 and its own wide part (M1.e, M1.f, Mn.e and Mn.f, with
the kit's values) with shielding off, counts each place once, and counts
apart any marker between two shapes of a kit SRAM's own layout. Its
results:

=============================================  ==========  ==========
Layout                                         M5.e        Other rules
=============================================  ==========  ==========
Damaged layout (stripe and pad 0.23 um apart)  1           0
Partition of b142e71 (rebuilt here)            165         0
R14's partition                                0           0
R14's top, partitions included                 0           0
=============================================  ==========  ==========

On b142e71's partition the first markers stand at x = 61.48 um, at
y = 22.25, 60.05 and 97.86 um (space 0.230 um), one stripe pitch apart,
and none lies between two SRAM shapes. The kit's deck (``run_drc.py
--table=metaln``) finds no marker on that partition. Run once in full on
R14's partition GDS (main and extra rules, density left out, four cores,
22 minutes), the kit's deck marks one rule, ``metal1_pin_Offgrid``, with
512 pin shapes, all inside the kit's SRAM cell
``RM_IHPSG13_1P_512x32_c2_bm_bist``. On R14's top GDS the deck's main
rules (extra rules and density left out, three cores, 04:53 to 05:19
UTC) mark the same rule alone, with 4,608 pin shapes, all inside the
kit's SRAMs: 4,096 inside the partitions' eight 512x32 SRAMs and 512 in
the cell ``RM_IHPSG13_1P_256x32_c2_bm_bist`` of the four capture SRAMs.

4. The clock spread
===================

The repair rounds read new arrivals on R14's routing. Round 1 read the
top's flip-flops at 2.571 to 2.976 ns (median 2.659 ns), sized the tap
buffers of partitions 0 and 2 down, the PHY's clock buffer up and 28
clock buffers of late subtrees and slow edges, and found no early
subtree. Round 2 read 2.509 to 2.771 ns (median 2.646 ns) and put an
``sg13g2_buf_1`` in front of two early subtrees of the correlator's gated
clock (2.512 and 2.519 ns).

``make clock-spread`` on R14's layouts (slow corner, flat):

================  ==========  =========  =========  =========  =========
Level             Flip-flops  Earliest   Mean       Latest     Spread
================  ==========  =========  =========  =========  =========
top               3,329       2.525      2.645      2.742      0.217
``u_site0``       1,672       2.569      2.667      2.713      0.143
``u_site1``       1,672       2.607      2.703      2.748      0.141
``u_site2``       1,672       2.552      2.649      2.693      0.141
``u_site3``       1,672       2.591      2.688      2.733      0.141
all               10,017      2.525      2.666      2.748      **0.223**
================  ==========  =========  =========  =========  =========

The PHY clock pin stands -0.038 ns from its port flip-flops (limit
0.100 ns). The damaged partition still fails (0.822 ns).

5. Before and after
===================

The flat figures are from ``make rel20-flat-report``, the clock figures
from ``make clock-spread``, the spare figures from ``make
rel20-spare-reach``, the cell counts and power groups from ``make
measure``, and the rest from sign-off's ``report.json`` of each level.

==============================================  ===================  ===================  =======  ========
Target                                          R13                  R14                  Goal     Met
==============================================  ===================  ===================  =======  ========
Top ``power_mw``                                229.72 mW            229.57 mW            243.4    yes
Digital power (less the PHY's 108.0 mW)         121.72 mW            121.57 mW            135.4    yes
Partition ``power_mw``                          21.98 mW             21.98 mW             none
Top's placed cells, spares aside                21,099               21,132               21,460   yes
Partition's cell area, spares aside             215,627 um2          215,627 um2          227,633  yes
Die areas, top / partition (um2)                4,300,937 / 686,562  4,300,937 / 686,562  locked   yes
Setup, slow, top / partition                    +0.529 / +0.307 ns   +0.393 / +0.307 ns   +0.10    yes
Hold, fast, top / partition                     +0.089 / +0.079 ns   +0.092 / +0.079 ns   +0.03    yes
Flat, Liberty 0.1.3, setup / hold, func         +0.337 / +0.089 ns   +0.337 / +0.092 ns   0        yes
Flat, Liberty 0.1.4, setup / hold, func         +0.279 / +0.064 ns   +0.112 / +0.069 ns   0        yes
Flat, shift, slow, ``rst_n`` (0.1.4 / 0.1.3)    +1.734 / +1.772 ns   +1.695 / +1.726 ns   0        yes
``clk_core`` spread, flat, slow                 0.300 ns             0.223 ns             0.35     yes
PHY clock pin against its port flip-flops       +0.035 ns            -0.038 ns            0.100    yes
Global routing overflow, top / partition        20 / 0               20 / 0               0        no (top)
Spares: fewest flip-flops in a group            4                    4                    2        yes
Spares: nearest group, top / partition          132.6 / 106.9 um     133.7 / 106.9 um     150      yes
Spares: fix of 50 gates and 10 flip-flops       265.5 / 292.0 um     265.3 / 292.0 um     300      yes
Static IR drop, partition / top                 0.085% / 0.983%      0.084% / 0.983%      1 / 2%   yes
Strict antenna reading, gates over 200 / 220    4 / 0                0 / 0                220      yes
Wide-line spacing markers, partition / top      not run              0 / 0                0        yes
==============================================  ===================  ===================  =======  ========

The worst setup path of the flat report with Liberty 0.1.4 is now in the
correlator's peak search (+0.112 ns, ``u_corr_engine.u_peak``); with
0.1.3 the partition's queue read stays the worst (+0.337 ns). Sign-off's
own worst top path is +0.393 ns.

The floorplan and scan check passed every item on both routed levels:
channels 49.98 um, central column 800.16 um, north corridor 40.74 um, no
signal wire over the PHY off its own pins (0 of 21,317 nets), no top
signal wire on TopMetal2, thirteen chains each in one clock domain. The
VDDA check reads 0.106% at 70 mA and 0.875 mA/um.

6. Open targets
===============

Global routing overflow. 20 at the top (Metal2 12, Metal4 8), from R14's
own global routing; the congestion report lists 20 cells in the row that
straddles the PHY's north edge, as in every release, and one more at
(1461.6, 1238.4) um. Detailed routing ends clean, and the routing, DRC and
LVS checks pass. No attempt was made on it in this run.

7. Changes since run R13
========================

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Change
     - Cause
     - First run
   * - The partition's Metal5 stripes start at an offset of 9.45 um in place of 10.0 um, midway between two rails (1290fa6)
     - each stripe stood 0.23 um from a rail's via stack, under rule M5.e's 0.24 um beside a wide line (165 places)
     - R14
   * - ``make wide-space``, in the project checks, runs M1.e, M1.f, Mn.e and Mn.f on both levels' GDS with shielding off, and a generated damaged layout must fail on M5.e (3cf6650)
     - the kit's deck and sign-off's DRC pass such a pair, since the wide pad shields its own edge
     - R14
   * - The top bench's ``edge`` run moves site 1 to lag -15 for a second update, which must be acquired; ``make rel20-faults`` applies a start pass that reads site 0 one sample late to a copy of the correlator, and the bench must fail (f89f960)
     - no run put site 1's peak near lag -16, so that fault passed every test
     - R14

8. Other runs of this session
=============================

Run C14 rebuilt the release from committed files alone: ``make signoff
NUM_CORES=8`` at 3cf6650 in a clean checkout (``/work/c14``) with an empty
build folder, 03:22 to 05:16 UTC beside R14, exit 0 with every step
passing (``c14_make_signoff.txt``). Its routed partition and its
floorplan, the partition's views, the routed top before the repair
rounds and the top after each round (``6_final.odb`` of ``release_2_0``,
``release_2_0_eco`` and ``release_2_0_eco2``) equal R14's byte for byte.
Both GDS files differ from R14's only in the date stamps of their library
and structure headers (read record by record). Its ``--record`` wrote
the same ``runs/signoff.csv``, and its flat report's whole-design lines,
clock spread and wide-space verdicts are R14's.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at cef7944,
the commit that carries this record's first version, in 19.3 minutes,
with the new fault in ``make rel20-faults``.

The partition of b142e71 was rebuilt with ``make rel20-site-gds
NUM_CORES=4`` in a checkout of that commit (02:23 to 02:33 UTC), to run
``scripts/wide_space.py`` and the kit's ``metaln`` table on it.

9. Not run
==========

- ``make signoff-1.2``, ``signoff-1.1``, ``signoff-1.0`` and ``make
  function-1x`` were not run; releases 1.0 to 1.2 run at commit 3f401c8,
  whose partition grid has the earlier stripes.
- The kit's extra rules were not run on the top's GDS.
- No attempt was made on the top's global routing overflow in this
  session.
