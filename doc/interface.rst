.. ============================================================================
.. interface.rst: Pajuil-ULTA ports and registers
.. ============================================================================

=====================================
Pajuil-ULTA interface specification
=====================================

This document gives every port of ``ulta_top`` and ``ulta_site`` and every
register, with the outcome wherever two requests meet on one address or
resource. The function behind them is in the design specification.

1. Top-level ports
==================

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports enter at the west edge.

==================  ====  =====  =========================================================
Port                Dir   Width  Description
==================  ====  =====  =========================================================
clk_core            in    1      core clock, 122.88 MHz
clk_axi             in    1      AXI4-Lite clock, 61.44 MHz, asynchronous to clk_core
rst_n               in    1      core reset, active low, asynchronous assertion
s_axi_aresetn       in    1      AXI reset, active low, asynchronous assertion
scan_en             in    1      scan shift enable
scan_mode           in    1      scan mode: bypasses reset synchronizers, enables clock gates
scan_in             in    13     chain inputs: 2k and 2k+1 for site k, 8 to 11 top core, 12 AXI
scan_out            out   13     chain outputs, numbered as scan_in
==================  ====  =====  =========================================================

In ``func`` both ``scan_en`` and ``scan_mode`` are 0. Scan ports are budgeted
at 40% of their clock's period.

1.2 AXI4-Lite slave
-------------------

The AXI4-Lite slave runs on ``clk_axi`` with 32-bit data and a 12-bit byte
address. Its ports enter at the west edge with a budget of 8.9 ns in and out.

==================  ====  =====  ==============================================
Port                Dir   Width  Description
==================  ====  =====  ==============================================
s_axi_awaddr        in    12     write address
s_axi_awvalid       in    1      write address valid
s_axi_awready       out   1      write address ready
s_axi_wdata         in    32     write data
s_axi_wstrb         in    4      write byte strobes
s_axi_wvalid        in    1      write data valid
s_axi_wready        out   1      write data ready
s_axi_bresp         out   2      write response: 00 OKAY, 10 SLVERR
s_axi_bvalid        out   1      write response valid
s_axi_bready        in    1      write response ready
s_axi_araddr        in    12     read address
s_axi_arvalid       in    1      read address valid
s_axi_arready       out   1      read address ready
s_axi_rdata         out   32     read data
s_axi_rresp         out   2      read response: 00 OKAY, 10 SLVERR
s_axi_rvalid        out   1      read data valid
s_axi_rready        in    1      read data ready
==================  ====  =====  ==============================================

1.3 Sample bus
--------------

The aligned sample bus leaves at the north edge on ``clk_core`` with a budget
of 3.3 ns.

==================  ====  =====  =========================================================
Port                Dir   Width  Description
==================  ====  =====  =========================================================
sb_data             out   128    site k: I in bits 32k+15:32k, Q in bits 32k+31:32k+16
sb_valid            out   1      word valid, two cycles of every four
sb_ant              out   1      antenna of the word
sb_frame            out   1      set with both words of timeline values that are multiples of 32
==================  ====  =====  =========================================================

1.4 Serial lanes
----------------

``rx_p[3:0]`` and ``rx_n[3:0]`` enter at the south edge on the PHY's serial
pins and connect straight to ``u_phy``. Lane *i* carries site *i*.

2. Partition ports
==================

Every partition port is registered inside the partition. The top drives the
data inputs from flip-flops and captures the outputs in flip-flops, and each
side has about half of the period. The scan ports pass between the top's
scan ports and the partition through the top's buffers, and in shift mode
``rst_n`` reaches the partition's registers past its synchronizer; the
partition budgets give each port's figure.

==================  ====  =====  =========================================================
Port                Dir   Width  Description
==================  ====  =====  =========================================================
clk_core            in    1      core clock
rst_n               in    1      synchronized core reset from the top, resynchronized inside
lane_data           in    16     lane word
lane_k              in    2      K flags, bit 1 for bits 15:8
lane_valid          in    1      word valid
lane_err            in    1      code error
tl_value            in    32     value of the timeline's next tick, valid with tl_tick
tl_tick             in    1      first cycle of a sample period
cfg_enable          in    1      site enabled; 0 gates the Farrow and zeroes the outputs
cfg_delay           in    9      integer delay D, sample periods
cfg_frac            in    16     fractional delay F, units of 2^-16 sample period
smp_data            out   16     interpolated sample, 3 fractional bits
smp_valid           out   1      word valid
smp_ant             out   1      antenna
smp_q               out   1      0 for I, 1 for Q
smp_frame           out   1      timeline value is a multiple of 32
smp_zero            out   1      a window sample of this antenna was zeroed, or site disabled
sts_crc_error       out   1      one-cycle pulse per frame that started and did not pass
sts_underrun        out   1      one-cycle pulse per zeroed read
sts_overrun         out   1      one-cycle pulse per overrun
sts_lock            out   1      deframer locked
scan_en             in    1      scan shift enable
scan_mode           in    1      scan mode
scan_in             in    2      chain inputs
scan_out            out   2      chain outputs
==================  ====  =====  =========================================================

