// ============================================================================
// ulta_read_side.sv: delayed queue reads, window and interpolator stream
// ============================================================================

module ulta_read_side
  import ulta_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Registered timeline and delay
  input  logic                          tl_tick,
  input  logic [31:0]                   tl_value,
  input  logic [DELAY_BITS-1:0]         delay,
  input  logic [FRAC_BITS-1:0]          frac,

  // Queue reads
  output logic                          read_next,
  output logic [QUEUE_ABITS-1:0]        read_address_next,
  output logic [31:0]                   read_index,
  input  logic                          read_good,
  input  logic [2*SAMPLE_BITS-1:0]      read_data0,
  input  logic [2*SAMPLE_BITS-1:0]      read_data1,

  output logic                          sts_underrun,

  // Interpolator stream
  output logic                          stream_valid,
  output logic signed [SAMPLE_BITS-1:0] stream_z_ahead,
  output logic signed [SAMPLE_BITS-1:0] stream_z0,
  output logic signed [SAMPLE_BITS-1:0] stream_z1,
  output logic signed [SAMPLE_BITS-1:0] stream_z2,
  output logic [MU_BITS-1:0]            stream_mu,
  output logic [MU6_BITS-1:0]           stream_u,
  output logic                          stream_ant,
  output logic                          stream_q,
  output logic                          stream_frame,
  output logic                          stream_zero
);

  localparam int STREAMS = 4;
  localparam int TAPS    = 4;

  // ==========================================================================
  // Period plan
  // ==========================================================================

  // The tick in tl_tick carries v, the value of the next tick. The reads for
  // v are planned here and the window for v - 1 is shifted in on the same edge.
  logic [3:1] tick_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delay <= '0;
    end else begin
      tick_delay <= {tick_delay[2:1], tl_tick};
    end
  end

  logic [31:0] current_index;
  logic [31:0] ahead_index;
  logic [31:0] last_ahead;
  logic        plan_valid;
  logic        slip_forward;
  logic        slip_back;
  logic [31:0] first_index;
  logic        first_read;
  logic        second_pending;

  // Carry select: the low nine bits are added exactly, and their carry or
  // borrow picks the upper bits among three values ready in parallel. Only
  // m + 1 can carry out.
  logic signed [10:0] current_low;
  logic signed [10:0] ahead_low;
  logic [31:9]        value_high_less;
  logic [31:9]        value_high_more;
  logic [31:9]        current_high;
  logic [31:9]        ahead_high;

  assign current_low     = 11'(tl_value[8:0]) - 11'(delay);
  assign ahead_low       = 11'(tl_value[8:0]) + 11'd1 - 11'(delay);
  assign value_high_less = tl_value[31:9] - 1'b1;
  assign value_high_more = tl_value[31:9] + 1'b1;
  assign current_high    = current_low[10] ? value_high_less : tl_value[31:9];

  always_comb begin
    case (ahead_low[10:9])
      2'b11:   ahead_high = value_high_less;
      2'b01:   ahead_high = value_high_more;
      default: ahead_high = tl_value[31:9];
    endcase
  end

  assign current_index = {current_high, current_low[8:0]};
  assign ahead_index   = {ahead_high, ahead_low[8:0]};

  // Test a + b + c == k (mod 2^32) without a carry chain: a carry-save stage,
  // then every bit checks the carry it needs against the one its lower
  // neighbour makes.
  function automatic logic sum_equals(input logic [31:0] a, input logic [31:0] b,
                                      input logic [31:0] c, input logic [31:0] k);
    logic [31:0] half_sum;
    logic [31:0] half_carry;
    logic [31:0] carry_in;
    logic [31:0] carry_out;
    half_sum   = a ^ b ^ c;
    half_carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    carry_in   = half_sum ^ half_carry ^ k;
    carry_out  = (half_sum & half_carry) | (half_sum & carry_in) | (half_carry & carry_in);
    return ~carry_in[0] & (carry_out[30:0] == carry_in[31:1]);
  endfunction

  // Against the previous period, with m' + 1 in last_ahead: m - m' = 2 reads
  // x(m) too, m - m' = 0 reads nothing, anything else reads x(m + 1) alone.
  // m - m' is tl_value - D - last_ahead + 1, and tl_value - D - last_ahead is
  // tl_value + ~D + ~last_ahead + 2.
  logic [31:0] delay_inverse;
  logic [31:0] ahead_inverse;

  assign delay_inverse = ~32'(delay);
  assign ahead_inverse = ~last_ahead;
  assign slip_forward  = plan_valid & sum_equals(tl_value, delay_inverse, ahead_inverse, 32'hFFFF_FFFF);
  assign slip_back     = plan_valid & sum_equals(tl_value, delay_inverse, ahead_inverse, 32'hFFFF_FFFD);
  assign first_index  = slip_forward ? current_index : ahead_index;
  assign first_read   = tl_tick & ~slip_back;

  assign read_next         = first_read | second_pending;
  assign read_address_next = second_pending ? last_ahead[QUEUE_ABITS-1:0] : first_index[QUEUE_ABITS-1:0];

  logic [1:0]         plan_shift;
  logic               plan_frame;
  logic [MU_BITS-1:0] plan_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_ahead     <= '0;
      plan_valid     <= 1'b0;
      plan_shift     <= 2'd0;
      plan_frame     <= 1'b0;
      plan_mu        <= '0;
      second_pending <= 1'b0;
    end else begin
      second_pending <= tl_tick & slip_forward;
      if (tl_tick) begin
        last_ahead <= ahead_index;
        plan_valid <= 1'b1;
        plan_frame <= (tl_value[4:0] == 5'h00);
        plan_mu    <= frac[FRAC_BITS-1:FRAC_BITS-MU_BITS];
        if (slip_forward) begin
          plan_shift <= 2'd2;
        end else if (slip_back) begin
          plan_shift <= 2'd0;
        end else begin
          plan_shift <= 2'd1;
        end
      end
    end
  end

  // mu / 6 on its own stage
  logic [MU_BITS+MU6_BITS-1:0] sixth_product;
  logic [MU6_BITS-1:0]         plan_u;

  assign sixth_product = plan_mu * SIXTH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_u <= '0;
    end else if (tick_delay[1]) begin
      plan_u <= sixth_product[MU_BITS+MU6_BITS-1:MU_BITS];
    end
  end

  // ==========================================================================
  // Reads and slot verdicts
  // ==========================================================================

  logic read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index   <= '0;
      read_active  <= 1'b0;
      sts_underrun <= 1'b0;
    end else begin
      read_active  <= read_next;
      sts_underrun <= read_active & ~read_good;
      if (first_read) begin
        read_index <= first_index;
      end else if (second_pending) begin
        read_index <= last_ahead;
      end
    end
  end

  // Verdicts and data of the two reads meet at the tick
  logic                     first_zero;
  logic                     second_zero;
  logic [2*SAMPLE_BITS-1:0] first_data0;
  logic [2*SAMPLE_BITS-1:0] first_data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_zero  <= 1'b1;
      second_zero <= 1'b1;
      first_data0 <= '0;
      first_data1 <= '0;
    end else begin
      if (tick_delay[2]) begin
        first_zero <= sts_underrun;
      end
      if (tick_delay[3]) begin
        second_zero <= sts_underrun;
        first_data0 <= first_zero ? '0 : read_data0;
        first_data1 <= first_zero ? '0 : read_data1;
      end
    end
  end

  logic [2*SAMPLE_BITS-1:0]      second_data0;
  logic [2*SAMPLE_BITS-1:0]      second_data1;
  logic signed [SAMPLE_BITS-1:0] first_sample  [STREAMS];
  logic signed [SAMPLE_BITS-1:0] second_sample [STREAMS];

  assign second_data0 = second_zero ? '0 : read_data0;
  assign second_data1 = second_zero ? '0 : read_data1;

  // Stream order: antenna 0 I and Q, antenna 1 I and Q
  assign first_sample[0]  = first_data0[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign first_sample[1]  = first_data0[SAMPLE_BITS-1:0];
  assign first_sample[2]  = first_data1[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign first_sample[3]  = first_data1[SAMPLE_BITS-1:0];
  assign second_sample[0] = second_data0[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign second_sample[1] = second_data0[SAMPLE_BITS-1:0];
  assign second_sample[2] = second_data1[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign second_sample[3] = second_data1[SAMPLE_BITS-1:0];

  // ==========================================================================
  // Window
  // ==========================================================================

  // Each stream's four taps rotate by one position every cycle, so position
  // 0 always holds the stream at the interpolator input. At the tick every
  // stream sits one position up, and the shift is written back aligned.
  logic signed [SAMPLE_BITS-1:0] tap [STREAMS][TAPS];
  logic [TAPS-1:0]               tap_zero;
  logic [TAPS-1:0]               tap_zero_next;
  logic                          window_update;

  assign window_update = tl_tick & plan_valid;

  always_comb begin
    case (plan_shift)
      2'd1:    tap_zero_next = {tap_zero[2:0], first_zero};
      2'd2:    tap_zero_next = {tap_zero[1:0], first_zero, second_zero};
      default: tap_zero_next = tap_zero;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_zero <= '1;
      for (int position = 0; position < STREAMS; position++) begin
        for (int age = 0; age < TAPS; age++) begin
          tap[position][age] <= '0;
        end
      end
    end else begin
      for (int position = 0; position < STREAMS; position++) begin
        for (int age = 0; age < TAPS; age++) begin
          tap[position][age] <= tap[(position + 1) % STREAMS][age];
        end
      end
      if (window_update) begin
        tap_zero <= tap_zero_next;
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (plan_shift == 2'd1) begin
            tap[stream][0] <= first_sample[stream];
            tap[stream][1] <= tap[(stream + 1) % STREAMS][0];
            tap[stream][2] <= tap[(stream + 1) % STREAMS][1];
            tap[stream][3] <= tap[(stream + 1) % STREAMS][2];
          end else if (plan_shift == 2'd2) begin
            tap[stream][0] <= second_sample[stream];
            tap[stream][1] <= first_sample[stream];
            tap[stream][2] <= tap[(stream + 1) % STREAMS][0];
            tap[stream][3] <= tap[(stream + 1) % STREAMS][1];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stream tags
  // ==========================================================================

  logic [1:0] stream_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_index <= 2'd0;
      stream_mu    <= '0;
      stream_u     <= '0;
      stream_frame <= 1'b0;
      stream_zero  <= 1'b1;
    end else begin
      stream_index <= window_update ? 2'd0 : stream_index + 1'b1;
      if (window_update) begin
        stream_valid <= 1'b1;
        stream_mu    <= plan_mu;
        stream_u     <= plan_u;
        stream_frame <= plan_frame;
        stream_zero  <= |tap_zero_next;
      end
    end
  end

  assign stream_ant     = stream_index[1];
  assign stream_q       = stream_index[0];
  assign stream_z_ahead = tap[0][0];
  assign stream_z0      = tap[0][1];
  assign stream_z1      = tap[0][2];
  assign stream_z2      = tap[0][3];

endmodule
