// ============================================================================
// ulta_deframer.sv: start word, header checks, CRC and lock
// ============================================================================

module ulta_deframer
  import ulta_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Registered lane word
  input  logic [LANE_BITS-1:0] lane_data,
  input  logic [1:0]           lane_k,
  input  logic                 lane_valid,
  input  logic                 lane_err,

  // Frame events, in the cycle of the word
  output logic                 header_accept,
  output logic                 payload_valid,
  output logic                 crc_pass,
  output logic                 crc_fail,
  output logic [31:0]          frame_timestamp,

  // Status registers
  output logic                 sts_crc_error,
  output logic                 sts_lock
);

  localparam int INDEX_BITS = 7;

  logic                  frame_open;
  logic [INDEX_BITS-1:0] word_index;
  logic [31:5]           expected_timestamp;
  logic [31:5]           following_timestamp;
  logic [15:0]           crc;

  // ==========================================================================
  // Word classes
  // ==========================================================================

  logic data_word;
  logic start_word;

  assign data_word  = lane_valid & (lane_k == 2'b00) & ~lane_err;
  assign start_word = lane_valid & (lane_k == START_K) & (lane_data == START_WORD) & ~lane_err;

  logic at_timestamp_high;
  logic at_timestamp_low;
  logic at_sequence;
  logic at_payload;
  logic at_crc;
  logic at_frame_start;

  assign at_timestamp_high = (word_index == INDEX_BITS'(WORD_TS_HIGH));
  assign at_timestamp_low  = (word_index == INDEX_BITS'(WORD_TS_LOW));
  assign at_sequence       = (word_index == INDEX_BITS'(WORD_SEQ));
  assign at_payload        = (word_index >= INDEX_BITS'(WORD_PAYLOAD)) & (word_index < INDEX_BITS'(WORD_CRC));
  assign at_crc            = (word_index == INDEX_BITS'(WORD_CRC));
  assign at_frame_start    = (word_index == '0);

  // ==========================================================================
  // Frame checks
  // ==========================================================================

  logic timestamp_misaligned;
  logic timestamp_unexpected;
  logic timestamp_bad;
  logic abandon;
  logic crc_check;
  logic start_accept;
  logic start_missing;

  assign timestamp_misaligned = (lane_data[4:0] != 5'd0);
  assign timestamp_unexpected = sts_lock & ({frame_timestamp[31:16], lane_data[15:5]} != expected_timestamp);
  assign timestamp_bad        = at_timestamp_low & (timestamp_misaligned | timestamp_unexpected);

  assign abandon       = frame_open & (~data_word | timestamp_bad);
  assign crc_check     = frame_open & data_word & at_crc;
  assign crc_pass      = crc_check & (crc == lane_data);
  assign crc_fail      = crc_check & (crc != lane_data);
  assign header_accept = frame_open & data_word & at_sequence;
  assign payload_valid = frame_open & data_word & at_payload;

  // A start word inside a frame abandons it and opens the next one at once.
  // While locked and between frames only the expected position counts.
  assign start_accept  = start_word & (frame_open | ~sts_lock | at_frame_start);
  assign start_missing = sts_lock & ~frame_open & at_frame_start & ~start_word;

  // ==========================================================================
  // Frame state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      word_index <= '0;
    end else if (start_accept) begin
      frame_open <= 1'b1;
      word_index <= INDEX_BITS'(1);
    end else begin
      if (abandon | crc_check) begin
        frame_open <= 1'b0;
      end
      word_index <= word_index + 1'b1;
    end
  end

  // Timestamp and lock reference. The increment gets its own register, as
  // the timestamp is stable from word 3 to the CRC word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_timestamp     <= '0;
      following_timestamp <= '0;
      expected_timestamp  <= '0;
    end else begin
      if (frame_open & at_timestamp_high) begin
        frame_timestamp[31:16] <= lane_data;
      end
      if (frame_open & at_timestamp_low) begin
        frame_timestamp[15:0] <= lane_data;
      end
      following_timestamp <= frame_timestamp[31:5] + 1'b1;
      if (crc_pass) begin
        expected_timestamp <= following_timestamp;
      end
    end
  end

  ulta_crc16 u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (start_accept),
    .update (frame_open),
    .data   (lane_data),
    .crc    (crc)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_lock      <= 1'b0;
      sts_crc_error <= 1'b0;
    end else begin
      sts_crc_error <= abandon | crc_fail;
      if (crc_pass) begin
        sts_lock <= 1'b1;
      end else if (abandon | crc_fail | start_missing) begin
        sts_lock <= 1'b0;
      end
    end
  end

endmodule
