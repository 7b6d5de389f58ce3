.. ============================================================================
.. s4_partition_signoff.rst: run S4, the partition passes sign-off
.. ============================================================================

=====================================
Run S4: the partition passes sign-off
=====================================

S4 is S3 with a capacitance margin of 20% in the flow's repair. It was built
from commit 721801a with ``make site-gds site-views`` and judged by a whole
``signoff run``, then again with ``--record``, which wrote
``runs/signoff.csv``.

.. image:: ulta_site_s4.png
   :width: 600

The first run passed every check but ``record``, which had no row yet, and
the run with ``--record`` (out folder ``build/signoff/ulta_site``) ended with
``SIGNOFF PASS ulta_site: 28 passed``. From the first run::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL ulta_site (not signed off): 28 passed; failed: record

The buffer that the margin added on the SRAM output cost setup slack and a
little hold slack, both still positive.

==========================  ============  ============  ==========
Figure                      S3            S4            Limit
==========================  ============  ============  ==========
Setup slack, slow           +0.362 ns     +0.308 ns     0
Hold slack, fast            +0.068 ns     +0.055 ns     0
SRAM output load, worst     69.4 fF       under 64 fF   64 fF
Static IR drop              0.121%        0.125%        1.0%
Power, workload             26.3 mW       26.5 mW       -
Cells placed                14,283        14,292        -
Clock latency, slow         -             1.453 ns      -
Clock skew                  0.205 ns      0.206 ns      -
Port register skew          0.148 ns      0.148 ns      0.300 ns
Core                        857 x 760 um  857 x 760 um  -
==========================  ============  ============  ==========

Three mutants survive (29 of 30 and 18 of 20 caught). None changes an output:
a payload bit inverted twice before use, a constant recomputed every cycle
instead of once a period, and the reset of a valid flag whose first word after
reset is an ignored data word.
