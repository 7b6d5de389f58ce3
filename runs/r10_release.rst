.. ============================================================================
.. r10_release.rst: run R10, release 2.0 with the site enable fix
.. ============================================================================

==================================================
Run R10: release 2.0 with the site enable fix
==================================================

Run R10 built and signed off release 2.0 from commit 342445a in a clean
checkout with an empty build folder, with signoff 1.6d. Against run R8
(commit 848bcdb) the partition's RTL carries the site enable with each
timeline value through the Farrow pipeline, the partition keeps release
1.2's core, the floorplan and scan check runs in ``make signoff`` and
``make ci``, and ``make signoff`` no longer runs the function checks of
releases 1.0 to 1.2. Run R9 (commit 3f401c8) is the stopped first start of
this build, and run R11 the rebuild of release 1.2 at 3f401c8.

1. Commands
===========

In ``/work/r10``, a clone of 342445a, with ``build`` a link to an empty
folder:

================================================================  ================  ======
Command                                                           UTC               Exit
================================================================  ================  ======
``make signoff``                                                  18:16 to 21:16    0
``make handoff``                                                  21:10 to 21:16    0
``signoff run signoff/ulta_site_2_0.toml --release``              21:10 to 21:16    0
``make rel20-flat-report``                                        21:10 to 21:24    2
``make measure`` (release 2.0's folders, as in R8)                21:10             0
``signoff run signoff/ulta_top_2_0.toml --release``               21:24 to 21:41    1
================================================================  ================  ======

``make signoff`` ran both levels' stages, the top's two repair rounds,
``signoff run --record`` at each level, the project checks, ``make
rel20-floorplan``, ``make clock-spread`` and ``make rel20-spare-reach``,
and every step passed. The detailed routing stage's own end check stops on
the eight serial lane nets, as in every release, and the recipe goes on
once the routed database is written. The later steps ran side by side once
the routed databases and both sign-off folders were written, while ``make
signoff`` was still reading the strict antenna deck; the top's ``--release``
run came last. ``make rel20-flat-report`` fails in one of its twelve
sessions (section 4).

2. Verdicts
===========

=========================  ================================================  ================================================
Configuration              ``signoff run --record`` (in ``make signoff``)    ``signoff run --release``
=========================  ================================================  ================================================
``ulta_site-release_2_0``  **SIGNOFF PASS**, 29 passed                       **SIGNOFF PASS**, 30 passed
``ulta_top-release_2_0``   SIGNOFF OPEN, 30 passed, open: parasitics         SIGNOFF FAIL, 31 passed, failed: parasitics
=========================  ================================================  ================================================

The top's one open row is the ``tool:`` row of every release, tried again
here with the same result: the eight serial lane nets carry no wire because
each port lies on its PHY pin at the die's edge. ``make phy-keepout``
stands in and passes. Equivalence and the RTL checks pass against release
2.0's RTL at both levels.

Mutants: top 26 of 30 and control 19 of 20, with the survivors of R8 (3, 7,
24, 27 and control 98). The partition's draw changed with its RTL: 29 of 30
and control 18 of 20 (bar 14), with survivors 6, 92 and 102. Mutant 6
inverts the input of ``first_word[3]`` in the write side, whose register
then toggles while it holds; the frame's payload words come in consecutive
cycles, so the word is held exactly one cycle before it is written and the
inversion cancels. Mutant 92 updates ``plan_u`` every cycle instead of one
cycle after the tick; ``plan_mu`` changes only at a tick, and ticks come four
cycles apart, so the value taken at the next tick is the same. Mutant 102
(``lane_valid_q`` not reset) is the one recorded in R4. No lane or
timeline input that the specification allows tells any of the three from
the design, so no test was added for them.

3. Before and after
===================

Run R8 is release 2.0 before the fix. The flat figures are from ``make
rel20-flat-report``, the clock figures from ``make clock-spread``, the
spare figures from ``make rel20-spare-reach``, the cell counts and power
groups from ``make measure``, the floorplan figures from ``make
rel20-floorplan``, and the rest from sign-off's ``report.json`` of each
level.

==============================================  ===================  ===================  =======  ========
Target                                          R8                   R10                  Goal     Met
==============================================  ===================  ===================  =======  ========
Top ``power_mw``                                230.92 mW            231.55 mW            243.4    yes
Digital power (less the PHY's 108.0 mW)         122.92 mW            123.55 mW            135.4    yes
Partition ``power_mw``                          21.82 mW             21.95 mW             none
Top's own power                                 35.60 mW             35.69 mW             none
Top's placed cells, spares aside                21,376               21,332               21,460   yes
Partition's cell area, spares aside             213,266 um2          215,832 um2          227,633  yes
Partition synthesized cells                     12,300               12,626               none
Die areas, top / partition (um2)                4,300,937 / 686,562  4,300,937 / 686,562  locked   yes
Setup, slow, top / partition                    +0.385 / +0.286 ns   +0.460 / +0.312 ns   +0.10    yes
Hold, fast, top / partition                     +0.067 / +0.076 ns   +0.071 / +0.073 ns   +0.03    yes
Flat, Liberty 0.1.3, setup / hold, func         +0.319 / +0.067 ns   +0.343 / +0.071 ns   0        yes
Flat, Liberty 0.1.4, setup / hold, func         +0.075 / +0.042 ns   +0.304 / +0.046 ns   0        yes
Flat, shift, slow, ``rst_n`` to partitions      passed               -0.526 ns (0.1.4)    0        **no**
``clk_core`` spread, flat, slow                 0.374 ns             0.336 ns             0.35     yes
PHY clock pin against its port flip-flops       +0.013 ns            +0.033 ns            0.100    yes
Global routing overflow, top / partition        20 / 0               20 / 0               0        no (top)
Spares: fewest flip-flops in a group            4                    4                    2        yes
Spares: nearest group, top / partition          133.6 / 106.4 um     131.1 / 106.0 um     150      yes
Spares: fix of 50 gates and 10 flip-flops       266.1 / 289.5 um     266.3 / 290.3 um     300      yes
Static IR drop, partition / top                 0.112% / 0.983%      0.095% / 0.983%      1 / 2%   yes
Strict antenna reading, gates over 200          0                    0                    0        yes
==============================================  ===================  ===================  =======  ========

The flat clock spread now meets its target: the top's own flip-flops
spread over 0.336 ns (2.593 to 2.929 ns) and the partitions' windows, each
0.135 ns wide, lie between 2.630 and 2.881 ns. Nothing in the clock flow
changed since R8, so the gain comes from a different placement and routing
of the same steps.

Power by group (mW), from sign-off's instance list:

=====================  ==================  ==================
Group (mW)             Top own, R10        Partition, R10
=====================  ==================  ==================
Clock network          10.85               4.47
Registers              14.81               9.26
Combinational logic    2.76                3.66
Spare flip-flops       1.61                0.50
SRAM macros            5.66                4.07
Total                  35.69               21.95
=====================  ==================  ==================

The top's 231.55 mW holds four partitions at 21.95 mW (87.79 mW), the PHY
at 108.07 mW and its own 35.69 mW.

Worst paths at sign-off (functional mode):

==========  ==========  ========  ===============================================================
Level       Check       Slack     Path
==========  ==========  ========  ===============================================================
ulta_top    setup slow  +0.460    ``u_phy_if.phy_ctl[2]`` to the PHY's ``ctl[2]``
ulta_top    hold fast   +0.071    ``u_capture.capture_word[70]`` to ``raw_site[0][72]`` (scan in)
ulta_site   setup slow  +0.312    queue SRAM ``u_antenna1`` output to ``u_queue.read_data1[17]``
ulta_site   hold fast   +0.073    ``u_queue.sram_address[6]`` to the queue SRAM ``u_antenna0``
==========  ==========  ========  ===============================================================

The floorplan and scan check passed every item on both routed levels
(``check_floorplan: 0 failed``): channels 49.98 um, central column 800.16
um, north corridor 40.74 um, no cell within 30 um of the PHY and no signal
wire over it off its own pins (0 of 21,479 nets), no top signal wire on
TopMetal2, every pin on its side, thirteen chains of at most 788
flip-flops, each in one clock domain, and the partition's starting
utilisation at 54.8% (cells and scan flip-flops at the floorplan stage,
ties included). Its damaged top failed on each planted fault.

Pictures: ``r10_ulta_top.png`` and ``r10_ulta_site.png``, rendered from
R10's GDS by ``scripts/layout_png.py``.

4. Open targets
===============

Global routing overflow. 20 at the top (Metal2 15, Metal4 5), in the row
that straddles the PHY's north edge, as in every release; detailed routing
ends clean, and the routing, DRC and LVS checks pass. Its attempts are in
``signoff/pending``.

Flat reset in shift mode. At the slow corner in shift mode, ``rst_n``
reaches the partitions' registers through the scan-mode bypass of the
top's and the partition's reset synchronizers in 8.347 ns against the
8.138 ns bound on asynchronous inputs:

::

   0.830    1.232 ^ _18643_/X (sg13g2_mux2_1)            top bypass
   0.427    3.397 ^ place5990/X (sg13g2_buf_1)           u_site0/rst_n
   0.681    4.081 ^ u_site0/hold2296/X (sg13g2_dlygate4sd3_1)
   0.198    4.467 ^ u_site0/_19691_/X (sg13g2_mux2_1)    partition bypass
   0.388    8.343 ^ u_site0/fanout1450/X (sg13g2_buf_1)  eighth of a chain
   -0.526   slack (VIOLATED)

Neither flow times the bypass: the flow's constraints hold ``scan_mode``
at 0, sign-off times the partition's shift reset against its own 16 ns
port budget (it passes) and the top with the partition's functional view.
The margin was 0.152 ns in release 1.0 (partition budgets, section 4) and
R8 passed; R10's partition put a hold delay cell on its ``rst_n`` input
and a chain of eight small buffers behind its bypass. The typical and fast
corners pass (+2.990 and +4.987 ns). No attempt was made in this session,
and the row ``release_2_0.flat_shift_reset`` in ``signoff/pending`` holds
the figure.

5. Changes since run R8
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Change
     - Cause
     - First run
   * - The site enable is sampled with *D* and *F* at the read of each value and travels with its four words; the Farrow pipeline's gated clock runs while an enabled word is in it (patches ``ulta_farrow``, ``ulta_read_side``, ``ulta_site`` in ``eco/release_2_0/``)
     - a change of ``SITE_ENABLE`` acted at once on the words in the seven pipeline stages, which belong to values read up to ten cycles before
     - R9
   * - Partition bench: the enable changes at any cycle of the sample period, and every word is compared (test ``enable``; test ``disabled`` no longer skips the cycles around a change)
     - both tests fail on R8's RTL and pass on R10's
     - R9
   * - The partition keeps release 1.2's core (``ULTA_SITE_CORE``)
     - R9's synthesis sized one more row: die 877.44 x 786.24 um (689,878 um2) and top die 2,574.24 x 1,678.32 um, both over their goals
     - R10
   * - ``make rel20-floorplan`` in ``make signoff`` and ``make rel20-floorplan-site`` in ``make ci``
     - the floorplan and scan check ran nowhere and named release 1.0's databases
     - R10
   * - ``make signoff`` no longer runs ``make function-1x``
     - releases 1.0 to 1.2 stay outside the build and CI
     - R9

Runs of this session:

=====  ==========  ====================================================================================
Run    Commit      Result
=====  ==========  ====================================================================================
R9     3f401c8     clean ``make signoff`` started 17:18 UTC, stopped at 18:14 in the top's detailed
                   routing; the partition's own sign-off run (not ``--record``) failed ``goals`` on
                   ``die_area_um2`` (689,878 against 686,600 um2) and ``record`` on ``synth_cells``
                   (12,626 against R8's 12,300), and passed every other check
R10    342445a     this record
R11    3f401c8     ``make signoff-1.2 NUM_CORES=4`` in a clean checkout (17:18 to 20:55 UTC, exit 0)
=====  ==========  ====================================================================================

6. Release 1.2 rebuilt (R11)
============================

Release 1.2 rebuilt at commit 3f401c8, whose release 1.x stages are those
of R8's companion rebuild, gives the same databases as run R5 (first 16
hex digits of SHA-256):

=========================================================  ================
File                                                       R5 and R11
=========================================================  ================
partition ``base/6_final.odb`` (release 1.0)               d67d0cf054c1c18c
partition ``release_1_1/6_final.odb``                      44edf3bf661e32d7
partition ``views_1_1/ulta_site.lef``                      39d31a4048f96cad
top ``eco2/6_final.odb`` (release 1.0)                     36b192b43277101e
top ``release_1_1/6_final.odb``                            e03c77e6c7082dbf
top ``release_1_2/6_final.odb``                            5a90b2a82672f41d
top ``release_1_2/6_final.def``                            1a37c6b3dcfb8a13
=========================================================  ================

``ulta_site`` SIGNOFF PASS, 30 passed; ``ulta_top-release_1_2`` SIGNOFF
OPEN, 30 passed, open: parasitics, goals, the two ``tool:`` rows, each
tried again with the same figure (8 unannotated lane nets; ``cells_added``
2). The project checks pass. Commit 342445a adds ``ULTA_SITE_CORE`` to
``floorplan_size.tcl``, which releases 1.0 to 1.2 leave unset, so their
floorplan stages rerun there; that rebuild was not run.

7. Not run
==========

- ``make signoff-1.1``, ``signoff-1.0`` and ``make function-1x`` were not
  run in this session.
- No attempt was made on the flat shift-mode reset or the top's global
  routing overflow after R10.
