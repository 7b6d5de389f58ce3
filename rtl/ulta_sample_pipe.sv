// ============================================================================
// ulta_sample_pipe.sv: partition samples to the north bus register
// ============================================================================

module ulta_sample_pipe
  import ulta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Partition sample ports, site k in slice k
  input  logic [SITES*OUT_BITS-1:0]   smp_data,
  input  logic [SITES-1:0]            smp_valid,
  input  logic [SITES-1:0]            smp_q,
  input  logic [SITES-1:0]            smp_zero,

  // Word timing tags, taken from site 0
  input  logic                        smp_ant,
  input  logic                        smp_frame,

  // North register
  output logic [SITES*2*OUT_BITS-1:0] sb_data,
  output logic                        sb_valid,
  output logic                        sb_ant,
  output logic                        sb_frame,
  output logic [SITES-1:0]            sb_zero
);

  // ==========================================================================
  // Mid-way stage
  // ==========================================================================

  logic [SITES*OUT_BITS-1:0] mid_data;
  logic [SITES-1:0]          mid_valid;
  logic [SITES-1:0]          mid_q;
  logic [SITES-1:0]          mid_zero;
  logic                      mid_ant;
  logic                      mid_frame;

  always_ff @(posedge clk) begin
    mid_data <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= '0;
      mid_q     <= '0;
      mid_zero  <= '0;
      mid_ant   <= 1'b0;
      mid_frame <= 1'b0;
    end else begin
      mid_valid <= smp_valid;
      mid_q     <= smp_q;
      mid_zero  <= smp_zero;
      mid_ant   <= smp_ant;
      mid_frame <= smp_frame;
    end
  end

  // ==========================================================================
  // I/Q pairing and north register
  // ==========================================================================

  // The I word waits one cycle in a hold register and leaves with its Q word.
  // Each site loads its own slice on its own tags.
  logic [SITES-1:0] load_i;
  logic [SITES-1:0] load_pair;

  assign load_i    = mid_valid & ~mid_q;
  assign load_pair = mid_valid & mid_q;

  logic [SITES-1:0][OUT_BITS-1:0]   hold_data;
  logic [SITES-1:0]                 hold_zero;
  logic [SITES-1:0][2*OUT_BITS-1:0] north_data;

  // A Q word without its I word after reset leaves zero and flagged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data  <= '0;
      hold_zero  <= '1;
      north_data <= '0;
      sb_zero    <= '0;
    end else begin
      for (int k = 0; k < SITES; k++) begin
        if (load_i[k]) begin
          hold_data[k] <= mid_data[k*OUT_BITS +: OUT_BITS];
          hold_zero[k] <= mid_zero[k];
        end
        if (load_pair[k]) begin
          north_data[k] <= {mid_data[k*OUT_BITS +: OUT_BITS], hold_data[k]};
          sb_zero[k]    <= mid_zero[k] | hold_zero[k];
        end
      end
    end
  end

  assign sb_data = north_data;

  // Bus tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_ant   <= 1'b0;
      sb_frame <= 1'b0;
    end else begin
      sb_valid <= load_pair[0];
      sb_frame <= load_pair[0] & mid_frame;
      if (load_pair[0]) begin
        sb_ant <= mid_ant;
      end
    end
  end

endmodule
