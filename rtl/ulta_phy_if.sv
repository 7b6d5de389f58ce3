// ============================================================================
// ulta_phy_if.sv: PHY parallel port registers
// ============================================================================

module ulta_phy_if
  import ulta_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // PHY parallel port
  input  logic [SITES*LANE_BITS-1:0]   phy_rxd,
  input  logic [2*SITES-1:0]           phy_rxk,
  input  logic [SITES-1:0]             phy_rxv,
  input  logic [SITES-1:0]             phy_rxe,
  output logic [5*SITES-1:0]           phy_ctl,

  // Lane words towards the partitions
  output logic [SITES*LANE_BITS-1:0]   lane_data,
  output logic [2*SITES-1:0]           lane_k,
  output logic [SITES-1:0]             lane_valid,
  output logic [SITES-1:0]             lane_err,

  // Lane control from the register file
  input  logic [5*SITES-1:0]           phy_ctrl
);

  // The PHY leaves about 2.6 ns of the period on either side of its port, so
  // these flops take the pins directly and are fenced next to the PHY.

  // Lane words
  always_ff @(posedge clk) begin
    lane_data <= phy_rxd;
  end

  // Lane flags and control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_k     <= '0;
      lane_valid <= '0;
      lane_err   <= '0;
      phy_ctl    <= '0;
    end else begin
      lane_k     <= phy_rxk;
      lane_valid <= phy_rxv;
      lane_err   <= phy_rxe;
      phy_ctl    <= phy_ctrl;
    end
  end

endmodule
