// ============================================================================
// ulta_site_smoke_tb.sv: partition smoke test on one lane
// ============================================================================

`timescale 1ns/1ps

module ulta_site_smoke_tb;

  import ulta_pkg::*;

  localparam int CYCLES      = 6000;
  localparam int INDICES     = 2048;
  localparam int TICK_BASE   = 20;
  localparam int OUT_LATENCY = 10;
  localparam int FIRST_CHECK = 5;

  // Frame kinds
  localparam int GOOD        = 0;
  localparam int BAD_CRC     = 1;
  localparam int CUT_PAYLOAD = 2;
  localparam int WRONG_TIME  = 3;

  logic        clk;
  logic        rst_n;
  logic [15:0] lane_data;
  logic [1:0]  lane_k;
  logic        lane_valid;
  logic        lane_err;
  logic [31:0] tl_value;
  logic        tl_tick;
  logic        cfg_enable;
  logic [8:0]  cfg_delay;
  logic [15:0] cfg_frac;
  logic [15:0] smp_data;
  logic        smp_valid;
  logic        smp_ant;
  logic        smp_q;
  logic        smp_frame;
  logic        smp_zero;
  logic        sts_crc_error;
  logic        sts_underrun;
  logic        sts_overrun;
  logic        sts_lock;
  logic [1:0]  scan_out;

  ulta_site u_dut (
    .clk_core      (clk),
    .rst_n         (rst_n),
    .lane_data     (lane_data),
    .lane_k        (lane_k),
    .lane_valid    (lane_valid),
    .lane_err      (lane_err),
    .tl_value      (tl_value),
    .tl_tick       (tl_tick),
    .cfg_enable    (cfg_enable),
    .cfg_delay     (cfg_delay),
    .cfg_frac      (cfg_frac),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_ant       (smp_ant),
    .smp_q         (smp_q),
    .smp_frame     (smp_frame),
    .smp_zero      (smp_zero),
    .sts_crc_error (sts_crc_error),
    .sts_underrun  (sts_underrun),
    .sts_overrun   (sts_overrun),
    .sts_lock      (sts_lock),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Stimulus and expectation tables, rebuilt for every phase
  // ==========================================================================

  // Lane words by the cycle they are at the PHY pins
  logic [15:0] pin_data  [CYCLES];
  logic [1:0]  pin_k     [CYCLES];
  logic        pin_err   [CYCLES];
  int          delay_at  [CYCLES];
  int          frac_at   [CYCLES];

  // Frames by slot number (timestamp / 32)
  int          frame_sent   [INDICES / 32];
  int          frame_kind   [INDICES / 32];
  int          frame_start  [INDICES / 32];

  // Reads and expected pulses
  int          read_cycle   [INDICES];
  int          read_at      [CYCLES];
  bit          read_here    [CYCLES];
  logic        expect_underrun [CYCLES];
  logic        expect_crc_error [CYCLES];
  logic        expect_overrun  [CYCLES];
  int          delay_of_value [CYCLES / 4];
  int          frac_of_value  [CYCLES / 4];

  int cycle;
  int errors;
  int words_checked;
  int zero_words;
  int underruns_seen;
  int crc_errors_seen;
  int overruns_seen;
  int phase_cycles;
  bit running;

  function automatic int tick_of(int value);
    return TICK_BASE + 4 * value;
  endfunction

  function automatic logic [11:0] sample_value(int index, int stream);
    return 12'((index * 53 + stream * 977 + 11) ^ (index >>> 2));
  endfunction

  function automatic logic [15:0] crc_step(logic [15:0] crc, logic [15:0] word);
    logic [15:0] result;
    logic        feedback;
    result = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = result[15] ^ word[bit_index];
      result   = {result[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return result;
  endfunction

  function automatic logic [15:0] crc_bytes_check();
    logic [15:0] crc;
    logic [7:0]  text [9];
    logic        feedback;
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc  = 16'hFFFF;
    foreach (text[i]) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[15] ^ text[i][bit_index];
        crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
    return crc;
  endfunction

  // Spec steps of the interpolator in wide integers
  function automatic int farrow_reference(int za, int z0, int z1, int z2, int frac);
    longint mu;
    longint u;
    longint d3;
    longint e2;
    longint d1;
    longint a2;
    longint a1;
    longint y;
    mu = frac >> 6;
    u  = (mu * 10923) >> 10;
    d3 = z2 - za + 3 * (z0 - z1);
    e2 = 3 * (za - 2 * z0 + z1);
    d1 = 6 * z1 - 2 * za - 3 * z0 - z2;
    a2 = e2 + ((d3 * mu) >>> 10);
    a1 = d1 + ((a2 * mu) >>> 10);
    y  = (z0 <<< 3) + ((a1 * u) >>> 13);
    if (y > 32767) y = 32767;
    if (y < -32768) y = -32768;
    return int'(y);
  endfunction

  task automatic clear_tables();
    for (int c = 0; c < CYCLES; c++) begin
      pin_data[c]         = 16'((c * 40503) ^ (c >> 3));
      pin_k[c]            = 2'b00;
      pin_err[c]          = 1'b0;
      read_at[c]          = 0;
      read_here[c]        = 1'b0;
      expect_underrun[c]  = 1'b0;
      expect_crc_error[c] = 1'b0;
      expect_overrun[c]   = 1'b0;
    end
    for (int s = 0; s < INDICES / 32; s++) begin
      frame_sent[s] = 0;
    end
    for (int j = 0; j < INDICES; j++) begin
      read_cycle[j] = -1;
    end
  endtask

  // A frame of slot number `slot`, start word at the pins in cycle `start`
  task automatic put_frame(int slot, int kind, int start);
    logic [31:0] header;
    logic [15:0] crc;
    logic [47:0] group;
    logic [15:0] words [101];
    int          timestamp;
    timestamp = 32 * slot;
    header = (kind == WRONG_TIME) ? 32'(timestamp + 64) : 32'(timestamp);
    words[0] = 16'hFBFB;
    words[1] = header[31:16];
    words[2] = header[15:0];
    words[3] = 16'(slot);
    for (int n = 0; n < 32; n++) begin
      group = {sample_value(timestamp + n, 0), sample_value(timestamp + n, 1),
               sample_value(timestamp + n, 2), sample_value(timestamp + n, 3)};
      words[4 + 3 * n] = group[47:32];
      words[5 + 3 * n] = group[31:16];
      words[6 + 3 * n] = group[15:0];
    end
    crc = 16'hFFFF;
    for (int w = 1; w < 100; w++) begin
      crc = crc_step(crc, words[w]);
    end
    words[100] = (kind == BAD_CRC) ? (crc ^ 16'h0001) : crc;
    for (int w = 0; w <= 100; w++) begin
      pin_data[start + w] = words[w];
      pin_k[start + w]    = (w == 0) ? 2'b11 : 2'b00;
    end
    if (kind == CUT_PAYLOAD) begin
      pin_err[start + 50] = 1'b1;
    end
    if (kind != WRONG_TIME) begin
      frame_sent[slot]  = 1;
      frame_kind[slot]  = kind;
      frame_start[slot] = start;
    end
    // Status pulses: the word's pin cycle plus four
    if (kind == BAD_CRC) begin
      expect_crc_error[start + 104] = 1'b1;
    end
    if (kind == CUT_PAYLOAD) begin
      expect_crc_error[start + 54] = 1'b1;
    end
    if (kind == WRONG_TIME) begin
      expect_crc_error[start + 6] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Reference of the slot rules at the cycle of a read
  // ==========================================================================

  // Pin cycle plus: header 7, sample n 10 + 3n, CRC word 104
  function automatic bit read_good(int index, int at);
    int slot;
    int sample;
    int successor;
    int written;
    bit good;
    if (index < 0 || index >= INDICES) return 0;
    slot   = index / 32;
    sample = index % 32;
    good   = frame_sent[slot] && frame_kind[slot] == GOOD && frame_start[slot] + 104 <= at;
    successor = slot + 16;
    if (good && successor < INDICES / 32 && frame_sent[successor] && frame_start[successor] + 7 <= at) begin
      written = (at - frame_start[successor] - 10) / 3 + 1;
      if (at < frame_start[successor] + 10) written = 0;
      if (frame_kind[successor] == CUT_PAYLOAD && written > 15) written = 15;
      if (written > 32) written = 32;
      if (frame_kind[successor] != CUT_PAYLOAD && frame_start[successor] + 104 <= at) good = 0;
      if (written > sample) good = 0;
    end
    return good;
  endfunction

  function automatic bit zeroed(int index);
    if (index < 0 || index >= INDICES) return 1;
    if (read_cycle[index] < 0) return 1;
    return !read_good(index, read_cycle[index]);
  endfunction

  // Reads for every timeline value from the delay the partition samples
  task automatic plan_reads(int last_value);
    int current;
    int previous;
    for (int v = 1; v <= last_value; v++) begin
      delay_of_value[v] = delay_at[tick_of(v) - 3];
      frac_of_value[v]  = frac_at[tick_of(v) - 3];
    end
    for (int v = 1; v <= last_value; v++) begin
      current  = v - delay_of_value[v];
      previous = v - 1 - delay_of_value[v - 1];
      if (v > 1 && current - previous == 2) begin
        if (current >= 0) read_cycle[current] = tick_of(v) - 1;
        if (current + 1 >= 0) read_cycle[current + 1] = tick_of(v);
        read_at[tick_of(v) - 1]   = current;
        read_at[tick_of(v)]       = current + 1;
        read_here[tick_of(v) - 1] = 1'b1;
        read_here[tick_of(v)]     = 1'b1;
      end else if (v > 1 && current == previous) begin
      end else begin
        if (current + 1 >= 0) read_cycle[current + 1] = tick_of(v) - 1;
        read_at[tick_of(v) - 1]   = current + 1;
        read_here[tick_of(v) - 1] = 1'b1;
      end
    end
    for (int c = 0; c < CYCLES - 1; c++) begin
      if (read_here[c]) begin
        if (!read_good(read_at[c], c)) expect_underrun[c + 1] = 1'b1;
      end
    end
  endtask

  // Overrun: the first write of a frame that replaces a good sample after
  // the read presented last. Sample n is handed over in pin cycle plus 9 + 3n.
  task automatic plan_overruns();
    int written;
    int write_cycle;
    int recent;
    int replaced;
    for (int slot = 16; slot < INDICES / 32; slot++) begin
      if (frame_sent[slot] && frame_sent[slot - 16] && frame_kind[slot - 16] == GOOD) begin
        written = (frame_kind[slot] == CUT_PAYLOAD) ? 15 : 32;
        for (int n = 0; n < written; n++) begin
          write_cycle = frame_start[slot] + 9 + 3 * n;
          replaced    = 32 * (slot - 16) + n;
          recent      = 0;
          for (int c = 0; c <= write_cycle; c++) begin
            if (read_here[c]) recent = read_at[c];
          end
          if (frame_start[slot - 16] + 104 <= write_cycle && replaced > recent) begin
            expect_overrun[write_cycle + 1] = 1'b1;
            break;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Drive: port values of cycle c reach the input register in c + 1, and
  // tl_value carries the value of the next tick
  // ==========================================================================

  always @(posedge clk) begin
    if (running) begin
      cycle = cycle + 1;
      if (cycle >= 2) begin
        lane_data  <= pin_data[cycle - 2];
        lane_k     <= pin_k[cycle - 2];
        lane_err   <= pin_err[cycle - 2];
        lane_valid <= 1'b1;
      end
      tl_tick    <= (cycle >= TICK_BASE + 1) && ((cycle - TICK_BASE - 1) % 4 == 0);
      tl_value   <= 32'((cycle - TICK_BASE - 1) / 4 + 1);
      cfg_delay  <= 9'(delay_at[cycle]);
      cfg_frac   <= 16'(frac_at[cycle]);
    end
  end

  // ==========================================================================
  // Check at the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    int offset;
    int value;
    int stream;
    int base;
    int window [4];
    bit window_zero;
    int expected;
    if (running && cycle > 0 && cycle < phase_cycles) begin
      if (sts_underrun !== expect_underrun[cycle]) begin
        errors++;
        if (errors < 20) $display("cycle %0d: sts_underrun %b, expected %b", cycle, sts_underrun, expect_underrun[cycle]);
      end
      if (sts_crc_error !== expect_crc_error[cycle]) begin
        errors++;
        if (errors < 20) $display("cycle %0d: sts_crc_error %b, expected %b", cycle, sts_crc_error, expect_crc_error[cycle]);
      end
      if (sts_overrun !== expect_overrun[cycle]) begin
        errors++;
        if (errors < 20) $display("cycle %0d: sts_overrun %b, expected %b", cycle, sts_overrun, expect_overrun[cycle]);
      end
      underruns_seen  += int'(sts_underrun);
      crc_errors_seen += int'(sts_crc_error);
      overruns_seen   += int'(sts_overrun);

      offset = cycle - TICK_BASE - OUT_LATENCY;
      if (offset >= 4 * FIRST_CHECK) begin
        value  = offset / 4;
        stream = offset % 4;
        base   = value - delay_of_value[value];
        window_zero = 0;
        for (int age = 0; age < 4; age++) begin
          window[age] = zeroed(base + 1 - age) ? 0 : int'(signed'(sample_value(base + 1 - age, stream)));
          window_zero |= zeroed(base + 1 - age);
        end
        expected = farrow_reference(window[0], window[1], window[2], window[3], frac_of_value[value]);
        if (smp_valid !== 1'b1 || smp_ant !== stream[1] || smp_q !== stream[0] ||
            smp_frame !== (value % 32 == 0) || smp_zero !== window_zero ||
            smp_data !== 16'(expected)) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: v %0d stream %0d: valid %b ant %b q %b frame %b zero %b data %0d, expected zero %b data %0d",
                     cycle, value, stream, smp_valid, smp_ant, smp_q, smp_frame, smp_zero,
                     $signed(smp_data), window_zero, expected);
          end
        end
        words_checked++;
        zero_words += int'(window_zero);
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic run_phase(int cycles);
    phase_cycles = cycles;
    cycle        = 0;
    rst_n        = 1'b0;
    lane_valid   = 1'b0;
    lane_data    = '0;
    lane_k       = '0;
    lane_err     = 1'b0;
    tl_tick      = 1'b0;
    tl_value     = '0;
    cfg_delay    = 9'(delay_at[0]);
    cfg_frac     = 16'(frac_at[0]);
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    running = 1;
    wait (cycle == cycles);
    running = 0;
    @(negedge clk);
  endtask

  int start;

  initial begin
    clk        = 1'b0;
    rst_n      = 1'b0;
    running    = 0;
    errors     = 0;
    cfg_enable = 1'b1;

    if (crc_bytes_check() != 16'h29B1) begin
      $display("reference CRC check value wrong");
      errors++;
    end

    // Phase 1: D = 42, slips both ways, fraction, framing errors
    clear_tables();
    for (int c = 0; c < CYCLES; c++) begin
      delay_at[c] = 42;
      frac_at[c]  = 0;
      if (c >= tick_of(560) + 1 && c < tick_of(640) + 2) delay_at[c] = 41;
      if (c >= tick_of(700) && c < tick_of(760)) frac_at[c] = 16'h5A40;
    end
    for (int slot = 1; slot <= 25; slot++) begin
      start = tick_of(32 * slot) + 43;
      if (slot == 5) start = tick_of(32 * slot) + 59;
      if (slot == 6) start = tick_of(32 * slot) + 60;
      if (slot == 3) put_frame(slot, BAD_CRC, start);
      else if (slot == 7) begin
      end
      else if (slot == 10) put_frame(slot, WRONG_TIME, start);
      else if (slot == 12) put_frame(slot, CUT_PAYLOAD, start);
      else put_frame(slot, GOOD, start);
    end
    plan_reads(CYCLES / 4 - 8);
    run_phase(tick_of(820));
    if (sts_lock !== 1'b1) begin
      errors++;
      $display("phase 1: not locked at the end");
    end
    $display("phase 1: %0d words checked, %0d zero-flagged, %0d underruns, %0d CRC errors, %0d overruns, %0d errors",
             words_checked, zero_words, underruns_seen, crc_errors_seen, overruns_seen, errors);
    if (crc_errors_seen != 3) begin
      errors++;
      $display("phase 1: %0d CRC errors, expected 3", crc_errors_seen);
    end

    // Phase 2: D = 510, frames overwrite slots still being read. The last
    // four start a cycle later each, so the first unread sample they replace
    // meets the reads in all four phases.
    words_checked   = 0;
    zero_words      = 0;
    underruns_seen  = 0;
    crc_errors_seen = 0;
    overruns_seen   = 0;
    clear_tables();
    for (int c = 0; c < CYCLES; c++) begin
      delay_at[c] = 510;
      frac_at[c]  = 0;
    end
    for (int slot = 1; slot <= 20; slot++) begin
      put_frame(slot, GOOD, tick_of(32 * slot) + 4 + ((slot > 16) ? slot - 16 : 0));
    end
    plan_reads(CYCLES / 4 - 8);
    plan_overruns();
    run_phase(tick_of(1190));
    $display("phase 2: %0d words checked, %0d zero-flagged, %0d underruns, %0d CRC errors, %0d overruns, %0d errors",
             words_checked, zero_words, underruns_seen, crc_errors_seen, overruns_seen, errors);
    if (overruns_seen != 4) begin
      errors++;
      $display("phase 2: %0d overruns, expected 4", overruns_seen);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
