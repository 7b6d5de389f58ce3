// ============================================================================
// ulta_corr_engine.sv: capture, correlator, peak search and loop filter
// ============================================================================

module ulta_corr_engine
  import ulta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // Timeline
  input  logic [31:0]           tl_value,
  input  logic                  tl_tick,

  // North bus registers
  input  logic [127:0]          bus_data,
  input  logic                  bus_valid,
  input  logic                  bus_ant,
  input  logic [SITES-1:0]      bus_zero,

  // Loop control
  input  logic                  loop_enable,
  input  logic [7:0]            loop_gain,
  input  logic [7:0]            loop_thresh,
  input  logic [3:0]            loop_shift,
  input  logic                  tl_loaded,
  input  logic [24:0]           site_delay [1:3],
  input  logic [8:0]            site_dmin [1:3],
  input  logic [8:0]            site_dmax [1:3],

  // Loop results
  output logic                  loop_update,
  output logic                  loop_busy,
  output logic [31:0]           loop_capture_tl,
  output logic [24:0]           loop_new_delay [1:3],
  output logic [31:0]           loop_offset [1:3],
  output logic [MAG_BITS-1:0]   loop_peak [1:3]
);

  logic                          test_enable;
  logic                          capture_done;
  logic [SITES-1:0]              capture_zeroed;
  logic [3:0]                    corr_shift;
  logic [7:0]                    corr_gain;
  logic [7:0]                    corr_thresh;
  logic [SITES-1:0]              read_enable;
  logic [7:0]                    read_address_ref;
  logic [7:0]                    read_address_site;
  logic [127:0]                  read_data;

  logic                          item_valid;
  logic                          item_first;
  logic                          item_last;
  logic [1:0]                    item_site;
  logic signed [ACC_BITS-1:0]    item_re;
  logic signed [ACC_BITS-1:0]    item_im;

  logic                          result_valid;
  logic [1:0]                    result_site;
  logic signed [OFFSET_BITS-1:0] result_offset;
  logic                          result_edge;
  logic                          result_weak;
  logic                          result_zeroed;
  logic [MAG_BITS-1:0]           result_peak;

  assign test_enable = scan_en | scan_mode;

  ulta_capture u_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .tl_value          (tl_value),
    .tl_tick           (tl_tick),
    .bus_data          (bus_data),
    .bus_valid         (bus_valid),
    .bus_ant           (bus_ant),
    .bus_zero          (bus_zero),
    .loop_enable       (loop_enable),
    .loop_gain         (loop_gain),
    .loop_thresh       (loop_thresh),
    .loop_shift        (loop_shift),
    .loop_update       (loop_update),
    .busy              (loop_busy),
    .capture_tl        (loop_capture_tl),
    .capture_zeroed    (capture_zeroed),
    .capture_done      (capture_done),
    .corr_shift        (corr_shift),
    .corr_gain         (corr_gain),
    .corr_thresh       (corr_thresh),
    .read_enable       (read_enable),
    .read_address_ref  (read_address_ref),
    .read_address_site (read_address_site),
    .read_data         (read_data)
  );

  ulta_correlator u_correlator (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .start             (capture_done),
    .corr_shift        (corr_shift),
    .read_enable       (read_enable),
    .read_address_ref  (read_address_ref),
    .read_address_site (read_address_site),
    .read_data         (read_data),
    .item_valid        (item_valid),
    .item_first        (item_first),
    .item_last         (item_last),
    .item_site         (item_site),
    .item_re           (item_re),
    .item_im           (item_im)
  );

  ulta_peak u_peak (
    .clk               (clk),
    .rst_n             (rst_n),
    .item_valid        (item_valid),
    .item_first        (item_first),
    .item_last         (item_last),
    .item_site         (item_site),
    .item_re           (item_re),
    .item_im           (item_im),
    .thresh            (corr_thresh),
    .capture_zeroed    (capture_zeroed),
    .result_valid      (result_valid),
    .result_site       (result_site),
    .result_offset     (result_offset),
    .result_edge       (result_edge),
    .result_weak       (result_weak),
    .result_zeroed     (result_zeroed),
    .result_peak       (result_peak)
  );

  ulta_loop_filter u_loop_filter (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .result_valid      (result_valid),
    .result_site       (result_site),
    .result_offset     (result_offset),
    .result_edge       (result_edge),
    .result_weak       (result_weak),
    .result_zeroed     (result_zeroed),
    .result_peak       (result_peak),
    .gain              (corr_gain),
    .tl_loaded         (tl_loaded),
    .site_delay        (site_delay),
    .site_dmin         (site_dmin),
    .site_dmax         (site_dmax),
    .loop_update       (loop_update),
    .loop_new_delay    (loop_new_delay),
    .loop_offset       (loop_offset),
    .loop_peak         (loop_peak)
  );

endmodule
