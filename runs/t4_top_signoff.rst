.. ============================================================================
.. t4_top_signoff.rst: run T4, the top's full sign-off run
.. ============================================================================

=====================================
Run T4: sign-off run of the top
=====================================

T4 rebuilt the top from the clock tree with the changes that run T3 called
for: ``scan_mode`` freed in the flow so that repair buffers its net, and
design-rule repair at global routing aimed 30% inside the limits. The repair
stage (flow variant ``eco``) then added 9 buffers and 2 hold buffers and
rerouted 20 nets. T4 was built from commit a9f1090, and a whole
``signoff run`` read it (out folder ``build/signoff/top_t4``).

.. image:: ulta_top_t4.png
   :width: 600

Results
=======

Of 34 checks, 27 pass and 2 do not apply. DRC is clean, and fails only on the pending row left
from run T2, which no longer matches a marker. The rest are open.

=========================  =================  =================
Figure                     T3                 T4
=========================  =================  =================
Setup WNS, slow corner     +0.210 ns          +0.202 ns
Hold WNS, fast corner      +0.026 ns          +0.056 ns
Clock slew, typical        passes             118.5 ps
Slew over limit, slow      37 pins            3 pins
Capacitance over limit     3 pins             0
DRC markers                not run            0
IR drop, VDD and VSS       not run            0.983%
Power                      not run            259.8 mW
Placed cells               -                  23,240
Detailed routing           14.7 min           20.5 min
=========================  =================  =================

The three slew misses are capture SRAM inputs::

    slew/func/slow_1p08V_125C  3 pins over; worst
      u_corr_engine.u_capture.g_sram[0].u_sram.u_macro/A_DIN[15] 0.7065 ns (at most 0.5952),
      u_corr_engine.u_capture.g_sram[3].u_sram.u_macro/A_ADDR[6] 0.6075 ns (at most 0.5952)

The flow's repair estimates these long nets below the extracted slew, and the
repair stage estimates its new wires from placement, so neither fixed them.
A second round of the repair stage on T4's database, read with its own
extraction, found 5 slew and 3 capacitance misses and changed no cell, so
that round was not kept.

Open checks
===========

- Parasitics: the eight serial lane nets carry no wire, since each port lies
  on its PHY pin. This stays a ``tool:`` row, tried again with signoff 1.6d.
- Electrical: the three slew misses above.
- Mutants: 25 of 30 against a bar of 26. A second look at the five survivors
  found no output that the specification fixes and that they change.
- Record: no row for the top until it passes.

Project checks
==============

Flat timing with both levels' netlists and parasitics passes at both
corners: setup +0.275 ns and hold +0.179 ns at the slow corner, hold
+0.024 ns at the fast corner, and the PHY port +1.779 ns from the PHY's
outputs and +0.948 ns into its inputs. The flow's netlist leaves out the
antenna diodes that its parasitics name, so the check now writes the top's
netlist from the database with them. The serial lane nets are exempt from its
parasitics test, for the reason above.

A stricter reading of the kit's antenna deck, which ignores a driver joined
only through a higher metal, found four gates over the ratio of 200 in T4's
layout: 200.5, 205.3, 405.2 and 570.0. The two worst lie in the PHY interface
band at x 1,362 and 1,456 um, 35 to 63 um above the PHY. They were not traced
to their nets. Sign-off's antenna check and the kit's own deck pass.
