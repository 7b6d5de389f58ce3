// ============================================================================
// ulta_timeline.sv: sample-period timeline with armed load
// ============================================================================

module ulta_timeline
  import ulta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Load from the register file
  input  logic        load_arm,
  input  logic [31:0] load_value,
  output logic        load_done,
  output logic        loaded,

  // Timeline
  output logic [31:0] tl_value,
  output logic [31:0] tl_next,
  output logic        tl_tick,
  output logic [1:0]  tl_phase
);

  logic period_end;

  assign period_end = (tl_phase == 2'd3);
  assign tl_tick = (tl_phase == 2'd0);

  // The next tick's value is known a period ahead, so the partitions can read
  // for it in time. The load is decided at the period end before the tick
  // that precedes a multiple of 256.
  assign load_done = load_arm && period_end && (tl_next[7:0] == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_phase <= '0;
      tl_value <= '0;
      tl_next  <= 32'd1;
      loaded   <= 1'b0;
    end else begin
      tl_phase <= tl_phase + 2'd1;
      if (period_end) begin
        tl_value <= tl_next;
      end
      if (load_done) begin
        tl_next <= load_value;
        loaded  <= 1'b1;
      end else if (period_end) begin
        tl_next <= tl_next + 32'd1;
      end
    end
  end

endmodule
