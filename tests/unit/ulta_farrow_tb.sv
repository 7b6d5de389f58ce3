// ============================================================================
// ulta_farrow_tb.sv: Farrow interpolator against a direct computation
// ============================================================================

`timescale 1ns/1ps

module ulta_farrow_tb;

  localparam int LATENCY = 7;
  localparam int WORDS   = 40000;

  logic        clk;
  logic        gated_clk;
  logic        rst_n;
  logic        enable;
  logic        in_valid;
  logic signed [11:0] in_z_ahead;
  logic signed [11:0] in_z0;
  logic signed [11:0] in_z1;
  logic signed [11:0] in_z2;
  logic [9:0]  in_mu;
  logic [13:0] in_u;
  logic        in_ant;
  logic        in_q;
  logic        in_frame;
  logic        in_zero;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_ant;
  logic        out_q;
  logic        out_frame;
  logic        out_zero;

  ulta_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  ulta_farrow u_dut (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .in_valid   (in_valid),
    .in_z_ahead (in_z_ahead),
    .in_z0      (in_z0),
    .in_z1      (in_z1),
    .in_z2      (in_z2),
    .in_mu      (in_mu),
    .in_u       (in_u),
    .in_ant     (in_ant),
    .in_q       (in_q),
    .in_frame   (in_frame),
    .in_zero    (in_zero),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ant    (out_ant),
    .out_q      (out_q),
    .out_frame  (out_frame),
    .out_zero   (out_zero)
  );

  // ==========================================================================
  // Reference: the specification's steps in wide integers
  // ==========================================================================

  function automatic longint reference(longint za, longint z0, longint z1, longint z2,
                                       longint mu, longint u);
    longint d3;
    longint e2;
    longint d1;
    longint p3;
    longint a2;
    longint p2;
    longint a1;
    longint p1;
    longint y;
    d3 = z2 - za + 3 * (z0 - z1);
    e2 = 3 * (za - 2 * z0 + z1);
    d1 = 6 * z1 - 2 * za - 3 * z0 - z2;
    p3 = d3 * mu;
    a2 = e2 + (p3 >>> 10);
    p2 = a2 * mu;
    a1 = d1 + (p2 >>> 10);
    p1 = a1 * u;
    y = (z0 <<< 3) + (p1 >>> 13);
    if (y > 32767) y = 32767;
    if (y < -32768) y = -32768;
    return y;
  endfunction

  function automatic logic [13:0] sixth(logic [9:0] mu);
    return 14'((24'(mu) * 24'd10923) >> 10);
  endfunction

  // ==========================================================================
  // Stimulus record
  // ==========================================================================

  logic [15:0] expect_data  [WORDS];
  logic [4:0]  expect_tags  [WORDS];
  logic        enable_trace [WORDS + LATENCY];
  logic        mu_zero      [WORDS];

  int cycle;
  int errors;
  int checked;
  int saturated_high;
  int saturated_low;
  int gated_words;
  int unity_words;

  always #4 clk = ~clk;

  task automatic drive(input int za, input int z0, input int z1, input int z2,
                       input int mu, input int u, input logic en);
    longint y;
    in_z_ahead = 12'(za);
    in_z0      = 12'(z0);
    in_z1      = 12'(z1);
    in_z2      = 12'(z2);
    in_mu      = 10'(mu);
    in_u       = 14'(u);
    in_valid   = 1'($urandom);
    in_ant     = 1'($urandom);
    in_q       = 1'($urandom);
    in_frame   = 1'($urandom);
    in_zero    = 1'($urandom);
    enable     = en;
    y = reference(longint'(in_z_ahead), longint'(in_z0), longint'(in_z1), longint'(in_z2),
                  longint'(in_mu), longint'(in_u));
    expect_data[cycle]  = 16'(y);
    expect_tags[cycle]  = {in_valid, in_ant, in_q, in_frame, in_zero};
    enable_trace[cycle] = en;
    mu_zero[cycle]      = (in_mu == 10'd0);
    if (mu == 0 && u == 0 && y != longint'(in_z0) * 8) begin
      $display("ERROR: reference gives %0d for F = 0 and z0 = %0d", y, in_z0);
      errors++;
    end
    if (y == 32767) saturated_high++;
    if (y == -32768) saturated_low++;
    @(posedge clk);
    cycle++;
    #1;
  endtask

  // ==========================================================================
  // Output check, one word per cycle
  // ==========================================================================

  always @(negedge clk) begin
    if (rst_n) begin
      if ((^{out_valid, out_data, out_ant, out_q, out_frame, out_zero}) === 1'bx) begin
        $display("ERROR cycle %0d: unknown output", cycle);
        errors++;
      end
    end
    if (rst_n && cycle >= LATENCY) begin
      int word;
      logic live;
      logic [15:0] want_data;
      logic        want_zero;
      word = cycle - LATENCY;
      live = 1'b1;
      for (int k = 0; k <= LATENCY - 1; k++) begin
        live = live & enable_trace[word + k];
      end
      want_data = live ? expect_data[word] : 16'd0;
      want_zero = live ? expect_tags[word][0] : 1'b1;
      if (!live) gated_words++;
      if (live && mu_zero[word]) unity_words++;
      if (out_data !== want_data || out_zero !== want_zero ||
          {out_valid, out_ant, out_q, out_frame} !== expect_tags[word][4:1]) begin
        if (errors < 10) begin
          $display("ERROR word %0d: data %h zero %b tags %b, expected %h %b %b", word,
                   out_data, out_zero, {out_valid, out_ant, out_q, out_frame},
                   want_data, want_zero, expect_tags[word][4:1]);
        end
        errors++;
      end
      checked++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int corners [5] = '{-2048, -1, 0, 1, 2047};
  int corner_mu [6] = '{0, 1, 511, 512, 1022, 1023};

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    enable = 1'b0;
    cycle = 0;
    errors = 0;
    checked = 0;
    saturated_high = 0;
    saturated_low = 0;
    gated_words = 0;
    unity_words = 0;
    {in_valid, in_ant, in_q, in_frame, in_zero} = '0;
    {in_z_ahead, in_z0, in_z1, in_z2, in_mu, in_u} = '0;
    repeat (3) @(posedge clk);
    #1;

    // Reset values
    if ({out_valid, out_zero, out_data} !== {1'b0, 1'b1, 16'd0}) begin
      $display("ERROR: reset values %b %b %h", out_valid, out_zero, out_data);
      errors++;
    end
    rst_n = 1'b1;

    // Corners with the specified u
    foreach (corner_mu[m]) begin
      for (int i = 0; i < 625; i++) begin
        drive(corners[i % 5], corners[(i / 5) % 5], corners[(i / 25) % 5], corners[i / 125],
              corner_mu[m], int'(sixth(10'(corner_mu[m]))), 1'b1);
      end
    end

    // Random windows with the specified u
    for (int i = 0; i < 12000; i++) begin
      int mu;
      mu = $urandom % 1024;
      drive($urandom % 4096 - 2048, $urandom % 4096 - 2048, $urandom % 4096 - 2048,
            $urandom % 4096 - 2048, mu, int'(sixth(10'(mu))), 1'b1);
    end

    // Any u, which reaches the saturation
    for (int i = 0; i < 6000; i++) begin
      int pick [2];
      pick = '{-2048, 2047};
      if (i % 2 == 0) begin
        drive(pick[$urandom % 2], pick[$urandom % 2], pick[$urandom % 2], pick[$urandom % 2],
              $urandom % 1024, (i % 8 == 0) ? 16383 : $urandom % 16384, 1'b1);
      end else begin
        drive($urandom % 4096 - 2048, $urandom % 4096 - 2048, $urandom % 4096 - 2048,
              $urandom % 4096 - 2048, $urandom % 1024, $urandom % 16384, 1'b1);
      end
    end

    // Enable switched in bursts
    for (int i = 0; i < 8000; i++) begin
      int mu;
      logic en;
      mu = $urandom % 1024;
      en = ((i / 37) % 3 != 0) || ($urandom % 4 == 0);
      drive($urandom % 4096 - 2048, $urandom % 4096 - 2048, $urandom % 4096 - 2048,
            $urandom % 4096 - 2048, mu, int'(sixth(10'(mu))), en);
    end

    // Drain with the site enabled
    for (int i = 0; i < 2 * LATENCY; i++) begin
      drive(0, 0, 0, 0, 0, 0, 1'b1);
    end

    $display("words checked %0d, gated %0d, mu zero %0d, saturated high %0d low %0d",
             checked, gated_words, unity_words, saturated_high, saturated_low);
    if (saturated_high == 0 || saturated_low == 0 || gated_words == 0 || unity_words == 0) begin
      $display("ERROR: a case class was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
