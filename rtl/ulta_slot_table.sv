// ============================================================================
// ulta_slot_table.sv: frame slot verdicts, write record and read rules
// ============================================================================

module ulta_slot_table
  import ulta_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Frame events
  input  logic                   header_accept,
  input  logic                   crc_pass,
  input  logic                   crc_fail,
  input  logic [31:0]            frame_timestamp,
  input  logic                   write_request,

  // Write address of the next sample
  output logic [QUEUE_ABITS-1:0] write_address,

  // Read being presented
  input  logic [31:0]            read_index,
  input  logic                   buffer_valid,
  input  logic [QUEUE_ABITS-1:0] buffer_address,
  output logic                   read_good,

  output logic                   sts_overrun
);

  localparam int SLOT_BITS  = QUEUE_ABITS - 5;
  localparam int COUNT_BITS = 6;

  logic [SLOTS-1:0]    entry_good;
  logic [TAG_BITS-1:0] entry_tag [SLOTS];

  logic                  record_open;
  logic [SLOT_BITS-1:0]  record_slot;
  logic [COUNT_BITS-1:0] record_count;

  assign write_address = {record_slot, record_count[4:0]};

  // ==========================================================================
  // Entries and record
  // ==========================================================================

  logic record_close;

  assign record_close = crc_pass | crc_fail;

  // A failed frame clears the good bit, so the tag is written at either
  // verdict. This keeps the CRC compare off the wide tag enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_good <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry_tag[slot] <= '0;
      end
    end else begin
      if (header_accept & record_open) begin
        entry_good[record_slot] <= 1'b0;
      end
      if (record_close) begin
        entry_good[record_slot] <= crc_pass;
        entry_tag[record_slot]  <= frame_timestamp[31:9];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open  <= 1'b0;
      record_slot  <= '0;
      record_count <= '0;
    end else if (header_accept) begin
      record_open  <= 1'b1;
      record_slot  <= frame_timestamp[8:5];
      record_count <= '0;
    end else if (record_close) begin
      record_open  <= 1'b0;
    end else if (write_request) begin
      record_count <= record_count + 1'b1;
    end
  end

  // ==========================================================================
  // Read rules
  // ==========================================================================

  logic [SLOT_BITS-1:0] read_slot;
  logic                 entry_match;
  logic                 overwritten;
  logic                 write_waiting;

  assign read_slot     = read_index[8:5];
  assign entry_match   = entry_good[read_slot] & (entry_tag[read_slot] == read_index[31:9]);
  assign overwritten   = record_open & (record_slot == read_slot) & (record_count > {1'b0, read_index[4:0]});
  assign write_waiting = buffer_valid & (buffer_address == read_index[8:0]);
  assign read_good     = entry_match & ~overwritten & ~write_waiting;

  // ==========================================================================
  // Overrun
  // ==========================================================================

  // The record's entry is looked up a cycle early. It holds from the cycle
  // after the header to the CRC word, and the first sample comes three
  // cycles after the header.
  logic                lookup_good;
  logic [TAG_BITS-1:0] lookup_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_good <= 1'b0;
      lookup_tag  <= '0;
    end else begin
      lookup_good <= entry_good[record_slot];
      lookup_tag  <= entry_tag[record_slot];
    end
  end

  // The sample being replaced is still unread when its index is after the
  // read presented last
  logic [31:0] replaced_index;
  logic [31:0] replaced_lead;
  logic        replaced_unread;
  logic        overrun;
  logic        frame_overrun;

  assign replaced_index  = {lookup_tag, write_address};
  assign replaced_lead   = replaced_index - read_index;
  assign replaced_unread = ~replaced_lead[31] & (replaced_index != read_index);
  assign overrun         = write_request & lookup_good & replaced_unread & ~frame_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_overrun <= 1'b0;
      sts_overrun   <= 1'b0;
    end else begin
      sts_overrun <= overrun;
      if (header_accept) begin
        frame_overrun <= 1'b0;
      end else if (overrun) begin
        frame_overrun <= 1'b1;
      end
    end
  end

endmodule
