.. ============================================================================
.. corr_lanes.rst: run C1, the correlator's lane count
.. ============================================================================

=========================================
Run C1: lane count from the top's size
=========================================

The specification sets ``CORR_LANES`` after the first synthesis, within one
to four, to bring the top's own cell count nearest to the 14,000-cell
estimate. The flow's synthesis (``ABC_AREA`` = 1) was run on ``ulta_top``
with the partitions as black boxes, once with one lane and once with two.

==========  ===========  ==================  =====================
CORR_LANES  Cells        Of which buf_1      Area (um2)
==========  ===========  ==================  =====================
1           17,936       1,283               794,641
2           20,413       not counted         826,091
==========  ===========  ==================  =====================

The area includes the four capture SRAMs. From ``synth_stat.txt`` of the
one-lane run::

    17936 7.95E+05 cells
     3071  1.5E+05   sg13g2_dfrbpq_1
     1283 9.31E+03   sg13g2_buf_1
    Chip area for module '\ulta_top': 794640.541800

One lane is nearest the estimate, so ``CORR_LANES`` is 1 and the update
interval is 26,624 cycles (216.7 us). The top is about 2,600 cells over the
estimate even so. The register file holds about 2,900 of them, mostly its
twelve saturating counters, and the correlation engine about 11,200. Three
lanes or four would add about 2,400 cells each.

Not run: three and four lanes in the flow. The engine's own synthesis gave
11,197, 13,621, 16,034 and 18,350 cells for one to four lanes.