``tl_tick`` reaches the partition's input register two cycles after the top's
timeline register shows the tick, and ``tl_value`` comes with it holding the
value of the next tick. The read for that next value is presented in the
following cycle. ``cfg_delay`` and ``cfg_frac`` change
together in one cycle.

3. PHY ports
============

``rxphy_x4`` has ports ``clk``, ``rxd[63:0]``, ``rxk[7:0]``, ``rxv[3:0]``,
``rxe[3:0]`` (outputs, 80 bits), ``ctl[19:0]`` (input), ``rx_p[3:0]`` and
``rx_n[3:0]``, and supplies VDD, VSS and VDDA. Lane *i* uses
``rxd[16i+15:16i]``, ``rxk[2i+1:2i]``, ``rxv[i]``, ``rxe[i]`` and
``ctl[5i+4:5i]``, which holds enable (bit 5\ *i*), reset (5\ *i* + 1),
polarity (5\ *i* + 2) and the equalizer setting (5\ *i* + 4:5\ *i* + 3). Its
outputs change 5.29 ns after ``clk`` and its inputs need 5.29 ns of setup.

4. AXI4-Lite behaviour
======================

4.1 Transfers
-------------

The slave handles one transfer at a time. A write is accepted when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are 1: ``s_axi_awready`` and
``s_axi_wready`` are then 1 together for one cycle. A read is accepted with
``s_axi_arready``. When a write and a read are both presented in the same
cycle of an idle slave, the write is accepted first. Address bits 1:0 are
ignored. Byte strobes select the bytes written.

Each accepted transfer crosses to ``clk_core``, where the register file
performs it in one cycle, and its response returns to ``clk_axi``. The
response is OKAY for a mapped address and SLVERR for an unmapped one, whose
read data is 0 and whose write has no effect. Writes to read-only registers
and fields are ignored with OKAY.

The ready outputs stay 0 while ``s_axi_aresetn`` is low, and until the
crossing is idle again after it rises. After ``rst_n`` falls they can still
be 1 at the first three rising edges of ``clk_axi``, and a transfer accepted
there is answered with SLVERR (read data 0) and has no effect; from then on
they stay 0 until the core is out of reset and the crossing is idle.

4.2 Registers meeting a request
-------------------------------

The register file serves one transfer per cycle and also takes updates from
the core logic. Where both meet, the outcome is as follows.

- A write to a counter in the cycle in which it would count clears it, and the
  count is lost.
- A write to a site's ``STATUS`` in the first cycle in which its ``LOCK``
  reads 0 leaves ``LOCK_LOST`` set. The set wins over the clear so that no
  loss of lock is missed. A write one cycle later clears it.
- A write to a site's ``DELAY`` in the cycle of a loop update, or in the three
  cycles before it, sets the written value, and that site's loop step is
  dropped.
- A read of a register in the cycle in which the logic updates it returns the
  value from before the update.
- A write of ``TL_CTRL.LOAD`` while a load is armed rearms it with the current
  ``TL_LOAD``.

4.3 Resets of one domain
------------------------

A reset of ``clk_axi`` alone (``s_axi_aresetn``) clears the slave and its end
of the crossing at once, and the core end one synchronizer delay later. A
write already accepted is either performed whole in the register file or not
at all; it is never partial. A read has no effect. No response is given, since
the master is in reset too. The register file keeps its contents.

A reset of ``clk_core`` alone (``rst_n``) returns every register to its reset
value. A transfer in flight is answered with SLVERR (read data 0), or with
OKAY if the register file performed it and its acknowledge reached the slave
before the reset did, and has no effect beyond the reset.

