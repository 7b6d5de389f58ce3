.. ============================================================================
.. r2_release.rst: release run R2 of both levels, release 1.1
.. ============================================================================

=============================
Run R2: release 1.1
=============================

Run R2 built release 1.1 from commit c4e9306 in a clean checkout with an
empty build folder, signed it off, built the hand-off and checked it. Release
1.1 adds the read-only ``REVISION`` register (interface specification,
section 5.5) and spare cell groups (design specification, section 8.4) by
ECO on release 1.0's routed databases. R2 first rebuilt those databases from
release 1.0's frozen sources and scripts, and they came out byte for byte
equal to run R1's. The partition is signed off, and the top is open only on
the parasitics ``tool:`` row, as in release 1.0.

1. What was run
===============

Every step ran in the checkout ``/work/r2`` of commit c4e9306, where the
lock check applies, on its own empty build folder. signoff was version 1.6d.

=========================================  ==================  ==================================================================
Step                                       Time (UTC, 23 Dec)  Result
=========================================  ==================  ==================================================================
``make signoff``                           02:36 to 04:08      exit 0, 92 minutes (``r2_make_signoff.txt``)
``make handoff`` (runs ``handoff-check``)  03:55 to 03:58      exit 0 (``r2_handoff_check.txt``)
``signoff run --release``, partition       03:55 to 03:59      ``SIGNOFF PASS`` (``r2_release_site_signoff.txt``)
``signoff run --release``, top             04:14 to 04:24      ``SIGNOFF FAIL`` on parasitics alone (``r2_release_top_signoff.txt``)
``make flat-report``, both revisions       03:34 to 03:41      pass (``r2_flat_timing.rst``)
=========================================  ==================  ==================================================================

``make signoff`` built the PHY views, release 1.0's partition to GDS with
its views and release 1.0's top to GDS with its two repair rounds, exactly
as in R1. It then ran the ECO stages of release 1.1: the spare groups on the
partition, its views, the release 1.1 RTL's synthesis, and the patch and
spare groups on the top. Last it ran ``signoff --record`` at each level with
the release 1.1 configurations (``signoff/ulta_site_eco.toml``,
``signoff/ulta_top_eco.toml``) and the project checks on release 1.1's
layouts, each of which also failed on its damaged case. The hand-off and the
two release runs started when the top's sign-off had ended, while the
project checks were still running. The top's first release run was
started by mistake in the working checkout, on its own build folder, and
is not counted; its ``levels`` check read that folder's partition report.
It was repeated in R2's checkout after ``make signoff`` had ended. The flat
report ran while the top's sign-off was still running, on the parasitics
that it had already extracted.

2. Verdicts
===========

The verdicts of the two levels are given in the following table.

=========  ========================================  ===========================================
Level      ``signoff run --record``                  ``signoff run --release``
=========  ========================================  ===========================================
ulta_site  ``SIGNOFF PASS``, 30 checks passed        ``SIGNOFF PASS``, 31 passed
ulta_top   ``SIGNOFF OPEN``, 31 passed, open:        ``SIGNOFF FAIL``, 32 passed, failed:
           parasitics                                parasitics
=========  ========================================  ===========================================

The top's open item is the row ``ulta_top:parasitics`` of ``signoff/pending``,
tried again in R2: the eight serial lane nets have no wire, since each port
lies on its PHY pin at the die edge, and the parasitics check counts them as
unannotated (8 of 22,954 loaded nets at each corner). ``make phy-keepout``
stands in for it and passes. The ``frozen``, ``equiv``, ``rtl``,
``gatesim``, ``structure``, ``constrained`` and ``goals`` checks pass at both
levels. At the top, ``equiv`` compares the patched layout with the
synthesis of release 1.1's RTL, and ``rtl`` with that RTL.

3. Release 1.0 rebuilt
======================

The databases that the ECO starts from have the same SHA-256 as R1's:

