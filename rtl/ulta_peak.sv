// ============================================================================
// ulta_peak.sv: correlation peak search and parabolic interpolation
// ============================================================================

module ulta_peak
  import ulta_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Sums in ascending lag order
  input  logic                          item_valid,
  input  logic                          item_first,
  input  logic                          item_last,
  input  logic [1:0]                    item_site,
  input  logic signed [ACC_BITS-1:0]    item_re,
  input  logic signed [ACC_BITS-1:0]    item_im,

  input  logic [7:0]                    thresh,
  input  logic [SITES-1:0]              capture_zeroed,

  // One result per site
  output logic                          result_valid,
  output logic [1:0]                    result_site,
  output logic signed [OFFSET_BITS-1:0] result_offset,
  output logic                          result_edge,
  output logic                          result_weak,
  output logic                          result_zeroed,
  output logic [MAG_BITS-1:0]           result_peak
);

  localparam int SUM_BITS   = MAG_BITS + 6;
  localparam int LHS_BITS   = MAG_BITS + 10;
  localparam int RHS_BITS   = SUM_BITS + 8;
  localparam int WEAK_SCALE = 16 * LAGS;

  // Magnitude pipeline
  logic [2:0]                     mag_valid;
  logic [2:0]                     mag_first;
  logic [2:0]                     mag_last;
  logic [ACC_BITS-1:0]            abs_re;
  logic [ACC_BITS-1:0]            abs_im;
  logic [ACC_BITS-1:0]            larger;
  logic [ACC_BITS-1:0]            smaller;
  logic [ACC_BITS+2:0]            mag_sum;
  logic [MAG_BITS-1:0]            mag;

  // Running peak
  logic signed [5:0]              lag;
  logic signed [5:0]              peak_lag;
  logic [MAG_BITS-1:0]            peak_mag;
  logic [MAG_BITS-1:0]            below;
  logic [MAG_BITS-1:0]            above;
  logic [MAG_BITS-1:0]            previous;
  logic                           above_pending;
  logic [SUM_BITS-1:0]            sum;
  logic                           new_peak;

  // Finish
  logic [1:0]                     finish;
  logic [MAG_BITS:0]              denominator;
  logic signed [MAG_BITS:0]       numerator;
  logic                           numerator_negative;
  logic [MAG_BITS:0]              numerator_abs;
  logic [LHS_BITS-1:0]            weak_lhs;
  logic [RHS_BITS-1:0]            weak_rhs;
  logic [3:0]                     weak_step;
  logic [7:0]                     weak_shift;
  logic                           divider_done;
  logic [15:0]                    quotient;
  logic signed [OFFSET_BITS:0]    delta;
  logic signed [OFFSET_BITS:0]    offset_sum;

  // ==========================================================================
  // Magnitude
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= '0;
      mag_first <= '0;
      mag_last  <= '0;
    end else begin
      mag_valid <= {mag_valid[1:0], item_valid};
      mag_first <= {mag_first[1:0], item_valid & item_first};
      mag_last  <= {mag_last[1:0], item_valid & item_last};
    end
  end

  always_ff @(posedge clk) begin
    abs_re <= item_re[ACC_BITS-1] ? ACC_BITS'(-item_re) : ACC_BITS'(item_re);
    abs_im <= item_im[ACC_BITS-1] ? ACC_BITS'(-item_im) : ACC_BITS'(item_im);
  end

  always_ff @(posedge clk) begin
    larger  <= (abs_re >= abs_im) ? abs_re : abs_im;
    smaller <= (abs_re >= abs_im) ? abs_im : abs_re;
  end

  // floor((8 * larger + 3 * smaller) / 8) is larger + ((3 * smaller) >> 3)
  assign mag_sum = {larger, 3'b000} + {2'b00, smaller, 1'b0} + {3'b000, smaller};

  always_ff @(posedge clk) begin
    mag <= MAG_BITS'(mag_sum >> 3);
  end

  // ==========================================================================
  // Running peak
  // ==========================================================================

  // Strictly greater keeps the lowest lag on a tie
  assign new_peak = mag > peak_mag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_site <= '0;
    end else if (item_valid && item_first) begin
      result_site <= item_site;
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid[2] && mag_first[2]) begin
      lag           <= -6'sd15;
      peak_lag      <= -6'sd16;
      peak_mag      <= mag;
      previous      <= mag;
      above_pending <= 1'b1;
      sum           <= SUM_BITS'(mag);
    end else if (mag_valid[2]) begin
      lag      <= lag + 6'sd1;
      previous <= mag;
      sum      <= sum + SUM_BITS'(mag);
      if (new_peak) begin
        peak_lag      <= lag;
        peak_mag      <= mag;
        below         <= previous;
        above_pending <= 1'b1;
      end else if (above_pending) begin
        above         <= mag;
        above_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Flags and parabola
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= '0;
    end else begin
      finish <= {finish[0], mag_valid[2] & mag_last[2]};
    end
  end

  // Neighbours of an edge peak are stale; the edge forces delta to zero
  always_ff @(posedge clk) begin
    if (finish[0]) begin
      denominator   <= {peak_mag, 1'b0} - (MAG_BITS+1)'(below) - (MAG_BITS+1)'(above);
      numerator     <= signed'((MAG_BITS+1)'(above)) - signed'((MAG_BITS+1)'(below));
      weak_lhs      <= LHS_BITS'(peak_mag) * LHS_BITS'(WEAK_SCALE);
      result_edge   <= (peak_lag == -LAG_MAX) || (peak_lag == LAG_MAX);
      result_zeroed <= capture_zeroed[0] | capture_zeroed[result_site];
    end
  end

  assign numerator_negative = numerator[MAG_BITS];
  assign numerator_abs      = numerator_negative ? -numerator : numerator;

  ulta_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (finish[1]),
    .numerator   (numerator_abs),
    .denominator (denominator),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // THRESH times the sum, one bit of THRESH per cycle from bit 7 down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weak_step <= '0;
    end else if (finish[0]) begin
      weak_step <= 4'd8;
    end else if (weak_step != 4'd0) begin
      weak_step <= weak_step - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish[0]) begin
      weak_rhs   <= '0;
      weak_shift <= thresh;
    end else if (weak_step != 4'd0) begin
      weak_rhs   <= (weak_rhs << 1) + (weak_shift[7] ? RHS_BITS'(sum) : '0);
      weak_shift <= weak_shift << 1;
    end
  end

  // ==========================================================================
  // Offset
  // ==========================================================================

  assign delta      = numerator_negative ? -signed'({6'd0, quotient}) : signed'({6'd0, quotient});
  assign offset_sum = signed'({peak_lag, 16'd0}) + (result_edge ? '0 : delta);

  // The +16 edge does not fit 21 bits and reads as the largest offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_offset <= '0;
      result_weak   <= 1'b0;
    end else begin
      result_valid <= divider_done;
      if (divider_done) begin
        result_offset <= (peak_lag == LAG_MAX) ? {1'b0, {(OFFSET_BITS-1){1'b1}}} : offset_sum[OFFSET_BITS-1:0];
        result_weak   <= RHS_BITS'(weak_lhs) < weak_rhs;
      end
    end
  end

  assign result_peak = peak_mag;

endmodule
