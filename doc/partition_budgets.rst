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
Scan              ``scan_en``, ``scan_mode``,      in         5.256      0.0
                  ``scan_in``
Samples           ``smp_*``                        out        4.0        0.0
Status            ``sts_*``                        out        4.0        0.0
Scan              ``scan_out``                     out        5.256      0.0
================  ===============================  =========  =========  =========

``rst_n`` feeds the partition's reset synchronizer, so in functional mode
its budget holds the recovery and removal checks of that synchronizer's
two registers. ``scan_en`` reaches the scan enable of every flip-flop, and
``scan_in`` and ``scan_out`` the first and last flip-flop of each chain.

The scan ports are not driven or captured by the top's flip-flops: they
pass between the top's own scan ports and the partition through the top's
buffers alone. The top's constraints give those ports 40% of the period
outside the top (3.256 ns), and the top's buffers over about 1 mm take up
to 2.0 ns more, so the partition's scan budget is 3.256 + 2.0 = 5.256 ns.

2. Scan shift mode
==================

In shift mode ``scan_en`` and ``scan_mode`` are 1 and ``clk_core`` runs at
40 ns. Every data port gets 40% of the period outside the partition:
16.0 ns maximum and 0.0 ns minimum, in and out. The scan ports get 18.0 ns,
for the same reason as in functional mode: the top's scan ports keep
16.0 ns outside the top, and the top's buffers take up to 2.0 ns more.

``scan_mode`` bypasses the reset synchronizer, so ``rst_n`` then reaches
every register of the partition directly and is asynchronous, as at the
top's port. The top bounds its ``rst_n`` port to every register it reaches
at one ``clk_core`` period, 8.138 ns, with no hold check (the top's shift
constraints). Of that bound the top takes 4.0 ns up to the partition's
``rst_n`` pin, as it takes 4.0 ns of each period at every port in
functional mode, so the partition keeps 8.138 - 4.0 = 4.138 ns from its pin
to each register's reset pin, the recovery time included. The top's shift
constraints bound its part with ``set_max_delay 4.0 -ignore_clock_latency``
from its ``rst_n`` port to each partition's ``rst_n`` pin, and the
partition's bound its part with ``set_max_delay 4.138
-ignore_clock_latency`` from that pin, each with no hold check, so that
each level's sign-off times its own share. The top times the partition by
its functional view, whose ``rst_n`` setup arc widens the top's 4.0 ns by
up to a few tenths of a nanosecond (section 4); the flat report holds the
whole 8.138 ns.

The partition's flow reads the functional constraints. There it leaves
``scan_mode`` free, so that ``rst_n`` reaches every reset pin through the
synchronizer's bypass as well, from its 4.0 ns outside against the
8.138 ns period: that is the same 4.138 ns, less the 240 ps of setup
uncertainty and the difference between the register's clock arrival and
the mean. The setup of ``scan_mode`` itself is not timed in the flow,
since it keeps one value in each mode; sign-off and the timing views hold
it at 0.

The flat report (``make rel20-flat-report``) times the whole bound, the
top's part and the partition's together, with both Liberty revisions.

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

4. Budgets against the built design
===================================

The budgets are checked against the flat timing of release 2.0 as run R12
built it, the top with four copies of the partition, with sign-off's
parasitics of each corner (``make rel20-flat-report``). For each group the
flat report gives the worst slack and the time the top used outside the
partition, as the budget counts it: from the mean ``clk_core`` arrival at
that partition's flip-flops to the data's arrival at its pin (inputs), or
from the data's arrival at its pin to the top's capture requirement
(outputs); for ``rst_n`` in shift mode, from the top's ``rst_n`` port to
the partition's pin. The wire between the pin and the partition's first
cell is counted inside for an input and outside for an output. Each figure
is the worst over the four copies.

The figures were read with the kit's own standard-cell Liberty, revision
0.1.4. The flow and sign-off read the flow platform's revision 0.1.3, which
is faster; the flat report passes every session with both.

The functional setup figures are given in the following table. The budget
is the maximum delay outside, and the slacks are setup or recovery slacks.

=============  ======  ==========  ==========  ============  ============
Group          Budget  Slack slow  Slack fast  Outside slow  Outside fast
=============  ======  ==========  ==========  ============  ============
Lane           4.0     5.201       6.737       1.202         0.479
Timeline       4.0     4.176       6.332       2.201         0.592
Configuration  4.0     4.751       6.614       1.654         0.584
Reset          4.0     3.524       6.191       3.214         1.227
Scan           5.256   1.755       3.513       4.640         3.760
Samples        4.0     6.177       7.181       1.043         0.438
Status         4.0     5.678       7.082       0.635         0.250
Scan out       5.256   1.965       3.618       4.877         3.884
=============  ======  ==========  ==========  ============  ============

The functional hold figures are given in the following table. The budget
is the minimum delay outside, and the slacks are hold or removal slacks.

=============  ======  ==========  ==========  ============  ============
Group          Budget  Slack slow  Slack fast  Outside slow  Outside fast
=============  ======  ==========  ==========  ============  ============
Lane           0.0     0.966       0.348       0.128         0.036
Timeline       0.0     1.326       0.487       0.361         0.126
Configuration  0.0     0.991       0.357       0.161         0.047
Reset          0.0     2.388       0.889       1.448         0.539
Scan           0.0     1.034       0.427       0.101         0.020
Samples        0.0     0.418       0.142       0.160         0.072
Status         0.0     0.482       0.177       0.235         0.111
Scan out       0.0     1.049       0.395       0.581         0.269
=============  ======  ==========  ==========  ============  ============

The shift mode setup figures are given in the following table. The reset's
budget is the top's 4.0 ns share of its 8.138 ns bound, counted from the
top's port, and its slack is that of the whole bound. Hold in shift gives
the same figures as in functional mode, except that the reset has no hold
check in shift mode.

=============  ======  ==========  ==========  ============  ============
Group          Budget  Slack slow  Slack fast  Outside slow  Outside fast
=============  ======  ==========  ==========  ============  ============
Lane           16.0    37.063      38.599      1.202         0.479
Timeline       16.0    36.039      38.194      2.201         0.592
Configuration  16.0    36.613      38.476      1.654         0.584
Reset          4.0     1.734       5.683       3.081         1.193
Scan           18.0    20.873      22.631      17.384        16.504
Samples        16.0    38.039      39.043      1.043         0.438
Status         16.0    37.540      38.944      0.636         0.250
Scan out       18.0    21.083      22.736      17.621        16.628
=============  ======  ==========  ==========  ============  ============

Every group stays within its budget at both corners, and every flat slack
is positive. The worst flat reset path in shift mode takes 3.081 ns from
the top's port to ``u_site3/rst_n`` and 2.997 ns from there to its
register's reset pin, with 0.326 ns of recovery time, against 8.138 ns.
The partition's own sign-off in the same run times its part at 2.916 ns
against its 4.138 ns (slack +0.897 ns, slow corner). The top's sign-off
times its part at 3.058 ns against the 4.0 ns bound, which the partition's
functional view widens by its own ``rst_n`` setup arc, -0.259 ns at the
slow corner (that arc belongs to the synchronizer, not to the bypass), so
the top's check holds its part to 4.259 ns there (slack +1.201 ns).
