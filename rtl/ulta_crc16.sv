// ============================================================================
// ulta_crc16.sv: CRC-16 register, sixteen bits per cycle
// ============================================================================

module ulta_crc16
  import ulta_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 update,
  input  logic [LANE_BITS-1:0] data,
  output logic [15:0]          crc
);

  // Serial steps unrolled, data word most significant bit first
  logic [15:0] crc_next;
  logic        feedback;

  always_comb begin
    crc_next = crc;
    feedback = 1'b0;
    for (int bit_index = LANE_BITS - 1; bit_index >= 0; bit_index--) begin
      feedback = crc_next[15] ^ data[bit_index];
      crc_next = {crc_next[14:0], 1'b0} ^ (CRC_POLY & {16{feedback}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC_INIT;
    end else if (clear) begin
      crc <= CRC_INIT;
    end else if (update) begin
      crc <= crc_next;
    end
  end

endmodule
