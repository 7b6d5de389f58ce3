.. ============================================================================
.. r4_rebuild.rst: run R4, release 1.2 rebuilt after the view rules changed
.. ============================================================================

=====================================================
Run R4: release 1.2 rebuilt from commit bd7e69a
=====================================================

Commit bd7e69a, after release 1.2's commit 8c97e2f, changes two recipes of
the Makefiles and no source, script or configuration that a stage reads:

- The partition's Liberty views of releases 1.0 and 1.1 and release 1.1's
  abstract LEF followed the dates of their scripts and SDC, so that a new
  checkout of the same sources wrote all six views and the LEF again. They
  now follow their content through hash files, as every flow stage does
  (``build/ulta_site/views.sha256``, ``release_1_1_views.sha256`` and
  ``release_1_1_lef.sha256``).
- ``make flat-report`` runs its four sessions and fails after them if one
  failed, where it stopped at the first (``r3_flat_timing.rst``).

Run R4 is one ``make signoff`` of bd7e69a in a clean checkout
(``/work/r4``) with an empty build folder, 13:48 to 15:20 UTC on 23 Dec
(91.6 min, exit status 0), with the same core counts as R3. The CI script
``.ci/run`` ran alongside from 13:53 to 14:12 in its own clean clone with an
empty HOME and passed in 19.1 min. The verdict lines are in
``r4_make_signoff.txt``.

1. Byte for byte as R3
======================

Every database and view that ``make signoff`` builds came out as in R3
(SHA-256 prefixes):

=====================================================  ================  ================
File                                                   R3                R4
=====================================================  ================  ================
partition ``base/6_final.odb`` (release 1.0)           d67d0cf054c1c18c  d67d0cf054c1c18c
partition ``views/ulta_site_slow.lib``                 c58ded8d548b3cc6  c58ded8d548b3cc6
partition ``views/ulta_site_typ.lib``                  77c7be75cfd8231f  77c7be75cfd8231f
partition ``views/ulta_site_fast.lib``                 22d61f97a83c8d3f  22d61f97a83c8d3f
partition ``views/ulta_site.lef``                      8fc8328a2cec4dc8  8fc8328a2cec4dc8
partition ``release_1_1/6_final.odb``                  44edf3bf661e32d7  44edf3bf661e32d7
partition ``views_1_1/ulta_site_slow.lib``             97e64426e3383f37  97e64426e3383f37
partition ``views_1_1/ulta_site_typ.lib``              b443837015a4294d  b443837015a4294d
partition ``views_1_1/ulta_site_fast.lib``             d30d03fb77bd0138  d30d03fb77bd0138
partition ``views_1_1/ulta_site.lef``                  39d31a4048f96cad  39d31a4048f96cad
top ``eco2/6_final.odb`` (release 1.0)                 36b192b43277101e  36b192b43277101e
top ``release_1_1/6_final.odb``                        e03c77e6c7082dbf  e03c77e6c7082dbf
top ``release_1_2/6_final.odb``                        5a90b2a82672f41d  5a90b2a82672f41d
top ``release_1_2/6_final.def``                        1a37c6b3dcfb8a13  1a37c6b3dcfb8a13
=====================================================  ================  ================

Both GDS files of the release (the partition's ``release_1_1`` and the
top's ``release_1_2``) have the same records as R3's, 1,697,911 and
4,675,998, but for the dates in their library and structure headers.
Release 1.2's synthesized netlist for equivalence differs from R3's only in
the checkout's path inside its ``src`` attributes. ``runs/signoff.csv``,
which ``make signoff`` writes, came out unchanged.

2. Verdicts
===========

The same as R3's: ``ulta_site`` SIGNOFF PASS (30 checks), ``ulta_top``
(release 1.2) SIGNOFF OPEN with 29 checks passed and mutants, parasitics
and goals open on their rows of ``signoff/pending``. Every recorded figure
is equal to R3's, among them the top's setup slack of +0.022 ns (slow) and
hold slack of +0.087 ns (fast). The project checks pass: flat timing,
VDDA, PHY keep-out, scan shift (13 chains) and the strict antenna reading.

One item moved: the partition's control mutants were 19 of 20 (bar 14)
where R3 had 20 of 20. Mutant 102 (``lane_valid_q`` without reset) was
proved equivalent in R3 in 15.0 s, against the 20 s of processor time that
sign-off's command line gives each proof (``prlimit --cpu=20``); in R4
(14:42 to 14:48, after CI had ended, while sign-off's own checks ran side
by side) its proof ended at that limit with no verdict, so it stands as a
survivor. The verdict on this mutant thus varies between runs of the same
inputs; the partition's control bar holds either way.

3. Stages follow content
========================

The build targets of ``make signoff`` (``site-gds site-views top-eco-gds
eco-site-gds eco-site-views eco-top-gds rel12-top-gds``) were run with a
stand-in for the flow that prints each flow goal instead of running it, and
``SIGNOFF`` and ``OPENROAD`` set to ``echo``, each time on a fresh copy of a
finished build folder:

=========================================================  ===========================================
Case                                                       Flow goals and tools started
=========================================================  ===========================================
8c97e2f, new checkout, on R3's build                       six view sessions and the LEF's antenna run
bd7e69a, new checkout, on R4's build                       none
bd7e69a, every script and SDC touched, content the same    none
bd7e69a, ``eco/ulta_site_abstract.tcl`` changed            release 1.1's three view sessions and LEF
bd7e69a, ``scripts/lef_antenna.tcl`` changed               release 1.1's LEF only
=========================================================  ===========================================

A change to ``flow/ulta_site/abstract.tcl`` reruns the partition from its
floorplan, since every script in ``flow/ulta_site/`` counts into the
floorplan stage's hash; that rule is older than R1 and was left as it is.
