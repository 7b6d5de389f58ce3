// ============================================================================
// ulta_axi_bridge.sv: clk_core end of the AXI4-Lite crossing
// ============================================================================

module ulta_axi_bridge
  import ulta_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  // Request from the slave, held while request is up
  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,

  // Response to the slave, held while acknowledge is up
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        core_ready,

  // Register file
  output logic        reg_write,
  output logic        reg_read,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic       request_seen;
  logic       axi_running;
  logic [2:0] settle_count;
  logic       busy;
  logic       start;
  logic       staged;

  // Held address, registered in clk_core before it is decoded
  logic [11:2] stage_address;

  // Synchronizers
  ulta_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  ulta_sync u_axi_reset_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (axi_rst_n),
    .sync_out (axi_running)
  );

  // Register access
  // A transfer is staged for one cycle: the address crossing ends on the
  // stage register, and the register file decodes its copy a cycle later.
  assign busy = staged | reg_write | reg_read | reg_done | acknowledge;
  assign start = core_ready & request_seen & ~busy;

  // core_ready rises only after the request has been seen low for eight
  // cycles, so a request left up across a reset is never taken for a new one.
  // A core reset also holds core_ready low for at least nine cycles, long
  // enough for the slave to see it before a transfer it starts arrives here.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      settle_count <= '0;
      staged <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!axi_running) begin
      core_ready <= 1'b0;
      settle_count <= '0;
      staged <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      staged <= start;
      reg_write <= staged & request_write;
      reg_read <= staged & ~request_write;

      if (core_ready & reg_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end

      if (!core_ready) begin
        if (request_seen) begin
          settle_count <= '0;
        end else if (settle_count == SETTLE_CYCLES) begin
          core_ready <= 1'b1;
        end else begin
          settle_count <= settle_count + 3'd1;
        end
      end
    end
  end

  // Stage register, loaded as a transfer starts. The slave holds the whole
  // request stable from before request rises until acknowledge is seen, so
  // write data and strobes pass straight through.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_address <= '0;
    end else if (start) begin
      stage_address <= request_address;
    end
  end

  assign reg_addr = {stage_address, 2'b00};
  assign reg_wdata = request_wdata;
  assign reg_wstrb = request_wstrb;
  assign response_rdata = reg_rdata;
  assign response_error = reg_error;

endmodule