A transfer presented in the first cycle after either reset ends is accepted
once the ready outputs rise and completes normally. After a core reset, the
core end of the crossing is ready at the twelfth rising edge of ``clk_core``,
counted from the first one at which ``rst_n`` is sampled high. A transfer
that is waiting then sees its ready output rise after the fourth or fifth
rising edge of ``clk_axi`` after that edge, never earlier, and is accepted at
the next one, provided that the AXI domain is out of reset and no response is
waiting. Each reset must stay asserted for at least 16 cycles of its own
clock. A shorter ``rst_n`` pulse can end before the ``clk_axi`` side sees it;
a transfer presented just after it may then be answered with SLVERR and have
no effect, and a retry completes.

5. Registers
============

5.1 Map
-------

Addresses are byte offsets. Reset values are in hexadecimal. Unlisted
addresses are unmapped. Bits that no field names read 0 and ignore writes.

=======  ===============  ====  ==========  ========================================
Offset   Name             Type  Reset       Description
=======  ===============  ====  ==========  ========================================
0x000    ID               RO    554C5441    block identifier
0x004    SITE_ENABLE      RW    00000000    bits 3:0 enable sites 3 to 0
0x008    PHY_CTRL         RW    00000000    bits 19:0 drive the PHY's ctl[19:0]
0x00C    REVISION         RO    00000200    release number, see 5.5
0x010    TL_LOAD          RW    00000000    timeline value to load
0x014    TL_CTRL          RW    00000000    bit 0 LOAD, bit 1 LOADED (RO)
0x018    TL_NOW           RO    00000000    timeline value at the read
0x020    LOOP_CTRL        RW    00000000    see 5.3
0x024    LOOP_STATUS      RO    00000000    bits 15:0 update count, bit 16 busy
0x028    CAPTURE_TL       RO    00000000    first timeline value of the last update's capture
0x100    SITE0 block      ..    ..          site registers, 5.4
0x120    SITE1 block      ..    ..          site registers, 5.4
0x140    SITE2 block      ..    ..          site registers, 5.4
0x160    SITE3 block      ..    ..          site registers, 5.4
=======  ===============  ====  ==========  ========================================

5.2 Timeline
------------

Writing 1 to ``TL_CTRL.LOAD`` arms a load of ``TL_LOAD``, and writing 0 has
no effect. The load takes the value that ``TL_LOAD`` holds when it is
scheduled, so a write to ``TL_LOAD`` while armed changes the value loaded.
``LOAD`` reads 1 while the load is armed, and reads 0 from the tick one period
before the tick that shows the loaded value (design specification 6.2).
``LOADED`` is set when the first load is scheduled, in the cycle in which
``LOAD`` reads 0, and is cleared only by a core reset.
``TL_NOW`` returns the timeline value in the cycle in which the read is
performed in the core domain.

5.3 Loop control
----------------

The loop control register holds the correlator and loop settings.

=======  =============  =====  ==================================================
Bits     Field          Reset  Description
=======  =============  =====  ==================================================
0        ENABLE         0      run captures, correlations and updates
15:8     GAIN           0      loop gain, GAIN/256 of the measured offset
23:16    THRESH         0      weak-peak threshold, THRESH/16 times the mean
27:24    CORR_SHIFT     0      right shift of 16-bit samples before 8-bit saturation
=======  =============  =====  ==================================================

``CORR_SHIFT`` reads as written, and values above 8 act as 8. Clearing ``ENABLE`` lets a running
correlation finish and apply its update, and starts no new capture.
``LOOP_STATUS`` bits 15:0 count updates and wrap; bit 16 is 1 from the start
of a capture to its update.

5.4 Site registers
------------------

Each site has a block of eight registers at 0x100 + 0x20 · *k*.

=======  ===========  ====  ==========  ===================================================
Offset   Name         Type  Reset       Description
=======  ===========  ====  ==========  ===================================================
+0x00    DELAY        RW    00000000    bits 24:16 integer D, bits 15:0 fraction F
+0x04    LIMITS       RW    01FF0000    bits 8:0 D_MIN, bits 24:16 D_MAX
+0x08    CRC_ERRORS   RC    00000000    bits 15:0 frames failed, saturating
+0x0C    UNDERRUNS    RC    00000000    bits 15:0 zeroed reads, saturating
+0x10    OVERRUNS     RC    00000000    bits 15:0 overruns, saturating
+0x14    STATUS       RC    00000000    bit 0 LOCK, bit 1 LOCK_LOST, see below
+0x18    OFFSET       RO    00000000    last update's result, see below
+0x1C    PEAK         RO    00000000    bits 26:0 last update's peak magnitude
=======  ===========  ====  ==========  ===================================================

