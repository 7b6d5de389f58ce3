.. ============================================================================
.. s1_partition_first_route.rst: run S1, the partition's first routed layout
.. ============================================================================

=============================================
Run S1: first routed partition and sign-off
=============================================

The partition was taken from placement through the clock tree, routing and
GDS in the flow, and then through a whole ``signoff run`` at its own level.
The run used the partition RTL and flow as committed in 9b5590e.

.. image:: ulta_site_s1.png
   :width: 600

Results
=======

The flow's router finished with no violations, and sign-off passed 25
checks, among them equivalence, gate simulation, coverage (100% of lines,
98.5% of branches), mutants (29 of 30), DRC, LVS, antennas and IR drop
(0.117% against 1.0%). Four failed:

::

    FAIL  structure    fail unread_input: 6 unread inputs ...: cfg_frac[0], ...
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or
                       pad between: scan_out[0], scan_out[1]
    FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.012056 ns,
                       u_queue.sram_write$_DFF_PN0_/Q to
                       u_queue.u_antenna0.u_macro/A_WEN; 2 of 3220 endpoints miss
    ERROR record       runs/signoff.csv has no row for ulta_site

Diagnosis and fix
=================

- The interpolator uses only the fraction's upper ten bits, so the port's six
  low bits are unread by design. They are listed with that reason.
- The scan stitching joined the last flip-flop of each chain straight to its
  port. The stitching script now puts a buffer on each ``scan_out``.
- The flow repaired hold to 30 ps of margin at both corners, and sign-off's
  own extraction read 42 ps less at the two SRAM write enables. The hold
  margin is now 80 ps.
- The record is written once the run passes.

==========================  ============  ==========
Figure                      S1            Limit
==========================  ============  ==========
Setup slack, slow           +0.373 ns     0
Hold slack, fast            -0.012 ns     0
Clock skew                  0.204 ns      -
Port register skew          0.147 ns      0.300 ns
Static IR drop              0.117%        1.0%
Power, workload             26.2 mW       -
Cells, synthesis            12,300        48,000
Die                         877 x 733 um  -
==========================  ============  ==========

The partition's starting utilisation was computed before scan replacement,
which left it at 58.2% once the scan flip-flops were in, against 54%. The
floorplan script now counts every flip-flop at its scan twin's size.
