.. ============================================================================
.. t3_top_repair.rst: run T3, repair at global routing and after routing
.. ============================================================================

===================================================
Run T3: the top with repair at global routing
===================================================

T3 took the top from synthesis to GDS with the changes that run T2 called
for: the AXI address stage in ``clk_core`` (RTL), repair at global routing,
a 4 um row halo above and below the macros, and the global routing capacity
of 0.65 on Metal2 and 0.5 on Metal3. The repair stage (flow variant ``eco``)
then ran on the routed database.

Global routing and repair
=========================

Incremental global routing accepts the overflow under the PHY's parallel
pins once every call allows congestion, so the flow's repair at global
routing ran again. The overflow itself did not move with the routing grid's
origin, the Metal2 and Metal4 capacity or wider pin pockets in the PHY view:
global routing counts the PHY's obstruction over the lower half of the
routing cells along its north edge. All 20 overflows lie in that row, and
detailed routing cleared them.

Hold repair at global routing first stopped with RSZ-3009 at the last
flip-flop of a scan chain, whose scan-out buffer was do-not-touch. The flow
now clears that mark before global routing. With the scan enable's own setup
paths dropped in the flow, repair found no setup violation and took hold from
-0.203 ns to +0.100 ns with 224 buffers. Detailed routing took 14.7 minutes
(23.9 in T2) and ended with 0 violations.

===============================  ===============  ===============
Figure                           T2               T3
===============================  ===============  ===============
Setup WNS, slow corner           -1.125 ns        +0.210 ns
Hold WNS, fast corner            -0.034 ns        +0.026 ns
Clock slew over 150 ps (typ)     2 pins           0
Slew over limit, slow corner     84 pins          37 pins
Capacitance over limit, slow     19 pins          3 pins
Detailed routing                 23.9 min         14.7 min
===============================  ===============  ===============

The T3 column is from ``signoff run --only slack,electrical,clocks,drc`` on
the routed database before the repair stage. Its DRC part was stopped
before it ended, so DRC has no T3 figure.

Remaining electrical misses
===========================

Most of the slew misses lie on one net. ``scan_mode`` is held constant in the
flow's constraints, so repair never buffered it, and its port reached the
four partitions and 14 other loads at a 2.66 ns slew::

    partition_diode_270/A    2.507400    2.957737   -0.450337 (VIOLATED)
    u_corr_engine.u_capture.g_sram[1].u_sram.u_macro/A_DIN[6]
                             0.595200    0.892042   -0.296842 (VIOLATED)

The capture SRAMs' data, enable and address inputs read up to 0.89 ns against
their 0.595 ns limit. Extraction read about 1.5 times the slew that global
routing had estimated on those nets. One capture SRAM output drove 74 fF
against its 64 fF limit.

The repair stage fixed neither class. It strung size-1 buffers along the
capture SRAM address nets, which then read 1.603 ns of slew and drove up to
405 fF against 300 fF. Setup, hold and clock slew still passed after it.

Changes for the next run
========================

- The flow frees ``scan_mode`` after the tree and drops its timing paths, so
  that repair buffers its net.
- Design-rule repair at global routing aims 30% inside the slew and
  capacitance limits.
- The repair stage bars size-1 and size-2 buffers and aims 20% inside the
  limits.
- The pending rows for setup, hold and clock slew are removed, since those
  checks pass.

Sign-off
========

A whole ``signoff run`` on T3 after the repair stage was stopped by mistake
after its coverage check. By then lock, rebuilt, design, size, structure,
equivalence, crossings, antenna, placement, grid, bench, corners,
constrained, exceptions, sdc and coverage had passed. Parasitics stayed open
on its ``tool:`` row, and electrical failed as described above. Slack and
clocks passed, and failed only on their pending rows, which no longer
matched a miss. The remaining checks did not run on T3.
