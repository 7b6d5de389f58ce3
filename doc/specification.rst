.. ============================================================================
.. specification.rst: Pajuil-ULTA design specification
.. ============================================================================

==================================
Pajuil-ULTA design specification
==================================

Pajuil-ULTA is the uplink front end of a central unit that combines four
frequency-locked radio sites. Each site sends two antennas of 30.72 Msps
12-bit I/Q over one 8b/10b fronthaul lane at 2.4576 Gb/s. The block aligns
the four sites in time and drives one complex sample of every site, per
antenna, on a 128-bit bus to the joint detector. It is built in IHP SG13G2
at 122.88 MHz as a top level (``ulta_top``) with four copies of one hardened
partition (``ulta_site``), a receive PHY black box (``rxphy_x4``), eight
512x32 queue SRAMs inside the partitions and four 256x32 capture SRAMs.

Ports and registers are specified in the interface specification. This
document gives the function, the timing behaviour that verification needs,
the clocks, the floorplan and the derivation of the main sizes.

1. Overview
===========

1.1 Data flow
-------------

The PHY delivers one 16-bit word per lane per ``clk_core`` cycle. One sample
period of 30.72 Msps is four cycles. The partition of site *k* deframes lane
*k*, checks each frame's CRC-16, and writes the samples into two queue SRAMs,
one per antenna, at the address given by the sample's timestamp. Its read
side reads the queue at the common timeline minus the site's delay, keeps a
four-sample window per antenna, and a shared cubic Farrow interpolator
applies the fractional part of the delay. The partition emits one real
sample per cycle.

The top pairs I and Q of each site and drives the aligned sample bus at the
north edge. It captures 256 aligned antenna-0 samples of every site,
cross-correlates sites 1 to 3 against site 0 over lags -16 to +16 and updates
the delays of sites 1 to 3 through a loop filter. An AXI4-Lite register file
on its own clock configures the block.

1.2 Levels and sizes
--------------------

The design has the following levels and macros.

=================================  =========  ================================  ====================
Level or macro                     Instances  Contents                          Planned size
=================================  =========  ================================  ====================
ulta_top                           1          PHY interface, pipelines,         14,000 own cells
                                              timeline, capture, correlator,
                                              loop filter, AXI4-Lite,
                                              registers
ulta_site                          4          deframer, CRC-16, write side,     16,000 cells each
                                              queue, read side, Farrow
RM_IHPSG13_1P_512x32_c2_bm_bist    8          jitter queue, one per antenna     416.64 x 191.34 um
RM_IHPSG13_1P_256x32_c2_bm_bist    4          capture buffer, one per site      416.64 x 118.78 um
rxphy_x4                           1          four-lane receive PHY             700 x 450 um
=================================  =========  ================================  ====================

The sizing parameter ``CORR_LANES`` (1 to 4) sets the number of complex MAC
lanes of the correlator. It is defined once in ``ulta_pkg``, which the RTL
and the testbenches import. It is 1, the value that brought the top's own
cell count nearest to the estimate at the first synthesis (17,936 cells with
one lane, 20,413 with two).

1.3 RTL freeze
--------------

The RTL is frozen at commit 312c825, whose last change registers the AXI
request address in ``clk_core`` before the register file decodes it. A later
change to the RTL needs a reason from a report, a review or a failing test.

Two changes have been made since. Run T4's electrical report put three capture
SRAM inputs over their slew limit, at the end of nets of about 330 um from a
shared set of address flip-flops. Each capture SRAM now has its own address
and write-enable flip-flops, kept apart through synthesis, and the top's
``clk_core`` flip-flops take a fourth scan chain with its own scan ports.

Release 1.1 adds the read-only ``REVISION`` register at 0x00C (interface
specification, section 5.5), because software must be able to tell releases
apart. It is made by ECO on the routed databases of release 1.0 (commit
ba20a48). The frozen RTL and testbench stay as they are, and the changes to
the register file, the reference model and the top testbench are kept as
patches that the build applies to a copy of them.

Release 1.2 adds the sticky ``LOCK_LOST`` bit to each site's ``STATUS``
register (interface specification, sections 4.2 and 5.4) and reads
0x00000102 in ``REVISION``. It is a functional change after RTL freeze, made
because software that polls ``STATUS.LOCK`` misses a loss of lock that
recovers between two polls. It is made by a metal-only ECO on the routed top
of release 1.1, whose spare cells take the new logic. The changes to the
register file, the reference model and the top testbench are patches applied
to a copy of release 1.1's patched sources.

