// ============================================================================
// ulta_sample_pipe_tb.sv: I/Q pairing and north register timing
// ============================================================================

`timescale 1ns/1ps

module ulta_sample_pipe_tb;

  localparam int CYCLES = 20000;

  logic         clk;
  logic         rst_n;
  logic [63:0]  smp_data;
  logic [3:0]   smp_valid;
  logic [3:0]   smp_q;
  logic [3:0]   smp_zero;
  logic         smp_ant;
  logic         smp_frame;
  logic [127:0] sb_data;
  logic         sb_valid;
  logic         sb_ant;
  logic         sb_frame;
  logic [3:0]   sb_zero;

  ulta_sample_pipe u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_q     (smp_q),
    .smp_zero  (smp_zero),
    .smp_ant   (smp_ant),
    .smp_frame (smp_frame),
    .sb_data   (sb_data),
    .sb_valid  (sb_valid),
    .sb_ant    (sb_ant),
    .sb_frame  (sb_frame),
    .sb_zero   (sb_zero)
  );

  always #4 clk = ~clk;

  // Expected bus contents, indexed by the cycle in which they are shown
  logic         want_valid [CYCLES + 8];
  logic         want_ant   [CYCLES + 8];
  logic         want_frame [CYCLES + 8];
  logic [127:0] want_data  [CYCLES + 8];
  logic [3:0]   want_zero  [CYCLES + 8];

  int cycle;
  int errors;
  int words;

  // One sample period: antenna 0 I and Q, then antenna 1 I and Q
  task automatic period(input logic frame);
    logic [63:0] i_data;
    logic [3:0]  i_zero;
    for (int n = 0; n < 4; n++) begin
      smp_valid = 4'hF;
      smp_q     = {4{n[0]}};
      smp_ant   = n[1];
      smp_frame = frame;
      smp_data  = {$urandom, $urandom};
      smp_zero  = 4'($urandom);
      if (!n[0]) begin
        i_data = smp_data;
        i_zero = smp_zero;
      end else begin
        for (int k = 0; k < 4; k++) begin
          want_data[cycle + 2][32*k +: 32] = {smp_data[16*k +: 16], i_data[16*k +: 16]};
        end
        want_valid[cycle + 2] = 1'b1;
        want_ant[cycle + 2]   = n[1];
        want_frame[cycle + 2] = frame;
        want_zero[cycle + 2]  = smp_zero | i_zero;
      end
      @(posedge clk);
      #1;
      cycle++;
    end
  endtask

  task automatic idle();
    smp_valid = 4'h0;
    smp_q     = 4'($urandom);
    smp_ant   = 1'($urandom);
    smp_frame = 1'($urandom);
    smp_data  = {$urandom, $urandom};
    smp_zero  = 4'($urandom);
    @(posedge clk);
    #1;
    cycle++;
  endtask

  // The bus holds its last pair while sb_valid is 0
  logic [127:0] last_data;
  logic [3:0]   last_zero;
  logic         last_ant;

  always @(negedge clk) begin
    if (rst_n && cycle > 0) begin
      if ((^{sb_data, sb_valid, sb_ant, sb_frame, sb_zero}) === 1'bx) begin
        $display("ERROR cycle %0d: unknown bus output", cycle);
        errors++;
      end
      if (want_valid[cycle]) begin
        last_data = want_data[cycle];
        last_zero = want_zero[cycle];
        last_ant  = want_ant[cycle];
        words++;
      end
      if (sb_valid !== want_valid[cycle] || sb_frame !== (want_valid[cycle] & want_frame[cycle]) ||
          sb_data !== last_data || sb_zero !== last_zero || sb_ant !== last_ant) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: valid %b ant %b frame %b zero %h data %h", cycle,
                   sb_valid, sb_ant, sb_frame, sb_zero, sb_data);
        end
        errors++;
      end
    end
  end

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    cycle = 0;
    errors = 0;
    words = 0;
    last_data = '0;
    last_zero = '0;
    last_ant = 1'b0;
    for (int c = 0; c < CYCLES + 8; c++) begin
      want_valid[c] = 1'b0;
      want_ant[c]   = 1'b0;
      want_frame[c] = 1'b0;
      want_data[c]  = '0;
      want_zero[c]  = '0;
    end
    smp_valid = '0;
    smp_q     = '0;
    smp_ant   = 1'b0;
    smp_frame = 1'b0;
    smp_data  = '0;
    smp_zero  = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Back-to-back periods, then periods with gaps
    while (cycle < CYCLES - 16) begin
      period(1'($urandom % 8 == 0));
      if (cycle > CYCLES / 2) begin
        repeat ($urandom % 3) idle();
      end
    end
    repeat (4) idle();

    if (words < CYCLES / 4) begin
      $display("ERROR: only %0d bus words", words);
      errors++;
    end
    if (errors == 0) begin
      $display("bus words %0d", words);
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
