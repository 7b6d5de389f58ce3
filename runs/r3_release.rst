.. ============================================================================
.. r3_release.rst: release run R3 of both levels, release 1.2
.. ============================================================================

=============================
Run R3: release 1.2
=============================

Run R3 built release 1.2 from commit 8c97e2f in a clean checkout with an
empty build folder, signed it off, built the hand-off and checked it.
Release 1.2 adds the sticky ``LOCK_LOST`` bit to each site's ``STATUS``
register and reads 0x00000102 in ``REVISION`` (interface specification,
sections 4.2, 5.4 and 5.5). It is a metal-only ECO on release 1.1's routed
top. The partition is release 1.1's, unchanged. The partition is signed
off. The top is open on the parasitics ``tool:`` row, as in releases 1.0 and
1.1, and on two rows of release 1.2: its mutant bar and a ``tool:`` row on
sign-off's count of added cells.

1. What was run
===============

Every step ran in the checkout ``/work/r3`` of commit 8c97e2f on its own
empty build folder, with signoff 1.6d.

=========================================  ==================  ===========================================================
Step                                       Time (UTC, 23 Dec)  Result
=========================================  ==================  ===========================================================
``make signoff``                           09:25 to 10:57      exit 0, 92 minutes (``r3_make_signoff.txt``)
``make handoff`` (runs ``handoff-check``)  11:47 to 11:58      exit 0 (``r3_handoff_check.txt``)
``signoff run --release``, partition       11:47 to 11:52      ``SIGNOFF PASS`` (``r3_release_site_signoff.txt``)
``signoff run --release``, top             11:52 to 12:10      ``SIGNOFF FAIL`` on mutants, parasitics and goals
                                                               (``r3_release_top_signoff.txt``)
=========================================  ==================  ===========================================================

``make signoff`` rebuilt releases 1.0 and 1.1 as R2 did, then the release
1.2 stages: synthesis of the release 1.2 RTL (for equivalence) and the metal
ECO on release 1.1's final top. It ran ``signoff --record`` on release 1.1's
partition and release 1.2's top (``signoff/ulta_top_1_2.toml``, named
``ulta_top-release_1_2``) and the project checks on release 1.2's top.
Release 1.1's databases and the partition's views came out byte for byte
as R2's, as the following SHA-256 prefixes show. The partition's GDS has the
same records as R2's but for its library and structure dates.

=========================================================  ================  ================
File                                                       R2                R3
=========================================================  ================  ================
partition ``release_1_1/6_final.odb``                      44edf3bf661e32d7  44edf3bf661e32d7
partition ``views_1_1/ulta_site.lef``                      39d31a4048f96cad  39d31a4048f96cad
partition ``views_1_1/ulta_site_slow.lib``                 97e64426e3383f37  97e64426e3383f37
partition ``views_1_1/ulta_site_typ.lib``                  b443837015a4294d  b443837015a4294d
partition ``views_1_1/ulta_site_fast.lib``                 d30d03fb77bd0138  d30d03fb77bd0138
top ``release_1_1/6_final.odb`` (the ECO's start)          e03c77e6c7082dbf  e03c77e6c7082dbf
top ``release_1_2/6_final.odb``                            none              5a90b2a82672f41d
=========================================================  ================  ================

2. Verdicts
===========

The verdicts of the two levels are given in the following table.

=========  ==============================================  =============================================
Level      ``signoff run --record``                        ``signoff run --release``
=========  ==============================================  =============================================
ulta_site  ``SIGNOFF PASS``, 30 checks passed              ``SIGNOFF PASS``, 31 passed
ulta_top   ``SIGNOFF OPEN``, 29 passed, open: mutants,     ``SIGNOFF FAIL``, 30 passed, failed: mutants,
           parasitics, goals                               parasitics, goals
=========  ==============================================  =============================================

At the top, frozen, equiv, rtl, gatesim, drc, lvs, routing, antenna,
electrical, slack and levels pass. The three open checks stand in
``signoff/pending``:

- parasitics (``ulta_top*``, a ``tool:`` row): the eight serial lane nets
  carry no wire, as in R1 and R2; tried again in R3 with the same result.
- mutants (``ulta_top-release_1_2``): 25 of 30 caught against a bar of 26,
  control 19 of 20. Survivor 25, ``sts_lock`` without reset, is new. Release
  1.1's sign-off found it equivalent, but ``lock_last`` now samples
  ``sts_lock``, and R3's proof of it over the whole design ended at
  sign-off's time limit with no verdict (its proof log is empty; only the
  SRAMs, the PHY and the clock gate cell are boxed, so the partitions are in
  the proof). Each partition's deframer clears its lock output when the
  core reset asserts, and no input within the specification shows the
  difference. An earlier version of this record said that the proof cuts
  out the partitions; the list of boxed cells shows it does not. Survivors 3, 7, 24 and 27
  are release 1.1's. No better test was found; the bar is missed.
- goals, ``cells_added`` (``ulta_top-release_1_2``, a ``tool:`` row): the
  figure is 2, the ties ``rev_alt_0`` and ``rev_alt_1``, which release 1.1
  placed with open outputs. (An earlier version of this record said that
  release 1.1's netlist leaves them out; sign-off's own start netlist and
  instance list of release 1.1, read in run R5, hold both by name at the
  same places, as instances with no connection, so the cause lies in how
  the figure counts them.) The frozen check's placement and base_layers
  items find no change, and ``make rel12-new-cells`` (own check, with a
  damaged case that fails) finds no cell of release 1.2 missing from
  release 1.1.