====================================  ================================================================
Database                              SHA-256 (R1 and R2)
====================================  ================================================================
``ulta_site`` ``base/6_final.odb``    d67d0cf054c1c18c6244bbe6b9aef76db8ee9412a08510c74acfb7f22adf168c
``ulta_top`` ``eco2/6_final.odb``     36b192b43277101e3b2b669ef0a59faf260e110c8e977ef6ea1c39b176bc54ba
====================================  ================================================================

The two GDS files of release 1.0 have the same size as R1's and the same
records; only the dates of the library and of each structure differ. R1's
release 1.0 figures therefore stand for R2's release 1.0 databases.

4. The ECO
==========

The partition stage (``eco/ulta_site.tcl``) removes the fill, adds 24 spare
groups in free rows with every other cell locked, routes only the new nets
and the clock leaves that took spare flip-flops, repeats detailed routing
until no antenna violation is left, and fills again. The top stage
(``eco/ulta_top.tcl``) first copies the antenna figures of the partition's
release 1.1 abstract onto the partition master, then adds the ``REVISION``
cells beside the register file and 55 spare groups, and routes the same way.
At both levels detailed routing ended with no violation and no net without
a wire, and the flow's final report and GDS merge followed as for any
stage. Sign-off's ``frozen`` check gives the following figures.

=========  ===========  =======  =======  =====  =============
Level      Cells added  Removed  Resized  Moved  Nets rerouted
=========  ===========  =======  =======  =====  =============
ulta_site  598          0        0        0      326
ulta_top   1,377        0        0        0      670
=========  ===========  =======  =======  =====  =============

``eco/new_cells.tcl`` counts the new cells in the databases, fill aside, as
622 in the partition and 1,450 at the top. The difference is the tie-high
cells with open outputs (the spare tie-high of each group and the spare
``rev_alt`` cells of the ``REVISION`` bits) and, at the top, two antenna
diodes, which the check does not count. At the top, 58 cells form the
patch: 16 tie cells, 16 tie cells of the other value, 16 ``sg13g2_a21o_1``,
two ``sg13g2_nor4_1``, an ``sg13g2_and4_1``, an ``sg13g2_or2_1``, three
``sg13g2_and2_1`` for the decode and the selects, an ``sg13g2_nor2b_1`` on
the response flag, and two ``sg13g2_buf_2``. Two of the nets that the decode
taps (``reg_addr[2]`` and ``reg_read``) already drove eight loads, so each
buffer takes over the scan input that the net drove and feeds the decode.
The spare groups are measured by ``eco/spare_reach.tcl`` as follows.

=========  ======  =====  ==========  ==========  ==============  ==================
Level      Groups  Cells  Flip-flops  Area (um2)  Nearest group   50 gates and 10
                                                  at most (um)    flip-flops (um)
=========  ======  =====  ==========  ==========  ==============  ==================
ulta_site  24      622    78          10,643      108.7           288.3
ulta_top   55      1,390  156         22,854      130.9           824.2
=========  ======  =====  ==========  ==========  ==============  ==================

At the top the rows of the channels between partitions lie up to 850.8 um
from a group, since no group may stand there. Three of the partition's
groups and 15 of the top's hold no flip-flop, because no clock leaf within
100 um had room for two more loads.

The layouts with the new cells marked in red are ``r2_ulta_site.png`` and
``r2_ulta_top.png``, rendered from R2's GDS by ``scripts/layout_png.py
--mark`` with the lists of ``eco/new_cells.tcl``.

5. Timing before and after
==========================

The slack of functional mode at each corner is given in the following
table, in ns, from sign-off's reports of R1 (release 1.0) and R2 (release
1.1).

=========  ======  ==========  ==========  ==========  ==========
Level      Corner  Setup, R1   Setup, R2   Hold, R1    Hold, R2
=========  ======  ==========  ==========  ==========  ==========
ulta_site  slow    +0.308      +0.307      +0.249      +0.259
ulta_site  typ     +3.068      +3.067      +0.126      +0.131
ulta_site  fast    +3.359      +3.361      +0.055      +0.057
ulta_top   slow    +0.291      +0.298      +0.359      +0.359
ulta_top   typ     +1.498      +1.498      +0.184      +0.184
ulta_top   fast    +1.916      +1.916      +0.086      +0.086
=========  ======  ==========  ==========  ==========  ==========

