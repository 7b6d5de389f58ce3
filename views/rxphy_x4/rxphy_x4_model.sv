// ============================================================================
// rxphy_x4_model.sv: behavioural model of the receive PHY
// ============================================================================

module rxphy_x4 (
  input  logic        clk,

  // Parallel port
  output logic [63:0] rxd,
  output logic [7:0]  rxk,
  output logic [3:0]  rxv,
  output logic [3:0]  rxe,
  input  logic [19:0] ctl,

  // Serial lanes
  input  logic [3:0]  rx_p,
  input  logic [3:0]  rx_n
);

  // Lane words come from the testbench through the package
  import rxphy_lanes_pkg::*;

  // Lane registers
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic lane_on;

    assign lane_on = ctl[5*i] & ~ctl[5*i+1];

    always_ff @(posedge clk) begin
      rxd[16*i +: 16] <= lane_data[i];
      rxk[2*i +: 2]   <= lane_k[i];
      rxv[i]          <= lane_valid[i] & lane_on;
      rxe[i]          <= lane_err[i];
    end
  end

  // Control as seen by the PHY
  always_ff @(posedge clk) begin
    ctl_seen <= ctl;
  end

endmodule
