// ============================================================================
// ulta_farrow.sv: cubic Lagrange Farrow interpolator in Horner form
// ============================================================================

module ulta_farrow
  import ulta_pkg::*;
(
  input  logic                          clk,
  input  logic                          gated_clk,
  input  logic                          rst_n,
  input  logic                          enable,

  // Window, fraction and tags
  input  logic                          in_valid,
  input  logic signed [SAMPLE_BITS-1:0] in_z_ahead,
  input  logic signed [SAMPLE_BITS-1:0] in_z0,
  input  logic signed [SAMPLE_BITS-1:0] in_z1,
  input  logic signed [SAMPLE_BITS-1:0] in_z2,
  input  logic [MU_BITS-1:0]            in_mu,
  input  logic [MU6_BITS-1:0]           in_u,
  input  logic                          in_ant,
  input  logic                          in_q,
  input  logic                          in_frame,
  input  logic                          in_zero,

  // Interpolated word
  output logic                          out_valid,
  output logic [OUT_BITS-1:0]           out_data,
  output logic                          out_ant,
  output logic                          out_q,
  output logic                          out_frame,
  output logic                          out_zero
);

  // Operand widths. They hold every window with any 14-bit u (a2 and a1 stay
  // within 16 bits, p1 >>> 13 within 17), so only the output saturates.
  localparam int D3_BITS  = SAMPLE_BITS + 3;
  localparam int C2_BITS  = SAMPLE_BITS + 4;
  localparam int MU_EXT   = MU_BITS + 1;
  localparam int U_EXT    = MU6_BITS + 1;
  localparam int P3_BITS  = D3_BITS + MU_EXT;
  localparam int P2_BITS  = C2_BITS + MU_EXT;
  localparam int P1_BITS  = C2_BITS + U_EXT;
  localparam int SUM_BITS = SAMPLE_BITS + 5;
  localparam int Y_BITS   = SAMPLE_BITS + 6;
  localparam int OUT_FRAC = 3;
  localparam int P1_SHIFT = FRAC_BITS - OUT_FRAC;

  // ==========================================================================
  // Tags and liveness
  // ==========================================================================

  // The tags run on the free clock so that a disabled site keeps its word
  // timing. A live bit follows each word and drops when the gated clock
  // stopped on its way, because the data stages then hold an older word.
  logic [6:1] valid_pipe;
  logic [6:1] ant_pipe;
  logic [6:1] q_pipe;
  logic [6:1] frame_pipe;
  logic [6:1] zero_pipe;
  logic [6:1] live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      ant_pipe   <= '0;
      q_pipe     <= '0;
      frame_pipe <= '0;
      zero_pipe  <= '0;
      live       <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], in_valid};
      ant_pipe   <= {ant_pipe[5:1], in_ant};
      q_pipe     <= {q_pipe[5:1], in_q};
      frame_pipe <= {frame_pipe[5:1], in_frame};
      zero_pipe  <= {zero_pipe[5:1], in_zero};
      live       <= {live[5:1] & {5{enable}}, enable};
    end
  end

  // ==========================================================================
  // Stage 1: coefficients
  // ==========================================================================

  logic signed [C2_BITS-1:0]     za_wide;
  logic signed [C2_BITS-1:0]     z0_wide;
  logic signed [C2_BITS-1:0]     z1_wide;
  logic signed [C2_BITS-1:0]     z2_wide;

  assign za_wide = C2_BITS'(in_z_ahead);
  assign z0_wide = C2_BITS'(in_z0);
  assign z1_wide = C2_BITS'(in_z1);
  assign z2_wide = C2_BITS'(in_z2);

  logic signed [D3_BITS-1:0]     d3_next;
  logic signed [C2_BITS-1:0]     e2_next;
  logic signed [C2_BITS-1:0]     d1_next;

  assign d3_next = D3_BITS'(z2_wide - za_wide + C2_BITS'(3) * (z0_wide - z1_wide));
  assign e2_next = C2_BITS'(3) * (za_wide - C2_BITS'(2) * z0_wide + z1_wide);
  assign d1_next = C2_BITS'(6) * z1_wide - C2_BITS'(2) * za_wide - C2_BITS'(3) * z0_wide - z2_wide;

  logic signed [D3_BITS-1:0]     d3_s1;
  logic signed [C2_BITS-1:0]     e2_s1;
  logic signed [C2_BITS-1:0]     d1_s1;
  logic signed [SAMPLE_BITS-1:0] z0_s1;
  logic signed [MU_EXT-1:0]      mu_s1;
  logic signed [U_EXT-1:0]       u_s1;

  always_ff @(posedge gated_clk) begin
    d3_s1 <= d3_next;
    e2_s1 <= e2_next;
    d1_s1 <= d1_next;
    z0_s1 <= in_z0;
    mu_s1 <= {1'b0, in_mu};
    u_s1  <= {1'b0, in_u};
  end

  // ==========================================================================
  // Stage 2: p3 = d3 * mu
  // ==========================================================================

  logic signed [P3_BITS-1:0]     p3_product;

  assign p3_product = d3_s1 * mu_s1;

  logic signed [D3_BITS-1:0]     p3_s2;
  logic signed [C2_BITS-1:0]     e2_s2;
  logic signed [C2_BITS-1:0]     d1_s2;
  logic signed [SAMPLE_BITS-1:0] z0_s2;
  logic signed [MU_EXT-1:0]      mu_s2;
  logic signed [U_EXT-1:0]       u_s2;

  always_ff @(posedge gated_clk) begin
    p3_s2 <= D3_BITS'(p3_product >>> MU_BITS);
    e2_s2 <= e2_s1;
    d1_s2 <= d1_s1;
    z0_s2 <= z0_s1;
    mu_s2 <= mu_s1;
    u_s2  <= u_s1;
  end

  // ==========================================================================
  // Stage 3: a2 = e2 + (p3 >>> 10)
  // ==========================================================================

  logic signed [C2_BITS-1:0]     a2_s3;
  logic signed [C2_BITS-1:0]     d1_s3;
  logic signed [SAMPLE_BITS-1:0] z0_s3;
  logic signed [MU_EXT-1:0]      mu_s3;
  logic signed [U_EXT-1:0]       u_s3;

  always_ff @(posedge gated_clk) begin
    a2_s3 <= e2_s2 + p3_s2;
    d1_s3 <= d1_s2;
    z0_s3 <= z0_s2;
    mu_s3 <= mu_s2;
    u_s3  <= u_s2;
  end

  // ==========================================================================
  // Stage 4: p2 = a2 * mu
  // ==========================================================================

  logic signed [P2_BITS-1:0]     p2_product;

  assign p2_product = a2_s3 * mu_s3;

  logic signed [C2_BITS-1:0]     p2_s4;
  logic signed [C2_BITS-1:0]     d1_s4;
  logic signed [SAMPLE_BITS-1:0] z0_s4;
  logic signed [U_EXT-1:0]       u_s4;

  always_ff @(posedge gated_clk) begin
    p2_s4 <= C2_BITS'(p2_product >>> MU_BITS);
    d1_s4 <= d1_s3;
    z0_s4 <= z0_s3;
    u_s4  <= u_s3;
  end

  // ==========================================================================
  // Stage 5: a1 = d1 + (p2 >>> 10)
  // ==========================================================================

  logic signed [C2_BITS-1:0]     a1_s5;
  logic signed [SAMPLE_BITS-1:0] z0_s5;
  logic signed [U_EXT-1:0]       u_s5;

  always_ff @(posedge gated_clk) begin
    a1_s5 <= d1_s4 + p2_s4;
    z0_s5 <= z0_s4;
    u_s5  <= u_s4;
  end

  // ==========================================================================
  // Stage 6: p1 = a1 * u, u in units of 2^-16
  // ==========================================================================

  logic signed [P1_BITS-1:0]     p1_product;

  assign p1_product = a1_s5 * u_s5;

  logic signed [SUM_BITS-1:0]    p1_s6;
  logic signed [SAMPLE_BITS-1:0] z0_s6;

  always_ff @(posedge gated_clk) begin
    p1_s6 <= SUM_BITS'(p1_product >>> P1_SHIFT);
    z0_s6 <= z0_s5;
  end

  // ==========================================================================
  // Stage 7: sum, saturation and output register
  // ==========================================================================

  logic signed [Y_BITS-1:0]      y;
  logic                          overflow;
  logic [OUT_BITS-1:0]           y_saturated;

  assign y = (Y_BITS'(z0_s6) <<< OUT_FRAC) + Y_BITS'(p1_s6);
  assign overflow = (y[Y_BITS-1:OUT_BITS-1] != {(Y_BITS-OUT_BITS+1){y[Y_BITS-1]}});
  assign y_saturated = overflow ? {y[Y_BITS-1], {(OUT_BITS-1){~y[Y_BITS-1]}}} : y[OUT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_ant   <= 1'b0;
      out_q     <= 1'b0;
      out_frame <= 1'b0;
      out_zero  <= 1'b1;
      out_data  <= '0;
    end else begin
      out_valid <= valid_pipe[6];
      out_ant   <= ant_pipe[6];
      out_q     <= q_pipe[6];
      out_frame <= frame_pipe[6];
      if (live[6] && enable) begin
        out_zero <= zero_pipe[6];
        out_data <= y_saturated;
      end else begin
        out_zero <= 1'b1;
        out_data <= '0;
      end
    end
  end

endmodule