Release 2.0 is a new build of release 1.2's function at both levels, for
power and area, and reads 0x00000200 in ``REVISION``. Its one RTL change is
in the register file: the ``REVISION`` ties become cells of the RTL
(interface specification, section 5.5), because a new synthesis of release
1.2's RTL would fold the value into the read multiplexer, and a later
release could then no longer change it in metal. Run R6 measured release
1.2 before any change (its record, section 5). Its two causes of excess
cells are answered in the flow, not in the RTL. The tie cells that hold the
reset pins of flip-flops without reset are shared by up to eight nearby
loads. The register file's copy of the loop results stays, since software
reads the three sites' results of one update together, while the loop filter
takes each site's new result as its peak arrives and computes the new delays
from it. The changes are patches applied to a
copy of release 1.2's patched sources.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Two clocks enter at the west edge. They share a source but have no
controlled phase at the block boundary, so they are treated as asynchronous.

=========  ==============  =================  ============  =================================
Clock      Source port     Functional period  Shift period  Domain
=========  ==============  =================  ============  =================================
clk_core   clk_core        8.138 ns           40 ns         everything except the AXI slave
clk_axi    clk_axi         16.276 ns          40 ns         AXI4-Lite slave, its crossing end
=========  ==============  =================  ============  =================================

Setup uncertainty is 240 ps and hold uncertainty 50 ps on both clocks in
every mode. Timing is signed off at the slow corner (1.08 V, 125 C) with 5%
on-chip variation, and hold also at the fast corner.

Every signal between the domains crosses through a two-flop synchronizer
(``ulta_sync``) or through a request and acknowledge handshake whose data is
held stable while the request is in flight. Each crossing path is bounded by
``set_max_delay`` of one ``clk_core`` period (8.138 ns) with the hold check
removed. The core end of the AXI crossing loads the held address into a
``clk_core`` stage register as it starts a transfer, and the register file
decodes that copy one cycle later, so no crossing path passes through the
address decode.

2.2 Resets
----------

Each domain has its own active-low reset: ``rst_n`` for ``clk_core`` and
``s_axi_aresetn`` for ``clk_axi``. Each is asserted asynchronously and
released through a two-flop reset synchronizer (``ulta_reset_sync``) in its
domain. A reset must stay asserted for at least the length given in the
interface specification, section 4.3, so that the other end of the AXI
crossing sees it before it ends. ``scan_mode`` bypasses the synchronizers.
Each partition has its own reset synchronizer on its ``rst_n`` port, which
the top drives from its synchronized core reset.

A reset of ``clk_core`` alone returns the whole core domain to its reset
state: timeline, partitions, queues, slot tables, correlator, loop filter
and every register of the register file. A reset of ``clk_axi`` alone returns
the AXI slave to idle and leaves the register file as it is.

The AXI crossing has one end in each domain. Each end is cleared by its own
reset asynchronously and by the other domain's reset synchronously: the
other domain's reset state passes through a two-flop synchronizer, assertion
and release alike, and acts as a synchronous clear. A register write is a
single ``clk_core`` cycle, so it takes effect whole or not at all. The
outcome of a transfer that a reset cuts is given in the interface
specification, section 4.3.

2.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 25 MHz. Full scan covers every
flip-flop except those of the PHY. Chains are stitched by location, each
within one clock domain, with at most 1,000 flip-flops per chain and none
ending on a synchronizer's first stage. Each partition has two chains and
the top five (four in ``clk_core``, one in ``clk_axi``), thirteen in all.

Clock gates are ``sg13g2_slgcp_1`` behind ``ulta_clock_gate``, with the test
enable driven by ``scan_en`` or ``scan_mode``. The gated banks are the
correlator with its accumulators, the capture write path, the loop filter and
the Farrow pipeline of a disabled site.

3. Lane and frame format
========================

3.1 Lane words
--------------

Lane *i* of the PHY carries site *i*. Each cycle it gives a 16-bit word
(``lane_data``), two K-character flags (``lane_k``, bit 1 for the upper
byte), a valid flag (``lane_valid``) and a code error flag (``lane_err``).

3.2 Frame
---------

A frame carries 32 sample periods of both antennas in 128 words. Its words
are numbered 0 to 127 from the start word.

==========  ====================  =====================================================
Word        Content               Rule
==========  ====================  =====================================================
0           start word            ``lane_k`` = 11, ``lane_data`` = 0xFBFB (K27.7 twice)
1           timestamp bits 31:16  data word
2           timestamp bits 15:0   data word, bits 4:0 must be 0
3           sequence number       data word, covered by the CRC only
4 to 99     payload, 96 words     3 words per sample period
100         CRC-16                data word
101 to 127  idle                  any content, not checked
==========  ====================  =====================================================

A data word has ``lane_valid`` = 1, ``lane_k`` = 00 and ``lane_err`` = 0.
The timestamp *T* counts sample periods and is a multiple of 32. Sample
period *n* of the frame (0 to 31) has the index *T* + *n*.

Sample period *n* is carried in words 4 + 3\ *n* to 6 + 3\ *n* as one 48-bit
group *G* = {a0_i, a0_q, a1_i, a1_q}, each a 12-bit two's-complement value.
Word 4 + 3\ *n* holds *G*\ [47:32], word 5 + 3\ *n* holds *G*\ [31:16] and word
6 + 3\ *n* holds *G*\ [15:0].

