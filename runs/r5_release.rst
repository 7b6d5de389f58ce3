.. ============================================================================
.. r5_release.rst: run R5, release 1.2 with the scan-mode reset test
.. ============================================================================

===============================================
Run R5: release 1.2, commit 3413765
===============================================

Run R3 built release 1.2 at commit 8c97e2f and left the top open on three
rows: parasitics and ``goals:cells_added`` (both ``tool:`` rows) and the
mutant bar (25 of 30 caught, bar 26). Survivor 25 was ``sts_lock`` without
reset (``rtl/ulta_top.sv``). Commit 3413765 changes no RTL, script or
configuration that a layout stage reads. It changes the release 1.2
testbench (``eco/release_1_2/ulta_top_tb.patch``), the interface
specification, one fault file and the pending list.

0. Why mutant 25 can be seen
============================

``sts_lock`` registers each partition's lock. Release 1.2's ``lock_last``
samples it, and ``LOCK_LOST`` is set by ``lock_last & ~sts_lock``. Without
its reset, ``sts_lock`` keeps its value through a reset until the next rising
edge of ``clk_core``.

In functional mode that does no harm. The core reset passes the two-flop
synchronizer, so it stays asserted over at least two rising edges, at which
``sts_lock`` takes the partitions' lock, already cleared. ``lock_last`` is
held at 0 meanwhile.

In scan mode the reset reaches the registers directly (design
specification, section 2.2; integration notes, section 6). A tester may
pulse ``rst_n`` between two rising edges, as an ATPG pattern for asynchronous
resets does. With that pulse:

- ``lock_last`` is cleared, but ``sts_lock`` without reset still holds 1;
- the first edge after the pulse loads 1 into ``lock_last`` and 0 into
  ``sts_lock``;
- the second edge sets ``LOCK_LOST`` for a fall that happened inside the
  reset.

The interface specification, section 5.4, now says plainly that a fall
inside a core reset, in either mode, does not set ``LOCK_LOST``. Before, it
followed only from "a core reset clears it".

1. The test
===========

Run ``lock_lost`` of the release 1.2 bench gains a last step, after the
checks it already made:

1. Sites 0 and 2 lose their lock and relock, so that ``LOCK_LOST`` is set
   at sites 0 and 2 and clear at sites 1 and 3, with every site locked.
2. ``scan_mode`` rises one cycle before the pulse. ``rst_n`` goes low 1 ns
   after a rising edge and high 1 ns after the next falling edge, so the
   pulse spans no rising edge. ``scan_mode`` falls four cycles later, after
   both levels' synchronizers hold their released value.
3. After 40 cycles, every site's ``STATUS`` must read 0.
4. A functional core reset then gives the model its start again, and
   ``check_reset_values`` runs.

The run grows from 31,777 to 33,203 cycles, within its watchdog of 40,000.

Before the commit, the new test was run by hand on release 1.2's patched
sources with Verilator. The unchanged design passed. A copy of
``rtl/ulta_top.sv`` with ``sts_lock`` as a flip-flop without reset failed
on all four sites: each ``STATUS`` read 0x00000002.

A tenth fault, ``tests/cases/lock_lost_faults/last_not_reset.sed``, takes
the reset from ``lock_last``: in reset it samples ``sts_lock``, as a
flip-flop without reset would. ``make rel12-faults`` finds that the bench
fails on it and on the nine earlier faults.

``make rel12-mutants`` in the working checkout (signoff 1.6d, 6 jobs) gave:

- mutants: 26 of 30 caught, with mutant 25 caught by run ``lock_lost``;
- survivors: 3, 7, 24 and 27, as in release 1.1;
- control: 19 of 20, with survivor 98;
- the check then failed only because its pending row had nothing left to
  excuse, so the row was removed.

2. What was run
===============

Every step ran in the checkout ``/work/r5`` of commit 3413765 on its own
empty build folder, with signoff 1.6d.

=========================================  ==================  ===========================================================
Step                                       Time (UTC, 23 Dec)  Result
=========================================  ==================  ===========================================================
``make signoff``                           18:13 to 20:07      exit 0, 114 minutes (``r5_make_signoff.txt``)
``make handoff`` (runs ``handoff-check``)  20:13 to 20:17      exit 0 (``r5_handoff_check.txt``)
``signoff run --release``, partition       20:13 to 20:17      ``SIGNOFF PASS`` (``r5_release_site_signoff.txt``)
``signoff run --release``, top             20:17 to 20:28      ``SIGNOFF FAIL`` on parasitics and goals
                                                               (``r5_release_top_signoff.txt``)
=========================================  ==================  ===========================================================

