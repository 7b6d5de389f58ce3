.. ============================================================================
.. r12_release.rst: run R12, release 2.0 with the reset budgets
.. ============================================================================

==================================================
Run R12: release 2.0 with the reset budgets
==================================================

Run R12 built and signed off release 2.0 from commit e5985cf in a clean
checkout with an empty build folder, with signoff 1.6d. Against run R10
(commit 342445a) the partition's constraints give ``rst_n`` in shift mode
its share of the top's reset bound and the scan ports an allowance for the
top's buffers, the partition's flow times ``rst_n`` through its reset
synchronizer's bypass, the top's shift constraints bound its own share,
the flat report counts the shift-mode reset from the top's port, and
``make signoff`` runs the flat report with both Liberty revisions
(partition budgets, sections 1, 2 and 4; design review E13). Commit
f5a8a96 then gives the hand-off check the partition's shift-mode reset
without a hold check; it changes no input of the build.

1. Commands
===========

In ``/work/r12``, a clone of e5985cf, with ``build`` a link to an empty
folder:

=================================================================  ==================  ======
Command                                                            UTC (24-25 Dec)     Exit
=================================================================  ==================  ======
``make signoff NUM_CORES=8``                                       23:10 to 01:44      2
``signoff run signoff/ulta_site_2_0.toml --release -j 4``          00:42 to 00:48      0
``make measure`` (release 2.0's folders, as in R10)                01:14 to 01:15      0
``make handoff``                                                   01:14 to 01:20      2
``make handoff`` at f5a8a96, on the same build                     01:25 to 01:30      0
``signoff run signoff/ulta_top_2_0.toml --release -j 8``           01:20 to 01:37      1
=================================================================  ==================  ======

Two earlier starts of this build, at ea03e29 and 88cd316, were stopped
within ten minutes, each when a further change of constraints or of the
flat report was committed; neither reached the top.

``make signoff`` ran both levels' stages, the top's two repair rounds,
``signoff run --record`` at each level, the project checks, ``make
rel20-flat-report`` (the kit's Liberty 0.1.4, then the flow's 0.1.3),
``make rel20-floorplan``, ``make clock-spread`` and ``make
rel20-spare-reach``. Every step passed but ``make clock-spread``
(section 4). The detailed routing stage's own end check stops on the
eight serial lane nets at the top, as in every release, and the recipe
goes on once the routed database is written.

The first ``make handoff`` failed in one comparison only: the partition's
shift-mode views carry no hold check on ``rst_n``, since the shift
constraints now make it a false path, while the check's own reading of the
partition gave one (-0.295 ns at the slow corner). Commit f5a8a96 gives
that reading the same false path, and the second run passes: both levels'
Liberty within 0.003 ns of flat port timing at three corners in both
modes, and every damaged copy fails.

Excerpts: ``r12_make_signoff.txt``, ``r12_flat_report.txt``,
``r12_handoff_check.txt``, ``r12_release_site_signoff.txt``,
``r12_release_top_signoff.txt``; pictures ``r12_ulta_top.png`` and
``r12_ulta_site.png``, rendered from R12's GDS by ``scripts/layout_png.py``.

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
top 26 of 30 and control 19 of 20 (survivors 3, 7, 24, 27 and control 98);
partition 29 of 30 and control 18 of 20 (survivors 6, 92 and 102, as in R10).

3. The reset bound
==================

The flat report passes all twelve sessions. At the slow corner in shift
mode, with Liberty 0.1.4, the worst reset path is now:

::

   0.318    0.684 ^ _18643_/X (sg13g2_mux2_1)               top bypass
            3.081   u_site3/rst_n                           top's part (4.0)
   0.319    3.588 ^ u_site3/_19691_/X (sg13g2_mux2_2)       partition bypass
            6.078 ^ u_site3/u_read_side.stream_z1[4]$_DFF_PN0_/RESET_B
   8.138 - 0.326 recovery = 7.812 required
   +1.734   slack (MET)

With Liberty 0.1.3 its slack is +1.773 ns. In R10 the same bound failed by
0.526 ns (0.1.4): the top's part was 3.397 ns and the partition's 4.950 ns
behind a hold delay cell and eight ``sg13g2_buf_1`` in a row.

Each level's sign-off now times its share. The partition's (shift mode,
slow corner) reads 2.916 ns from its pin to the worst reset pin against
its 4.138 ns, slack +0.897 ns, the worst shift-mode slack of the
partition. The top's reads ``u_site3/rst_n`` at 3.058 ns against 4.0 ns,
to which the partition's functional view adds its ``rst_n`` setup arc of
-0.259 ns (slack +1.201 ns). In the partition's flow, timing repair after the clock
tree found 155 endpoints with setup or recovery violations, the worst
-0.433 ns on a reset pin, and closed them by resizing four cells (worst
+0.137 ns on a reset pin).

Every partition port group stays inside its budget at both corners
(partition budgets, section 4): scan in and scan out use up to 4.877 ns
of their 5.256 ns in functional mode and 17.621 ns of their 18.0 ns in
shift mode, the reset 3.214 ns of 4.0 ns in functional mode and 3.081 ns
of the top's 4.0 ns in shift mode.

4. Before and after
===================

Run R10 is release 2.0 before the reset budgets. The flat figures are from
``make rel20-flat-report``, the clock figures from ``make clock-spread``,
the spare figures from ``make rel20-spare-reach``, the cell counts and
power groups from ``make measure``, and the rest from sign-off's
``report.json`` of each level.

==============================================  ===================  ===================  =======  ========
Target                                          R10                  R12                  Goal     Met
==============================================  ===================  ===================  =======  ========
Top ``power_mw``                                231.55 mW            229.71 mW            243.4    yes
Digital power (less the PHY's 108.0 mW)         123.55 mW            121.71 mW            135.4    yes
Partition ``power_mw``                          21.95 mW             21.98 mW             none
Top's placed cells, spares aside                21,332               21,097               21,460   yes
Partition's cell area, spares aside             215,832 um2          215,627 um2          227,633  yes
Die areas, top / partition (um2)                4,300,937 / 686,562  4,300,937 / 686,562  locked   yes
Setup, slow, top / partition                    +0.460 / +0.312 ns   +0.570 / +0.307 ns   +0.10    yes
Hold, fast, top / partition                     +0.071 / +0.073 ns   +0.080 / +0.079 ns   +0.03    yes
Flat, Liberty 0.1.3, setup / hold, func         +0.343 / +0.071 ns   +0.337 / +0.080 ns   0        yes
Flat, Liberty 0.1.4, setup / hold, func         +0.304 / +0.046 ns   +0.314 / +0.066 ns   0        yes
Flat, shift, slow, ``rst_n`` (0.1.4 / 0.1.3)    -0.526 / -0.485 ns   +1.734 / +1.773 ns   0        yes
``clk_core`` spread, flat, slow                 0.336 ns             0.453 ns             0.35     **no**
PHY clock pin against its port flip-flops       +0.033 ns            +0.035 ns            0.100    yes
Global routing overflow, top / partition        20 / 0               20 / 0               0        no (top)
Spares: fewest flip-flops in a group            4                    4                    2        yes
Spares: nearest group, top / partition          131.1 / 106.0 um     132.6 / 106.9 um     150      yes
Spares: fix of 50 gates and 10 flip-flops       266.3 / 290.3 um     265.5 / 292.0 um     300      yes
Static IR drop, partition / top                 0.095% / 0.983%      0.085% / 0.983%      1 / 2%   yes
Strict antenna reading, gates over 200 / 220    0 / 0                4 / 0                220      yes
==============================================  ===================  ===================  =======  ========

The floorplan and scan check passed every item on both routed levels:
channels 49.98 um, central column 800.16 um, north corridor 40.74 um, no
cell within 30 um of the PHY and no signal wire over it off its own pins
(0 of 21,289 nets), no top signal wire on TopMetal2, every pin on its
side, thirteen chains of at most 788 flip-flops, each in one clock
domain, and the partition's starting utilisation at 54.8%. The VDDA check
reads 0.106% at 70 mA and 0.875 mA/um.

5. Open targets
===============

Clock spread. The flat ``clk_core`` spread over all flip-flops is
0.453 ns against 0.35 ns (R10: 0.336 ns). The partitions' windows lie
between 2.522 and 2.705 ns, and every top flip-flop but 18 between 2.500
and 2.818 ns, a spread of 0.318 ns. The 18 are the four flip-flops each of
spare groups g23 to g26 and the two stages of the core reset
synchronizer, at 2.365 to 2.381 ns, on four leaf buffers
(``clkbuf_leaf_83`` to ``86``, ``sg13g2_buf_4``) fed by the balancing
step's relay ``clock_balance_relay_0`` (``sg13g2_buf_8``) at the west end
of the north corridor. The balancing step places its relays on placement
parasitics, and the repair rounds on the routed top size only late
subtrees and slow drivers, so nothing delays an early leaf. The clock flow
is the one R10 ran; the new layout of both levels moved these leaves. No
attempt was made after R12; the row ``release_2_0.clock_spread`` in
``signoff/pending`` holds the figure, the cause and the earlier attempts.

Global routing overflow. 20 at the top (Metal2 16, Metal4 4), in the row
that straddles the PHY's north edge, as in every release; detailed routing
ends clean, and the routing, DRC and LVS checks pass.

6. Changes since run R10
========================

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Change
     - Cause
     - First run
   * - The partition's shift constraints bound ``rst_n`` at 4.138 ns from its pin with no hold check; the top's bound ``rst_n`` to each partition's pin at 4.0 ns
     - only the top's 8.138 ns bound on its port held the bypass path, and R10's partition used 4.95 ns of it
     - R12
   * - The partition's flow leaves ``scan_mode`` free (its setup false), so that it times ``rst_n`` through the bypass
     - the flow held ``scan_mode`` at 0 and never saw the path
     - R12
   * - Scan ports of the partition budgeted at 5.256 ns (functional) and 18.0 ns (shift)
     - the top's scan ports keep 40% of the period and its buffers add up to 1.66 ns, beyond the 4.0 and 16.0 ns budgets (R10: 4.913 and 17.657 ns)
     - R12
   * - ``make signoff`` runs ``make rel20-flat-report``; the flat report counts the shift-mode reset from the top's port
     - a layout that failed the report could pass ``make signoff`` (R10)
     - R12
   * - The hand-off check reads the partition's shift mode with no hold check on ``rst_n`` (f5a8a96)
     - the first ``make handoff`` of R12 compared a hold check that the views rightly lack
     - R12

On R10's databases the new shift constraints made the partition's sign-off
fail on this path (slack -1.005 ns, the sign-off's ``slack`` check only)
and the flow's reading of the functional constraints failed it at
-1.418 ns; the top's sign-off passed its new bound there (3.383 ns).

7. Other runs of this session
=============================

On R11's databases (release 1.2, commit 3f401c8), ``signoff run
signoff/ulta_top_1_2.toml`` was run once more (22:57 to 23:30 UTC): SIGNOFF
OPEN, 31 passed, open on its two ``tool:`` rows with the same figures (8
unannotated lane nets; ``cells_added`` 2).

CI (``.ci/run`` in a clean clone with an empty HOME) passed at e5985cf in
22.6 minutes.

8. Not run
==========

- ``make signoff-1.2``, ``signoff-1.1``, ``signoff-1.0`` and ``make
  function-1x`` were not run; releases 1.0 to 1.2 run at commit 3f401c8.
- No attempt was made on the clock spread or the top's global routing
  overflow after R12.
