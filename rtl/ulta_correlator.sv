// ============================================================================
// ulta_correlator.sv: lag schedule, reduction and MAC lanes
// ============================================================================

module ulta_correlator
  import ulta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        start,
  input  logic [3:0]                  corr_shift,

  // Capture SRAM read port
  output logic [SITES-1:0]            read_enable,
  output logic [7:0]                  read_address_ref,
  output logic [7:0]                  read_address_site,
  input  logic [127:0]                read_data,

  // Sums in ascending lag order, one per cycle
  output logic                        item_valid,
  output logic                        item_first,
  output logic                        item_last,
  output logic [1:0]                  item_site,
  output logic signed [ACC_BITS-1:0]  item_re,
  output logic signed [ACC_BITS-1:0]  item_im
);

  localparam int PASS_CYCLES = CAPTURE_SAMPLES + CORR_LANES - 1;
  localparam int LAST_SITE   = SITES - 1;

  // Saturate x >>> shift to the 8-bit correlator range
  function automatic logic signed [CORR_BITS-1:0] reduce(
    input logic signed [15:0] sample,
    input logic [3:0]         shift
  );
    logic signed [15:0] shifted;
    shifted = sample >>> shift;
    if (shifted > 16'sd127) begin
      return 8'sd127;
    end
    if (shifted < -16'sd128) begin
      return -8'sd128;
    end
    return shifted[CORR_BITS-1:0];
  endfunction

  logic                         running;
  logic [8:0]                   pass_cycle;
  logic signed [5:0]            pass_lag;
  logic [1:0]                   pass_site;
  logic signed [9:0]            ref_index;
  logic                         pass_end;
  logic                         site_end;
  logic [8:0]                   site_index;
  logic                         request_ref;
  logic                         request_site;

  // Pipeline tags: stage 0 holds the SRAM inputs, stage 5 the final sums
  logic [3:0]                   active;
  logic [2:0]                   ref_valid;
  logic [SITES-1:1]             site_select [0:2];
  logic [4:0]                   first;
  logic [5:0]                   last;
  logic                         datapath_enable;

  logic                         datapath_clk;
  logic                         result_clk;
  logic [31:0]                  raw_ref;
  logic [31:0]                  raw_site [1:SITES-1];
  logic [31:0]                  site_word;
  logic [31:0]                  ref_word;
  logic signed [CORR_BITS-1:0]  site_re;
  logic signed [CORR_BITS-1:0]  site_im;
  logic signed [CORR_BITS-1:0]  ref_re [0:CORR_LANES];
  logic signed [CORR_BITS-1:0]  ref_im [0:CORR_LANES];
  logic signed [ACC_BITS-1:0]   acc_re [0:CORR_LANES-1];
  logic signed [ACC_BITS-1:0]   acc_im [0:CORR_LANES-1];
  logic signed [ACC_BITS-1:0]   result_re [0:CORR_LANES-1];
  logic signed [ACC_BITS-1:0]   result_im [0:CORR_LANES-1];

  logic signed [5:0]            result_lag;
  logic [1:0]                   result_site;
  logic signed [6:0]            result_next_lag;
  logic                         feeding;
  logic [1:0]                   feed_count;
  logic signed [6:0]            feed_lag;
  logic [1:0]                   feed_lane;

  // ==========================================================================
  // Lag schedule
  // ==========================================================================

  // Lane i of a pass starting at pass_lag takes lag pass_lag + CORR_LANES - 1 - i
  assign pass_end = (pass_cycle == PASS_CYCLES - 1);
  assign site_end = (pass_lag + CORR_LANES > LAG_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      pass_cycle <= '0;
      pass_lag   <= '0;
      pass_site  <= '0;
      ref_index  <= '0;
    end else if (start) begin
      running    <= 1'b1;
      pass_cycle <= '0;
      pass_lag   <= -6'sd16;
      pass_site  <= 2'd1;
      ref_index  <= -10'sd16;
    end else if (running && !pass_end) begin
      pass_cycle <= pass_cycle + 9'd1;
      ref_index  <= ref_index + 10'sd1;
    end else if (running && !site_end) begin
      pass_cycle <= '0;
      pass_lag   <= pass_lag + 6'(CORR_LANES);
      ref_index  <= 10'(pass_lag) + 10'(CORR_LANES);
    end else if (running) begin
      running    <= (pass_site != LAST_SITE);
      pass_cycle <= '0;
      pass_lag   <= -6'sd16;
      pass_site  <= pass_site + 2'd1;
      ref_index  <= -10'sd16;
    end
  end

  // Site-0 words outside 0 to 255 are not read and enter as zero
  assign site_index   = pass_cycle - 9'(CORR_LANES - 1);
  assign request_ref  = running & (ref_index[9:8] == 2'b00);
  assign request_site = running & (pass_cycle >= CORR_LANES - 1);

  assign read_address_ref  = ref_index[7:0];
  assign read_address_site = site_index[7:0];

  always_comb begin
    read_enable = '0;
    read_enable[0] = request_ref;
    read_enable[pass_site] = request_site;
  end

  // ==========================================================================
  // Pipeline tags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= '0;
      ref_valid       <= '0;
      site_select[0]  <= '0;
      site_select[1]  <= '0;
      site_select[2]  <= '0;
      first           <= '0;
      last            <= '0;
      datapath_enable <= 1'b0;
    end else begin
      active          <= {active[2:0], running};
      ref_valid       <= {ref_valid[1:0], request_ref};
      site_select[0]  <= read_enable[SITES-1:1];
      site_select[1]  <= site_select[0];
      site_select[2]  <= site_select[1];
      first           <= {first[3:0], running & (pass_cycle == 9'd0)};
      last            <= {last[4:0], running & pass_end};
      datapath_enable <= |active;
    end
  end

  // ==========================================================================
  // Reduction
  // ==========================================================================

  ulta_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // SRAM outputs go straight into these flops
  always_ff @(posedge datapath_clk) begin
    raw_ref <= read_data[31:0];
  end

  for (genvar site = 1; site < SITES; site++) begin : g_raw
    always_ff @(posedge datapath_clk) begin
      raw_site[site] <= read_data[32*site +: 32];
    end
  end

  // An unread word selects nothing and reduces to zero
  always_comb begin
    site_word = '0;
    for (int site = 1; site < SITES; site++) begin
      site_word = site_word | (raw_site[site] & {32{site_select[2][site]}});
    end
  end

  assign ref_word = raw_ref & {32{ref_valid[2]}};

  always_ff @(posedge datapath_clk) begin
    site_re <= reduce(site_word[15:0], corr_shift);
    site_im <= reduce(site_word[31:16], corr_shift);
  end

  assign ref_re[0] = reduce(ref_word[15:0], corr_shift);
  assign ref_im[0] = reduce(ref_word[31:16], corr_shift);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < CORR_LANES; lane++) begin : g_lane
    ulta_corr_lane u_lane (
      .clk       (datapath_clk),
      .rst_n     (rst_n),
      .site_re   (site_re),
      .site_im   (site_im),
      .ref_re_in (ref_re[lane]),
      .ref_im_in (ref_im[lane]),
      .ref_re    (ref_re[lane+1]),
      .ref_im    (ref_im[lane+1]),
      .clear     (first[4]),
      .acc_re    (acc_re[lane]),
      .acc_im    (acc_im[lane])
    );
  end

  // ==========================================================================
  // Pass results
  // ==========================================================================

  ulta_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (last[5]),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int lane = 0; lane < CORR_LANES; lane++) begin
      result_re[lane] <= acc_re[lane];
      result_im[lane] <= acc_im[lane];
    end
  end

  // Lag and site of the pass held in the result registers
  assign result_next_lag = 7'(result_lag) + 7'(CORR_LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_lag  <= '0;
      result_site <= '0;
    end else if (start) begin
      result_lag  <= 6'sd16;
      result_site <= '0;
    end else if (last[5] && result_next_lag > LAG_MAX) begin
      result_lag  <= -6'sd16;
      result_site <= result_site + 2'd1;
    end else if (last[5]) begin
      result_lag  <= result_next_lag[5:0];
    end
  end

  // ==========================================================================
  // Result feed
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding    <= 1'b0;
      feed_count <= '0;
    end else if (last[5]) begin
      feeding    <= 1'b1;
      feed_count <= '0;
    end else if (feeding) begin
      feeding    <= (feed_count != CORR_LANES - 1);
      feed_count <= feed_count + 2'd1;
    end
  end

  // Lags beyond +16 of the last pass are dropped here
  assign feed_lag  = 7'(result_lag) + 7'(feed_count);
  assign feed_lane = 2'(CORR_LANES - 1) - feed_count;

  assign item_valid = feeding & (feed_lag <= LAG_MAX);
  assign item_first = (feed_lag == -LAG_MAX);
  assign item_last  = (feed_lag == LAG_MAX);
  assign item_site  = result_site;
  assign item_re    = result_re[feed_lane];
  assign item_im    = result_im[feed_lane];

endmodule
