// ============================================================================
// ulta_top.sv: Pajuil-ULTA top level
// ============================================================================

module ulta_top
  import ulta_pkg::*;
(
  // Clocks and resets
  input  logic                     clk_core,
  input  logic                     clk_axi,
  input  logic                     rst_n,
  input  logic                     s_axi_aresetn,

  // AXI4-Lite slave
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [11:0]              s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  // Scan
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // Aligned sample bus
  output logic [127:0]             sb_data,
  output logic                     sb_valid,
  output logic                     sb_ant,
  output logic                     sb_frame,

  // Serial lanes, straight to the PHY
  input  logic [SITES-1:0]         rx_p,
  input  logic [SITES-1:0]         rx_n
);

endmodule
