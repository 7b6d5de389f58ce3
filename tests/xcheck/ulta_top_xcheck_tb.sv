// ============================================================================
// ulta_top_xcheck_tb.sv: no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module ulta_top_xcheck_tb;
  import ulta_pkg::*;
  import rxphy_lanes_pkg::lane_data;
  import rxphy_lanes_pkg::lane_k;
  import rxphy_lanes_pkg::lane_valid;
  import rxphy_lanes_pkg::lane_err;

  localparam real CORE_PERIOD = 8.138;
  localparam real AXI_PERIOD  = 16.276;

  // The clocks are asynchronous, so clk_axi runs with an offset
  localparam real AXI_PHASE = 3.0;

  localparam int RESET_CYCLES  = 20;
  localparam int RUN_CYCLES    = 200;
  localparam int SETTLE_CYCLES = 4;
  localparam int REPORT_LIMIT  = 20;

  // ==========================================================================
  // Design under test, every input driven
  // ==========================================================================

  logic                   clk_core = 1'b0;
  logic                   clk_axi  = 1'b0;
  logic                   rst_n         = 1'b0;
  logic                   s_axi_aresetn = 1'b0;

  logic [11:0]            s_axi_awaddr  = '0;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [31:0]            s_axi_wdata   = '0;
  logic [3:0]             s_axi_wstrb   = '0;
  logic                   s_axi_wvalid  = 1'b0;
  logic                   s_axi_wready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready  = 1'b0;
  logic [11:0]            s_axi_araddr  = '0;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready  = 1'b0;

  logic                   scan_en   = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [127:0]           sb_data;
  logic                   sb_valid;
  logic                   sb_ant;
  logic                   sb_frame;

  logic [SITES-1:0]       rx_p = '0;
  logic [SITES-1:0]       rx_n = '0;

  ulta_top u_dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(AXI_PHASE);
    forever #(AXI_PERIOD / 2) clk_axi = ~clk_axi;
  end

  // Idle lanes into the PHY model
  initial begin
    for (int lane = 0; lane < SITES; lane++) begin
      lane_data[lane]  = '0;
      lane_k[lane]     = '0;
      lane_valid[lane] = 1'b0;
      lane_err[lane]   = 1'b0;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int failures;
  int cycle;

  task automatic report(string name, string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("%t cycle %0d: %s is %s", $realtime, cycle, name, value);
    end
  endtask

`define XCHECK(signal) if ($isunknown(signal)) report(`"signal`", $sformatf("%b", signal));

  // Sampled mid-cycle, from the fourth clk_core cycle after release
  always @(negedge clk_core) begin
    if (cycle >= SETTLE_CYCLES) begin
      `XCHECK(s_axi_awready)
      `XCHECK(s_axi_wready)
      `XCHECK(s_axi_bvalid)
      `XCHECK(s_axi_bresp)
      `XCHECK(s_axi_arready)
      `XCHECK(s_axi_rvalid)
      `XCHECK(s_axi_rresp)
      `XCHECK(sb_valid)
      `XCHECK(sb_ant)
      `XCHECK(sb_frame)
      `XCHECK(scan_out)
    end
  end

`undef XCHECK

  // ==========================================================================
  // Reset, release and run
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    failures = 0;
    cycle = -1;

    // Held for RESET_CYCLES of clk_axi, the slower clock, so that both
    // domains see at least their minimum reset length
    repeat (RESET_CYCLES) @(posedge clk_axi);
    @(negedge clk_core);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    cycle = 0;

    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
      cycle++;
    end
    @(negedge clk_core);

    if (failures > 0) begin
      $display("%0d unknown samples of control outputs", failures);
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("%0d cycles after release, control outputs known from cycle %0d", RUN_CYCLES, SETTLE_CYCLES);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