RC registers are read-only, and any write clears them, whatever its byte
strobes and data. In ``STATUS`` a write clears only ``LOCK_LOST``. ``DELAY``
is written by software and, for sites 1 to 3, by the loop. The partition
takes it at its next read.

``OFFSET`` holds in bits 20:0 the measured offset in units of 2^-16 sample
(signed, sign-extended through bit 27), bit 28 edge, bit 29 weak, bit 30
zeroed and bit 31 held (the update left the delay equal to what it was, for
example at a flagged peak or a gain of 0 with ``DELAY`` inside ``LIMITS``).
``OFFSET``, ``PEAK`` and ``CAPTURE_TL`` are written together at each update.
Site 0's ``OFFSET`` and ``PEAK`` read 0.

``STATUS`` holds the lock state of the site's lane in the following bits.

=====  =========  =====  ============================================================
Bit    Field      Reset  Description
=====  =========  =====  ============================================================
0      LOCK       0      the site's deframer is locked (design specification 3.4)
1      LOCK_LOST  0      ``LOCK`` has fallen since the last write to ``STATUS`` or
                         core reset
=====  =========  =====  ============================================================

``LOCK`` follows the lock indication of the site's deframer. Every fall of
that indication from 1 to 0 sets ``LOCK_LOST``, whatever its cause.
``LOCK_LOST`` stays set after the lane relocks, until a write to the site's
``STATUS`` or a core reset clears it. It rises one cycle after the first
cycle in which ``LOCK`` reads 0, so a read performed in that cycle returns
``LOCK_LOST`` as it was and a read one cycle later returns it set. A rise of
``LOCK``, the first lock after a reset included, does not set it, and nor
does a fall inside a core reset, whether the reset passes the synchronizers
or, in scan mode, reaches the registers directly between two clock edges
(design specification, section 2.2). Software
that polls ``LOCK`` alone can miss a loss of lock that recovers between two
reads. Release 1.1 and earlier read bit 1 as 0.

5.5 Revision
------------

``REVISION`` holds the release of the design, with the major number in bits
15:8 and the minor number in bits 7:0. Release 1.1 reads 0x00000101, release
1.2 reads 0x00000102 and release 2.0 reads 0x00000200. A write is answered
with OKAY and ignored, as for ``ID``. Release 1.0 has no ``REVISION``
register and answers a read or write of 0x00C with SLVERR (read data 0),
which software can take as release 1.0.

The value is not held in flip-flops. Each of bits 15:0 comes from a tie cell
of its own placed beside the read data register, and a tie cell of the other
value is placed next to it with its output open. A later release can then
change any bit by moving one connection in metal, with no cell added, moved
or removed. The cells of bit *b* (0 to 15) are named as follows.

==============  ======================================  ===============================================
Instance        Cell                                    Connection
==============  ======================================  ===============================================
rev_tie_<b>     sg13g2_tiehi for a 1, sg13g2_tielo      drives rev_or_<b>
                for a 0
rev_alt_<b>     the other of sg13g2_tiehi and           output open
                sg13g2_tielo
rev_or_<b>      sg13g2_a21o_1                           ANDs the REVISION select with the tie and ORs
                                                        the result into the next value of read data
                                                        bit *b*
==============  ======================================  ===============================================

To change bit *b*, the input of ``rev_or_<b>`` is disconnected from
``rev_tie_<b>`` and connected to ``rev_alt_<b>``. Release 1.2 changes bits 0
and 1 in this way, so ``rev_or_0`` takes the tie-low cell ``rev_alt_0`` and
``rev_or_1`` the tie-high cell ``rev_alt_1``, and no cell is added.

Release 2.0 is a new build, in which the register file instantiates the
ties itself, so that synthesis keeps them and holds the value nowhere else.
The tie of bit *b* is ``u_regfile.revision_bit[b].one.tie`` (a tie-high)
or ``u_regfile.revision_bit[b].zero.tie`` (a tie-low), and the spare of
the other value beside it is ``...alt`` in the same scope. Its load is a gate
of the synthesized read multiplexer, not an ``sg13g2_a21o_1``. To change bit
*b*, that load is moved from ``tie`` to ``alt``. The flow keeps both cells
out of tie repair and out of tie sharing.
