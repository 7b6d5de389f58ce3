// ============================================================================
// ulta_lane_pipe.sv: mid-way stage from the top to one partition
// ============================================================================

module ulta_lane_pipe
  import ulta_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // From the PHY interface, timeline and register file
  input  logic [LANE_BITS-1:0]   lane_data,
  input  logic [1:0]             lane_k,
  input  logic                   lane_valid,
  input  logic                   lane_err,
  input  logic [31:0]            tl_value,
  input  logic                   tl_tick,
  input  logic                   site_enable,
  input  logic [DELAY_BITS+FRAC_BITS-1:0] site_delay,

  // To the partition's input registers
  output logic [LANE_BITS-1:0]   site_lane_data,
  output logic [1:0]             site_lane_k,
  output logic                   site_lane_valid,
  output logic                   site_lane_err,
  output logic [31:0]            site_tl_value,
  output logic                   site_tl_tick,
  output logic                   site_cfg_enable,
  output logic [DELAY_BITS-1:0]  site_cfg_delay,
  output logic [FRAC_BITS-1:0]   site_cfg_frac
);

  // Data
  always_ff @(posedge clk) begin
    site_lane_data <= lane_data;
    site_tl_value  <= tl_value;
    site_cfg_delay <= site_delay[FRAC_BITS +: DELAY_BITS];
    site_cfg_frac  <= site_delay[FRAC_BITS-1:0];
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_lane_k     <= '0;
      site_lane_valid <= 1'b0;
      site_lane_err   <= 1'b0;
      site_tl_tick    <= 1'b0;
      site_cfg_enable <= 1'b0;
    end else begin
      site_lane_k     <= lane_k;
      site_lane_valid <= lane_valid;
      site_lane_err   <= lane_err;
      site_tl_tick    <= tl_tick;
      site_cfg_enable <= site_enable;
    end
  end

endmodule
