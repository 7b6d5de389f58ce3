// ============================================================================
// ulta_model_tb.sv: self-test of the reference model
// ============================================================================

module ulta_model_tb;
  import ulta_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(string what, longint got, longint want);
    if (got != want) begin
      $display("FAIL %s: got %0d (0x%0h), want %0d (0x%0h)", what, got, got, want, want);
      failures++;
    end else begin
      $display("ok   %s = %0d (0x%0h)", what, got, got);
    end
  endtask

  initial begin
    logic [7:0]  check_bytes [$];
    logic [15:0] check_words [$];
    logic [15:0] serial;
    logic [15:0] wordwise;
    string       text;
    group_t      groups [32];
    lane_word_t  words [128];
    ulta_deframer_model deframer;
    ulta_queue_model    queue;
    ulta_peak_model     peak;
    ulta_window_model   window;
    deframer_event_t    result;
    int                 headers;
    int                 abandons;
    int                 passes;
    logic [15:0]        outputs [4];
    bit                 flags [4];
    queue_word_t        word0;
    queue_word_t        word1;
    longint             real_sum [33];
    longint             imag_sum [33];
    logic [31:0]        site_0 [256];
    logic [31:0]        site_k [256];
    int                 samples;
    bit                 pass;

    // CRC check value
    text = "123456789";
    for (int n = 0; n < text.len(); n++)
      check_bytes.push_back(text[n]);
    expect_equal("crc16 bytes 123456789", crc16_bytes(check_bytes), 16'h29B1);

    // Word-wise against bit-serial and byte-wise
    for (int n = 0; n < 4; n++)
      check_words.push_back({text[2 * n], text[2 * n + 1]});
    check_bytes.delete();
    for (int n = 0; n < 8; n++)
      check_bytes.push_back(text[n]);
    expect_equal("crc16 words 12345678", crc16_words(check_words), crc16_bytes(check_bytes));
    serial   = 16'hFFFF;
    wordwise = 16'hFFFF;
    for (int n = 0; n < 2000; n++) begin
      logic [15:0] word;
      word     = 16'($urandom);
      serial   = crc16_word_serial(serial, word);
      wordwise = crc16_word(wordwise, word);
    end
    expect_equal("crc16 word-wise against bit-serial", wordwise, serial);

    // Farrow at zero fraction and on a ramp
    for (int n = 0; n < 200; n++) begin
      logic [11:0] z [4];
      foreach (z[w])
        z[w] = 12'($urandom);
      if (farrow(z[0], z[1], z[2], z[3], 16'h0000) != 16'(longint'($signed(z[1])) * 8))
        failures++;
    end
    expect_equal("farrow F=0 random", failures, 0);
    expect_equal("farrow F=0 z0=-2048", $signed(farrow(12'd0, 12'h800, 12'd0, 12'd0, 16'h0)), -16384);
    // Ramp 40, 30, 20, 10 at a half and a quarter sample
    expect_equal("farrow ramp half", $signed(farrow(12'd40, 12'd30, 12'd20, 12'd10, 16'h8000)), 200);
    expect_equal("farrow ramp quarter", $signed(farrow(12'd40, 12'd30, 12'd20, 12'd10, 16'h4000)), 220);

    // Vectors from an independent integer evaluation of the same steps
    expect_equal("farrow vector 1", $signed(farrow(12'd44, 12'd889, -12'sd1811, 12'd1766, 16'h7F83)), -5006);
    expect_equal("farrow vector 2", $signed(farrow(-12'sd1624, -12'sd764, -12'sd1121, 12'd997, 16'hF029)), -9065);
    expect_equal("farrow vector 3", $signed(farrow(-12'sd29, 12'd1071, -12'sd1213, -12'sd6, 16'h06B6)), 8206);
    expect_equal("farrow vector 4", $signed(farrow(-12'sd273, 12'd1295, 12'd241, -12'sd557, 16'hC764)), 4429);
    expect_equal("farrow full-scale swing", $signed(farrow(12'h800, 12'h7FF, 12'h800, 12'h7FF, 16'hFFC0)), -16363);

    // Parabola vertex
    expect_equal("vertex 1,2,1", vertex(100, 200, 100), 0);
    expect_equal("vertex 100,200,150", vertex(100, 200, 150), 10922);
    expect_equal("vertex 150,200,100", vertex(150, 200, 100), -10922);
    expect_equal("vertex flat", vertex(7, 7, 7), 0);
    expect_equal("magnitude", magnitude(-80, 40), 95);

    // Loop filter
    expect_equal("loop step clamp", loop_step(16 * 65536, 255, 0, 1), 65535);
    expect_equal("loop step negative", loop_step(-3, 128, 0, 1), -2);
    expect_equal("loop step held", loop_step(65536, 255, 1, 1), 0);
    expect_equal("loop update low limit", loop_update(40 * 65536 + 5, -65535, 40, 100), 40 * 65536);
    expect_equal("loop update high limit", loop_update(100 * 65536 + 65000, 65535, 40, 100), 100 * 65536 + 65535);

    // Correlation of a site with a delayed copy of site 0
    for (int n = 0; n < 256; n++) begin
      site_0[n] = {16'($urandom_range(0, 4095) - 2048), 16'($urandom_range(0, 4095) - 2048)};
    end
    for (int n = 0; n < 256; n++)
      site_k[n] = n >= 3 ? site_0[n - 3] : '0;
    correlate(site_k, site_0, 4, real_sum, imag_sum);
    peak = new();
    peak.compute(real_sum, imag_sum, 32, 0, 0);
    expect_equal("peak lag of a copy 3 late", peak.peak, -3);
    expect_equal("peak not flagged", peak.flagged, 0);

    // Frame through deframer and queue
    foreach (groups[n])
      groups[n] = {12'(n), 12'(n + 100), 12'(n + 200), 12'(n + 300)};
    build_frame(32'h0000_0140, 16'h0001, groups, words);
    deframer = new();
    queue    = new();
    samples  = 0;
    foreach (words[w]) begin
      case (deframer.step(words[w]))
        DF_HEADER:   queue.header(deframer.timestamp);
        DF_SAMPLE: begin
          queue.write(deframer.sample_index, deframer.sample_group);
          samples++;
        end
        DF_CRC_PASS: queue.close(1, deframer.timestamp);
        DF_CRC_FAIL: queue.close(0, deframer.timestamp);
        default: ;
      endcase
    end
    expect_equal("deframer samples", samples, 32);
    expect_equal("deframer locked", deframer.locked, 1);
    expect_equal("deframer crc errors", deframer.crc_errors, 0);
    pass = queue.read(32'h0000_0145, word0, word1);
    expect_equal("queue read good", pass, 1);
    expect_equal("queue read antenna 1", word1, {12'd205, 12'd305});
    pass = queue.read(32'h0000_0345, word0, word1);
    expect_equal("queue read wrong tag zeroed", pass, 0);
    expect_equal("queue underruns", queue.underruns, 1);

    // Corrupted CRC
    words[100].data = words[100].data ^ 16'h0001;
    words[2].data   = 16'h0160;
    foreach (words[w]) begin
      case (deframer.step(words[w]))
        DF_CRC_FAIL: queue.close(0, deframer.timestamp);
        DF_CRC_PASS: queue.close(1, deframer.timestamp);
        DF_HEADER:   queue.header(deframer.timestamp);
        default: ;
      endcase
    end
    expect_equal("crc error counted", deframer.crc_errors, 1);
    expect_equal("unlocked after crc error", deframer.locked, 0);

    // Overrun: once per frame, at the first write over an unread sample
    build_frame(32'h0000_0140, 16'h0002, groups, words);
    queue = new();
    queue.header(32'h0000_0140);
    for (int n = 0; n < 32; n++)
      queue.write(32'h0000_0140 + n, groups[n]);
    queue.close(1, 32'h0000_0140);
    pass = queue.read(32'h0000_0145, word0, word1);
    queue.header(32'h0000_0340);
    for (int n = 0; n < 6; n++)
      queue.write(32'h0000_0340 + n, groups[n]);
    expect_equal("no overrun over read samples", queue.overruns, 0);
    for (int n = 6; n < 9; n++)
      queue.write(32'h0000_0340 + n, groups[n]);
    expect_equal("one overrun per frame", queue.overruns, 1);
    expect_equal("overwritten sample not readable", queue.readable(32'h0000_0147), 0);
    expect_equal("sample not yet overwritten readable", queue.readable(32'h0000_0149), 1);
    queue.close(1, 32'h0000_0340);
    expect_equal("old frame gone after the new one passes", queue.readable(32'h0000_0149), 0);

    // Header accepted at the sequence word only
    deframer = new();
    headers  = 0;
    abandons = 0;
    words[3].k = 2'b01;
    foreach (words[w]) begin
      result = deframer.step(words[w]);
      headers  += int'(result == DF_HEADER);
      abandons += int'(result == DF_ABANDON);
    end
    expect_equal("no header before a good sequence word", headers, 0);
    expect_equal("frame abandoned at the sequence word", abandons, 1);

    // Start words: valid and error-free only; unlocked, one ends a frame in progress
    build_frame(32'h0000_0160, 16'h0003, groups, words);
    deframer = new();
    headers  = 0;
    abandons = 0;
    passes   = 0;
    begin
      lane_word_t bad_start;
      bad_start = start_word();
      bad_start.err = 1'b1;
      void'(deframer.step(bad_start));
      bad_start = start_word();
      bad_start.valid = 1'b0;
      void'(deframer.step(bad_start));
    end
    expect_equal("start word with error or without valid ignored", deframer.in_frame, 0);
    for (int w = 0; w < 40; w++)
      void'(deframer.step(words[w]));
    foreach (words[w]) begin
      result = deframer.step(words[w]);
      headers  += int'(result == DF_HEADER);
      abandons += int'(result == DF_ABANDON);
      passes   += int'(result == DF_CRC_PASS);
    end
    expect_equal("start word ends the unlocked frame", abandons, 1);
    expect_equal("new frame passes after the restart", passes, 1);
    expect_equal("crc errors after the restart", deframer.crc_errors, 1);

    // Locked: a start word among the idle words is ignored
    build_frame(32'h0000_0180, 16'h0004, groups, words);
    words[110] = start_word();
    foreach (words[w])
      void'(deframer.step(words[w]));
    expect_equal("idle start word ignored while locked", deframer.in_frame, 0);
    expect_equal("still locked", deframer.locked, 1);

    // Window after reset: zeros marked zeroed until four reads have entered
    window = new();
    for (int r = 0; r < 4; r++) begin
      window.outputs(16'h0000, 1'b1, outputs, flags);
      expect_equal($sformatf("window zero flag after %0d reads", r), flags[0], 1);
      window.push(24'h001002, 24'h003004, 1'b1);
    end
    window.outputs(16'h0000, 1'b1, outputs, flags);
    expect_equal("window zero flag after 4 reads", flags[0], 0);
    expect_equal("window output after 4 reads", outputs[0], 16'd8);

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d)", failures);
    $finish;
  end
endmodule
