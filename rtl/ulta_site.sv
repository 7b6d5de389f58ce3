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

endmodule
