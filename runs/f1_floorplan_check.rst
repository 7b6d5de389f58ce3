.. ============================================================================
.. f1_floorplan_check.rst: run F1, release 2.0 against the floorplan check
.. ============================================================================

===============================================
Run F1: floorplan and scan check of release 2.0
===============================================

Release 2.0 was built from the flow of commit 8201e00 in an empty build
folder with four threads, the partition through routing, GDS and views and
the top through placement. ``scripts/check_floorplan.tcl`` then checked the
placed partition alone (``make rel20-floorplan-site``) and the routed
partition with the placed top (``make rel20-floorplan`` with
``FLOORPLAN_TOP_ODB`` naming ``release_2_0/3_place.odb``). Every item passed
at both levels.

Results
=======

The figures below are those of the check's own lines.

======================================  ==========================  ==========
Item                                    Measured                    Target
======================================  ==========================  ==========
Channels, left and right                49.98 um, 49.98 um          <= 50 um
Central column                          800.16 um                   about 800
North corridor                          40.74 um                    >= 40 um
``u_phy`` off the south edge's centre   0.16 um                     abutting
Cells within 30 um of ``u_phy``         0                           0
PHY interface cells outside the band    0 of 100                    0
Partition starting utilisation          54.5%                       54%
Cells within 12 um of a queue SRAM      0                           0
Routed partition nets above Metal5      0 of 13,936                 0
Partition chains                        787 and 787 flip-flops      <= 1,000
Top chains of its own                   754, 754, 754, 755, 92      <= 1,000
Partition chains reaching top ports     8 of 8                      8
======================================  ==========================  ==========

From the check of both levels::

    pass  top chain 12 in one clock domain (clk_axi)
    pass  each partition's two chains reach top scan ports (8 of 8)
    check_floorplan: 0 failed

The stages took 174 s to the placed partition, 1,074 s for its routing,
GDS and views, and 390 s from the top's synthesis to its placement. The
check of the placed partition with its damaged copy took 10 s, and that of
both levels with the damaged top 15 s.

Diagnosis and fix
=================

The check's defaults named release 1.0's databases, and it skipped the
partition when its database was missing, so it passed with no partition
item checked. It read wires through ``odb::dbWireShapeItr``, which this
OpenROAD does not have, so it stopped on any routed top. Its wire item
also counted the wires that land on the PHY's own pins as routing over the
PHY. The check now defaults to release 2.0, fails on a missing database or
flow setting, reads wires through ``odb::dbWireDecoder`` and lets a wire
into the PHY's outline only on the PHY's pin of its net.

The following table compares the old check with the new one.

=========================================  ==============================  ==========================
Input                                      Before                          After
=========================================  ==============================  ==========================
Default databases                          release 1.0, partition skipped  release 2.0, missing fails
Placed partition alone                     not possible                    19 items pass
Damaged top with a wire across the PHY     ``invalid command name          fails on the wire and on
                                           "odb::dbWireShapeItr"``         TopMetal2
=========================================  ==============================  ==========================

Not run
=======

The routed top (``release_2_0_eco2``) was not built, so the items on
wires over the PHY and on TopMetal2 were seen only on the damaged top's two
wires, and the clock domains of the top's chains only before the clock
tree.
