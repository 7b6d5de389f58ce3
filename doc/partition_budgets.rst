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
each level's sign-off times its own share.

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

The budgets are checked against the partition's own sign-off run (S5) and
against the flat timing of the top of run T5 with four copies of that
partition, both with the sign-off parasitics of each corner. For the flat
design the time outside the partition is measured, as the budget counts
it, from the mean ``clk_core`` arrival at that partition's flip-flops to
the data's arrival at its pin (inputs), or from the data's arrival at its
pin to the top's capture requirement (outputs). The wire between the pin
and the partition's first cell is counted inside for an input and outside
for an output. Each figure is the worst over the four copies.

The flat figures were read with the kit's own standard-cell Liberty,
revision 0.1.4; run R1 (release 1.0), whose databases equal T5's and S5's,
gives the same figures. The flow and sign-off, S5 included, read the flow
platform's revision 0.1.3, which is faster: with it each of the 102 slacks
that the flat report gives is equal or larger (run record R1, flat timing),
so the tables below are the more cautious reading.

The functional setup figures are given in the following table. The budget
is the maximum delay outside, and the slacks are setup or recovery slacks.

=============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Group          Budget  S5 slow     S5 fast     Flat slow   Flat fast   Used slow   Used fast
=============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Lane           4.0     2.610       3.383       5.050       6.846       1.275       0.276
Timeline       4.0     2.545       3.359       3.948       6.328       2.112       0.391
Configuration  4.0     2.598       3.379       4.632       6.585       1.526       0.440
Reset          4.0     2.728       3.416       2.561       5.735       4.102       1.653
Scan           4.0     2.584       3.380       1.828       3.540       4.677       3.552
Samples        4.0     3.261       3.635       5.616       6.985       1.615       0.624
Status         4.0     2.842       3.507       5.840       7.048       0.636       0.325
Scan out       4.0     3.125       3.591       2.142       3.657       4.705       3.844
=============  ======  ==========  ==========  ==========  ==========  ==========  ==========

The functional hold figures are given in the following table. The budget
is the minimum delay outside, and the slacks are hold or removal slacks.

=============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Group          Budget  S5 slow     S5 fast     Flat slow   Flat fast   Used slow   Used fast
=============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Lane           0.0     0.701       0.261       0.901       0.276       0.077       -0.056
Timeline       0.0     0.704       0.262       1.346       0.440       0.335       0.074
Configuration  0.0     0.697       0.257       0.985       0.254       0.126       -0.048
Reset          0.0     0.720       0.263       3.502       1.364       2.444       0.991
Scan           0.0     0.756       0.269       1.220       0.484       0.152       0.040
Samples        0.0     0.425       0.152       0.493       0.207       0.256       0.144
Status         0.0     0.429       0.152       0.660       0.254       0.327       0.164
Scan out       0.0     0.448       0.165       1.064       0.366       0.676       0.254
=============  ======  ==========  ==========  ==========  ==========  ==========  ==========

The shift mode setup figures are given in the following table. Hold in
shift gives the same figures as in functional mode at both levels, except
that the flat reset has no hold check, because the top's ``rst_n`` port
carries none.

=============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Group          Budget  S5 slow     S5 fast     Flat slow   Flat fast   Used slow   Used fast
=============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Lane           16.0    22.472      23.245      36.912      38.708      1.275       0.276
Timeline       16.0    22.407      23.221      35.809      38.190      2.112       0.391
Configuration  16.0    22.460      23.241      36.495      38.447      1.526       0.440
Reset          16.0    19.422      22.136      0.152       5.111       1.300       0.385
Scan           16.0    22.446      23.242      20.946      22.658      17.421      16.296
Samples        16.0    23.123      23.497      37.478      38.847      1.615       0.624
Status         16.0    22.704      23.369      37.703      38.910      0.636       0.325
Scan out       16.0    22.987      23.453      21.260      22.775      17.449      16.589
=============  ======  ==========  ==========  ==========  ==========  ==========  ==========

Every functional data group uses less than 2.2 ns of its 4.0 ns, and every
flat slack is positive. The budgets and the flat result disagree in four
places:

* Scan in and scan out use 4.7 ns in functional mode and 17.4 ns in shift,
  above 4.0 and 16.0 ns. The scan chains pass between the top's scan ports
  and the partitions through the top's buffers alone, and those ports have
  40% of the period outside the block (3.256 ns and 16.0 ns) by the top's
  own constraints. The flat paths still close, by 1.83 ns and 20.9 ns,
  because the partition's first and last scan flip-flops sit next to their
  ports.
* Reset uses 4.10 ns at the slow corner in functional mode. The top's reset
  synchronizer drives all four partitions over about 1 mm. The flat
  recovery check of each partition's own synchronizer closes by 2.56 ns.
* In shift mode ``scan_mode`` bypasses the synchronizers, and ``rst_n``
  reaches every partition register from the top's port under the top's
  8.138 ns bound, not under a clock budget. That bound, not the partition's
  16.0 ns, is the binding one, and it leaves 0.152 ns at the slow corner.
  Its "used" figure is counted from the port, not from a clock edge.
* The lane and configuration inputs reach the partition up to 0.056 ns
  before the partition's mean clock arrival at the fast corner, below the
  0.0 ns minimum. The top's launch flip-flops are clocked early against the
  partition, and the wire is short at that corner. The partition's input
  hold margin (0.26 ns in S5) covers it, and the flat hold slack is 0.254 ns.
