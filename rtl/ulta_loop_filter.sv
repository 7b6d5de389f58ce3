// ============================================================================
// ulta_loop_filter.sv: delay update of sites 1 to 3
// ============================================================================

module ulta_loop_filter
  import ulta_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Peak results
  input  logic                          result_valid,
  input  logic [1:0]                    result_site,
  input  logic signed [OFFSET_BITS-1:0] result_offset,
  input  logic                          result_edge,
  input  logic                          result_weak,
  input  logic                          result_zeroed,
  input  logic [MAG_BITS-1:0]           result_peak,

  input  logic [7:0]                    gain,
  input  logic                          tl_loaded,
  input  logic [24:0]                   site_delay [1:3],
  input  logic [8:0]                    site_dmin [1:3],
  input  logic [8:0]                    site_dmax [1:3],

  output logic                          loop_update,
  output logic [24:0]                   loop_new_delay [1:3],
  output logic [31:0]                   loop_offset [1:3],
  output logic [MAG_BITS-1:0]           loop_peak [1:3]
);

  localparam int PRODUCT_BITS = OFFSET_BITS + 8;
  localparam int STEP_BITS    = 17;
  localparam int SUM_BITS     = 27;
  localparam int STEP_LIMIT   = 65535;

  // Phases of one site's step and of the update after the last site
  localparam logic [3:0] PHASE_IDLE     = 4'd0;
  localparam logic [3:0] PHASE_STEP     = 4'd9;
  localparam logic [3:0] PHASE_SUM      = 4'd10;
  localparam logic [3:0] PHASE_CLAMP    = 4'd11;
  localparam logic [3:0] PHASE_COMPARE  = 4'd12;

  logic [3:0]                       phase;
  logic [3:0]                       phase_next;
  logic                             clock_enable;
  logic                             filter_clk;
  logic [1:0]                       site;
  logic                             hold;
  logic                             gain_bit;
  logic signed [OFFSET_BITS-1:0]    offset;
  logic signed [PRODUCT_BITS-1:0]   product;
  logic signed [PRODUCT_BITS-9:0]   scaled;
  logic signed [STEP_BITS-1:0]      step_value;
  logic signed [STEP_BITS-1:0]      step [1:3];
  logic [24:0]                      delay_used [1:3];
  logic signed [SUM_BITS-1:0]       sum [1:3];
  logic signed [SUM_BITS-1:0]       lower [1:3];
  logic signed [SUM_BITS-1:0]       upper [1:3];
  logic [24:0]                      clamped [1:3];
  logic [24:0]                      new_delay [1:3];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_comb begin
    phase_next = PHASE_IDLE;
    if (result_valid) begin
      phase_next = 4'd1;
    end else if (phase == PHASE_STEP) begin
      phase_next = (site == 2'd3) ? PHASE_SUM : PHASE_IDLE;
    end else if (phase == PHASE_COMPARE) begin
      phase_next = PHASE_IDLE;
    end else if (phase != PHASE_IDLE) begin
      phase_next = phase + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      clock_enable <= 1'b0;
      loop_update  <= 1'b0;
    end else begin
      phase        <= phase_next;
      clock_enable <= (phase_next != PHASE_IDLE) && (phase_next <= PHASE_CLAMP);
      loop_update  <= (phase == PHASE_COMPARE);
    end
  end

  ulta_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (filter_clk)
  );

  // ==========================================================================
  // Result registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site <= '0;
      hold <= 1'b0;
    end else if (result_valid) begin
      site <= result_site;
      hold <= result_edge | result_weak | result_zeroed;
    end
  end

  // Bit 31 (held) is set just before the update
  for (genvar k = 1; k <= 3; k++) begin : g_result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_offset[k] <= '0;
        loop_peak[k]   <= '0;
      end else if (result_valid && result_site == k) begin
        loop_offset[k] <= {1'b0, result_zeroed, result_weak, result_edge, 28'(result_offset)};
        loop_peak[k]   <= result_peak;
      end else if (phase == PHASE_COMPARE) begin
        loop_offset[k][31] <= (new_delay[k] == delay_used[k]);
      end
    end
  end

  // ==========================================================================
  // Step
  // ==========================================================================

  // Offset times GAIN, one bit of GAIN per phase from bit 7 down
  assign offset   = loop_offset[site][OFFSET_BITS-1:0];
  assign gain_bit = gain[3'(4'd8 - phase)];

  always_ff @(posedge filter_clk) begin
    if (phase == 4'd1) begin
      product <= gain_bit ? PRODUCT_BITS'(offset) : '0;
    end else begin
      product <= (product <<< 1) + (gain_bit ? PRODUCT_BITS'(offset) : '0);
    end
  end

  assign scaled = signed'(product[PRODUCT_BITS-1:8]);

  always_comb begin
    if (hold) begin
      step_value = '0;
    end else if (scaled > STEP_LIMIT) begin
      step_value = STEP_BITS'(STEP_LIMIT);
    end else if (scaled < -STEP_LIMIT) begin
      step_value = STEP_BITS'(-STEP_LIMIT);
    end else begin
      step_value = STEP_BITS'(scaled);
    end
  end

  // ==========================================================================
  // Update
  // ==========================================================================

  for (genvar k = 1; k <= 3; k++) begin : g_update
    always_ff @(posedge filter_clk) begin
      if (phase == PHASE_STEP && site == k) begin
        step[k] <= step_value;
      end
    end

    // Both limits are compared at once; a lower limit above the upper one gives the upper
    assign lower[k] = signed'({2'b00, site_dmin[k], 16'h0000});
    assign upper[k] = signed'({2'b00, site_dmax[k], 16'hFFFF});

    always_comb begin
      if (lower[k] > upper[k]) begin
        clamped[k] = upper[k][24:0];
      end else if (sum[k] < lower[k]) begin
        clamped[k] = lower[k][24:0];
      end else if (sum[k] > upper[k]) begin
        clamped[k] = upper[k][24:0];
      end else begin
        clamped[k] = sum[k][24:0];
      end
    end

    // A timeline that is not loaded holds every delay
    always_ff @(posedge filter_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_used[k] <= '0;
        sum[k]        <= '0;
        new_delay[k]  <= '0;
      end else if (phase == PHASE_SUM) begin
        delay_used[k] <= site_delay[k];
        sum[k]        <= signed'({2'b00, site_delay[k]}) + (tl_loaded ? SUM_BITS'(step[k]) : '0);
      end else if (phase == PHASE_CLAMP) begin
        new_delay[k]  <= clamped[k];
      end
    end

    // A DELAY write that lands after the sum was taken wins over the step
    assign loop_new_delay[k] = (site_delay[k] == delay_used[k]) ? new_delay[k] : site_delay[k];
  end

endmodule
