.. ============================================================================
.. t1_top_first_place.rst: run T1, the top's first placement
.. ============================================================================

===================================
Run T1: first placement of the top
===================================

The top was synthesized and placed on a partition abstract written from the
partition's clock-tree database, so its boundary timing is an estimate.

===================================  ===================
Figure                               T1
===================================  ===================
Top's own cells, synthesis buffers   16,507
  removed
Tie cells                            1,850
Placement repair buffers             1,786
Standard-cell area                   297,594 um2
Die                                  2,574.2 x 1,572.5 um
Setup WNS, slow, ideal clocks        +0.111 ns
PHY outputs to u_phy_if              +2.111 ns (arrival 5.554 ns)
u_phy_if to PHY ctl                  +2.163 ns
Hold WNS, before the tree            -0.658 ns
===================================  ===================

From the placed report::

    cells: logic 16507, tie 1850, repair buffers 1786, total 20143
    worst slack max 0.111
       5.554    5.554 ^ u_phy/rxv[2] (rxphy_x4)
            2.111   slack (MET)

The floorplan check held channels at 49.98 um, the central column at
800.16 um, the corridor at 40.74 um, ``u_site2`` and ``u_site3`` mirrored, no
cell within 30 um of the PHY and all 164 PHY interface cells in their fence.
It failed on the four unstitched top chains and on the partition's starting
utilisation (58.2%).

The die is 1,572.5 um tall against the plan's 1,890 um, because the
partition came out 733 um tall at 54% utilisation against the planned
880 um. About 1,400 of the 1,536 tie-high cells hold the reset pin of a
flip-flop without reset, since the kit has no flip-flop without one.

Not run: scan insertion at the top, the clock tree and routing.
