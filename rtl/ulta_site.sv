// ============================================================================
// ulta_site.sv: one site's partition, deframer to interpolator
// ============================================================================

module ulta_site
  import ulta_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  // Lane word in
  input  logic [15:0]              lane_data,
  input  logic [1:0]               lane_k,
  input  logic                     lane_valid,
  input  logic                     lane_err,

  // Timeline
  input  logic [31:0]              tl_value,
  input  logic                     tl_tick,

  // Configuration
  input  logic                     cfg_enable,
  input  logic [DELAY_BITS-1:0]    cfg_delay,
  input  logic [FRAC_BITS-1:0]     cfg_frac,

  // Sample out
  output logic [OUT_BITS-1:0]      smp_data,
  output logic                     smp_valid,
  output logic                     smp_ant,
  output logic                     smp_q,
  output logic                     smp_frame,
  output logic                     smp_zero,

  // Status
  output logic                     sts_crc_error,
  output logic                     sts_underrun,
  output logic                     sts_overrun,
  output logic                     sts_lock,

  // Scan
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [SITE_CHAINS-1:0]   scan_in,
  output logic [SITE_CHAINS-1:0]   scan_out
);

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================

  logic reset_n;
  logic enable_q;
  logic farrow_clk;

  ulta_reset_sync u_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reset_n)
  );

  ulta_clock_gate u_farrow_gate (
    .clk         (clk_core),
    .enable      (enable_q),
    .test_enable (scan_en | scan_mode),
    .gated_clk   (farrow_clk)
  );

  // The flow stitches the chains
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [LANE_BITS-1:0]  lane_data_q;
  logic [1:0]            lane_k_q;
  logic                  lane_valid_q;
  logic                  lane_err_q;
  logic [31:0]           tl_value_q;
  logic                  tl_tick_q;
  logic [DELAY_BITS-1:0] delay_q;
  logic [FRAC_BITS-1:0]  frac_q;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      lane_data_q  <= '0;
      lane_k_q     <= '0;
      lane_valid_q <= 1'b0;
      lane_err_q   <= 1'b0;
      tl_value_q   <= '0;
      tl_tick_q    <= 1'b0;
      enable_q     <= 1'b0;
      delay_q      <= '0;
      frac_q       <= '0;
    end else begin
      lane_data_q  <= lane_data;
      lane_k_q     <= lane_k;
      lane_valid_q <= lane_valid;
      lane_err_q   <= lane_err;
      tl_value_q   <= tl_value;
      tl_tick_q    <= tl_tick;
      enable_q     <= cfg_enable;
      delay_q      <= cfg_delay;
      frac_q       <= cfg_frac;
    end
  end

  // ==========================================================================
  // Write path
  // ==========================================================================

  logic        header_accept;
  logic        payload_valid;
  logic        crc_pass;
  logic        crc_fail;
  logic [31:0] frame_timestamp;

  ulta_deframer u_deframer (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .lane_data       (lane_data_q),
    .lane_k          (lane_k_q),
    .lane_valid      (lane_valid_q),
    .lane_err        (lane_err_q),
    .header_accept   (header_accept),
    .payload_valid   (payload_valid),
    .crc_pass        (crc_pass),
    .crc_fail        (crc_fail),
    .frame_timestamp (frame_timestamp),
    .sts_crc_error   (sts_crc_error),
    .sts_lock        (sts_lock)
  );

  logic                     write_request;
  logic [2*SAMPLE_BITS-1:0] write_data0;
  logic [2*SAMPLE_BITS-1:0] write_data1;

  ulta_write_side u_write_side (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .header_accept (header_accept),
    .payload_valid (payload_valid),
    .lane_data     (lane_data_q),
    .write_request (write_request),
    .write_data0   (write_data0),
    .write_data1   (write_data1)
  );

  logic [QUEUE_ABITS-1:0] write_address;
  logic [31:0]            read_index;
  logic                   buffer_valid;
  logic [QUEUE_ABITS-1:0] buffer_address;
  logic                   read_good;

  ulta_slot_table u_slot_table (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .header_accept   (header_accept),
    .crc_pass        (crc_pass),
    .crc_fail        (crc_fail),
    .frame_timestamp (frame_timestamp),
    .write_request   (write_request),
    .write_address   (write_address),
    .read_index      (read_index),
    .buffer_valid    (buffer_valid),
    .buffer_address  (buffer_address),
    .read_good       (read_good),
    .sts_overrun     (sts_overrun)
  );

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic                     read_next;
  logic [QUEUE_ABITS-1:0]   read_address_next;
  logic [2*SAMPLE_BITS-1:0] read_data0;
  logic [2*SAMPLE_BITS-1:0] read_data1;

  ulta_queue u_queue (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .read_next         (read_next),
    .read_address_next (read_address_next),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data0       (write_data0),
    .write_data1       (write_data1),
    .buffer_valid      (buffer_valid),
    .buffer_address    (buffer_address),
    .read_data0        (read_data0),
    .read_data1        (read_data1)
  );

  // ==========================================================================
  // Read path and interpolator
  // ==========================================================================

  logic                          stream_valid;
  logic signed [SAMPLE_BITS-1:0] stream_z_ahead;
  logic signed [SAMPLE_BITS-1:0] stream_z0;
  logic signed [SAMPLE_BITS-1:0] stream_z1;
  logic signed [SAMPLE_BITS-1:0] stream_z2;
  logic [MU_BITS-1:0]            stream_mu;
  logic [MU6_BITS-1:0]           stream_u;
  logic                          stream_ant;
  logic                          stream_q;
  logic                          stream_frame;
  logic                          stream_zero;

  ulta_read_side u_read_side (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .tl_tick           (tl_tick_q),
    .tl_value          (tl_value_q),
    .delay             (delay_q),
    .frac              (frac_q),
    .read_next         (read_next),
    .read_address_next (read_address_next),
    .read_index        (read_index),
    .read_good         (read_good),
    .read_data0        (read_data0),
    .read_data1        (read_data1),
    .sts_underrun      (sts_underrun),
    .stream_valid      (stream_valid),
    .stream_z_ahead    (stream_z_ahead),
    .stream_z0         (stream_z0),
    .stream_z1         (stream_z1),
    .stream_z2         (stream_z2),
    .stream_mu         (stream_mu),
    .stream_u          (stream_u),
    .stream_ant        (stream_ant),
    .stream_q          (stream_q),
    .stream_frame      (stream_frame),
    .stream_zero       (stream_zero)
  );

  // The interpolator's output stage is the smp_* port register
  ulta_farrow u_farrow (
    .clk        (clk_core),
    .gated_clk  (farrow_clk),
    .rst_n      (reset_n),
    .enable     (enable_q),
    .in_valid   (stream_valid),
    .in_z_ahead (stream_z_ahead),
    .in_z0      (stream_z0),
    .in_z1      (stream_z1),
    .in_z2      (stream_z2),
    .in_mu      (stream_mu),
    .in_u       (stream_u),
    .in_ant     (stream_ant),
    .in_q       (stream_q),
    .in_frame   (stream_frame),
    .in_zero    (stream_zero),
    .out_valid  (smp_valid),
    .out_data   (smp_data),
    .out_ant    (smp_ant),
    .out_q      (smp_q),
    .out_frame  (smp_frame),
    .out_zero   (smp_zero)
  );

endmodule
