// ============================================================================
// ulta_divider.sv: serial restoring divider for the parabola vertex
// ============================================================================

module ulta_divider
  import ulta_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [MAG_BITS:0]         numerator,
  input  logic [MAG_BITS:0]         denominator,
  output logic                      done,
  output logic [15:0]               quotient
);

  localparam int WIDTH         = MAG_BITS + 1;
  localparam int QUOTIENT_BITS = 16;

  localparam int COUNT_BITS    = 5;

  // The quotient is floor(numerator * 32768 / denominator), or 0 for a zero
  // denominator. It is exact only for numerator <= denominator, which the
  // parabola through a maximum always gives, so 16 steps are enough. The
  // denominator must stay stable until done.

  logic [COUNT_BITS-1:0]  remaining;
  logic [WIDTH:0]         remainder;
  logic                   zero_divisor;
  logic [WIDTH:0]         difference;
  logic                   fits;

  assign difference   = remainder - {1'b0, denominator};
  assign fits         = !difference[WIDTH];
  assign zero_divisor = (denominator == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      done      <= 1'b0;
    end else if (start) begin
      remaining <= COUNT_BITS'(QUOTIENT_BITS);
      done      <= 1'b0;
    end else begin
      remaining <= (remaining != '0) ? remaining - 1'b1 : remaining;
      done      <= (remaining == COUNT_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= {1'b0, numerator};
      quotient     <= '0;
    end else if (remaining != '0) begin
      remainder    <= fits ? {difference[WIDTH-1:0], 1'b0} : {remainder[WIDTH-1:0], 1'b0};
      quotient     <= {quotient[QUOTIENT_BITS-2:0], fits & !zero_divisor};
    end
  end

endmodule
