.. ============================================================================
.. s3_partition_signoff.rst: run S3, the partition at 54% with scan counted
.. ============================================================================

=====================================================
Run S3: partition at 54% with its scan flip-flops
=====================================================

S3 carried the three fixes from S1: the floorplan counts each flip-flop at
its scan twin's size, each ``scan_out`` has a buffer, and the flow repairs
hold with 80 ps in hand. It was built from commit d36f37b with
``make site-gds site-views`` and judged by a whole ``signoff run``. (A run
S2 with only the last two fixes was stopped in detailed routing, since the
floorplan fix made it moot.)

.. image:: ulta_site_s3.png
   :width: 600

Results
=======

Sign-off passed 27 checks. The core grew from 857 x 711 um to
857 x 760 um. Two checks failed::

    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over;
                       worst u_queue.u_antenna1.u_macro/A_DOUT[17] 69.39 fF (at most 64)
    ERROR record       runs/signoff.csv has no row for ulta_site

The table compares the two runs.

==========================  ============  ============  ==========
Figure                      S1            S3            Limit
==========================  ============  ============  ==========
Setup slack, slow           +0.373 ns     +0.362 ns     0
Hold slack, fast            -0.012 ns     +0.068 ns     0
Core                        857 x 711 um  857 x 760 um  -
Utilisation, placed         63.3%         59.4%         -
Static IR drop              0.117%        0.121%        1.0%
Power, workload             26.2 mW       26.3 mW       -
Clock skew                  0.204 ns      0.205 ns      -
Port register skew          0.147 ns      0.148 ns      0.300 ns
Mutants caught              29 of 30      29 of 30      26 of 30
Router and DRC markers      0             0             0
==========================  ============  ============  ==========

Diagnosis and fix
=================

The flip-flop behind ``A_DOUT[17]`` was placed far enough from the SRAM that
sign-off's extraction put 69.4 fF on the macro's output, 8% above the flow's
own estimate and over the 64 fF that the SRAM's slow Liberty allows. The flow
now repairs with a capacitance margin of 20% (``CAP_MARGIN``), so such a pin
gets a buffer. The record is written once the partition passes.