3.3 CRC
-------

The CRC is CRC-16 with polynomial 0x1021, start value 0xFFFF, no bit
reflection and no final inversion (the CRC-16/IBM-3740 parameters, check value
0x29B1 for the ASCII string 123456789). It covers words 1 to 99, each taken
most significant bit first. Word 100 must equal the CRC register after word
99.

3.4 Framing and lock
--------------------

A start word needs ``lane_valid`` = 1 and ``lane_err`` = 0. An unlocked
deframer starts a frame at any start word, also one that ends a frame in
progress. A locked deframer
expects the next start word exactly 128 cycles after the previous one. A frame
is abandoned, and the deframer unlocks, when any of the following occurs:

- a word among 1 to 100 that is not a data word;
- a timestamp whose bits 4:0 are not 0;
- while locked, a timestamp that is not the previous frame's timestamp plus 32;
- while locked, no start word in the cycle 128 cycles after the previous one.

A start word that abandons a frame starts a new one. While locked, the
deframer looks for a start word only in that cycle and ignores the idle words
between frames. A frame whose CRC passes locks the deframer and becomes the
reference for the next timestamp. A frame whose CRC fails unlocks it. Every frame that started
and did not pass its CRC, including an abandoned one, counts one CRC error.
While its reset is asserted a partition ignores lane words. Its own reset
synchronizer adds two cycles: the first lane word it takes is the one at its
port two cycles after the first cycle in which ``rst_n`` is high. It emits no
output word for a timeline value that no tick announced after the reset.

4. Jitter queue
===============

4.1 Write side
--------------

