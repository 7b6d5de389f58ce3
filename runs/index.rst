.. ============================================================================
.. index.rst: table of implementation runs
.. ============================================================================

=================
Pajuil-ULTA runs
=================

Every run that decided something has a record beside this table. Slack is
at the slow corner (setup) and the fast corner (hold) with 5% on-chip
variation and 240 ps (setup) and 50 ps (hold) uncertainty. A dash marks a
figure that the run did not reach.

======  ==========  ===============  =========  ========  ==========  =========  ==========  ============  ===============================
Run     Level       Stage reached    WNS (ns)   TNS (ns)  Hold (ns)   Overflow   DRC         Area (um2)    Record
======  ==========  ===============  =========  ========  ==========  =========  ==========  ============  ===============================
C1      ulta_top    synthesis        -          -         -           -          -           794,641       corr_lanes.rst
S1      ulta_site   sign-off         +0.373     0         -0.012      0          0           226,336       s1_partition_first_route.rst
S3      ulta_site   sign-off         +0.362     0         +0.068      0          0           227,208       s3_partition_signoff.rst
S4      ulta_site   PASS             +0.308     0         +0.055      0          0           227,633       s4_partition_signoff.rst
T1      ulta_top    placement        +0.111     0         -0.658 (1)  -          -           297,594       t1_top_first_place.rst
T2      ulta_top    sign-off         -1.125     -6.250    -0.034      18 (2)     132         3,659,751     t2_top_route.rst
T3      ulta_top    repair stage     +0.210     0         +0.026      20 (2)     -           3,670,594     t3_top_repair.rst
T4      ulta_top    sign-off         +0.202     0         +0.056      20 (2)     0           3,671,498     t4_top_signoff.rst
S5      ulta_site   PASS             +0.308     0         +0.055      0          0           227,633       s4_partition_signoff.rst (3)
T5      ulta_top    OPEN (4)         +0.291     0         +0.086      20 (2)     0           3,664,620     t5_top_closure.rst
R1      ulta_site   PASS (5)         +0.308     0         +0.055      0          0           227,633       r1_release.rst
R1      ulta_top    OPEN (4) (5)     +0.291     0         +0.086      20 (2)     0           3,664,620     r1_release.rst
R2      ulta_site   PASS (6)         +0.307     0         +0.057      0          0           238,276       r2_release.rst
R2      ulta_top    OPEN (4) (6)     +0.298     0         +0.086      - (7)      0           3,688,020     r2_release.rst
R3      ulta_site   PASS (8)         +0.307     0         +0.057      0          0           238,276       r3_release.rst
R3      ulta_top    OPEN (8)         +0.022     0         +0.087      - (7)      0           3,688,020     r3_release.rst
R4      ulta_site   PASS (9)         +0.307     0         +0.057      0          0           238,276       r4_rebuild.rst
R4      ulta_top    OPEN (9)         +0.022     0         +0.087      - (7)      0           3,688,020     r4_rebuild.rst
R5      ulta_site   PASS (10)        +0.307     0         +0.057      0          0           238,276       r5_release.rst
R5      ulta_top    OPEN (10)        +0.022     0         +0.087      - (7)      0           3,688,020     r5_release.rst
R6      ulta_site   PASS (11)        +0.307     0         +0.057      0          0           238,276       r6_measure.rst
R6      ulta_top    OPEN (11)        +0.022     0         +0.087      - (7)      0           3,688,020     r6_measure.rst
P1      ulta_site   sign-off (12)    +0.309     0         +0.029      0          -           -             q5_release_2_0.rst
P2      ulta_site   sign-off (12)    +0.309     0         +0.062      0          -           -             q5_release_2_0.rst
P3      ulta_site   FAIL (12)        +0.297     0         +0.075      0          -           225,143       q5_release_2_0.rst
P4      ulta_site   PASS (12)        +0.297     0         +0.075      0          0           225,143       q5_release_2_0.rst
Q1      ulta_top    sign-off (12)    -0.992     -6.896    +0.055      20 (2)     -           -             q5_release_2_0.rst
Q2      ulta_top    sign-off (12)    -0.368     -1.276    +0.054      20 (2)     -           -             q5_release_2_0.rst
Q3      ulta_top    repair stage     +0.279     0         +0.032      20 (2)     -           -             q5_release_2_0.rst
Q5      ulta_top    OPEN (12)        +0.277     0         +0.054      20 (2)     0           3,660,733     q5_release_2_0.rst
P5      ulta_site   PASS (13)        +0.286     0         +0.076      0          0           225,111       r8_release.rst
Q6      ulta_top    FAIL (13)        +0.129     0         +0.051      21 (2)     0           3,661,520     r8_release.rst
R7      ulta_site   PASS (13)        +0.286     0         +0.076      0          0           225,111       r8_release.rst
R7      ulta_top    FAIL (13)        +0.361     0         +0.068      20 (2)     0           3,668,353     r8_release.rst
R8      ulta_site   PASS (14)        +0.286     0         +0.076      0          0           225,111       r8_release.rst
R8      ulta_top    OPEN (14)        +0.385     0         +0.067      20 (2)     0           3,668,172     r8_release.rst
F1      ulta_site   routing (15)     -          -         -           -          -           -             f1_floorplan_check.rst
F1      ulta_top    placement (15)   -          -         -           -          -           -             f1_floorplan_check.rst
R9      ulta_site   sign-off (16)    +0.300     0         +0.070      0          0           227,160       r10_release.rst
R9      ulta_top    routing (16)     -          -         -           20 (2)     -           -             r10_release.rst
R10     ulta_site   PASS (17)        +0.312     0         +0.073      0          0           227,676       r10_release.rst
R10     ulta_top    OPEN (17)        +0.460     0         +0.071      20 (2)     0           3,666,719     r10_release.rst
R11     ulta_top    OPEN (18)        +0.022     0         +0.087      20 (2)     0           -             r10_release.rst
R12     ulta_site   PASS (19)        +0.307     0         +0.079      0          0           227,471       r12_release.rst
R12     ulta_top    OPEN (19)        +0.570     0         +0.080      20 (2)     0           3,662,807     r12_release.rst
R13     ulta_site   PASS (20)        +0.307     0         +0.079      0          0           227,471       r13_release.rst
R13     ulta_top    OPEN (20)        +0.529     0         +0.089      20 (2)     0           3,662,829     r13_release.rst
R14     ulta_site   PASS (21)        +0.307     0         +0.079      0          0           227,471       r14_release.rst
R14     ulta_top    OPEN (21)        +0.393     0         +0.092      20 (2)     0           3,662,958     r14_release.rst
======  ==========  ===============  =========  ========  ==========  =========  ==========  ============  ===============================

