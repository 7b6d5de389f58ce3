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
  output logic        tl_tick,
  output logic [1:0]  tl_phase
);

  logic period_end;

  assign period_end = (tl_phase == 2'd3);
  assign tl_tick = (tl_phase == 2'd0);

  // Load decision in the last cycle of the period before a multiple of 256
  assign load_done = load_arm && period_end && (tl_value[7:0] == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_phase <= '0;
      tl_value <= '0;
      loaded   <= 1'b0;
    end else begin
      tl_phase <= tl_phase + 2'd1;
      if (load_done) begin
        tl_value <= load_value;
        loaded   <= 1'b1;
      end else if (period_end) begin
        tl_value <= tl_value + 32'd1;
      end
    end
  end

endmodule
