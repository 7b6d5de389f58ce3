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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_axi_n;

  ulta_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  ulta_reset_sync u_axi_reset_sync (
    .clk       (clk_axi),
    .rst_in_n  (s_axi_aresetn),
    .scan_mode (scan_mode),
    .rst_out_n (rst_axi_n)
  );

  // ==========================================================================
  // PHY and its port registers
  // ==========================================================================

  logic [SITES*LANE_BITS-1:0] phy_rxd;
  logic [2*SITES-1:0]         phy_rxk;
  logic [SITES-1:0]           phy_rxv;
  logic [SITES-1:0]           phy_rxe;
  logic [5*SITES-1:0]         phy_ctl;
  logic [5*SITES-1:0]         phy_ctrl;

  rxphy_x4 u_phy (
    .clk  (clk_core),
    .rxd  (phy_rxd),
    .rxk  (phy_rxk),
    .rxv  (phy_rxv),
    .rxe  (phy_rxe),
    .ctl  (phy_ctl),
    .rx_p (rx_p),
    .rx_n (rx_n)
  );

  logic [SITES*LANE_BITS-1:0] lane_data;
  logic [2*SITES-1:0]         lane_k;
  logic [SITES-1:0]           lane_valid;
  logic [SITES-1:0]           lane_err;

  ulta_phy_if u_phy_if (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .phy_rxd    (phy_rxd),
    .phy_rxk    (phy_rxk),
    .phy_rxv    (phy_rxv),
    .phy_rxe    (phy_rxe),
    .phy_ctl    (phy_ctl),
    .lane_data  (lane_data),
    .lane_k     (lane_k),
    .lane_valid (lane_valid),
    .lane_err   (lane_err),
    .phy_ctrl   (phy_ctrl)
  );

  // ==========================================================================
  // Timeline
  // ==========================================================================

  logic        tl_load_arm;
  logic [31:0] tl_load_value;
  logic        tl_load_done;
  logic        tl_loaded;
  logic [31:0] tl_value;
  logic [31:0] tl_next;
  logic        tl_tick;

  ulta_timeline u_timeline (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .load_arm   (tl_load_arm),
    .load_value (tl_load_value),
    .load_done  (tl_load_done),
    .loaded     (tl_loaded),
    .tl_value   (tl_value),
    .tl_next    (tl_next),
    .tl_tick    (tl_tick),
    .tl_phase   ()
  );

  // ==========================================================================
  // Register file and AXI4-Lite crossing
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready;

  ulta_axi_slave u_axi_slave (
    .clk_axi         (clk_axi),
    .axi_rst_n       (rst_axi_n),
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

  logic        reg_write;
  logic        reg_read;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  ulta_axi_bridge u_axi_bridge (
    .clk_core        (clk_core),
    .core_rst_n      (rst_core_n),
    .axi_rst_n       (rst_axi_n),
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

  // Site status from the partitions, registered once before the counters
  logic [SITES-1:0] site_crc_error;
  logic [SITES-1:0] site_underrun;
  logic [SITES-1:0] site_overrun;
  logic [SITES-1:0] site_lock;
  logic [SITES-1:0] sts_crc_error;
  logic [SITES-1:0] sts_underrun;
  logic [SITES-1:0] sts_overrun;
  logic [SITES-1:0] sts_lock;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sts_crc_error <= '0;
      sts_underrun  <= '0;
      sts_overrun   <= '0;
      sts_lock      <= '0;
    end else begin
      sts_crc_error <= site_crc_error;
      sts_underrun  <= site_underrun;
      sts_overrun   <= site_overrun;
      sts_lock      <= site_lock;
    end
  end

  logic                loop_update;
  logic                loop_busy;
  logic [31:0]         loop_capture_tl;
  logic [24:0]         loop_new_delay [1:3];
  logic [31:0]         loop_offset [1:3];
  logic [MAG_BITS-1:0] loop_peak [1:3];
  logic [SITES-1:0]    site_enable;
  logic                loop_enable;
  logic [7:0]          loop_gain;
  logic [7:0]          loop_thresh;
  logic [3:0]          loop_shift;
  logic [24:0]         site_delay [0:3];
  logic [8:0]          site_dmin [0:3];
  logic [8:0]          site_dmax [0:3];

  ulta_regfile u_regfile (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .tl_now          (tl_value),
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
  // Partitions and their pipeline stages
  // ==========================================================================

  logic [SITES*LANE_BITS-1:0]  site_lane_data;
  logic [2*SITES-1:0]          site_lane_k;
  logic [SITES-1:0]            site_lane_valid;
  logic [SITES-1:0]            site_lane_err;
  logic [SITES*32-1:0]         site_tl_value;
  logic [SITES-1:0]            site_tl_tick;
  logic [SITES-1:0]            site_cfg_enable;
  logic [SITES*DELAY_BITS-1:0] site_cfg_delay;
  logic [SITES*FRAC_BITS-1:0]  site_cfg_frac;
  logic [SITES*OUT_BITS-1:0]   smp_data;
  logic [SITES-1:0]            smp_valid;
  logic [SITES-1:0]            smp_ant;
  logic [SITES-1:0]            smp_q;
  logic [SITES-1:0]            smp_frame;
  logic [SITES-1:0]            smp_zero;

  ulta_lane_pipe u_lane_pipe0 (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .lane_data       (lane_data[0*LANE_BITS +: LANE_BITS]),
    .lane_k          (lane_k[1:0]),
    .lane_valid      (lane_valid[0]),
    .lane_err        (lane_err[0]),
    .tl_value        (tl_next),
    .tl_tick         (tl_tick),
    .site_enable     (site_enable[0]),
    .site_delay      (site_delay[0]),
    .site_lane_data  (site_lane_data[0*LANE_BITS +: LANE_BITS]),
    .site_lane_k     (site_lane_k[1:0]),
    .site_lane_valid (site_lane_valid[0]),
    .site_lane_err   (site_lane_err[0]),
    .site_tl_value   (site_tl_value[0*32 +: 32]),
    .site_tl_tick    (site_tl_tick[0]),
    .site_cfg_enable (site_cfg_enable[0]),
    .site_cfg_delay  (site_cfg_delay[0*DELAY_BITS +: DELAY_BITS]),
    .site_cfg_frac   (site_cfg_frac[0*FRAC_BITS +: FRAC_BITS])
  );

  ulta_lane_pipe u_lane_pipe1 (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .lane_data       (lane_data[1*LANE_BITS +: LANE_BITS]),
    .lane_k          (lane_k[3:2]),
    .lane_valid      (lane_valid[1]),
    .lane_err        (lane_err[1]),
    .tl_value        (tl_next),
    .tl_tick         (tl_tick),
    .site_enable     (site_enable[1]),
    .site_delay      (site_delay[1]),
    .site_lane_data  (site_lane_data[1*LANE_BITS +: LANE_BITS]),
    .site_lane_k     (site_lane_k[3:2]),
    .site_lane_valid (site_lane_valid[1]),
    .site_lane_err   (site_lane_err[1]),
    .site_tl_value   (site_tl_value[1*32 +: 32]),
    .site_tl_tick    (site_tl_tick[1]),
    .site_cfg_enable (site_cfg_enable[1]),
    .site_cfg_delay  (site_cfg_delay[1*DELAY_BITS +: DELAY_BITS]),
    .site_cfg_frac   (site_cfg_frac[1*FRAC_BITS +: FRAC_BITS])
  );

  ulta_lane_pipe u_lane_pipe2 (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .lane_data       (lane_data[2*LANE_BITS +: LANE_BITS]),
    .lane_k          (lane_k[5:4]),
    .lane_valid      (lane_valid[2]),
    .lane_err        (lane_err[2]),
    .tl_value        (tl_next),
    .tl_tick         (tl_tick),
    .site_enable     (site_enable[2]),
    .site_delay      (site_delay[2]),
    .site_lane_data  (site_lane_data[2*LANE_BITS +: LANE_BITS]),
    .site_lane_k     (site_lane_k[5:4]),
    .site_lane_valid (site_lane_valid[2]),
    .site_lane_err   (site_lane_err[2]),
    .site_tl_value   (site_tl_value[2*32 +: 32]),
    .site_tl_tick    (site_tl_tick[2]),
    .site_cfg_enable (site_cfg_enable[2]),
    .site_cfg_delay  (site_cfg_delay[2*DELAY_BITS +: DELAY_BITS]),
    .site_cfg_frac   (site_cfg_frac[2*FRAC_BITS +: FRAC_BITS])
  );

  ulta_lane_pipe u_lane_pipe3 (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .lane_data       (lane_data[3*LANE_BITS +: LANE_BITS]),
    .lane_k          (lane_k[7:6]),
    .lane_valid      (lane_valid[3]),
    .lane_err        (lane_err[3]),
    .tl_value        (tl_next),
    .tl_tick         (tl_tick),
    .site_enable     (site_enable[3]),
    .site_delay      (site_delay[3]),
    .site_lane_data  (site_lane_data[3*LANE_BITS +: LANE_BITS]),
    .site_lane_k     (site_lane_k[7:6]),
    .site_lane_valid (site_lane_valid[3]),
    .site_lane_err   (site_lane_err[3]),
    .site_tl_value   (site_tl_value[3*32 +: 32]),
    .site_tl_tick    (site_tl_tick[3]),
    .site_cfg_enable (site_cfg_enable[3]),
    .site_cfg_delay  (site_cfg_delay[3*DELAY_BITS +: DELAY_BITS]),
    .site_cfg_frac   (site_cfg_frac[3*FRAC_BITS +: FRAC_BITS])
  );

  ulta_site u_site0 (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .lane_data     (site_lane_data[0*LANE_BITS +: LANE_BITS]),
    .lane_k        (site_lane_k[1:0]),
    .lane_valid    (site_lane_valid[0]),
    .lane_err      (site_lane_err[0]),
    .tl_value      (site_tl_value[0*32 +: 32]),
    .tl_tick       (site_tl_tick[0]),
    .cfg_enable    (site_cfg_enable[0]),
    .cfg_delay     (site_cfg_delay[0*DELAY_BITS +: DELAY_BITS]),
    .cfg_frac      (site_cfg_frac[0*FRAC_BITS +: FRAC_BITS]),
    .smp_data      (smp_data[0*OUT_BITS +: OUT_BITS]),
    .smp_valid     (smp_valid[0]),
    .smp_ant       (smp_ant[0]),
    .smp_q         (smp_q[0]),
    .smp_frame     (smp_frame[0]),
    .smp_zero      (smp_zero[0]),
    .sts_crc_error (site_crc_error[0]),
    .sts_underrun  (site_underrun[0]),
    .sts_overrun   (site_overrun[0]),
    .sts_lock      (site_lock[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  ulta_site u_site1 (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .lane_data     (site_lane_data[1*LANE_BITS +: LANE_BITS]),
    .lane_k        (site_lane_k[3:2]),
    .lane_valid    (site_lane_valid[1]),
    .lane_err      (site_lane_err[1]),
    .tl_value      (site_tl_value[1*32 +: 32]),
    .tl_tick       (site_tl_tick[1]),
    .cfg_enable    (site_cfg_enable[1]),
    .cfg_delay     (site_cfg_delay[1*DELAY_BITS +: DELAY_BITS]),
    .cfg_frac      (site_cfg_frac[1*FRAC_BITS +: FRAC_BITS]),
    .smp_data      (smp_data[1*OUT_BITS +: OUT_BITS]),
    .smp_valid     (smp_valid[1]),
    .smp_ant       (smp_ant[1]),
    .smp_q         (smp_q[1]),
    .smp_frame     (smp_frame[1]),
    .smp_zero      (smp_zero[1]),
    .sts_crc_error (site_crc_error[1]),
    .sts_underrun  (site_underrun[1]),
    .sts_overrun   (site_overrun[1]),
    .sts_lock      (site_lock[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  ulta_site u_site2 (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .lane_data     (site_lane_data[2*LANE_BITS +: LANE_BITS]),
    .lane_k        (site_lane_k[5:4]),
    .lane_valid    (site_lane_valid[2]),
    .lane_err      (site_lane_err[2]),
    .tl_value      (site_tl_value[2*32 +: 32]),
    .tl_tick       (site_tl_tick[2]),
    .cfg_enable    (site_cfg_enable[2]),
    .cfg_delay     (site_cfg_delay[2*DELAY_BITS +: DELAY_BITS]),
    .cfg_frac      (site_cfg_frac[2*FRAC_BITS +: FRAC_BITS]),
    .smp_data      (smp_data[2*OUT_BITS +: OUT_BITS]),
    .smp_valid     (smp_valid[2]),
    .smp_ant       (smp_ant[2]),
    .smp_q         (smp_q[2]),
    .smp_frame     (smp_frame[2]),
    .smp_zero      (smp_zero[2]),
    .sts_crc_error (site_crc_error[2]),
    .sts_underrun  (site_underrun[2]),
    .sts_overrun   (site_overrun[2]),
    .sts_lock      (site_lock[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  ulta_site u_site3 (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .lane_data     (site_lane_data[3*LANE_BITS +: LANE_BITS]),
    .lane_k        (site_lane_k[7:6]),
    .lane_valid    (site_lane_valid[3]),
    .lane_err      (site_lane_err[3]),
    .tl_value      (site_tl_value[3*32 +: 32]),
    .tl_tick       (site_tl_tick[3]),
    .cfg_enable    (site_cfg_enable[3]),
    .cfg_delay     (site_cfg_delay[3*DELAY_BITS +: DELAY_BITS]),
    .cfg_frac      (site_cfg_frac[3*FRAC_BITS +: FRAC_BITS]),
    .smp_data      (smp_data[3*OUT_BITS +: OUT_BITS]),
    .smp_valid     (smp_valid[3]),
    .smp_ant       (smp_ant[3]),
    .smp_q         (smp_q[3]),
    .smp_frame     (smp_frame[3]),
    .smp_zero      (smp_zero[3]),
    .sts_crc_error (site_crc_error[3]),
    .sts_underrun  (site_underrun[3]),
    .sts_overrun   (site_overrun[3]),
    .sts_lock      (site_lock[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // The top's own chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1:SITES*SITE_CHAINS] = '0;

  // ==========================================================================
  // Sample bus
  // ==========================================================================

  logic [SITES-1:0] bus_zero;

  ulta_sample_pipe u_sample_pipe (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_q     (smp_q),
    .smp_zero  (smp_zero),
    .smp_ant   (smp_ant[0]),
    .smp_frame (smp_frame[0]),
    .sb_data   (sb_data),
    .sb_valid  (sb_valid),
    .sb_ant    (sb_ant),
    .sb_frame  (sb_frame),
    .sb_zero   (bus_zero)
  );

  // ==========================================================================
  // Capture, correlator and loop filter
  // ==========================================================================

  logic [24:0] loop_delay [1:3];
  logic [8:0]  loop_dmin [1:3];
  logic [8:0]  loop_dmax [1:3];

  always_comb begin
    for (int i = 1; i <= 3; i++) begin
      loop_delay[i] = site_delay[i];
      loop_dmin[i]  = site_dmin[i];
      loop_dmax[i]  = site_dmax[i];
    end
  end

  ulta_corr_engine u_corr_engine (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .tl_value        (tl_value),
    .tl_tick         (tl_tick),
    .bus_data        (sb_data),
    .bus_valid       (sb_valid),
    .bus_ant         (sb_ant),
    .bus_zero        (bus_zero),
    .loop_enable     (loop_enable),
    .loop_gain       (loop_gain),
    .loop_thresh     (loop_thresh),
    .loop_shift      (loop_shift),
    .tl_loaded       (tl_loaded),
    .site_delay      (loop_delay),
    .site_dmin       (loop_dmin),
    .site_dmax       (loop_dmax),
    .loop_update     (loop_update),
    .loop_busy       (loop_busy),
    .loop_capture_tl (loop_capture_tl),
    .loop_new_delay  (loop_new_delay),
    .loop_offset     (loop_offset),
    .loop_peak       (loop_peak)
  );

endmodule
