.. ============================================================================
.. q5_release_2_0.rst: runs P1 to P4 and Q1 to Q5, release 2.0 builds
.. ============================================================================

================================================
Runs P1 to P4 and Q1 to Q5: release 2.0 builds
================================================

Release 2.0 rebuilds release 1.2's function at both levels for power and
area. These runs built it in the working checkout, with signoff 1.6d, from
the release 1.2 figures of run R6 (``r6_measure.rst``). P runs are the
partition's and Q runs the top's. They are working runs, not a release: no
clean checkout and empty build folder was used, and ``make handoff`` and
``signoff run --release`` were not run. The layouts of P4 and Q5 are those
that the commit carrying this record builds; that commit drops only an
empty settings file of the top's routing stage, which changes the stages'
hashes but no setting.

1. Changes
==========

Every change answers a line of run R6's record (sections 3 and 5) or a
report named below.

=====================================  ============================================  ===================
Change                                 Cause                                         First run
=====================================  ============================================  ===================
Ties shared by up to 8 loads in 60 um  1,418 tie-highs at the top and 396 in each    P1 (30 um tiles),
tiles after global placement           partition hold one ``RESET_B`` each           P3 (60 um)
(``flow/release_2_0/share_ties.tcl``)
Clock tree of ``sg13g2_buf_8``         Clock network 44% of the top's own power      P1, Q1
branches and ``sg13g2_buf_4`` leaves,  and 36% of the partition's, every tree cell
no dummy loads                         ``sg13g2_buf_16``
Spare groups placed before the tree,   15 of 55 top groups without a flip-flop, a    P1, Q1
four flip-flops each, 75 um pitch      10 flip-flop fix 824.2 um away
along the north corridor
Hold margin 0.1 ns in the partition    P1's hold at the SRAM address, +0.029 ns      P2
                                       against the 0.03 ns goal
Supplies joined before do-not-touch    P3's grid and IR checks: supply pins of       P4, Q2
                                       552 spare cells on no net
REVISION ties in the RTL               a new synthesis folds the value into the      Q1
                                       read multiplexer (interface specification
                                       5.5)
Clock balancing after the tree         Q1: 0.8 ns of skew on the peak path, setup    Q2
(``clock_balance.tcl``)                -0.99 ns at sign-off
Two repair rounds on the routed top    Q2: setup -0.368 ns and eight pins over       Q3, Q4
with sign-off's extraction             slew or capacitance
Clock leaves upsized in the repair     Q4: the round's clock buffers moved 10        Q5
round, no clock buffers                flip-flops 0.3 ns late, flat spread 0.709 ns
=====================================  ============================================  ===================

2. Results
==========

The following table gives release 1.2 (run R6, sign-off figures) against
the last runs, P4 for the partition and Q5 for the top.

