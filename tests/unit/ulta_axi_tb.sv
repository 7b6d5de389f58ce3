// ============================================================================
// ulta_axi_tb.sv: AXI4-Lite slave, crossing and register file testbench
// ============================================================================

`timescale 1ps / 1ps

module ulta_axi_tb;
  import ulta_pkg::*;

  // Clocks: clk_axi is twice the core period, with a phase (+phase=PS) that
  // is not a multiple of the core half period.
  localparam int CORE_HALF = 4069;
  localparam int AXI_HALF = 8138;
  localparam int TIMEOUT = 400;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] DELAY1 = REG_SITE_BASE + 12'h020;

  logic clk_core;
  logic clk_axi;
  logic rst_n;
  logic s_axi_aresetn;
  logic core_rst_n;
  logic axi_rst_n;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // Crossing
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready;

  // Register file
  logic        reg_write;
  logic        reg_read;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [31:0] tl_now;
  logic        tl_load_done;
  logic        tl_loaded;
  logic [31:0] tl_load_value;
  logic        tl_load_arm;
  logic [3:0]  sts_crc_error;
  logic [3:0]  sts_underrun;
  logic [3:0]  sts_overrun;
  logic [3:0]  sts_lock;
  logic        loop_update;
  logic        loop_busy;
  logic [31:0] loop_capture_tl;
  logic [24:0] loop_new_delay [1:3];
  logic [31:0] loop_offset [1:3];
  logic [26:0] loop_peak [1:3];
  logic [3:0]  site_enable;
  logic [19:0] phy_ctrl;
  logic        loop_enable;
  logic [7:0]  loop_gain;
  logic [7:0]  loop_thresh;
  logic [3:0]  loop_shift;
  logic [24:0] site_delay [0:3];
  logic [8:0]  site_dmin [0:3];
  logic [8:0]  site_dmax [0:3];

  // Core-side stimulus, and collisions with the register strobes
  logic [3:0]  drive_crc_error;
  logic [3:0]  drive_underrun;
  logic [3:0]  drive_overrun;
  logic        drive_update;
  logic        drive_load_done;
  logic        collide_count;
  logic        collide_update_write;
  logic        collide_update_read;
  logic        collide_load_done;

  int          errors;
  int          write_outstanding;
  int          read_outstanding;
  int          core_reset_edges;
  int          axi_resets;
  int          axi_phase;
  int          outcomes [2][3];
  int          short_errors;
  int          longest_error;
  time         accept_time;
  time         reset_time;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    clk_axi = 1'b0;
    if (!$value$plusargs("phase=%d", axi_phase)) begin
      axi_phase = 2917;
    end
    #(axi_phase);
    forever #(AXI_HALF) clk_axi = ~clk_axi;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  ulta_reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_in_n  (s_axi_aresetn),
    .scan_mode (1'b0),
    .rst_out_n (axi_rst_n)
  );

  ulta_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  ulta_axi_slave u_slave (
    .clk_axi         (clk_axi),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_ready      (core_ready)
  );

  ulta_axi_bridge u_bridge (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_ready      (core_ready),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  ulta_regfile u_regfile (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .tl_now          (tl_now),
    .tl_load_done    (tl_load_done),
    .tl_loaded       (tl_loaded),
    .tl_load_value   (tl_load_value),
    .tl_load_arm     (tl_load_arm),
    .sts_crc_error   (sts_crc_error),
    .sts_underrun    (sts_underrun),
    .sts_overrun     (sts_overrun),
    .sts_lock        (sts_lock),
    .loop_update     (loop_update),
    .loop_busy       (loop_busy),
    .loop_capture_tl (loop_capture_tl),
    .loop_new_delay  (loop_new_delay),
    .loop_offset     (loop_offset),
    .loop_peak       (loop_peak),
    .site_enable     (site_enable),
    .phy_ctrl        (phy_ctrl),
    .loop_enable     (loop_enable),
    .loop_gain       (loop_gain),
    .loop_thresh     (loop_thresh),
    .loop_shift      (loop_shift),
    .site_delay      (site_delay),
    .site_dmin       (site_dmin),
    .site_dmax       (site_dmax)
  );

  // ==========================================================================
  // Core-side model
  // ==========================================================================

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tl_now <= '0;
    end else begin
      tl_now <= tl_now + 32'd1;
    end
  end

  assign sts_crc_error = drive_crc_error | {4{collide_count & reg_write}};
  assign sts_underrun = drive_underrun | {4{collide_count & reg_read}};
  assign sts_overrun = drive_overrun;
  assign loop_update = drive_update | (collide_update_write & reg_write) | (collide_update_read & reg_read);
  assign tl_load_done = drive_load_done | (collide_load_done & reg_write);

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(negedge s_axi_aresetn) begin
    axi_resets++;
  end

  always @(posedge clk_axi or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      write_outstanding = 0;
      read_outstanding = 0;
    end else begin
      if (s_axi_awready !== s_axi_wready) begin
        fail("awready and wready differ");
      end
      if (s_axi_awready & s_axi_arready) begin
        fail("write and read ready together");
      end
      if (s_axi_awvalid & s_axi_awready & s_axi_wvalid & s_axi_wready) begin
        write_outstanding++;
      end
      if (s_axi_arvalid & s_axi_arready) begin
        read_outstanding++;
      end
      if (s_axi_bvalid & s_axi_bready) begin
        if (write_outstanding == 0) begin
          fail("write response without a write");
        end
        write_outstanding--;
      end
      if (s_axi_rvalid & s_axi_rready) begin
        if (read_outstanding == 0) begin
          fail("read response without a read");
        end
        read_outstanding--;
      end
      if (core_reset_edges > 4 && (s_axi_awready | s_axi_arready)) begin
        fail("ready while the core is in reset");
      end
    end
  end

  always @(posedge clk_axi) begin
    if (!s_axi_aresetn && (s_axi_awready | s_axi_wready | s_axi_arready | s_axi_bvalid | s_axi_rvalid)) begin
      fail("AXI outputs active in AXI reset");
    end
    if (rst_n) begin
      core_reset_edges = 0;
    end else begin
      core_reset_edges++;
    end
  end

  always @(posedge clk_core) begin
    if (reg_write & reg_read) begin
      fail("write and read strobes together");
    end
    if ((reg_write | reg_read) & reg_done) begin
      fail("strobe in the cycle after a strobe");
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // The tasks present at once and are called at a falling edge of clk_axi.
  // A transfer cut by an AXI reset, however short, returns with done = 0.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int cycles;
    int resets;
    resets = axi_resets;
    done = 1'b0;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    while (!(s_axi_awready & s_axi_aresetn)) begin
      @(negedge clk_axi);
      cycles++;
      if (axi_resets != resets || cycles > TIMEOUT) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (cycles > TIMEOUT) begin
          fail("write not accepted");
        end
        return;
      end
    end
    @(posedge clk_axi);
    accept_time = $time;
    if (axi_resets != resets) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      return;
    end
    @(negedge clk_axi);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    cycles = 0;
    while (!s_axi_bvalid) begin
      if (axi_resets != resets) begin
        return;
      end
      if (cycles > TIMEOUT) begin
        fail("no write response");
        return;
      end
      @(negedge clk_axi);
      cycles++;
    end
    response = s_axi_bresp;
    done = 1'b1;
    @(negedge clk_axi);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit done);
    int cycles;
    int resets;
    resets = axi_resets;
    done = 1'b0;
    response = 2'bxx;
    data = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    while (!(s_axi_arready & s_axi_aresetn)) begin
      @(negedge clk_axi);
      cycles++;
      if (axi_resets != resets || cycles > TIMEOUT) begin
        s_axi_arvalid = 1'b0;
        if (cycles > TIMEOUT) begin
          fail("read not accepted");
        end
        return;
      end
    end
    @(posedge clk_axi);
    accept_time = $time;
    if (axi_resets != resets) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      return;
    end
    @(negedge clk_axi);
    s_axi_arvalid = 1'b0;
    cycles = 0;
    while (!s_axi_rvalid) begin
      if (axi_resets != resets) begin
        return;
      end
      if (cycles > TIMEOUT) begin
        fail("no read response");
        return;
      end
      @(negedge clk_axi);
      cycles++;
    end
    response = s_axi_rresp;
    data = s_axi_rdata;
    done = 1'b1;
    @(negedge clk_axi);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit done;
    @(negedge clk_axi);
    axi_write(address, data, strobe, response, done);
    if (!done || response !== OKAY) begin
      fail($sformatf("write 0x%03h: done %0d response %b", address, done, response));
    end
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    @(negedge clk_axi);
    axi_write(address, data, 4'hF, response, done);
    if (!done || response !== SLVERR) begin
      fail($sformatf("write 0x%03h: expected SLVERR, done %0d response %b", address, done, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    @(negedge clk_axi);
    axi_read(address, data, response, done);
    if (!done || response !== expected_response || data !== expected) begin
      fail($sformatf("read 0x%03h: 0x%08h response %b, expected 0x%08h response %b",
                     address, data, response, expected, expected_response));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    @(negedge clk_axi);
    axi_read(address, data, response, done);
    if (!done || response !== OKAY) begin
      fail($sformatf("read 0x%03h: done %0d response %b", address, done, response));
    end
  endtask

  // Core-side pulses, one cycle each, one cycle apart
  task automatic pulse_status(input int kind, input logic [3:0] sites, input int count);
    repeat (count) begin
      @(negedge clk_core);
      case (kind)
        0: drive_crc_error = sites;
        1: drive_underrun = sites;
        default: drive_overrun = sites;
      endcase
      @(negedge clk_core);
      drive_crc_error = '0;
      drive_underrun = '0;
      drive_overrun = '0;
    end
  endtask

  task automatic wait_axi(input int cycles);
    repeat (cycles) @(negedge clk_axi);
  endtask

  function automatic logic [11:0] site_register(input int site, input logic [4:0] offset);
    return REG_SITE_BASE + 12'(site * SITE_STRIDE) + 12'(offset);
  endfunction

  // ==========================================================================
  // Register tests
  // ==========================================================================

  task automatic test_reset_values();
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_SITE_ENABLE, 32'h0);
    read_expect(REG_PHY_CTRL, 32'h0);
    read_expect(REG_TL_LOAD, 32'h0);
    read_expect(REG_TL_CTRL, 32'h0);
    read_expect(REG_LOOP_CTRL, 32'h0);
    read_expect(REG_LOOP_STATUS, 32'h0);
    read_expect(REG_CAPTURE_TL, 32'h0);
    for (int site = 0; site < SITES; site++) begin
      read_expect(site_register(site, SITE_DELAY), 32'h0);
      read_expect(site_register(site, SITE_LIMITS), 32'h01FF_0000);
      read_expect(site_register(site, SITE_CRC_ERRORS), 32'h0);
      read_expect(site_register(site, SITE_UNDERRUNS), 32'h0);
      read_expect(site_register(site, SITE_OVERRUNS), 32'h0);
      read_expect(site_register(site, SITE_STATUS), 32'h0);
      read_expect(site_register(site, SITE_OFFSET), 32'h0);
      read_expect(site_register(site, SITE_PEAK), 32'h0);
    end
  endtask

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask);
    write_ok(address, 32'hFFFF_FFFF);
    read_expect(address, mask);
    write_ok(address, 32'hA5C3_5A3C);
    read_expect(address, 32'hA5C3_5A3C & mask);
  endtask

  task automatic test_read_write();
    check_read_write(REG_SITE_ENABLE, 32'h0000_000F);
    check_read_write(REG_PHY_CTRL, 32'h000F_FFFF);
    check_read_write(REG_TL_LOAD, 32'hFFFF_FFFF);
    check_read_write(REG_LOOP_CTRL, 32'h0FFF_FF01);
    for (int site = 0; site < SITES; site++) begin
      check_read_write(site_register(site, SITE_DELAY), 32'h01FF_FFFF);
      check_read_write(site_register(site, SITE_LIMITS), 32'h01FF_01FF);
    end
    if (site_enable !== 4'hC || phy_ctrl !== 20'h35A3C || tl_load_value !== 32'hA5C3_5A3C) begin
      fail("global control outputs");
    end
    if (loop_enable !== 1'b0 || loop_gain !== 8'h5A || loop_thresh !== 8'hC3 || loop_shift !== 4'h5) begin
      fail("loop control outputs");
    end
    for (int site = 0; site < SITES; site++) begin
      if (site_delay[site] !== 25'h1C3_5A3C || site_dmin[site] !== 9'h03C || site_dmax[site] !== 9'h1C3) begin
        fail($sformatf("site %0d control outputs", site));
      end
    end
  endtask

  task automatic test_read_only();
    logic [31:0] old_value;
    logic [31:0] value;
    write_ok(REG_ID, 32'h0);
    read_expect(REG_ID, ID_VALUE);
    sts_lock = 4'b1010;
    for (int site = 0; site < SITES; site++) begin
      write_ok(site_register(site, SITE_STATUS), 32'h1);
      read_expect(site_register(site, SITE_STATUS), {31'h0, sts_lock[site]});
    end
    old_value = tl_now;
    read_value(REG_TL_NOW, value);
    if (value <= old_value || value >= tl_now) begin
      fail($sformatf("TL_NOW 0x%08h outside 0x%08h to 0x%08h", value, old_value, tl_now));
    end

    // Two loop updates, the second with a negative offset
    @(negedge clk_core);
    loop_capture_tl = 32'h0000_1200;
    loop_new_delay[1] = 25'h0_1234;
    loop_new_delay[2] = 25'h1_0000;
    loop_new_delay[3] = 25'h1FF_FFFF;
    loop_offset[1] = 32'h0001_8000;
    loop_offset[2] = 32'h1000_0001;
    loop_offset[3] = 32'h8000_0000;
    loop_peak[1] = 27'h7FF_FFFF;
    loop_peak[2] = 27'h000_0001;
    loop_peak[3] = 27'h123_4567;
    drive_update = 1'b1;
    @(negedge clk_core);
    drive_update = 1'b0;
    loop_capture_tl = 32'hFFFF_FF00;
    loop_offset[1] = 32'hAFF0_0000;
    @(negedge clk_core);
    drive_update = 1'b1;
    @(negedge clk_core);
    drive_update = 1'b0;
    loop_busy = 1'b1;
    read_expect(REG_LOOP_STATUS, 32'h0001_0002);
    read_expect(REG_CAPTURE_TL, 32'hFFFF_FF00);
    read_expect(site_register(1, SITE_OFFSET), 32'hAFF0_0000);
    read_expect(site_register(2, SITE_OFFSET), 32'h1000_0001);
    read_expect(site_register(3, SITE_OFFSET), 32'h8000_0000);
    read_expect(site_register(1, SITE_PEAK), 32'h07FF_FFFF);
    read_expect(site_register(2, SITE_PEAK), 32'h0000_0001);
    read_expect(site_register(3, SITE_PEAK), 32'h0123_4567);
    read_expect(site_register(0, SITE_OFFSET), 32'h0);
    read_expect(site_register(0, SITE_PEAK), 32'h0);
    read_expect(site_register(0, SITE_DELAY), 32'h01C3_5A3C);
    read_expect(site_register(1, SITE_DELAY), 32'h0000_1234);
    read_expect(site_register(2, SITE_DELAY), 32'h0001_0000);
    read_expect(site_register(3, SITE_DELAY), 32'h01FF_FFFF);
    write_ok(REG_LOOP_STATUS, 32'h0);
    write_ok(REG_CAPTURE_TL, 32'h0);
    write_ok(site_register(2, SITE_OFFSET), 32'h0);
    write_ok(site_register(2, SITE_PEAK), 32'h0);
    read_expect(REG_LOOP_STATUS, 32'h0001_0002);
    read_expect(REG_CAPTURE_TL, 32'hFFFF_FF00);
    read_expect(site_register(2, SITE_OFFSET), 32'h1000_0001);
    read_expect(site_register(2, SITE_PEAK), 32'h0000_0001);
    loop_busy = 1'b0;
  endtask

  task automatic test_timeline_control();
    write_ok(REG_TL_LOAD, 32'h0001_0000);
    write_ok(REG_TL_CTRL, 32'h0000_0001);
    read_expect(REG_TL_CTRL, 32'h1);
    if (tl_load_arm !== 1'b1 || tl_load_value !== 32'h0001_0000) begin
      fail("timeline load not armed");
    end
    @(negedge clk_core);
    drive_load_done = 1'b1;
    tl_loaded = 1'b1;
    @(negedge clk_core);
    drive_load_done = 1'b0;
    read_expect(REG_TL_CTRL, 32'h2);
    write_ok(REG_TL_CTRL, 32'h0000_0002);
    read_expect(REG_TL_CTRL, 32'h2);
    write_ok(REG_TL_CTRL, 32'h0000_0001, 4'b1110);
    read_expect(REG_TL_CTRL, 32'h2);
  endtask

  task automatic test_counters();
    for (int site = 0; site < SITES; site++) begin
      pulse_status(0, 4'(1 << site), site + 1);
      pulse_status(1, 4'(1 << site), 2 * site + 3);
      pulse_status(2, 4'(1 << site), 3 * site + 5);
    end
    for (int site = 0; site < SITES; site++) begin
      read_expect(site_register(site, SITE_CRC_ERRORS), 32'(site + 1));
      read_expect(site_register(site, SITE_UNDERRUNS), 32'(2 * site + 3));
      read_expect(site_register(site, SITE_OVERRUNS), 32'(3 * site + 5));
    end

    // Any write clears, whatever its data and strobes
    write_ok(site_register(1, SITE_CRC_ERRORS), 32'h1234_5678);
    write_ok(site_register(2, SITE_UNDERRUNS), 32'hFFFF_FFFF, 4'b0001);
    write_ok(site_register(3, SITE_OVERRUNS), 32'h0, 4'b0000);
    read_expect(site_register(1, SITE_CRC_ERRORS), 32'h0);
    read_expect(site_register(2, SITE_UNDERRUNS), 32'h0);
    read_expect(site_register(3, SITE_OVERRUNS), 32'h0);
    read_expect(site_register(0, SITE_CRC_ERRORS), 32'h1);

    // Saturation at 0xFFFF
    @(negedge clk_core);
    drive_underrun = 4'b0100;
    repeat (65540) @(negedge clk_core);
    drive_underrun = '0;
    read_expect(site_register(2, SITE_UNDERRUNS), 32'h0000_FFFF);
    pulse_status(1, 4'b0100, 3);
    read_expect(site_register(2, SITE_UNDERRUNS), 32'h0000_FFFF);
    write_ok(site_register(2, SITE_UNDERRUNS), 32'h0);
    read_expect(site_register(2, SITE_UNDERRUNS), 32'h0);
  endtask

  task automatic test_unmapped();
    logic [11:0] unmapped [8] = '{12'h00C, 12'h01C, 12'h02C, 12'h030, 12'h0FC, 12'h180, 12'h7FC, 12'hFFC};
    write_ok(REG_SITE_ENABLE, 32'h5);
    for (int index = 0; index < 8; index++) begin
      read_expect(unmapped[index], 32'h0, SLVERR);
      write_error(unmapped[index], 32'hFFFF_FFFF);
    end
    read_expect(REG_SITE_ENABLE, 32'h5);
    read_expect(site_register(0, SITE_DELAY), 32'h01C3_5A3C);
    read_expect(site_register(0, SITE_LIMITS), 32'h01C3_003C);

    // Address bits 1:0 are ignored
    write_ok(REG_SITE_ENABLE + 12'h3, 32'h9);
    read_expect(REG_SITE_ENABLE + 12'h2, 32'h9);
  endtask

  task automatic test_byte_strobes();
    write_ok(REG_TL_LOAD, 32'h0);
    write_ok(REG_TL_LOAD, 32'h1122_3344, 4'b0001);
    read_expect(REG_TL_LOAD, 32'h0000_0044);
    write_ok(REG_TL_LOAD, 32'h1122_3344, 4'b0100);
    read_expect(REG_TL_LOAD, 32'h0022_0044);
    write_ok(REG_TL_LOAD, 32'hAABB_CCDD, 4'b1010);
    read_expect(REG_TL_LOAD, 32'hAA22_CC44);
    write_ok(REG_TL_LOAD, 32'h0, 4'b0000);
    read_expect(REG_TL_LOAD, 32'hAA22_CC44);
    write_ok(DELAY1, 32'h00FF_0000);
    write_ok(DELAY1, 32'hFF01_FFFF, 4'b1000);
    read_expect(DELAY1, 32'h01FF_0000);
    write_ok(DELAY1, 32'h0000_1234, 4'b0011);
    read_expect(DELAY1, 32'h01FF_1234);
    write_ok(REG_LOOP_CTRL, 32'h0FFF_FFFF, 4'b0101);
    read_expect(REG_LOOP_CTRL, 32'h05FF_5A01);
  endtask

  // Write and read presented in the same cycle: the write goes first.
  task automatic test_write_with_read();
    logic [31:0] data;
    bit write_seen;
    bit read_seen;
    bit write_accept;
    bit read_accept;
    int cycles;
    write_ok(REG_PHY_CTRL, 32'h0);
    @(negedge clk_axi);
    s_axi_awaddr = REG_PHY_CTRL;
    s_axi_wdata = 32'h000A_BCDE;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = REG_PHY_CTRL;
    s_axi_arvalid = 1'b1;
    write_seen = 1'b0;
    read_seen = 1'b0;
    cycles = 0;
    while (!read_seen && cycles < TIMEOUT) begin
      // Handshakes seen now complete at the next rising edge.
      write_accept = s_axi_awvalid & s_axi_awready;
      read_accept = s_axi_arvalid & s_axi_arready;
      if (read_accept && !write_seen) begin
        fail("read accepted before the write");
      end
      if (write_accept) begin
        write_seen = 1'b1;
      end
      if (s_axi_rvalid) begin
        read_seen = 1'b1;
        data = s_axi_rdata;
        if (s_axi_rresp !== OKAY || data !== 32'h000A_BCDE) begin
          fail($sformatf("read after write: 0x%08h response %b", data, s_axi_rresp));
        end
      end
      @(negedge clk_axi);
      cycles++;
      if (write_accept) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_accept) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    if (!read_seen) begin
      fail("write with read did not finish");
    end
  endtask

  // Response back-pressure
  task automatic test_back_pressure();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      write_ok(REG_PHY_CTRL, 32'h0001_2345);
      begin
        wait_axi(40);
        if (!s_axi_bvalid) begin
          fail("write response not held");
        end
        s_axi_bready = 1'b1;
      end
    join
    fork
      read_expect(REG_PHY_CTRL, 32'h0001_2345);
      begin
        wait_axi(40);
        if (!s_axi_rvalid || s_axi_rdata !== 32'h0001_2345) begin
          fail("read response not held");
        end
        s_axi_rready = 1'b1;
      end
    join
  endtask

  // Register writes and reads meeting core-side updates in one cycle
  task automatic test_collisions();
    logic [31:0] value;

    // A counter written in its counting cycle is cleared, the count lost.
    pulse_status(0, 4'b0011, 5);
    collide_count = 1'b1;
    write_ok(site_register(1, SITE_CRC_ERRORS), 32'h0);
    collide_count = 1'b0;
    read_expect(site_register(1, SITE_CRC_ERRORS), 32'h0);
    read_expect(site_register(0, SITE_CRC_ERRORS), 32'h7);

    // A read in the counting cycle returns the count from before.
    write_ok(site_register(3, SITE_UNDERRUNS), 32'h0);
    pulse_status(1, 4'b1000, 4);
    collide_count = 1'b1;
    read_expect(site_register(3, SITE_UNDERRUNS), 32'h4);
    collide_count = 1'b0;
    read_expect(site_register(3, SITE_UNDERRUNS), 32'h5);

    // A DELAY write in the update cycle wins for its site only.
    write_ok(site_register(1, SITE_DELAY), 32'h0011_0000);
    write_ok(site_register(2, SITE_DELAY), 32'h0022_0000);
    @(negedge clk_core);
    loop_new_delay[1] = 25'h0_0010;
    loop_new_delay[2] = 25'h0_0020;
    loop_new_delay[3] = 25'h0_0030;
    loop_capture_tl = 32'h0000_5500;
    collide_update_write = 1'b1;
    write_ok(site_register(2, SITE_DELAY), 32'h0033_0000, 4'b0100);
    collide_update_write = 1'b0;
    read_expect(site_register(1, SITE_DELAY), 32'h0000_0010);
    read_expect(site_register(2, SITE_DELAY), 32'h0033_0000);
    read_expect(site_register(3, SITE_DELAY), 32'h0000_0030);

    // A read in the update cycle returns the value from before.
    read_value(REG_LOOP_STATUS, value);
    loop_capture_tl = 32'h0000_6600;
    collide_update_read = 1'b1;
    read_expect(REG_CAPTURE_TL, 32'h0000_5500);
    collide_update_read = 1'b0;
    read_expect(REG_CAPTURE_TL, 32'h0000_6600);
    read_expect(REG_LOOP_STATUS, value + 32'h1);

    // LOAD written as the armed load takes effect stays armed.
    write_ok(REG_TL_CTRL, 32'h1);
    collide_load_done = 1'b1;
    write_ok(REG_TL_CTRL, 32'h1);
    collide_load_done = 1'b0;
    read_expect(REG_TL_CTRL, 32'h3);
    @(negedge clk_core);
    drive_load_done = 1'b1;
    @(negedge clk_core);
    drive_load_done = 1'b0;
    read_expect(REG_TL_CTRL, 32'h2);
  endtask

  // ==========================================================================
  // Resets of one domain
  // ==========================================================================

  task automatic pulse_reset(input bit core, input int offset, input int width);
    #(offset);
    reset_time = $time;
    if (core) begin
      rst_n = 1'b0;
    end else begin
      s_axi_aresetn = 1'b0;
    end
    #(width);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  // A reset of one domain at a given time after a write or read of DELAY1
  // (255 to 256, so that a partial write shows) is presented.
  task automatic reset_during_transfer(input bit core, input bit write, input int offset, input int width);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] response;
    bit done;

    old_value = 32'h00FF_0000;
    new_value = 32'h0100_0000;
    write_ok(DELAY1, old_value);
    @(negedge clk_axi);
    accept_time = 0;
    fork
      if (write) begin
        axi_write(DELAY1, new_value, 4'hF, response, done);
      end else begin
        axi_read(DELAY1, data, response, done);
      end
      pulse_reset(core, offset, width);
    join
    wait_axi(4);

    if (core) begin
      if (response === SLVERR) begin
        outcomes[1][0]++;
      end else if (accept_time < reset_time) begin
        outcomes[1][1]++;
      end else begin
        outcomes[1][2]++;
      end
    end

    if (core) begin
      // Answered in every case; SLVERR or a transfer performed before the
      // reset leaves the reset value.
      if (!done) begin
        fail("core reset: transfer not answered");
      end else if (write) begin
        data = (response === OKAY && accept_time > reset_time) ? new_value : 32'h0;
        read_expect(DELAY1, data);
      end else if (response === SLVERR) begin
        if (data !== 32'h0) begin
          fail($sformatf("core reset: SLVERR read data 0x%08h", data));
        end
      end else if (data !== (accept_time > reset_time ? 32'h0 : old_value)) begin
        fail($sformatf("core reset: read 0x%08h", data));
      end
    end else begin
      // No response after the reset; the write is whole or absent.
      read_value(DELAY1, data);
      if (done) begin
        outcomes[0][0]++;
      end else if (data === new_value) begin
        outcomes[0][1]++;
      end else begin
        outcomes[0][2]++;
      end
      if (done && response !== OKAY) begin
        fail("AXI reset: error response");
      end
      if (write) begin
        if (data !== old_value && data !== new_value) begin
          fail($sformatf("AXI reset: partial write 0x%08h", data));
        end
        if (done && data !== new_value) begin
          fail("AXI reset: answered write not performed");
        end
      end else if (data !== old_value) begin
        fail($sformatf("AXI reset: read changed DELAY to 0x%08h", data));
      end
    end
    // The crossing is idle again: a new transfer sees its own response.
    write_ok(REG_TL_LOAD, 32'(offset) ^ 32'h5A5A_0000);
    read_expect(REG_TL_LOAD, 32'(offset) ^ 32'h5A5A_0000);
  endtask

  // A write and a read presented in the first clk_axi cycle after a reset.
  // A core reset shorter than the slave's synchronizer delay can end before
  // the slave sees it: the first write may then get SLVERR with no effect.
  task automatic access_after_reset(input bit core, input int width, input int skew, input bit strict);
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value;
    bit done;
    value = 32'(width + skew) & 32'h000F_FFFF;
    write_ok(REG_PHY_CTRL, 32'h0);
    @(negedge clk_axi);
    #(skew);
    if (core) begin
      rst_n = 1'b0;
    end else begin
      s_axi_aresetn = 1'b0;
    end
    #(width);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    @(negedge clk_axi);
    axi_write(REG_PHY_CTRL, value, 4'hF, response, done);
    if (!done || (response !== OKAY && (strict || response !== SLVERR))) begin
      fail($sformatf("first write after %s reset: done %0d response %b", core ? "core" : "AXI", done, response));
    end
    if (response === SLVERR) begin
      short_errors++;
      if (width > longest_error) begin
        longest_error = width;
      end
      read_expect(REG_PHY_CTRL, 32'h0);
      write_ok(REG_PHY_CTRL, value);
    end
    axi_read(REG_PHY_CTRL, data, response, done);
    if (!done || response !== OKAY || data !== value) begin
      fail($sformatf("first read after %s reset: 0x%08h response %b", core ? "core" : "AXI", data, response));
    end
  endtask

  task automatic test_resets();
    int widths [4] = '{1000, 13000, 41000, 150000};
    for (int core = 0; core < 2; core++) begin
      for (int write = 0; write < 2; write++) begin
        for (int width_index = 0; width_index < 4; width_index++) begin
          for (int offset = 0; offset < 330000; offset += 2300) begin
            reset_during_transfer(core[0], write[0], offset + 1000 * width_index, widths[width_index]);
          end
        end
      end
    end
    // A core reset of four clk_axi periods or more is always seen in time.
    for (int core = 0; core < 2; core++) begin
      for (int skew = 0; skew < 16000; skew += 1700) begin
        for (int width = 900; width < 90000; width += 3100) begin
          access_after_reset(core[0], width, skew, core == 0 || width >= 4 * 2 * AXI_HALF);
        end
      end
    end
    $display("AXI reset: %0d answered before it, %0d cut and performed, %0d cut with no effect",
             outcomes[0][0], outcomes[0][1], outcomes[0][2]);
    $display("core reset: %0d SLVERR, %0d OKAY accepted before it, %0d OKAY accepted after it",
             outcomes[1][0], outcomes[1][1], outcomes[1][2]);
    $display("first write after a core reset: %0d SLVERR, longest such reset %0d ps", short_errors, longest_error);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic check_known();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp,
                    s_axi_rdata, request, acknowledge, core_ready, reg_write, reg_read, reg_done, tl_load_arm,
                    site_enable, phy_ctrl, loop_enable, loop_gain, loop_thresh, loop_shift})) begin
      fail("control output unknown after reset");
    end
  endtask

  initial begin
    errors = 0;
    axi_resets = 0;
    short_errors = 0;
    longest_error = 0;
    for (int core = 0; core < 2; core++) begin
      for (int kind = 0; kind < 3; kind++) begin
        outcomes[core][kind] = 0;
      end
    end
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    drive_crc_error = '0;
    drive_underrun = '0;
    drive_overrun = '0;
    drive_update = 1'b0;
    drive_load_done = 1'b0;
    collide_count = 1'b0;
    collide_update_write = 1'b0;
    collide_update_read = 1'b0;
    collide_load_done = 1'b0;
    tl_loaded = 1'b0;
    sts_lock = '0;
    loop_busy = 1'b0;
    loop_capture_tl = '0;
    for (int site = 1; site < SITES; site++) begin
      loop_new_delay[site] = '0;
      loop_offset[site] = '0;
      loop_peak[site] = '0;
    end

    #(50000);
    check_known();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_axi(2);
    check_known();

    $display("%0t: reset values", $time);
    test_reset_values();
    $display("%0t: read write", $time);
    test_read_write();
    $display("%0t: read only", $time);
    test_read_only();
    $display("%0t: timeline control", $time);
    test_timeline_control();
    $display("%0t: counters", $time);
    test_counters();
    $display("%0t: unmapped", $time);
    test_unmapped();
    $display("%0t: byte strobes", $time);
    test_byte_strobes();
    $display("%0t: write with read", $time);
    test_write_with_read();
    $display("%0t: back pressure", $time);
    test_back_pressure();
    $display("%0t: collisions", $time);
    test_collisions();
    $display("%0t: resets", $time);
    test_resets();

    wait_axi(20);
    if (request | acknowledge | s_axi_bvalid | s_axi_rvalid) begin
      fail("crossing not idle at the end");
    end
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
