// ============================================================================
// ulta_axi_slave.sv: AXI4-Lite slave, clk_axi end of the crossing
// ============================================================================

module ulta_axi_slave
  import ulta_pkg::*;
(
  input  logic        clk_axi,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Request to the core end
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,

  // Response from the core end
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_ready
);

  logic        write_ready;
  logic        read_ready;
  logic        write_valid;
  logic        write_accept;
  logic        read_accept;
  logic        acknowledge_seen;
  logic        core_ready_seen;
  logic        core_ready_held;
  logic        slave_idle;
  logic        link_idle;
  logic        start;
  logic        abort;
  logic        complete;
  logic        error_flag;
  logic [31:0] read_data;
  logic        write_response;
  logic        read_response;

  // Core end status
  ulta_sync u_acknowledge_sync (
    .clk      (clk_axi),
    .rst_n    (axi_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  ulta_sync u_core_ready_sync (
    .clk      (clk_axi),
    .rst_n    (axi_rst_n),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

  // Two samples of core_ready are needed to start. After a short reset of
  // this side the first sample can still predate the core end's clear.
  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      core_ready_held <= 1'b0;
    end else begin
      core_ready_held <= core_ready_seen;
    end
  end

  // Start decision
  assign write_valid = s_axi_awvalid & s_axi_wvalid;
  assign slave_idle = ~(request | write_ready | read_ready | write_response | read_response);
  assign link_idle = core_ready_seen & core_ready_held & ~acknowledge_seen;
  assign start = slave_idle & link_idle;

  assign write_accept = write_ready & write_valid;
  assign read_accept = read_ready & s_axi_arvalid;

  // A core reset seen while waiting ends the transfer with SLVERR.
  assign abort = request & ~core_ready_seen;
  assign complete = request & core_ready_seen & acknowledge_seen;

  // Ready flags and request
  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request <= 1'b0;
    end else begin
      write_ready <= start & write_valid;
      read_ready <= start & ~write_valid & s_axi_arvalid;
      if (write_accept | read_accept) begin
        request <= 1'b1;
      end else if (abort | complete) begin
        request <= 1'b0;
      end
    end
  end

  // Held request, stable while the request is up
  always_ff @(posedge clk_axi) begin
    if (write_accept) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[11:2];
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end else if (read_accept) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[11:2];
    end
  end

  // Response
  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_response <= 1'b0;
      read_response <= 1'b0;
      error_flag <= 1'b0;
      read_data <= '0;
    end else begin
      if (abort | complete) begin
        write_response <= request_write;
        read_response <= ~request_write;
        error_flag <= abort | response_error;
        if (!request_write) begin
          read_data <= abort ? '0 : response_rdata;
        end
      end else begin
        if (s_axi_bready) begin
          write_response <= 1'b0;
        end
        if (s_axi_rready) begin
          read_response <= 1'b0;
        end
      end
    end
  end

  // Ports
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = {error_flag, 1'b0};
  assign s_axi_rvalid = read_response;
  assign s_axi_rresp = {error_flag, 1'b0};
  assign s_axi_rdata = read_data;

endmodule