(1) Before the clock tree and before hold repair, with ideal clocks.

(2) Global routing overflow, left in the row under the PHY's parallel pins
and cleared by detailed routing. T2's area is the whole core's design area
at 87% utilisation, macros included.

(3) S5 is S4 rebuilt from an empty build folder with the locked limits of
the RTL freeze; every figure equals S4's.

(4) Every check passes but the parasitics of the eight serial lane nets,
a limit of the command (a ``tool:`` row). T5's area is the standard cells'
405,419 um2 and the macros' 3,259,201 um2 that sign-off reports.

(5) R1 is the run of release 1.0: both levels rebuilt from an empty build
folder at commit ba20a48, signed off, handed off (``r1_handoff_check.txt``)
and timed flat (``r1_flat_timing.rst``). Its databases equal those of the
clean rebuild of f3e0551 and every figure equals S5's and T5's. With the
release bars the partition passes and the top fails on the parasitics row
alone.

(6) R2 is the run of release 1.1: release 1.0's databases rebuilt from an
empty build folder at commit c4e9306 (byte for byte R1's), then the ECO of
both levels, sign-off, hand-off (``r2_handoff_check.txt``) and flat timing
(``r2_flat_timing.rst``). With the release bars the partition passes and
the top fails on the parasitics row alone.

(7) The ECO's incremental global routing reports no overflow figure;
release 1.0's full global routing of the top left the overflow of note (2),
and detailed routing ended clean in both.

(8) R3 is the run of release 1.2: releases 1.0 and 1.1 rebuilt from an
empty build folder at commit 8c97e2f (byte for byte R2's), then the metal
ECO of the top, sign-off, hand-off (``r3_handoff_check.txt``) and, after
the run, flat timing (``r3_flat_timing.rst``). The partition is release
1.1's. The top is open on three rows of ``signoff/pending``: parasitics,
mutants (25 of 30) and the ``cells_added`` goal; with the release bars the
partition passes and the top fails on those three.

(9) R4 rebuilt R3 from an empty build folder at commit bd7e69a, which
changes only two Makefile recipes; every database and view equals R3's and
every recorded figure too. The partition's control mutants were 19 of 20
(R3: 20 of 20), one proof having ended at its time limit.

(10) R5 is the run of release 1.2 at commit 3413765, whose bench adds a
core reset pulsed in scan mode between two clock edges. It was rebuilt from
an empty build folder, and every database and view equals R3's. The top's
mutants rise to 26 of 30, against R3's 25 of 30, so the top is open on two
``tool:`` rows alone: parasitics and the ``cells_added`` goal. With the
release bars, the partition passes and the top fails on those two rows.

(11) R6 rebuilt release 1.2 on a new machine from commit c88751f in an
empty build folder; every database and view equals R5's, and its sign-off
folders gave the measurement of release 1.2's power and cells that release
2.0 is judged against.

(12) P and Q runs are release 2.0's working builds of the partition and
the top, not release runs. P1 to P3 and Q1 to Q3 ran only some sign-off
checks; P3 failed grid and IR on spare cells whose supply pins were on no
net. Q4, the second repair round with clock buffers, was measured by the flat
clock spread (0.709 ns) and by a sign-off run stopped after its slack,
electrical and clocks checks had passed, before Q5 replaced it. Q5 is open only on
the parasitics ``tool:`` row.

(13) P5 and Q6 are working runs of release 2.0 and R7 a release run (commit
da37624, clean checkout, empty build folder) whose misses the next commits
answer. Q6 failed ``record`` alone, on the count of excepted endpoints
against Q5's recorded row, and met the flat clock spread (0.313 ns); R7's
top failed ``clocks`` on one spare flip-flop's clock slew (420 ps) and
missed the flat clock spread (0.387 ns). The partition of P5, R7 and R8 is
the same layout.

(14) R8 is the run of release 2.0 at commit 848bcdb: both levels from an
empty build folder, sign-off with ``--record``, hand-off, ``--release`` at
each level and flat timing with both Liberty revisions. The partition is
signed off; the top is open on the parasitics ``tool:`` row, and release
2.0's own targets of the flat clock spread (0.374 ns) and the top's 20
global-routing overflows stay open under the three-attempt rule. The area
is standard cells with spares plus macros, as sign-off reports them.

(15) F1 built release 2.0 again from the flow of commit 8201e00 as far as
the placed top and ran the floorplan and scan check on the placed
partition, the routed partition and the placed top. It measured no slack
and recorded no area. Every item of the check passed.

(16) R9 is the first start of release 2.0 with the site enable fix (commit
3f401c8), stopped in the top's detailed routing once the partition's own
sign-off run failed ``goals`` on its die area (689,878 um2, one row more
than release 1.2's core), with ``record`` on its synthesized cells; every
other partition check passed.

(17) R10 is the run of release 2.0 at commit 342445a: both levels from an
empty build folder, ``make signoff`` with every step passing, hand-off,
``--release`` at each level and flat timing with both Liberty revisions.
The partition is signed off; the top is open on the parasitics ``tool:``
row, on its 20 global-routing overflows and on the flat reset in shift
mode (-0.526 ns). The flat clock spread is 0.336 ns.

(18) R11 rebuilt release 1.2 with ``make signoff-1.2`` at commit 3f401c8,
byte-equal to R5, and tried its two ``tool:`` rows again with the same
figures. Its slack is R3's; its area was not read for this table.

(19) R12 is the run of release 2.0 at commit e5985cf, with the reset
budgets: both levels from an empty build folder, ``make signoff``, whose
only failed step is the flat clock spread (0.453 ns against 0.35 ns), the
hand-off at f5a8a96 and ``--release`` at each level. The flat report
passes every session with both Liberty revisions (shift-mode reset
+1.734 ns). The partition is signed off; the top is open on the
parasitics ``tool:`` row, on its 20 global-routing overflows and on the
clock spread.

(20) R13 is the run of release 2.0 at commit 30d06a6, whose repair rounds
on the routed top also slow early clock subtrees: ``make signoff`` on a
copy of R12's build, from the top's repair rounds on (every earlier stage
has R12's inputs), with every step passing, the hand-off and
``--release`` at each level. The flat clock spread is 0.300 ns. The
partition is signed off; the top is open on the parasitics ``tool:`` row
and on its 20 global-routing overflows, R12's routing. Run C13, the same
command at 30d06a6 from an empty build folder, gave the same databases
byte for byte and the same figures.

(21) R14 is the run of release 2.0 at commit 3cf6650, whose partition
grid keeps its Metal5 stripes 0.78 um from the rails' via stacks (0.23 um
before, 165 places under rule M5.e): both levels from an empty build
folder, ``make signoff`` with every step passing (its stages built by a
first start with the same flow, stopped in the partition's sign-off), the
hand-off and ``--release`` at each level. ``make wide-space`` finds no
marker at either level. The flat clock spread is 0.223 ns. The partition
is signed off; the top is open on the parasitics ``tool:`` row and on its
20 global-routing overflows. Run C14, the same command at 3cf6650 from an
empty build folder, gave the same databases byte for byte and the same
figures.
