.. ============================================================================
.. t5_flat_timing.rst: flat timing of run T5 across both levels
.. ============================================================================

==================================
Run T5: flat timing of both levels
==================================

The routed top of run T5 (``eco2`` database) was timed flat with the four
copies of the partition of run S5, each level with its own netlist and the
extracted parasitics of its sign-off run. The top's netlist is the one
written again from its database with the antenna diodes. Every path closes
at both corners in both modes, the PHY port included.

1. How it was run
=================

``scripts/flat_report.tcl`` was run in OpenSTA once per corner and mode, with
the sign-off parasitics of each corner (capacitance scaled 1.12 at slow and
0.88 at fast), where ``flat_timing.tcl`` reads the flow's own unscaled
extraction::

    FLAT_CORNER=slow FLAT_MODE=func \
      FLAT_TOP=build/ulta_top/results/ihp-sg13g2/ulta_top/eco2 \
      FLAT_TOP_NETLIST=build/checks/ulta_top_flat.v \
      FLAT_SITE=build/ulta_site/results/ihp-sg13g2/ulta_site/base \
      FLAT_TOP_SPEF=build/signoff/ulta_top/parasitics/slow_1p08V_125C.spef \
      FLAT_SITE_SPEF=build/signoff/ulta_site/parasitics/slow_1p08V_125C.spef \
      sta -no_init -exit scripts/flat_report.tcl

A session reads the top's constraints of its mode (``ulta_top_func.sdc`` or
``ulta_top_shift.sdc``). The partition's constraints are not read, because
its ports are internal pins of the flat design. Its budgets are instead
compared with the time that the flat paths spend outside each partition,
as given in ulta_site port timing budgets, section 4. All four sessions
end with ``pass``, and parasitics are found on every loaded net (972
drivers unannotated, none of them with a load).

2. PHY port
===========

The PHY port closes in both directions at both corners. The worst paths of
functional mode are given in the following table.

============================  ======  ==========  ==========  ===================
Path                          Check   Slow (ns)   Fast (ns)   Worst pin
============================  ======  ==========  ==========  ===================
PHY outputs to ``u_phy_if``   setup   1.622       2.017       ``u_phy/rxd[20]``
PHY outputs to ``u_phy_if``   hold    5.095       5.031       ``u_phy/rxd[9]``
``u_phy_if`` to PHY inputs    setup   0.714       1.891       ``u_phy/ctl[2]``
``u_phy_if`` to PHY inputs    hold    0.380       0.087       ``u_phy/ctl[19]``
============================  ======  ==========  ==========  ===================

The report lines of the slow corner read::

    pass  PHY outputs to u_phy_if          max      1.622 ns  u_phy/rxd[20] -> u_phy_if.lane_data[20]$_DFF_P_/D
    pass  u_phy_if to PHY inputs           max      0.714 ns  u_phy_if.phy_ctl[2]$_DFF_PN0_/Q -> u_phy/ctl[2]

3. Partition boundaries and hold
================================

The worst paths into and out of any partition, and the whole design, are
given in the following table for functional mode.

======================  ======  ==========  ==========
Path                    Check   Slow (ns)   Fast (ns)
======================  ======  ==========  ==========
Into a partition        setup   1.828       3.540
Out of a partition      setup   2.142       3.657
Into a partition        hold    0.901       0.254
Out of a partition      hold    0.493       0.207
Whole design            setup   0.054       1.891
Whole design            hold    0.222       0.019
======================  ======  ==========  ==========

The worst setup path across a boundary is a scan path, from the top's port
into a partition's first scan flip-flop::

    pass  into any partition               max      1.828 ns  scan_in[3] -> u_site1/u_read_side.read_index[2]$_DFFE_PN0P_/SCD

Of the functional boundary ports, the timeline input is the closest, at
3.948 ns into ``u_site2/tl_value[5]``. Hold at the fast corner is worst
inside a partition, on an SRAM address, and at the boundary on the sample
outputs::

    pass  design                           min      0.019 ns  u_site2/u_queue.sram_address[1]$_DFF_PN0_/Q -> u_site2/u_queue.u_antenna1.u_macro/A_ADDR[1]
    pass  out of any partition             min      0.207 ns  u_site0/u_farrow.out_data[3]$_DFF_PN0_/Q -> u_sample_pipe.mid_data[3]$_DFF_P_/D

The whole design's setup slack at the slow corner is 0.054 ns, on a top path
in the correlator (``u_corr_engine.u_peak.above[1]`` to ``numerator[23]``).
The top's own sign-off gives 0.291 ns with the same parasitics, and
``flat_timing.tcl`` gives 0.298 ns with the unscaled extraction on another
path. The difference was not traced in this run. (Traced later, in run
record R1, flat timing: this report reads the kit's standard-cell Liberty,
revision 0.1.4, and sign-off the flow platform's revision 0.1.3; with 0.1.3
the flat report gives 0.291 ns on the same path. The clock-tree cause
guessed here was wrong.)

4. Shift mode
=============

At 40 ns every boundary path keeps more than 20 ns of setup slack except
the reset. ``scan_mode`` bypasses the reset synchronizers, so ``rst_n``
reaches every partition register straight from the port under the top's
8.138 ns bound::

    pass  design                           max      0.152 ns  rst_n -> u_site3/u_queue.sram_address[1]$_DFF_PN0_/RESET_B

That path has 5.111 ns at the fast corner. The port has no hold check in
shift, so the reset group has no hold figure. Hold in shift equals that of
functional mode (0.019 ns at fast, 0.222 ns at slow), because the same paths
remain.

5. Clock insertion delay and skew
=================================

The ``clk_core`` arrival, the mean of early and late, at the flip-flop clock
pins of each level is given in the following table. SRAM and PHY clock pins
are not counted.

===========  ==========  ==========================  ==========================
Level        Flip-flops  Slow min / mean / max (ns)  Fast min / mean / max (ns)
===========  ==========  ==========================  ==========================
Top          3009        2.071 / 2.298 / 2.592       0.870 / 0.979 / 1.162
``u_site0``  1574        2.198 / 2.347 / 2.405       0.965 / 1.031 / 1.054
``u_site1``  1574        2.099 / 2.248 / 2.307       0.905 / 0.971 / 0.995
``u_site2``  1574        2.171 / 2.319 / 2.377       0.996 / 1.061 / 1.084
``u_site3``  1574        2.175 / 2.324 / 2.382       0.947 / 1.013 / 1.036
All          9305        2.071 / 2.306 / 2.592       0.870 / 1.006 / 1.162
===========  ==========  ==========================  ==========================

The skew over all flip-flops is 0.521 ns at slow and 0.292 ns at fast, set
by the top's own registers. Within each partition it is 0.207 ns and 0.089
ns. The partition means lie within 0.10 ns of the top's mean at both
corners. The PHY's clock pin sees 2.175 to 2.452 ns at slow and 0.928 to
1.056 ns at fast, inside the range of the top's flip-flops.

6. Not run
==========

The typical corner was not timed flat. The partition's netlist lacks its
seven antenna diodes, which its parasitics name, so their pin capacitance is
missing, as in ``flat_timing.tcl``. The 0.054 ns setup path of section 3 was
not compared path by path with the top's sign-off report. No ``make`` target
ran the script at the time; ``make flat-report`` runs it since.