==========================================  ====================  ====================  =========
Target                                      Release 1.2 (R6)      Release 2.0 (P4, Q5)  Goal
==========================================  ====================  ====================  =========
Top ``power_mw``                            258.45 mW             229.22 mW             243.4
Digital power (less the PHY's 108.0 mW)     150.45 mW             121.22 mW (-19.4%)    135.4
Partition ``power_mw``                      27.02 mW              21.83 mW              none
Top's own power                             42.38 mW              33.86 mW              none
Top's placed cells, spares aside            23,332                21,197 (-9.1%)        21,460
Partition's cell area, spares aside         227,633 um2           213,299 um2           227,633
Partition core                              857.28 x 759.78 um    857.28 x 759.78 um    54%
Die areas                                   4,300,937 / 686,562   4,300,937 / 686,562   locked
Setup, slow, top / partition                +0.022 / +0.307 ns    +0.277 / +0.297 ns    +0.10
Hold, fast, top / partition                 +0.087 / +0.057 ns    +0.054 / +0.075 ns    +0.03
Flat, 0.1.3 Liberty, setup / hold           +0.022 / +0.046 ns    +0.277 / +0.054 ns    0
Flat, 0.1.4 Liberty, setup / hold           -0.079 / +0.020 ns    +0.008 / +0.040 ns    0
``clk_core`` spread, flat, slow             0.521 ns              0.464 ns              0.35
PHY clock pin against its port flops        +0.086 ns             +0.154 ns             0.100
Global routing overflow, top / partition    20 / 0                20 / 0                0
Spares: fewest flip-flops in a group        0                     4                     2
Spares: nearest group, top / partition      130.9 / 108.7 um      133.5 / 106.4 um      150
Spares: fix of 50 gates and 10 flip-flops   824.2 / 288.3 um      534.4 / 289.5 um      300
Mutants, top / partition                    26/30 19/20 / 29/30   26/30 19/20 / 29/30   26/30
==========================================  ====================  ====================  =========

The partition's outline is unchanged, since its RTL and its synthesized
cell area are release 1.2's. The die areas are in um2, top first. The flat
figures are with the kit's Liberty 0.1.4; release 1.2's are from run R3's
flat timing record, its clock and PHY figures from the same record and the
integration notes.

Power after, by group (mW), from sign-off's instance list (``make measure``):

=====================  ===============  ==================
Group                  Top, own cells   Partition, each
=====================  ===============  ==================
Clock network          8.88             4.46
Registers              14.82            9.25
Combinational logic    3.02             3.55
Spare flip-flops       1.49             0.50
SRAM macros            5.65             4.07
Total                  33.86            21.83
=====================  ===============  ==================

Cells after, by kind, spares aside: the top holds 13,302 logic cells, 3,109
scan flip-flops, 376 ties, 866 clock tree cells, 2,152 repair buffers, 477
hold buffers and 663 diodes; the partition 9,856, 1,574, 111, 358, 1,441,
224 and 6.

Sign-off, with signoff 1.6d: ``ulta_site-release_2_0`` SIGNOFF PASS with 29
checks passed (P4), and ``ulta_top-release_2_0`` SIGNOFF OPEN with 30 passed
and only parasitics open, the ``tool:`` row of every release (Q5). The top's
worst setup path at sign-off runs from ``u_timeline.loaded`` to the loop
filter's sum (+0.277 ns); the correlator's peak path that bounded release
1.1, and that missed by 0.99 ns in Q1, passes after the balancing and the
repair rounds. The worst hold path is a correlator lane's scan connection
(+0.054 ns, fast corner).

3. Causes
=========

Power. The clock network came first at both levels. With the smaller tree
cells the partition's clock power fell from 9.70 to 4.46 mW (P4), and the
partition from 27.02 to 21.83 mW. The registers come next, and their clock
pins' internal power stays as long as every register is clocked every
cycle; no further RTL clock gating was made.

Skew. With ``-no_insertion_delay`` the tree builder balances nothing, and
each clock gate's subtree and every partition pin hung on a main-tree leaf
arrived 0.7 to 1.2 ns late. The corridor's and channels' leaves are up to
900 um from their driver, because the builder keeps its buffers out of the
partitions. Tree-builder options alone left 0.35 to 0.42 ns among the
top's own flip-flops (``-balance_levels``, dummy loads, a buf_16 trunk,
``-no_obstruction_aware``). The balancing step moves gates, partition pins
and far leaves onto tree nets by measured arrival, with tap and relay
buffers, and reached 0.304 ns with placement parasitics (Q2's tree log).
Routed and extracted, the top's own flip-flops spread over 0.421 ns and all
flip-flops over 0.464 ns (Q5), against 0.521 ns in release 1.2 and a target
of 0.35 ns. The partitions' own spread is 0.258 ns, and their windows lie
within 0.1 ns of each other.

PHY clock. The balancing step put the PHY's clock pin level with its port
flip-flops with placement parasitics (-0.004 ns), but after routing and
extraction the pin is 0.154 ns late (Q5), against 0.086 ns in release 1.2
and a limit of 0.100 ns. Its own ``sg13g2_buf_4`` stands 143 um north of
the PHY edge in the port band and, with sign-off's parasitics at the slow
corner, drives the wire to the pin with a 0.28 ns slew and 0.30 ns of
delay, more than placement parasitics gave. A larger driver for that pin is
the next attempt; it has not been made.

Global routing. The top's 20 overflows remain in the routing row at the
PHY's north edge (Metal2 13, Metal4 7). The PHY's parallel pins stand at
2.88 um pitch in 0.96 um pockets of its obstruction, so each 7.2 um routing
cell holds two or three pins and two free tracks. A grid origin of 3.6 um
(``GRT-0023`` reports it taken) left the same 20; layer capacities of 0 on
Metal2 and Metal4 left 21; a region at full capacity over the row made the
router underflow (``GRT-0114``) and left 20. The partition routes with no
overflow.

Ties and duplicated loop results. See run R6's record, section 5, and the
design specification, section 1.3.

4. Not run, open
================

- No release run: ``make signoff`` from a clean checkout, ``make
  handoff`` and ``signoff run --release`` of release 2.0 were not run.
- Open targets of release 2.0: the flat clock spread (0.464 ns), the PHY
  clock pin (+0.154 ns), global routing overflow at the top (20) and the
  top's spare fix reach (534.4 um in the strip east of the PHY's halo).
  Each has the attempts above; none has had three.
- ``make flat-report`` ran on P4 and Q5 with sign-off's parasitics, with
  both Liberty revisions, at three corners in both modes, and passed. ``make
  clock-spread`` and ``make rel20-spare-reach`` ran on the same layouts and
  fail on the open targets above. The project checks of ``make signoff``
  (flat timing, VDDA, PHY keep-out, scan shift, strict antenna reading) ran
  on P4 and Q5 and passed: flat timing at both corners, VDDA drop 0.106%,
  no cell in the PHY's halo, 2 and 13 chains shifting, and four gates over
  200 but none over 220 in the strict antenna reading (200.8 worst).
