// ============================================================================
// ulta_write_side.sv: payload words into two antenna queue words
// ============================================================================

module ulta_write_side
  import ulta_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     header_accept,
  input  logic                     payload_valid,
  input  logic [LANE_BITS-1:0]     lane_data,

  // Completed sample, in the cycle of its third word
  output logic                     write_request,
  output logic [2*SAMPLE_BITS-1:0] write_data0,
  output logic [2*SAMPLE_BITS-1:0] write_data1
);

  logic [1:0]           word_part;
  logic [LANE_BITS-1:0] first_word;
  logic [LANE_BITS-1:0] second_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_part <= 2'd0;
    end else if (header_accept) begin
      word_part <= 2'd0;
    end else if (payload_valid) begin
      word_part <= (word_part == 2'd2) ? 2'd0 : word_part + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word  <= '0;
      second_word <= '0;
    end else begin
      if (payload_valid & (word_part == 2'd0)) begin
        first_word <= lane_data;
      end
      if (payload_valid & (word_part == 2'd1)) begin
        second_word <= lane_data;
      end
    end
  end

  // Group {a0_i, a0_q, a1_i, a1_q} spread over three words
  assign write_request = payload_valid & (word_part == 2'd2);
  assign write_data0   = {first_word, second_word[15:8]};
  assign write_data1   = {second_word[7:0], lane_data};

endmodule