Each antenna has one 512x32 queue SRAM. Sample *T* + *n* of a frame is
written at address (*T* + *n*) mod 512 as {8'b0, i[11:0], q[11:0]}, to both
antenna SRAMs in the same cycle. A sample is complete at its third payload
word, so during the payload samples arrive one every three cycles. Frames
start on a multiple of 32 sample periods, so the queue holds 16 frame slots;
the slot of index *j* is *j*\ [8:5].

4.2 Slot table
--------------

A slot table in flip-flops holds, for each of the 16 slots, a good bit and a
23-bit tag (the frame's timestamp bits 31:9). A frame in progress is tracked
by one record: its slot, the number of its samples written so far (0 to 32)
and whether it is still open.

- When a frame's header is accepted (its sequence word, word 3, arrives
  after a valid timestamp), its record opens with a count of 0. If the
  previous record is still open (its frame was abandoned), that record's slot
  entry is cleared first.
- Each sample handed to the queue's write buffer increments the count.
- At the CRC word the record closes. A passing CRC sets the slot's entry to
  good with the frame's tag, and a failing CRC clears the entry.
- An abandoned frame leaves its record open, so the old entry stays in use
  for the samples that the abandoned frame did not overwrite, until the next
  frame's header.
- Reset clears every entry and the record. Loss of framing clears nothing
  else.

A read of index *j* is good when all of the following hold, and is otherwise
zeroed and counted as an underrun (also while the site is disabled):

- the entry of slot *j*\ [8:5] is good and its tag equals *j*\ [31:9];
- no open record for slot *j*\ [8:5] has a count greater than *j*\ [4:0];
- no write to address *j*\ [8:0] is waiting in the write buffer.

The second rule keeps an older frame readable while a new frame overwrites
its slot, so the full depth of the queue is usable. The third can only meet
a sample that is due within two cycles of its frame's CRC word. A sample is
therefore never read before its frame's CRC has passed.

An overrun is counted, at most once per frame, when a write of that frame
replaces a sample of a good entry that has not been read yet, that is, whose
index is after the index of the most recent read (as a signed 32-bit
difference). It means that the frame arrived more than the queue's depth
ahead of its use, and the replaced sample will be zeroed.

4.3 Port schedule
-----------------

Each queue SRAM is single-port. In one sample period it serves up to two
writes (one sample every three cycles) and up to two reads (one slip). Reads
take fixed cycles of the period and a write that meets a read waits in a
one-entry write buffer for the next free cycle. No write is ever lost.

5. Read side
============

5.1 Delay and window
--------------------

The delay of site *k* is *τ* = *D* + *F*/65536 sample periods, with a 9-bit
integer *D* and a 16-bit fraction *F* (``cfg_delay``, ``cfg_frac``). For the
output of timeline value *v* the read side uses *m* = *v* - *D* and a window
of four samples per antenna, *W* = [*x*\ (*m*\ +1), *x*\ (*m*), *x*\ (*m*\ -1),
*x*\ (*m*\ -2)]. The read side samples *D*, *F* and the site's enable
together once per sample period, at the read for *v*, and carries *F* and the
enable with the window to the interpolator. At the top, a ``DELAY`` or
``SITE_ENABLE`` value that the register file holds in cycle *x* applies to
every timeline value *v* with *t*\ (*v*) ≥ *x* + 4, and to all four words of
each.

Each sample is read once and then moves along the window. With *m'* the
previous period's value:

=====================  ===============================  ====================
*m* - *m'*             Reads this period                Window shift
=====================  ===============================  ====================
1                      *x*\ (*m*\ +1)                   1
2 (slip forward)       *x*\ (*m*), then *x*\ (*m*\ +1)  2
0 (slip back)          none                             0
any other              *x*\ (*m*\ +1)                   1
=====================  ===============================  ====================

After a jump of the delay or the timeline by more than one sample, the
window holds older samples for the next three periods. A zeroed read enters
the window as zero. After reset the window holds zeros marked zeroed, so the
first outputs carry the zero flag until three periods of reads have passed. Each antenna's output carries a zero flag when any of its
four window samples was zeroed, or when the site is disabled.

5.2 Farrow interpolator
-----------------------

One cubic Lagrange interpolator in Horner form, with three multipliers, is
shared by four streams (antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q),
one per cycle in that order. For each stream, with the window values
*z*\ :sub:`-1` = *x*\ (*m*\ +1), *z*\ :sub:`0` = *x*\ (*m*), *z*\ :sub:`1` =
*x*\ (*m*\ -1), *z*\ :sub:`2` = *x*\ (*m*\ -2) as signed 12-bit integers, it
computes the value at *m* - *F*/65536 exactly as below. ``>>>`` is an
arithmetic shift right (floor) and every width is large enough that nothing
overflows before the final saturation.

==========================================================  ==========================
Step                                                        Meaning
==========================================================  ==========================
mu = F[15:6]                                                10-bit fraction
u = (mu * 10923) >> 10                                      mu / 6 in units of 2^-16
d3 = z2 - z-1 + 3 * (z0 - z1)                               6 c3
e2 = 3 * (z-1 - 2 * z0 + z1)                                6 c2
d1 = 6 * z1 - 2 * z-1 - 3 * z0 - z2                         6 c1
p3 = d3 * mu
a2 = e2 + (p3 >>> 10)
p2 = a2 * mu
a1 = d1 + (p2 >>> 10)
p1 = a1 * u
y = (z0 << 3) + (p1 >>> 13)                                 3 fractional bits
out = y saturated to [-32768, 32767]                        16-bit output
==========================================================  ==========================

With *F* = 0 the output is *z*\ :sub:`0` << 3 exactly. The words of a
value read while the site is disabled are 0 with the zero flag set. The
Farrow pipeline is clock-gated while it holds no word of an enabled value.

5.3 Partition output
--------------------

The partition emits one word per cycle on ``smp_data`` with ``smp_valid``,
``smp_ant``, ``smp_q``, ``smp_zero`` and ``smp_frame``. The four words of
timeline value *v* follow in consecutive cycles in the stream order above.
``smp_frame`` is set on all four words when *v* is a multiple of 32.

6. Top data path
================

6.1 PHY interface and pipelines
-------------------------------

All 80 PHY outputs go straight into flip-flops placed at the PHY's pins and
the 20 PHY inputs come straight from flip-flops. One pipeline stage each way
joins the PHY interface, the timeline and the register file to each
partition, with the same depth for all four sites.

6.2 Timeline
------------

The timeline is a 32-bit count of sample periods with a 2-bit phase. After a
core reset both are 0. The cycle that follows the second rising edge of
``clk_core`` at which ``rst_n`` is sampled high is the tick of value 0 (phase
0). Each later tick, four cycles after the one before, shows the value plus
one. The tick of value *v* is written *t*\ (*v*).

Software loads the timeline through ``TL_LOAD`` and ``TL_CTRL``. An armed
load takes effect at the next tick whose value would be a multiple of 256
and which comes at least five cycles after the first cycle in which ``LOAD``
reads 1: that tick shows ``TL_LOAD`` instead, and the timeline counts on from
it. The phase is never changed by a load. The first load marks the timeline
as loaded; until then every loop step is 0 (section 7.5).

The partitions receive, with each tick, the value of the next tick, so a load
reaches the read side in time and the bus words follow the loaded value from
its tick on. The jump moves *m* by more than two, so the windows hold older
samples for the next three periods (section 5.1).

6.3 Sample bus and latency
--------------------------

The top pairs each site's I and Q and registers the bus at the north pins.
``sb_data`` holds site *k*'s I in bits 32\ *k*\ +15:32\ *k* and Q in bits
32\ *k*\ +31:32\ *k*\ +16. For timeline value *v*, the antenna-0 word is on
the bus in cycle *t*\ (*v*) + 13 and the antenna-1 word in cycle
*t*\ (*v*) + 15, each with ``sb_valid`` = 1 and ``sb_ant`` set to the antenna;
``sb_valid`` is 0 in the other cycles. ``sb_frame`` is set with both words when
*v* is a multiple of 32. While ``rst_n`` is low ``sb_valid`` is 0, and words
not yet on the bus when it falls are dropped. After a core reset the words of
timeline values below 4 may be missing; from 4 on every word is present.

The latency beyond the programmed delay has two constant parts.

- Output latency, 13 cycles: from *t*\ (*T* + *D*) to sample *T* of antenna 0
  at the north pins. Antenna 1 is measured from its own slot,
  *t*\ (*T* + *D*) + 2, and has the same latency.
- Input latency, 9 cycles: a frame whose first sample is *T*\ :sub:`0` is
  delivered whole when its CRC word is at the PHY pins no later than cycle
  *t*\ (*T*\ :sub:`0` + *D*) - 9, in a period without a slip. One cycle later
  its first sample is zeroed and counted as an underrun.

The sum is 22 cycles against the limit of 23. The input part includes the
one-period look-ahead of the interpolator, because *x*\ (*T*\ :sub:`0`) is
first read as *x*\ (*m*\ +1) for timeline value *T*\ :sub:`0` + *D* - 1. The
derivation is in section 9.2.

With the frame's start word at the PHY pins in cycle *a*, its CRC word
arrives in cycle *a* + 100, so the frame is delivered whole when
*a* + 100 ≤ *t*\ (*T*\ :sub:`0` + *D*) - 9. A frame whose timestamp arrives
more than the queue's depth ahead of its use overwrites samples still waiting
and counts an overrun.

7. Correlator and loop
======================

7.1 Capture
-----------

Captures start only while ``LOOP_CTRL.ENABLE`` is 1. A capture takes the
antenna-0 bus words of 256 consecutive timeline values *C* to *C* + 255 of
all four sites into the four capture SRAMs (address *v* - *C*, data
{Q, I}), in 1,024 cycles. *C* is a multiple of 256. The first capture starts
at the first multiple of 256 whose tick comes at least 8 cycles after the
first cycle in which ``LOOP_CTRL`` holds ``ENABLE``. Each later capture starts
at the first multiple of 256 whose tick comes at least 8 cycles after the
previous update.
A site's capture is marked zeroed when any of its 256 words carried the zero
flag. A due antenna-0 word that is missing from the bus marks all four
captures zeroed. ``LOOP_STATUS.BUSY`` is 1 from the cycle after the capture's
first tick to the update.

Each capture SRAM has its own address, write-enable, enable and write-data
flip-flops, which are placed beside its pins.

7.2 Correlation
---------------

For each site *k* from 1 to 3 and each lag *l* from -16 to +16 the
correlator computes

  *C*\ :sub:`k`\ (*l*) = sum over *n* = 0..255 of *a*\ :sub:`k`\ [*n*] · conj(*a*\ :sub:`0`\ [*n* + *l*])

where *a* is the captured sample reduced to 8 bits per component,
*a* = sat8(*x* >>> ``CORR_SHIFT``) for each of I and Q, and terms with
*n* + *l* outside 0 to 255 are zero. With *b* = *a*\ :sub:`0`\ [*n* + *l*], the
real part adds *a*\ :sub:`r`\ ·\ *b*\ :sub:`r` + *a*\ :sub:`i`\ ·\ *b*\ :sub:`i`
and the imaginary part adds *a*\ :sub:`i`\ ·\ *b*\ :sub:`r` -
*a*\ :sub:`r`\ ·\ *b*\ :sub:`i`. The accumulators are 26-bit signed and cannot
overflow.

A positive lag *l* means that site *k* is early by *l* samples against site
0, so its delay must grow.

7.3 Schedule
------------

The ``CORR_LANES`` lanes take adjacent lags of one site in each pass. A pass
reads the site-*k* SRAM once per cycle and shares the word among the lanes;
the site-0 words step through a one-word register per lane. A pass takes
256 + ``CORR_LANES`` - 1 cycles, and each capture SRAM is read at most once
per cycle. Lags beyond +16 in the last pass are computed and discarded. The
update interval is

  3 · ceil(33 / ``CORR_LANES``) · (256 + ``CORR_LANES`` - 1) + 1,024 cycles

plus the peak and loop arithmetic, rounded up to the next capture start
(a multiple of 1,024 cycles). The table gives it for each lane count.

==========  ================  ===================  ==================  ========================
CORR_LANES  MAC work, cycles  Capture and passes   Capture to update   Update interval, cycles
==========  ================  ===================  ==================  ========================
1           25,344            26,368               26,420              26,624 (216.7 us)
2           12,672            14,131               14,183              14,336 (116.7 us)
3           8,448             9,538                9,592               10,240 (83.3 us)
4           6,336             8,017                8,069               8,192 (66.7 us)
==========  ================  ===================  ==================  ========================

The update is a one-cycle event in cycle *t*\ (*C*) + *U*, with *U* the
capture-to-update figure above. The register file holds the new delays,
offsets, peaks and ``CAPTURE_TL`` from the next cycle.

The interval is measured as four times the difference of ``CAPTURE_TL``
between successive updates, and must not exceed the MAC work divided by the
lanes plus 2,000 cycles.

7.4 Peak
--------

For each site *k* and lag *l*, with *r* and *i* the real and imaginary sums,
the magnitude is

  mag = max(\|r\|, \|i\|) + ((3 · min(\|r\|, \|i\|)) >> 3)

as a 27-bit unsigned value. The peak lag *p* is the lag of the largest
magnitude, the lowest lag on a tie. *S* is the sum of all 33 magnitudes. The
peak is flagged, and its step is 0, in any of these cases:

- edge: *p* is -16 or +16;
- weak: 528 · mag(*p*) < ``THRESH`` · *S*, with ``THRESH`` an 8-bit value
  with four fractional bits (the peak is below ``THRESH``/16 times the mean);
- zeroed: the capture of site 0 or of site *k* was marked zeroed.

With *m*\ :sub:`-`, *m*\ :sub:`0`, *m*\ :sub:`+` the magnitudes at
*p* - 1, *p*, *p* + 1, *num* = *m*\ :sub:`+` - *m*\ :sub:`-` and
*den* = 2·\ *m*\ :sub:`0` - *m*\ :sub:`-` - *m*\ :sub:`+`, the parabola's
vertex lies at

  delta = sign(*num*) · floor(\|*num*\| · 32768 / *den*), or 0 when *den* is 0

in units of 2^-16 sample, and the measured offset is
*offset* = *p* · 65536 + delta (21-bit signed). The offset is computed for
every peak; at an edge delta is 0. The offset of +16, which 21 bits cannot
hold, saturates to 0x0FFFFF.

7.5 Loop filter
---------------

After the third site's peak the loop updates sites 1 to 3 together. For each
site the step is

  step = clamp((*offset* · ``GAIN``) >>> 8, -65535, +65535)

with ``GAIN`` an 8-bit value (0 to 255/256), so one update moves the delay by
less than one sample. With *τ* = *D* · 65536 + *F*, the new delay is

  *τ*' = min(max(*τ* + step, ``D_MIN`` · 65536), ``D_MAX`` · 65536 + 65535)

so the integer saturates at the programmed limits and never wraps. A flagged
peak, or a timeline that has not been loaded, gives step = 0. When the
fraction wraps, *D* changes by one and the read pointer slips by one sample
(section 5.1). Site 0 is the reference and keeps its programmed delay. The
acquisition range is therefore ±15 samples: an offset of 16 or more lands on
the edge lag and gives a step of 0.

A software write to a site's ``DELAY`` register that the register file
takes in the cycle of an update, or in the three cycles before it, wins, and
that site's step is dropped. ``GAIN``, ``THRESH`` and ``CORR_SHIFT`` are taken
at the tick that starts the capture and hold for the whole update.

8. Floorplan
============

8.1 Placement
-------------

The PHY abuts the middle of the south edge with a 30 um halo free of cells
and no signal routing over it. The four partitions stand in two columns,
``u_site0`` and ``u_site1`` on the west (lower, upper, R0), ``u_site2`` and
``u_site3`` on the east (lower, upper, mirrored MY so their pins face the
centre). The correlator, the capture SRAMs and the bus registers sit at the
north centre. The channel between the two partitions of a column is at most
50 um. The AXI4-Lite ports and both clocks enter through the west column's
channel, and the resets and scan ports through a 40 um corridor along the
north edge above ``u_site1``. The PHY interface flip-flops are fenced in a
band 30 to 130 um north of the PHY.

8.2 Outline
-----------

The floorplan gives the following outlines. The partition's core comes from
54% starting utilisation at release 1.0's synthesis, with the scan
flip-flops' area counted, and later releases keep it.

=========  ======================  ===========================================
Level      Die (um)                Core (um)
=========  ======================  ===========================================
ulta_top   2,574.24 x 1,670.76     (9.60, 7.56) to (2,564.64, 1,663.20)
ulta_site  877.44 x 782.46         857.28 x 759.78
=========  ======================  ===========================================

8.3 Partition
-------------

A partition's two queue SRAMs sit side by side along one edge with their pins
facing the logic. Its pins lie on the edge that faces the central column,
lane pins near the end nearer the PHY and sample pins nearer the north.
Signals use Metal1 to Metal5, with TopMetal1 straps as its supply pins.

8.4 Spare cells
---------------

From release 1.1 both levels carry spare cells, so that a later fix can be
made in metal alone. Spares come in groups. A group contains the following
cells, all of them named ``spare_g<NN>_<cell>_<k>``, where *NN* numbers the
group within its level and *k* the cell within the group (for example
``spare_g07_nand2_1``).

====================  =====  ================================================
Cell                  Count  Connection
====================  =====  ================================================
sg13g2_nand2_1        2      inputs tied low, output open
sg13g2_nor2_1         2      inputs tied low, output open
sg13g2_and2_1         2      inputs tied low, output open
sg13g2_or2_1          2      inputs tied low, output open
sg13g2_xor2_1         2      inputs tied low, output open
sg13g2_mux2_1         2      inputs tied low, output open
sg13g2_inv_1          2      input tied low, output open
sg13g2_buf_8          2      input tied low, output open
sg13g2_sdfrbpq_1      0-4    clock on a leaf of the clock tree, other inputs
                             tied low (held in reset), output open
sg13g2_tiehi          1      output open, a spare high level
sg13g2_tielo          4-6    each drives at most eight of the tied inputs
====================  =====  ================================================

Every input is tied, so no spare draws current from a floating gate, and
every output is left open for the fix to use. The flip-flops' clock pins join
the clock-tree leaf whose driver lies within 100 um of the group and has room
for the most of them under the fanout limit of 8, so that they are clocked
and timed as any other register and a fix needs no new clock wiring. A group
holds as many flip-flops as that leaf has room for, up to four, and none
where no leaf within reach has room for two. The flip-flops are on no scan
chain.

Groups stand on a grid of 150 um pitch, offset half a pitch from the core's
lower left corner, and a further group is added wherever a row lies more
than 150 um from every group. No group stands in a partition, in the PHY's
30 um halo, in an SRAM or its halo, or in the channel between two
partitions. At the top a line of groups also runs along the north corridor.
Each group's cells are placed in free rows around its point, where fill
cells stood, and no other cell moves.

The spares add the following, measured on the layouts of release 1.1 (run
R2). A fix "near logic" is one made at a row point with logic cells within
20 um, and its reach is the distance to the farthest of the nearest groups
that together hold 50 gates and 10 flip-flops.

=========  ======  =====  ==========  ==========  ==============  ===============
Level      Groups  Cells  Flip-flops  Area (um2)  Nearest group   50 gates and 10
                                                  at most (um)    flip-flops (um)
=========  ======  =====  ==========  ==========  ==============  ===============
ulta_site  24      622    78          10,643      108.7           288.3
ulta_top   55      1,390  156         22,854      130.9           824.2
=========  ======  =====  ==========  ==========  ==============  ===============

The partition's figures are for each of its four instances. The worst fix
reach at the top lies at the west end of the north corridor, where few
clock leaves have room and most corridor groups hold no flip-flop. The rows
in the channels between partitions hold top-level logic (about 1,070 cells)
but no group, so a point there lies up to 850.8 um from a group, and a fix in
a channel takes its cells from the central column or the corridor.

Release 1.2 is the first fix made on the spares. Its ``LOCK_LOST`` logic
(interface specification, section 5.4) takes 50 spare cells of six groups
at the top, between the register file and the west end of the central
column, and ``REVISION`` moves the ties of bits 0 and 1 (interface
specification, section 5.5). No cell is added, removed, resized or moved,
and no mask above Metal3 changes. The cells used are the following.

===================  ===========================================================  ===================================
Function             Spare cells                                                  Count
===================  ===========================================================  ===================================
last lock value      ``spare_g05_sdfrbpq_0``, ``_2``, ``spare_g10_sdfrbpq_0``,      4 flip-flops (sites 0 to 3)
                     ``_2``
``LOCK_LOST``        ``spare_g05_sdfrbpq_1``, ``_3``, ``spare_g10_sdfrbpq_1``,      4 flip-flops (sites 0 to 3)
                     ``_3``
address decode       ``g05``: 2 buf_8. ``g10``: 2 inv. ``g11``: 2 nor2, 2 and2,   18 gates
                     nand2. ``g06``: 2 nor2, 2 and2. ``g15``: 2 nor2, and2.
                     ``g00``: 2 nor2
set and clear        ``g05``: 2 and2, 2 or2, mux2. ``g10``: 2 nand2, and2, or2.      16 gates
                     ``g06``: 2 nand2, or2, 2 mux2. ``g00``: and2. ``g11``: mux2
read of bit 1        ``g10``: 2 mux2, and2, or2, buf_8. ``g05``: mux2                6 gates
reset, scan enable   ``spare_g06_buf_0``, ``spare_g06_buf_1``                       2 gates
===================  ===========================================================  ===================================

The eight flip-flops sit on the leaves ``clknet_leaf_380_clk_core``
(group g05) and ``clknet_leaf_374_clk_core`` (group g10), which ``clk_core``
reaches through 13 buffers and no clock gate, so they are clocked in every
mode. Their resets come from the register file's reset net through
``spare_g06_buf_0``, and scan enable through ``spare_g06_buf_1``. They join
the top's scan chain between ``u_regfile.reg_rdata[0]`` and
``u_regfile.tl_load_arm``, so full scan holds.

After release 1.2 the top keeps 55 groups with 1,340 spare cells, 148 of them
flip-flops (21,860 um2, run R3). Groups g05 and g10 have no flip-flop left, and in
them most kinds of gate are used up. Measured again on release 1.2's layout,
the reach figures of the table above are unchanged, since they count gates
and flip-flops over all groups and the nearest groups elsewhere keep theirs.

Release 2.0 places its groups after global placement and before the clock
tree, at the same grid, with four flip-flops in every group on the clock
port's net, so that the tree builder serves them as any register. Along the
north corridor the groups stand at 75 um pitch in place of the grid's line,
because at 150 um a fix at the corridor's west end would find its fourth
group about 525 um away. The groups' cells are marked do-not-touch, the
flip-flops aside, whose clock pins the tree builder moves. The following
table gives the spares of release 2.0's layouts (run R10).

=========  ======  =====  ==========  ==========  ==============  ===============
Level      Groups  Cells  Flip-flops  Area (um2)  Nearest group   50 gates and 10
                                                  at most (um)    flip-flops (um)
=========  ======  =====  ==========  ==========  ==============  ===============
ulta_site  24      648    96          11,844      106.0           290.3
ulta_top   78      2,106  312         38,494      131.1           266.3
=========  ======  =====  ==========  ==========  ==============  ===============

A fix of 50 gates and 10 flip-flops needs four groups, since a group holds
16 gates and four flip-flops. In the strips between the PHY's halo and the
partitions the grid and the reach rule leave groups 150 um apart in one
line, and at a strip's south end the fourth lay 534.4 um away (run Q5). The
top therefore adds a group at every free row point where such a fix would
reach beyond 280 um, 20 um short of the target for legalization to move a
group's cells (``flow/release_2_0/spare_fix_cover.tcl``); every free row
point counts, not only those with logic near, because the tree and repair
put cells where global placement had none (run Q6).

9. Derivations
==============

9.1 Queue depth
---------------

Let a frame's start word reach the PHY pins *A* sample periods after the tick
of its timestamp, *a* = *t*\ (*T*\ :sub:`0`) + 4\ *A*. Section 6.3 gives the
smallest delay, *D* ≥ *A* + (100 + 9) / 4, about *A* + 27.3. The next frame
in the same slot, 512 periods later, writes its sample *n* about 10 + 3\ *n*
cycles after its start word, and the old sample *n* must have been read
before that, as the look-ahead for timeline value *T*\ :sub:`0` + *n* + *D* - 1.
For *n* = 31 this gives *D* < *A* + 508. About 480 sample periods (15.6 us)
of the 512-entry queue are therefore usable for jitter. Without the second
read rule of section 4.2, the new frame's header would retire the whole slot
and the upper limit would fall by about 28 periods.

9.2 Latency
-----------

Counting registers from the CRC word at the PHY pins in cycle *c*: the PHY
interface flip-flop (*c* + 1), the lane stage (*c* + 2), the partition's input
register (*c* + 3) and the slot table (*c* + 4). The read of index *j* checks
the table in the cycle in which its address is presented. The read for
timeline value *v* presents its address in cycle *t*\ (*v*) - 1; the SRAM's
output register follows at *t*\ (*v*) + 1, the window at *t*\ (*v*) + 3, and
the seven-stage Farrow pipeline (coefficients, three multiplications with
their additions, saturation) puts antenna 0 I at the partition's output in
*t*\ (*v*) + 10 and Q in *t*\ (*v*) + 11. The top's sample stage and the bus
register add two cycles, so antenna 0 is at the north pins in
*t*\ (*v*) + 13.

The first sample of a frame is first read one period early, as the window's
look-ahead, so *c* + 4 ≤ *t*\ (*T*\ :sub:`0` + *D*) - 4 - 1, which gives
the input latency of 9 cycles.

9.3 PHY port
------------

The PHY's outputs change 5.29 ns after its clock pin and its inputs need
5.29 ns of setup. Of the 8.138 ns period, 8.138 - 5.29 - 0.24 = 2.61 ns
remain for wire, setup and clock skew, and 2.34 ns once the 5% late derate
stretches the 5.29 ns arc to 5.55 ns. The capture and launch flip-flops are
therefore fenced just outside the halo and the PHY's clock pin is balanced
against them, with a target skew of 100 ps.

9.4 Power
---------

The IR-drop limit of 3% on VDD and VSS is shared: 1.0% in the partition and
2.0% at the top, because the drops add. VDDA is held to 2.0% at the top. The
PHY draws 70 mA from VDDA and 20 mA from VDD. TopMetal2 carries 16 mA per um
of width (DC), so the 70 mA of VDDA needs at least 4.4 um of strap; the
straps are at least 20 um wide.