CI (``.ci/run`` in its own clean clone, with an empty HOME) ran alongside
``make signoff`` from 18:14 to 18:39 and passed in 25.2 minutes. This
explains why ``make signoff`` took 114 minutes against R4's 92. CI passed again at commit 259a332, which
changes only documents, in 28.2 minutes (20:43 to 21:12).

Every database and view came out byte for byte as in R3 (SHA-256
prefixes):

=====================================================  ================  ================
File                                                   R3                R5
=====================================================  ================  ================
partition ``base/6_final.odb`` (release 1.0)           d67d0cf054c1c18c  d67d0cf054c1c18c
partition ``release_1_1/6_final.odb``                  44edf3bf661e32d7  44edf3bf661e32d7
partition ``views_1_1/ulta_site.lef``                  39d31a4048f96cad  39d31a4048f96cad
partition ``views_1_1/ulta_site_slow.lib``             97e64426e3383f37  97e64426e3383f37
partition ``views_1_1/ulta_site_typ.lib``              b443837015a4294d  b443837015a4294d
partition ``views_1_1/ulta_site_fast.lib``             d30d03fb77bd0138  d30d03fb77bd0138
top ``eco2/6_final.odb`` (release 1.0)                 36b192b43277101e  36b192b43277101e
top ``release_1_1/6_final.odb`` (the ECO's start)      e03c77e6c7082dbf  e03c77e6c7082dbf
top ``release_1_2/6_final.odb``                        5a90b2a82672f41d  5a90b2a82672f41d
top ``release_1_2/6_final.def``                        1a37c6b3dcfb8a13  1a37c6b3dcfb8a13
=====================================================  ================  ================

Two files differ as bytes, each for a known reason:

- The top's release 1.2 GDS differs only in its dates. KLayout's
  ``LayoutDiff`` finds R3's and R5's files equal.
- The release 1.2 synthesis netlist differs only in its source paths. With
  the checkout and build paths masked, ``diff`` finds no line that differs.

``make signoff`` wrote ``runs/signoff.csv`` with no change.

3. Verdicts
===========

=========  ==============================================  =============================================
Level      ``signoff run --record``                        ``signoff run --release``
=========  ==============================================  =============================================
ulta_site  ``SIGNOFF PASS``, 30 checks passed              ``SIGNOFF PASS``, 31 passed
ulta_top   ``SIGNOFF OPEN``, 30 passed, open: parasitics,  ``SIGNOFF FAIL``, 31 passed, failed:
           goals                                           parasitics, goals
=========  ==============================================  =============================================

At the top, mutants now pass:

- mutants: 26 of 30 (86.7%, bar 85%) and control 19 of 20 (95%, bar 70%);
- survivors: 3, 7, 24 and 27, and control 98, as in release 1.1;
- mutant 25 is caught by run ``lock_lost``.

Frozen, equiv, rtl, gatesim, drc, lvs, routing, antenna, electrical, slack,
levels, bench and coverage pass. Two rows of ``signoff/pending`` stay open,
both ``tool:`` rows, with the same figures as R3:

- parasitics: the eight serial lane nets are unannotated at each of the
  three corners;
- ``goals:cells_added``: the figure reads 2, the REVISION ties
  ``rev_alt_0`` and ``rev_alt_1``. Release 1.1 placed them with open
  outputs, and sign-off's start netlist has them as instances with no
  connection, for example ``sg13g2_tielo rev_alt_0 ();``. ``frozen`` finds
  no placement or base layer change, and ``make rel12-new-cells`` finds no
  new cell.

Figures of the top, equal to R3's:

- setup: +0.022 ns at slow, +1.499 ns at typical, +1.917 ns at fast;
- hold: +0.087 ns at fast, +0.185 ns at typical;
- shift mode: setup +2.864 ns, hold +0.087 ns;
- power: 258.4 mW;
- IR drop: 0.983%.

Figures of the partition, equal to R3's: setup +0.307 ns, hold +0.057 ns,
mutants 29 of 30 and control 19 of 20. The control figure is also R4's;
R3's was 20 of 20 (see ``r4_rebuild.rst``).

The project checks pass on release 1.2's top:

- flat timing, at both corners, from each level's layout netlist with its
  diodes;
- the VDDA check;
- the PHY keep-out check;
- scan shift, 2 chains in the partition and 13 at the top;
- the strict antenna reading, worst 201.3.

The hand-off check passes:

- the partition's Liberty agrees with flat timing within 0.001 ns, and the
  top's within 0.003 ns, in functional and shift mode at slow, typical and
  fast;
- every damaged copy fails.

4. Not run
==========

- ``make flat-report`` was not run on R5's databases. They are R3's byte
  for byte, so ``r3_flat_timing.rst`` stands for them.
- The picture of release 1.2 was not rendered again. The GDS is R3's, and
  ``r3_ulta_top.png`` stands.