The project checks pass on release 1.2's top: flat timing (both corners,
with each level's layout netlist and its diodes), VDDA, PHY keep-out, scan
shift (13 chains) and the strict antenna reading (201.3, as before).

3. The patch
============

``eco/ulta_top_1_2.py`` connects 50 spare cells of groups g00, g05, g06,
g10, g11 and g15 and moves two REVISION ties (specification, section 8.4,
lists them). ``eco/rewired_cells.py`` counts 56 cells whose connections
changed and none added or removed:

=================  =====
Cell               Count
=================  =====
sg13g2_sdfrbpq_1   10 (eight spares; ``reg_rdata[1]`` and ``tl_load_arm`` take new D and SCD nets)
sg13g2_and2_1      10
sg13g2_nor2_1      8
sg13g2_mux2_1      7
sg13g2_buf_8       5
sg13g2_nand2_1     5
sg13g2_or2_1       5
sg13g2_inv_1       2
sg13g2_a21o_1      2 (``rev_or_0``, ``rev_or_1``)
sg13g2_tiehi       1 (``rev_alt_1``)
sg13g2_tielo       1 (``rev_alt_0``)
=================  =====

The decode takes the address register's own nets (``reg_addr[5]`` to
``[11]``) and three inverted address bits, one load each. A first trial
took the register file's existing site selects instead, which lie on its
slowest paths; their new loads made setup miss by 1.07 ns, so the decode was
built anew. The eight flip-flops sit on ``clknet_leaf_380_clk_core`` and
``clknet_leaf_374_clk_core``, which ``clk_core`` reaches through 13 buffers
and no clock gate. They join the chain between ``reg_rdata[0]`` and
``tl_load_arm`` (chain 9, now 760 flip-flops).

4. Routing in metal below Metal4
================================

The router moves neighbours and clock trunks of a routed database even
with fixed wires, so the changed nets are routed in a session of their own
(``eco/metal_route.py``) read from DEF, in which every other net is a
special net with its wire as fixed shapes. Nets are routed on Metal2 and
Metal3. A net that was new, or whose old wire lay below Metal4, is routed
whole. A net with wire above Metal3 keeps it: it loses only the wire that
led to pins it lost, and a new pin reaches it by a branch routed to a pin
placed on the net's nearest Metal2 or Metal3 segment. Neighbours whose wire
lay over a pin the patch needs were found by trial routes: 40 below Metal4
(12 logic nets and the tie nets of the groups used) are rerouted whole, and
ten with wire above Metal3 (``net5856``,
``net6045`` and the tie nets of the groups used) are relaid, keeping their
wire from Via3 up with the way down from each bare Via3 to its pin.
``eco/metal_merge.py`` writes the wires back and closes one gap narrower
than the spacing rule between a branch and its own net (``reg_addr[6]``).
The router ended with five reports, each between a net and its own branch,
which the merge joins.

Sign-off's frozen check counts 124 nets rerouted and finds no change on
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 or TopMetal2: the
masks changed are Metal1, Via1, Metal2, Via2 and Metal3. Earlier trial
layouts failed on Metal3 minimum area at relaid Via3 stacks, same-net
spacing at a branch, one antenna ratio (370 on a long branch) and a
capacitance limit, each traced to the branch's anchor and fixed as above.

5. Timing before and after
==========================

Worst slack of the top at each corner, functional mode, from sign-off (R2
for release 1.1, R3 for release 1.2), is given in the following table.

======  ==================  ==================  ==================  ==================
Corner  Setup, 1.1 (ns)     Setup, 1.2 (ns)     Hold, 1.1 (ns)      Hold, 1.2 (ns)
======  ==================  ==================  ==================  ==================
slow    +0.298              +0.022              not recorded        +0.360
fast    not recorded        +1.917              +0.086              +0.087
======  ==================  ==================  ==================  ==================

The worst setup path of release 1.2 is the new one, from
``u_axi_bridge.stage_address[5]`` through the copy buffer, the site
multiplexers and the new OR gate to ``u_regfile.reg_rdata[1]``, whose
Metal2 and Metal3 wire runs about 370 um west to the read data register.
Shift mode passes with +3.576 ns setup and +0.087 ns hold. Hold at the fast
corner on the new connections, scan's included, is met without any cell
beyond the spares. The typical corner gives +1.499 ns setup and +0.185 ns
hold.

6. Picture and hand-off
=======================

``r3_ulta_top.png`` is the top's GDS with the 56 rewired cells marked. The
hand-off check passes: both levels' Liberty views agree with flat timing
within 0.001 ns (partition) and 0.003 ns (top) at slow, typical and fast in
functional and shift mode, and each damaged hand-off fails
(``r3_handoff_check.txt``).

7. Not checked
==============

- The flat report (``make flat-report``) with its new lines through the
  patch's nets was not run in R3.
- Sign-off times shift mode with the partition's functional Liberty, since
  ``[[macro]]`` takes one view a corner; the partition's reset tree in shift
  mode is covered by the hand-off's shift views and flat timing.
- The branch method joins a new wire to an old one where the router saw two
  nets; DRC and LVS of the merged layout pass, but the router's own reports
  cannot judge the joins.