The top's worst setup path is the same correlator path in both releases
(``u_corr_engine.u_peak.above[1]`` to ``numerator[23]``); its 7 ps gain was
not traced to a cause. The worst path does not pass through the
``REVISION`` patch, and sign-off's slack covers every endpoint. Power at the workload
rose from 255.7 to 258.4 mW at the top and from 26.5 to 27.0 mW in the
partition, mostly in the clocked spare flip-flops: the partition's
sequential power rose by 0.41 mW, and at the top the partitions' share rose
by 2.0 mW and the top's own flip-flops' by 0.55 mW. The top's IR drop stays
at 0.983% and the partition's at 0.125%.

6. Partition views
==================

The abstract that ``write_abstract_lef`` gives for release 1.1 is byte for
byte release 1.0's, which the ECO stage checks with ``cmp`` before it adds
the antenna figures, so the pins and obstructions are unchanged. Release
1.1's LEF differs from 1.0's only in 113 ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` lines.

``scripts/liberty_compare.py`` found the same 182 arcs with the same
indices in release 1.0's and 1.1's Liberty views at every corner. The
largest table differences are these:

======  ==========  ============================================
Corner  Difference  Table
======  ==========  ============================================
slow    +0.059 ns   ``sts_underrun`` clock-to-output, cell_rise
typ     +0.015 ns   ``smp_data[15]`` clock-to-output, cell_rise
fast    -0.024 ns   ``sts_underrun`` clock-to-output, cell_rise
======  ==========  ============================================

They come from the extraction: release 1.1's views are written from
sign-off's parasitics of their own corner (``eco/ulta_site_abstract.tcl``),
whereas release 1.0's used the flow's, whose capacitance is the same at
every corner, and which left 1.0's slow view 0.058 ns optimistic on the
status outputs.

7. Hand-off
===========

``make handoff`` built both levels' views of release 1.1 and its check
passed. Each level's Liberty agrees with its own flat port timing, with
sign-off's parasitics, within 0.001 ns (partition) and 0.003 ns (top) at the
slow and the fast corner, against the margin of 0.05 ns that the integration
notes state; scan and reset ports included. Every one of the partition LEF's
85 inputs has ``ANTENNAGATEAREA``. With these figures the top's
``antenna`` check of R2 counts the partitions' inputs, which R1's noted it
could not ("not checked, for want of ANTENNAGATEAREA in the LEF: the inputs
of ulta_site"), and finds no net over the rule. The damaged copies failed: the
partition's slow view replaced by its fast one in 10 checks, the top's in
14, and both antenna copies on ``lane_valid``. Release 1.0's partition view
missed the same check by 0.058 ns at the slow corner (integration notes,
section 1.5).

8. Project checks
=================

Every project check passed on release 1.1's layouts, each failing on its
damaged case (``r2_make_signoff.txt``):

===================  ============================================================
Check                Result
===================  ============================================================
flat-timing          both corners pass; the late PHY view fails
vdda-check           0.106% static drop at 70 mA, 0.875 mA/um (5.5% of the limit)
phy-keepout          no cell within 30 um of the PHY; each lane port on its pin
scan-shift           2 partition chains and 13 top chains shift through; the
                     damaged enable and a spare flip-flop with a load both fail
antenna-strict       worst ratio 201.3 on two gates, none over 220
===================  ============================================================

The scan-shift check leaves the spare flip-flops, whose outputs are open,
off the chains, and its new damaged case (``tests/cases/scan_shift_spare``)
gives one of them a load, which must then fail as an unchained register.

9. Not checked
==============

- The channels between partitions hold about 1,070 top-level cells and no
  spare group, as the specification requires, so a fix there draws on
  groups up to 850.8 um away.
- A fix of 10 flip-flops at the west end of the north corridor reaches
  824.2 um for its fifth group with flip-flops.
- No later fix was tried on the spare cells; section 8.4 of the
  specification and the interface specification, section 5.5, describe
  how one is made.
- The partition's flat timing reads the flow's netlist, without its seven
  antenna diodes (``r2_flat_timing.rst``).
