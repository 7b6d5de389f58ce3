// ============================================================================
// ulta_queue.sv: antenna queue SRAMs with a one-entry write buffer
// ============================================================================

module ulta_queue
  import ulta_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Read in the next cycle
  input  logic                     read_next,
  input  logic [QUEUE_ABITS-1:0]   read_address_next,

  // Write from the write side
  input  logic                     write_request,
  input  logic [QUEUE_ABITS-1:0]   write_address,
  input  logic [2*SAMPLE_BITS-1:0] write_data0,
  input  logic [2*SAMPLE_BITS-1:0] write_data1,

  output logic                     buffer_valid,
  output logic [QUEUE_ABITS-1:0]   buffer_address,

  // SRAM output registers
  output logic [2*SAMPLE_BITS-1:0] read_data0,
  output logic [2*SAMPLE_BITS-1:0] read_data1
);

  localparam int WORD_BITS = 32;
  localparam int PAD_BITS  = WORD_BITS - 2 * SAMPLE_BITS;

  logic [2*SAMPLE_BITS-1:0] buffer_data0;
  logic [2*SAMPLE_BITS-1:0] buffer_data1;

  logic                     sram_enable;
  logic                     sram_write;
  logic [QUEUE_ABITS-1:0]   sram_address;
  logic [2*SAMPLE_BITS-1:0] sram_data0;
  logic [2*SAMPLE_BITS-1:0] sram_data1;

  // ==========================================================================
  // Port schedule
  // ==========================================================================

  // Reads own their cycles. A write goes to the SRAM in the next free cycle,
  // the buffered one first, and waits in the buffer only behind a read.
  logic write_hold;

  assign write_hold = write_request & (read_next | buffer_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= write_hold | (buffer_valid & read_next);
    end
  end

  // Every request is copied, so the read decision only steers buffer_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_address <= '0;
      buffer_data0   <= '0;
      buffer_data1   <= '0;
    end else if (write_request) begin
      buffer_address <= write_address;
      buffer_data0   <= write_data0;
      buffer_data1   <= write_data1;
    end
  end

  // A sample never completes while another one still waits, as samples
  // come three cycles apart and reads take at most two cycles in a row. The
  // check is kept out of synthesis, which would leave a $check cell.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_request && buffer_valid));
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= '0;
      sram_data0   <= '0;
      sram_data1   <= '0;
    end else begin
      sram_enable <= read_next | buffer_valid | write_request;
      sram_write  <= ~read_next & (buffer_valid | write_request);
      if (read_next) begin
        sram_address <= read_address_next;
      end else if (buffer_valid) begin
        sram_address <= buffer_address;
      end else begin
        sram_address <= write_address;
      end
      if (buffer_valid) begin
        sram_data0 <= buffer_data0;
        sram_data1 <= buffer_data1;
      end else begin
        sram_data0 <= write_data0;
        sram_data1 <= write_data1;
      end
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic [WORD_BITS-1:0] sram_read0;
  logic [WORD_BITS-1:0] sram_read1;

  ulta_sram_512x32 u_antenna0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({{PAD_BITS{1'b0}}, sram_data0}),
    .read_data  (sram_read0)
  );

  ulta_sram_512x32 u_antenna1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({{PAD_BITS{1'b0}}, sram_data1}),
    .read_data  (sram_read1)
  );

  // Output flops beside the macros with nothing in front, for the SRAM's
  // slow clock-to-output
  always_ff @(posedge clk) begin
    read_data0 <= sram_read0[2*SAMPLE_BITS-1:0];
    read_data1 <= sram_read1[2*SAMPLE_BITS-1:0];
  end

endmodule
