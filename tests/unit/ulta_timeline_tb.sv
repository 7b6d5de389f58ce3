// ============================================================================
// ulta_timeline_tb.sv: timeline start after reset and armed loads
// ============================================================================

`timescale 1ns/1ps

module ulta_timeline_tb;

  logic        clk;
  logic        rst_n;
  logic        rst_core_n;
  logic        load_arm;
  logic [31:0] load_value;
  logic        load_done;
  logic        loaded;
  logic [31:0] tl_value;
  logic [31:0] tl_next;
  logic        tl_tick;
  logic [1:0]  tl_phase;

  ulta_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  ulta_timeline u_dut (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .load_arm   (load_arm),
    .load_value (load_value),
    .load_done  (load_done),
    .loaded     (loaded),
    .tl_value   (tl_value),
    .tl_next    (tl_next),
    .tl_tick    (tl_tick),
    .tl_phase   (tl_phase)
  );

  always #4 clk = ~clk;

  int errors;
  int high_edges;
  int cycle_after_second;
  int loads_seen;

  task automatic fail(input string what);
    if (errors < 10) $display("ERROR at %0t: %s", $time, what);
    errors++;
  endtask

  // ==========================================================================
  // Reference timeline, checked in every cycle after the first tick
  // ==========================================================================

  logic        model_running;
  logic [31:0] model_value;
  logic [31:0] model_next;
  logic [1:0]  model_phase;
  logic        model_loaded;
  logic        expect_done;

  // Software model of the register file's arm bit: cleared by load_done
  always @(posedge clk) begin
    if (load_done) load_arm <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      high_edges <= high_edges + 1;
    end else begin
      high_edges <= 0;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      model_running = 1'b0;
      if ($time > 0 && (tl_value !== 32'd0 || tl_phase !== 2'd0 || loaded !== 1'b0)) begin
        fail("reset state");
      end
    end else if (!model_running) begin
      if (high_edges == 2) begin
        model_running = 1'b1;
        model_value = 32'd0;
        model_next = 32'd1;
        model_phase = 2'd0;
        model_loaded = 1'b0;
      end else if (tl_phase !== 2'd0 || tl_value !== 32'd0) begin
        fail("timeline moved before the second edge");
      end
    end else begin
      if (model_phase == 2'd3) begin
        expect_done = load_arm && (model_next[7:0] == 8'hFF);
      end else begin
        expect_done = 1'b0;
      end
      if (load_done !== expect_done) fail("load_done");
    end
    if (model_running) begin
      if (tl_value !== model_value) fail($sformatf("value %0d, expected %0d", tl_value, model_value));
      if (tl_next !== model_next) fail($sformatf("next value %0d, expected %0d", tl_next, model_next));
      if (tl_phase !== model_phase) fail("phase");
      if (tl_tick !== (model_phase == 2'd0)) fail("tick");
      if (loaded !== model_loaded) fail("loaded");
      if (load_done) loads_seen++;
    end
  end

  // Next cycle of the reference
  always @(posedge clk) begin
    if (model_running) begin
      if (model_phase == 2'd3) begin
        model_value <= model_next;
        if (load_arm && model_next[7:0] == 8'hFF) begin
          model_next <= load_value;
          model_loaded <= 1'b1;
        end else begin
          model_next <= model_next + 32'd1;
        end
      end
      model_phase <= model_phase + 2'd1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic arm(input logic [31:0] value);
    @(negedge clk);
    #1;
    load_value = value;
    load_arm = 1'b1;
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    load_arm = 1'b0;
    load_value = '0;
    errors = 0;
    high_edges = 0;
    loads_seen = 0;
    model_running = 1'b0;
    repeat (5) @(posedge clk);

    // Release between edges
    #3;
    rst_n = 1'b1;
    repeat (3000) @(posedge clk);

    // Load well ahead of the boundary, and one armed in the deciding cycle
    arm(32'hDEAD_BE00);
    repeat (1100) @(posedge clk);
    wait (tl_next[7:0] == 8'hFF && tl_phase == 2'd2);
    @(posedge clk);
    #1;
    load_value = 32'h0000_0F13;
    load_arm = 1'b1;
    repeat (20) @(posedge clk);
    #1;
    if (tl_value !== 32'h0000_0F13 + 32'd3) fail("load armed in the deciding cycle");

    // A second reset in mid-run, released right after an edge
    arm(32'h1234_5600);
    repeat (600) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2000) @(posedge clk);

    if (loads_seen != 3) fail($sformatf("%0d loads seen, expected 3", loads_seen));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
