// ============================================================================
// ulta_corr_engine_tb.sv: unit testbench of the correlator and loop
// ============================================================================

`timescale 1ns / 1ps

module ulta_corr_engine_tb;
  import ulta_pkg::*;

  localparam int HISTORY     = 1 << 17;
  localparam int GUARD       = 64;
  localparam int TICK0       = 10;
  localparam int BUS_DELAY   = 13;
  localparam int ENABLE_AT   = 807;
  localparam int UPDATES     = 7;
  localparam logic [31:0] V0 = 32'hFFFF_FD37;

  // Update interval of the design specification, section 7.3
  localparam int INTERVAL = (CORR_LANES == 1) ? 26624 :
                            (CORR_LANES == 2) ? 14336 :
                            (CORR_LANES == 3) ? 10240 : 8192;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               clk;
  logic               rst_n;
  logic [31:0]        tl_value;
  logic               tl_tick;
  logic [127:0]       bus_data;
  logic               bus_valid;
  logic               bus_ant;
  logic [3:0]         bus_zero;
  logic               loop_enable;
  logic [7:0]         loop_gain;
  logic [7:0]         loop_thresh;
  logic [3:0]         loop_shift;
  logic               tl_loaded;
  logic [24:0]        site_delay [1:3];
  logic [8:0]         site_dmin [1:3];
  logic [8:0]         site_dmax [1:3];
  logic               loop_update;
  logic               loop_busy;
  logic [31:0]        loop_capture_tl;
  logic [24:0]        loop_new_delay [1:3];
  logic [31:0]        loop_offset [1:3];
  logic [26:0]        loop_peak [1:3];

  ulta_corr_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .tl_value        (tl_value),
    .tl_tick         (tl_tick),
    .bus_data        (bus_data),
    .bus_valid       (bus_valid),
    .bus_ant         (bus_ant),
    .bus_zero        (bus_zero),
    .loop_enable     (loop_enable),
    .loop_gain       (loop_gain),
    .loop_thresh     (loop_thresh),
    .loop_shift      (loop_shift),
    .tl_loaded       (tl_loaded),
    .site_delay      (site_delay),
    .site_dmin       (site_dmin),
    .site_dmax       (site_dmax),
    .loop_update     (loop_update),
    .loop_busy       (loop_busy),
    .loop_capture_tl (loop_capture_tl),
    .loop_new_delay  (loop_new_delay),
    .loop_offset     (loop_offset),
    .loop_peak       (loop_peak)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  int           errors;
  int           updates;
  longint       cycle;

  // Noise source of site 0 and an unrelated one, in timeline index order
  int           noise_re [0:HISTORY+2*GUARD-1];
  int           noise_im [0:HISTORY+2*GUARD-1];
  int           other_re [0:HISTORY+2*GUARD-1];
  int           other_im [0:HISTORY+2*GUARD-1];

  // Words and zero flags put on the bus, by timeline index
  logic [31:0]  history [0:HISTORY-1][0:3];
  logic         history_zero [0:HISTORY-1][0:3];

  // Site k is early by early_by[k] (units of 2^-16) minus its delay change
  longint       early_by [1:3];
  longint       delay_start [1:3];
  longint       delay [1:3];
  bit           site3_unrelated;
  bit           site1_silent;
  bit           site2_zero;

  // Capture bookkeeping
  longint       busy_rise;
  longint       last_update;
  longint       latency;
  longint       race_cycle;
  logic [24:0]  race_value;
  logic [24:0]  race_before;
  int           measured_interval;
  logic [31:0]  previous_capture;
  int           captured_gain;
  int           captured_thresh;
  int           captured_shift;
  longint       disable_cycle;
  longint       reenable_cycle;

  // Cases that the run must reach
  int           coverage_edge_low;
  int           coverage_edge_high;
  int           coverage_weak;
  int           coverage_zeroed;
  int           coverage_held;
  int           coverage_clamp;
  int           coverage_race;
  int           coverage_moved;

  function automatic int source(int index, bit unrelated, bit imag);
    int position;
    position = index + GUARD;
    if (unrelated) begin
      return imag ? 4 * (other_im[position] + other_im[position-1])
                  : 4 * (other_re[position] + other_re[position-1]);
    end
    return imag ? 4 * (noise_im[position] + noise_im[position-1])
                : 4 * (noise_re[position] + noise_re[position-1]);
  endfunction

  // Linear interpolation of site 0 at index + shift / 65536
  function automatic logic [15:0] interpolate(int index, longint shift, bit unrelated, bit imag);
    longint position;
    longint whole;
    longint fraction;
    longint low;
    longint high;
    position = longint'(index) * 65536 + shift;
    whole    = position >>> 16;
    fraction = position & 65535;
    low      = source(int'(whole), unrelated, imag);
    high     = source(int'(whole) + 1, unrelated, imag);
    return 16'(low + ((fraction * (high - low)) >>> 16));
  endfunction

  function automatic logic [31:0] site_word(int index, int site);
    longint shift;
    bit     unrelated;
    if (site == 0) begin
      return {16'(source(index, 1'b0, 1'b1)), 16'(source(index, 1'b0, 1'b0))};
    end
    if (site == 1 && site1_silent) begin
      return '0;
    end
    shift     = early_by[site] - (delay[site] - delay_start[site]);
    unrelated = (site == 3) && site3_unrelated;
    return {interpolate(index, shift, unrelated, 1'b1), interpolate(index, shift, unrelated, 1'b0)};
  endfunction

  function automatic longint tick_of(logic [31:0] value);
    return TICK0 + 4 * longint'(int'(value - V0));
  endfunction

  // First capture start allowed by the rule of section 7.1
  function automatic logic [31:0] next_capture(longint after);
    logic [31:0] value;
    value = V0 + 32'(((after + 8 - TICK0) + 3) / 4);
    while (value[7:0] != 8'd0) begin
      value = value + 1;
    end
    return value;
  endfunction

  // ==========================================================================
  // Reference computation, sections 7.2 to 7.5
  // ==========================================================================

  function automatic longint reduce(logic [15:0] sample, int shift);
    longint value;
    value = longint'($signed(sample)) >>> ((shift > 8) ? 8 : shift);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  function automatic longint magnitude(longint re, longint im);
    longint a;
    longint b;
    a = (re < 0) ? -re : re;
    b = (im < 0) ? -im : im;
    return (a > b) ? a + ((3 * b) >> 3) : b + ((3 * a) >> 3);
  endfunction

  task automatic check_site(int site, int base, logic [24:0] tau, logic [24:0] tau_written, bit raced);
    longint mags [-16:16];
    longint sum;
    longint re;
    longint im;
    longint ar;
    longint ai;
    longint br;
    longint bi;
    int     peak;
    bit     at_edge;
    bit     is_weak;
    bit     zeroed;
    longint below;
    longint above;
    longint numerator;
    longint denominator;
    longint delta;
    longint offset;
    longint step;
    longint tau_new;
    bit     held;
    logic [31:0] offset_word;
    real    residual;

    for (int lag = -16; lag <= 16; lag++) begin
      re = 0;
      im = 0;
      for (int n = 0; n < 256; n++) begin
        if (n + lag < 0 || n + lag > 255) begin
          continue;
        end
        ar = reduce(history[base + n][site][15:0], captured_shift);
        ai = reduce(history[base + n][site][31:16], captured_shift);
        br = reduce(history[base + n + lag][0][15:0], captured_shift);
        bi = reduce(history[base + n + lag][0][31:16], captured_shift);
        re += ar * br + ai * bi;
        im += ai * br - ar * bi;
      end
      mags[lag] = magnitude(re, im);
    end

    peak = -16;
    sum  = 0;
    for (int lag = -16; lag <= 16; lag++) begin
      sum += mags[lag];
      if (mags[lag] > mags[peak]) begin
        peak = lag;
      end
    end

    zeroed = 1'b0;
    for (int n = 0; n < 256; n++) begin
      zeroed |= history_zero[base + n][0] | history_zero[base + n][site];
    end
    at_edge = (peak == -16) || (peak == 16);
    is_weak = 528 * mags[peak] < longint'(captured_thresh) * sum;

    delta = 0;
    if (!at_edge) begin
      below       = mags[peak - 1];
      above       = mags[peak + 1];
      numerator   = above - below;
      denominator = 2 * mags[peak] - below - above;
      if (denominator != 0) begin
        delta = (((numerator < 0) ? -numerator : numerator) * 32768) / denominator;
        delta = (numerator < 0) ? -delta : delta;
      end
    end
    offset = longint'(peak) * 65536 + delta;

    // The +16 edge saturates to the largest 21-bit offset
    if (peak == 16) begin
      offset = 1048575;
    end

    step = 0;
    if (!at_edge && !is_weak && !zeroed && tl_loaded) begin
      step = (offset * captured_gain) >>> 8;
      step = (step > 65535) ? 65535 : (step < -65535) ? -65535 : step;
    end
    tau_new = longint'(tau) + step;
    tau_new = (tau_new < longint'(site_dmin[site]) * 65536) ? longint'(site_dmin[site]) * 65536 : tau_new;
    tau_new = (tau_new > longint'(site_dmax[site]) * 65536 + 65535) ? longint'(site_dmax[site]) * 65536 + 65535 : tau_new;
    held    = (tau_new == longint'(tau));

    coverage_edge_low  += (peak == -16);
    coverage_edge_high += (peak == 16);
    coverage_weak      += is_weak;
    coverage_zeroed    += zeroed;
    coverage_held      += held;
    coverage_clamp     += (longint'(tau) + step > longint'(site_dmax[site]) * 65536 + 65535);
    coverage_race      += raced;
    coverage_moved     += (step != 0);

    offset_word = {held, zeroed, is_weak, at_edge, 28'(offset)};

    if (loop_offset[site] !== offset_word) begin
      $display("ERROR update %0d site %0d: OFFSET %08h, expected %08h", updates, site, loop_offset[site], offset_word);
      errors++;
    end
    if (loop_peak[site] !== 27'(mags[peak])) begin
      $display("ERROR update %0d site %0d: PEAK %0d, expected %0d", updates, site, loop_peak[site], mags[peak]);
      errors++;
    end
    if (raced && loop_new_delay[site] !== tau_written) begin
      $display("ERROR update %0d site %0d: new delay %07h after a DELAY write, expected %07h", updates, site, loop_new_delay[site], tau_written);
      errors++;
    end
    if (!raced && loop_new_delay[site] !== 25'(tau_new)) begin
      $display("ERROR update %0d site %0d: new delay %07h, expected %07h", updates, site, loop_new_delay[site], 25'(tau_new));
      errors++;
    end

    // The peak must also sit where the bench put it
    residual = real'(early_by[site] - (longint'(tau) - delay_start[site])) / 65536.0;
    if (!at_edge && !is_weak && !zeroed && !(site == 3 && site3_unrelated) && residual < 15.5 && residual > -15.5) begin
      if (real'(offset) / 65536.0 - residual > 0.5 || residual - real'(offset) / 65536.0 > 0.5) begin
        $display("ERROR update %0d site %0d: offset %f samples, site early by %f", updates, site, real'(offset) / 65536.0, residual);
        errors++;
      end
    end

    $display("update %0d site %0d: peak lag %0d offset %f (early by %f) flags e%0d w%0d z%0d held %0d delay %07h -> %07h",
             updates, site, peak, real'(offset) / 65536.0, residual, at_edge, is_weak, zeroed, held, tau, loop_new_delay[site]);
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  // Inputs for the cycle numbered cycle, sampled at its closing edge
  task automatic drive_inputs();
    longint since_tick;
    int     index;

    rst_n <= (cycle >= 3);

    // Timeline
    since_tick = cycle - TICK0;
    tl_tick <= (since_tick >= 0) && (since_tick % 4 == 0);
    if ((since_tick >= 0) && (since_tick % 4 == 0)) begin
      tl_value <= V0 + 32'(since_tick / 4);
    end

    // North bus: antenna 0 of v in t(v) + 13, antenna 1 two cycles later
    since_tick = cycle - TICK0 - BUS_DELAY;
    bus_valid <= 1'b0;
    bus_ant   <= 1'b0;
    bus_zero  <= '0;
    bus_data  <= {$urandom, $urandom, $urandom, $urandom};
    if (since_tick >= 0 && since_tick % 4 == 0) begin
      index = int'(since_tick / 4);
      bus_valid <= 1'b1;
      for (int site = 0; site < 4; site++) begin
        history[index][site]      = site_word(index, site);
        history_zero[index][site] = (site == 2) && site2_zero && (index % 97 == 5);
        bus_data[32*site +: 32]  <= history[index][site];
        bus_zero[site]           <= history_zero[index][site];
      end
    end
    if (since_tick >= 0 && since_tick % 4 == 2) begin
      bus_valid <= 1'b1;
      bus_ant   <= 1'b1;
    end

    // The first enable comes 7 cycles ahead of a start tick, which is too late for it
    loop_enable <= (cycle >= ENABLE_AT) && (cycle < disable_cycle) || (cycle >= reenable_cycle);

    // A DELAY write seen from the cycle before the update: the write must win
    if (cycle == race_cycle) begin
      site_delay[1] <= race_value;
      delay[1]       = race_value;
    end
  endtask

  // Settings for the next capture
  task automatic scenario();
    case (updates)
      1: begin
        tl_loaded <= 1'b1;
      end
      2: begin
        site2_zero = 1'b1;
      end
      3: begin
        site2_zero = 1'b0;
        loop_shift <= 4'd12;
        loop_gain  <= 8'd255;
      end
      4: begin
        loop_shift     <= 4'd5;
        loop_thresh    <= 8'd64;
        loop_gain      <= 8'd200;
        site_dmax[1]   <= 9'd101;
        site3_unrelated = 1'b1;
      end
      5: begin
        loop_shift     <= 4'd6;
        loop_thresh    <= 8'd8;
        site3_unrelated = 1'b0;
        early_by[3]     = 17 * 65536 + 16384 + (delay[3] - delay_start[3]);
        early_by[2]     = -17 * 65536 - 16384 + (delay[2] - delay_start[2]);
        race_cycle      = tick_of(next_capture(last_update)) + latency - 1;
        race_before     = 25'(delay[1]);
        race_value      = 25'(delay[1]) + 25'h0_2000;
      end
      6: begin
        disable_cycle = last_update + 2000;
        site1_silent  = 1'b1;
      end
      7: begin
        reenable_cycle = tick_of(next_capture(last_update + 3000)) - 8;
      end
      default: begin
      end
    endcase
  endtask

  task automatic check_update();
    logic [31:0] expected_capture;
    logic [24:0] tau;
    int          base;
    bit          raced;

    updates++;
    base = int'(loop_capture_tl - V0);

    expected_capture = next_capture((updates == 1) ? ENABLE_AT : last_update);
    if (loop_capture_tl !== expected_capture) begin
      $display("ERROR update %0d: capture of %08h, expected %08h", updates, loop_capture_tl, expected_capture);
      errors++;
    end
    if (busy_rise != tick_of(loop_capture_tl) + 1) begin
      $display("ERROR update %0d: busy rose in cycle %0d, capture tick %0d", updates, busy_rise, tick_of(loop_capture_tl));
      errors++;
    end
    if (updates == 1) begin
      latency = cycle - tick_of(loop_capture_tl);
      $display("update 1: %0d cycles from the capture tick to the update", latency);
    end else if (cycle - tick_of(loop_capture_tl) != latency) begin
      $display("ERROR update %0d: %0d cycles from the capture tick, first was %0d", updates, cycle - tick_of(loop_capture_tl), latency);
      errors++;
    end
    if (updates > 1) begin
      measured_interval = 4 * int'(loop_capture_tl - previous_capture);
      $display("update %0d: interval %0d cycles", updates, measured_interval);
      if (measured_interval != INTERVAL) begin
        $display("ERROR update %0d: interval %0d cycles, expected %0d", updates, measured_interval, INTERVAL);
        errors++;
      end
    end

    for (int site = 1; site <= 3; site++) begin
      raced = (cycle == race_cycle + 1) && (site == 1);
      tau   = raced ? race_before : 25'(delay[site]);
      check_site(site, base, tau, race_value, raced);
    end

    // Apply the update as the register file does
    for (int site = 1; site <= 3; site++) begin
      site_delay[site] <= loop_new_delay[site];
      delay[site]       = loop_new_delay[site];
    end
    previous_capture = loop_capture_tl;
    last_update      = cycle;
    scenario();
  endtask

  always @(posedge clk) begin

    // Monitors on the cycle that ends at this edge
    if (rst_n) begin
      if ((^{loop_update, loop_busy}) === 1'bx) begin
        $display("ERROR cycle %0d: control output unknown", cycle);
        errors++;
      end
      if (loop_busy && busy_rise < 0) begin
        busy_rise = cycle;
        captured_gain   = loop_gain;
        captured_thresh = loop_thresh;
        captured_shift  = loop_shift;
      end
      if (!loop_busy) begin
        busy_rise = -1;
      end
      if (loop_busy && (cycle < ENABLE_AT + 8 || updates == UPDATES && cycle != reenable_cycle + 9 && busy_rise == cycle)) begin
        $display("ERROR cycle %0d: busy without a capture due", cycle);
        errors++;
      end
      if (cycle == last_update + 1 && loop_busy) begin
        $display("ERROR cycle %0d: busy after the update", cycle);
        errors++;
      end
      if (loop_update) begin
        if (!loop_busy) begin
          $display("ERROR cycle %0d: update while not busy", cycle);
          errors++;
        end
        check_update();
      end
    end

    if (updates == UPDATES && cycle > reenable_cycle + 20 || cycle > ENABLE_AT + (UPDATES + 2) * INTERVAL) begin
      if (busy_rise != reenable_cycle + 9) begin
        $display("ERROR capture after the second enable began in cycle %0d, expected %0d", busy_rise - 1, reenable_cycle + 8);
        errors++;
      end
      if (updates != UPDATES) begin
        $display("ERROR %0d updates, expected %0d", updates, UPDATES);
        errors++;
      end
      if (coverage_edge_low == 0 || coverage_edge_high == 0 || coverage_weak == 0 || coverage_zeroed == 0 ||
          coverage_held == 0 || coverage_clamp == 0 || coverage_race == 0 || coverage_moved == 0) begin
        $display("ERROR coverage: edge %0d/%0d weak %0d zeroed %0d held %0d clamp %0d race %0d moved %0d",
                 coverage_edge_low, coverage_edge_high, coverage_weak, coverage_zeroed, coverage_held,
                 coverage_clamp, coverage_race, coverage_moved);
        errors++;
      end
      $display("FIGURE corr_lanes %0d", CORR_LANES);
      $display("FIGURE update_cycles %0d", measured_interval);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end

    cycle = cycle + 1;
    drive_inputs();
  end

  initial begin
    errors           = 0;
    updates          = 0;
    cycle            = 0;
    busy_rise        = -1;
    last_update      = -1;
    latency          = 0;
    race_cycle       = -1;
    disable_cycle    = 64'h7FFF_FFFF_FFFF;
    reenable_cycle   = 64'h7FFF_FFFF_FFFF;
    site1_silent     = 1'b0;
    site2_zero       = 1'b0;
    site3_unrelated  = 1'b0;
    measured_interval = 0;

    for (int i = 0; i < HISTORY + 2 * GUARD; i++) begin
      noise_re[i] = int'($urandom_range(4094)) - 2047;
      noise_im[i] = int'($urandom_range(4094)) - 2047;
      other_re[i] = int'($urandom_range(4094)) - 2047;
      other_im[i] = int'($urandom_range(4094)) - 2047;
    end

    // Site k is early by 3.3, -5.75 and 0.4 samples
    early_by[1]    = 216269;
    early_by[2]    = -376832;
    early_by[3]    = 26214;
    delay_start[1] = 100 * 65536;
    delay_start[2] = 200 * 65536 + 32768;
    delay_start[3] = 50 * 65536 + 4660;
    for (int site = 1; site <= 3; site++) begin
      delay[site]      = delay_start[site];
      site_delay[site] = 25'(delay_start[site]);
      site_dmin[site]  = 9'd0;
      site_dmax[site]  = 9'd511;
    end

    loop_gain   = 8'd128;
    loop_thresh = 8'd16;
    loop_shift  = 4'd7;
    tl_loaded   = 1'b0;
    tl_value    = '0;
    drive_inputs();
  end

endmodule
