.. ============================================================================
.. partition_budgets.rst: ulta_site port timing budgets
.. ============================================================================

==============================
ulta_site port timing budgets
==============================

Every data port of ``ulta_site`` (``lane_*``, ``tl_*``, ``cfg_*``,
``smp_*``, ``sts_*``) is registered inside the partition, with no logic
between the port and its register. The top drives the partition's inputs
and captures its outputs with registers of its own, placed about 1 mm
away. Each port path is therefore split into the top's part, which
holds the top's register, its wire and buffers, and the partition's part,
which holds the partition's input or output buffer, its wire and its
register. The budgets below are the project's own and bind both levels.

1. Functional mode
==================

The clock is ``clk_core`` at 8.138 ns, with 240 ps of setup and 50 ps of
hold uncertainty and 5% on-chip variation. The top takes 4.0 ns of every
period at every port, so the partition keeps 8.138 - 4.0 - 0.24 = 3.90 ns
for its own part, setup included. ``scan_mode`` and ``scan_en`` are held at
0.

The budgets per interface are given in the following table. A delay is the
time outside the partition, set with ``set_input_delay`` or
``set_output_delay`` against ``clk_core``.

================  ===============================  =========  =========  =========
Interface         Ports                            Direction  Max (ns)   Min (ns)
================  ===============================  =========  =========  =========
Lane word         ``lane_*``                       in         4.0        0.0
Timeline          ``tl_*``                         in         4.0        0.0
Configuration     ``cfg_*``                        in         4.0        0.0
Reset             ``rst_n``                        in         4.0        0.0
Scan              ``scan_en``, ``scan_mode``,      in         4.0        0.0
                  ``scan_in``
Samples           ``smp_*``                        out        4.0        0.0
Status            ``sts_*``                        out        4.0        0.0
Scan              ``scan_out``                     out        4.0        0.0
================  ===============================  =========  =========  =========

``rst_n`` feeds only the partition's reset synchronizer, so its budget
holds the recovery and removal checks of that synchronizer's two
registers. ``scan_en`` reaches the scan enable of every flip-flop, and
``scan_in`` and ``scan_out`` the first and last flip-flop of each chain.

2. Scan shift mode
==================

In shift mode ``scan_en`` and ``scan_mode`` are 1 and ``clk_core`` runs at
40 ns. Every port gets 40% of the period outside the partition: 16.0 ns
maximum and 0.0 ns minimum, in and out. ``scan_mode`` bypasses the reset
synchronizer, so ``rst_n`` then reaches every register of the partition
within that budget.

3. Reference and electrical conditions
======================================

Port delays count from the mean clock arrival at the partition's
registers. Before the clock tree exists that is the ideal clock edge, and
the constraints are read again once the tree is built, so that the delays
follow the built tree. The partition's timing view carries its internal
clock latency, which the top's tree must balance against the top's own
registers.

Every input is driven by ``sg13g2_buf_2`` and every output carries 20 fF,
as at the top's own ports. The fanout limit is 8 on every net, clocks
included.
