.. ============================================================================
.. r1_release.rst: release run R1 of both levels, release 1.0
.. ============================================================================

=============================
Run R1: release 1.0
=============================

Run R1 built both levels from commit ba20a48 in a clean checkout with an
empty build folder, signed them off, built the hand-off and checked it. It is
the run of release 1.0. Its routed databases of both levels have the same
SHA-256 as those of the clean rebuild of commit f3e0551 that repeated runs S5
and T5 (``t5_clean_make_signoff.txt``), and every figure that sign-off
recorded equals S5's and T5's: ``--record`` left ``runs/signoff.csv``
unchanged.

1. What was run
===============

=========================================  ==================  ==================================================================
Step                                       Time (UTC, 22 Dec)  Result
=========================================  ==================  ==================================================================
``make signoff`` in a clean checkout       20:21 to 21:43      exit 0 (``r1_make_signoff.txt``)
``make handoff`` (runs ``handoff-check``)  21:43 to 21:45      exit 0 (``r1_handoff_check.txt``)
``signoff run --release``, partition       after 21:45         ``SIGNOFF PASS`` (``release_site_signoff.txt``)
``signoff run --release``, top             after 21:45         ``SIGNOFF FAIL`` on parasitics alone (``release_top_signoff.txt``)
``make flat-report``, both revisions       after the above     pass (``r1_flat_timing.rst``)
=========================================  ==================  ==================================================================

``make signoff`` built the PHY views, the partition to GDS and its views,
the top to GDS with its two repair rounds, ran ``signoff --record`` at each
level and then the project checks (flat timing, VDDA, PHY keep-out, scan
shift, strict antenna reading), each of which also failed on its damaged
case. The lock check does not apply in a checkout outside the workspace, so
the two release runs were made from a checkout of the same commit in the
workspace, on the same build folder, with their own ``--out`` folders; there
the lock check passes at both levels. signoff was version 1.6d.

2. Verdicts
===========

=========  =============================================  ===============================================
Level      signoff run                                    signoff run --release
=========  =============================================  ===============================================
ulta_site  ``SIGNOFF PASS``, 28 passed                    ``SIGNOFF PASS``, 30 passed
ulta_top   ``SIGNOFF OPEN``, 29 passed, open: parasitics  ``SIGNOFF FAIL``, 31 passed, failed: parasitics
=========  =============================================  ===============================================

The top's one open check is the parasitics row of ``signoff/pending``, a
``tool:`` row: the eight serial lane nets (``rx_p``, ``rx_n``) carry no
wire, because each port lies on its PHY pin where the PHY abuts the die
edge, as the specification places them; extraction gives them no
parasitics and the check counts them as unannotated, while sign-off's own
routing trace finds no open on them. This run tried the row again and got
the same result (``8 of 22613 loaded nets have no or partial parasitics``
at each corner). The release bars let no row stand open, so the top's
release run fails on that row and on nothing else. ``make phy-keepout``
stands in for it: each port overlaps its PHY pin on one layer.

3. Figures
==========

=====================================  ===============  ===============
Figure                                 ulta_site        ulta_top
=====================================  ===============  ===============
Setup slack, slow corner (ns)          +0.308           +0.291
Hold slack, fast corner (ns)           +0.055           +0.086
Timed endpoints                        8,850            17,138
Power (mW)                             26.5             255.7
Die area (um2)                         686,560          4,300,937
Cells synthesized                      12,300           17,913
Wire length (um)                       512,180          1,707,500
=====================================  ===============  ===============

The top's other figures, each equal to T5's: bench latency 22 cycles with a
spread of 0, loop overhead 1,280 cycles, 16 exceptions over 4,590 excepted
endpoints, crossings bounded at 8.138 ns.

4. Hand-off
===========

``make handoff`` wrote the hand-off into ``build/handoff/`` (listed in the
integration notes, section 1) and ran ``make handoff-check``. Every LEF and
Liberty view reads back into OpenROAD, each level's netlist, slow SPEF and
both SDCs into OpenSTA. The top's Liberty agrees with the flat timing of its
sample bus and AXI4-Lite ports within 0.001 ns at both corners, against the
stated margin of 0.05 ns; the damaged hand-off (the slow view replaced by
the fast one) fails in five of the six port groups, as it must::

    slow   sample_bus_out   max        4.277     4.279   +0.001
    slow   sample_bus_out   min        2.414     2.414   -0.000
    HANDOFF TIMING PASS: slow, within 0.05 ns
    HANDOFF TIMING PASS: fast, within 0.05 ns

The top's views of run T5 missed by up to 0.50 ns (``t5_handoff_check.txt``).
The session that wrote them read the top's SDC with its port environment:
``set_driving_cell`` gave the ``clk_core`` port a slew of 0.582 ns and
a delay of 0.441 ns at the slow corner, which made the clock's insertion
delay at the flip-flops 0.566 ns longer, and ``write_timing_model`` counted
that into every clock arc. The SDC's ``set_load`` of 0.020 pF on the
outputs also went into the output arcs, on top of the load that the chip
then adds (0.09 ns at the slow corner). ``set_drive 0`` and
``set_input_transition 0`` did not remove the driving cell. The session now
reads a copy of the SDC without those two commands (commit ba20a48).

5. Changes since T5
===================

- ``flow/ulta_top/abstract.tcl``: the top's timing views are written
  without the ports' driving cells and loads (section 4).
- ``scripts/flat_report.tcl`` (commit 0fae85e, after the release commit):
  names the standard-cell Liberty and its revision, and reads the flow
  platform's copy when asked. Only ``make flat-report`` reads it, not
  ``make signoff`` or ``make handoff``.
- A stray simulator log at the repository's root was removed.

No RTL, constraint, flow configuration or hook that the layout stages read
changed, which the equal databases confirm.

6. Open
=======

- The top's parasitics ``tool:`` row (section 2).
- The global-route overflow of about 20 in the row that straddles the PHY's
  north edge, cleared by detailed routing (run record T5).
- The items of the README's open list, which this run did not change.
