// ============================================================================
// ulta_corr_lane.sv: one complex multiply-accumulate lane
// ============================================================================

module ulta_corr_lane
  import ulta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Site-k word, shared by every lane
  input  logic signed [CORR_BITS-1:0] site_re,
  input  logic signed [CORR_BITS-1:0] site_im,

  // Site-0 word from the previous lane or the reduction stage
  input  logic signed [CORR_BITS-1:0] ref_re_in,
  input  logic signed [CORR_BITS-1:0] ref_im_in,
  output logic signed [CORR_BITS-1:0] ref_re,
  output logic signed [CORR_BITS-1:0] ref_im,

  input  logic                        clear,
  output logic signed [ACC_BITS-1:0]  acc_re,
  output logic signed [ACC_BITS-1:0]  acc_im
);

  localparam int PRODUCT_BITS = 2 * CORR_BITS;

  logic signed [PRODUCT_BITS-1:0] product_rr;
  logic signed [PRODUCT_BITS-1:0] product_ii;
  logic signed [PRODUCT_BITS-1:0] product_ir;
  logic signed [PRODUCT_BITS-1:0] product_ri;
  logic signed [ACC_BITS-1:0]     acc_re_base;
  logic signed [ACC_BITS-1:0]     acc_im_base;

  // The first pass after reset multiplies these by zero before they fill; the
  // reset keeps that product known in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_re <= '0;
      ref_im <= '0;
    end else begin
      ref_re <= ref_re_in;
      ref_im <= ref_im_in;
    end
  end

  // Products of x_k and conj(x_0)
  always_ff @(posedge clk) begin
    product_rr <= site_re * ref_re;
    product_ii <= site_im * ref_im;
    product_ir <= site_im * ref_re;
    product_ri <= site_re * ref_im;
  end

  // Accumulate
  assign acc_re_base = clear ? '0 : acc_re;
  assign acc_im_base = clear ? '0 : acc_im;

  always_ff @(posedge clk) begin
    acc_re <= acc_re_base + ACC_BITS'(product_rr) + ACC_BITS'(product_ii);
    acc_im <= acc_im_base + ACC_BITS'(product_ir) - ACC_BITS'(product_ri);
  end

endmodule
