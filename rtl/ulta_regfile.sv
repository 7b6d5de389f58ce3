// ============================================================================
// ulta_regfile.sv: control and status registers, core domain
// ============================================================================

module ulta_regfile
  import ulta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register access
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // Timeline
  input  logic [31:0] tl_now,
  input  logic        tl_load_done,
  input  logic        tl_loaded,
  output logic [31:0] tl_load_value,
  output logic        tl_load_arm,

  // Site status, bit k for site k
  input  logic [3:0]  sts_crc_error,
  input  logic [3:0]  sts_underrun,
  input  logic [3:0]  sts_overrun,
  input  logic [3:0]  sts_lock,

  // Loop results
  input  logic        loop_update,
  input  logic        loop_busy,
  input  logic [31:0] loop_capture_tl,
  input  logic [24:0] loop_new_delay [1:3],
  input  logic [31:0] loop_offset [1:3],
  input  logic [26:0] loop_peak [1:3],

  // Controls
  output logic [3:0]  site_enable,
  output logic [19:0] phy_ctrl,
  output logic        loop_enable,
  output logic [7:0]  loop_gain,
  output logic [7:0]  loop_thresh,
  output logic [3:0]  loop_shift,
  output logic [24:0] site_delay [0:3],
  output logic [8:0]  site_dmin [0:3],
  output logic [8:0]  site_dmax [0:3]
);

  localparam int COUNT_BITS = 16;
  localparam int OFFSET_FLAGS = 4;

  // Loop results held per site (site 0 has none)
  logic [15:0]                  update_count;
  logic [31:0]                  capture_tl;
  logic [OFFSET_BITS-1:0]       offset_value [1:3];
  logic [OFFSET_FLAGS-1:0]      offset_flags [1:3];
  logic [MAG_BITS-1:0]          peak_value [1:3];

  // Counters
  logic [COUNT_BITS-1:0]        crc_errors [0:3];
  logic [COUNT_BITS-1:0]        underruns [0:3];
  logic [COUNT_BITS-1:0]        overruns [0:3];

  // Decode
  logic [31:0] write_mask;
  logic [11:0] word_address;
  logic        site_space;
  logic [1:0]  site_index;
  logic [4:0]  site_offset;
  logic [3:0]  site_select;
  logic        write_site_enable;
  logic        write_phy_ctrl;
  logic        write_tl_load;
  logic        write_tl_ctrl;
  logic        write_loop_ctrl;
  logic [3:0]  write_delay;
  logic [3:0]  write_limits;
  logic [3:0]  write_crc_errors;
  logic [3:0]  write_underruns;
  logic [3:0]  write_overruns;
  logic [31:0] read_value;
  logic        mapped;

  assign write_mask = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};

  assign word_address = {reg_addr[11:2], 2'b00};
  assign site_space = reg_addr[11:7] == REG_SITE_BASE[11:7];
  assign site_index = reg_addr[6:5];
  assign site_offset = {reg_addr[4:2], 2'b00};

  always_comb begin
    site_select = '0;
    site_select[site_index] = site_space;
  end

  // Write strobes
  assign write_site_enable = reg_write & (word_address == REG_SITE_ENABLE);
  assign write_phy_ctrl = reg_write & (word_address == REG_PHY_CTRL);
  assign write_tl_load = reg_write & (word_address == REG_TL_LOAD);
  assign write_tl_ctrl = reg_write & (word_address == REG_TL_CTRL);
  assign write_loop_ctrl = reg_write & (word_address == REG_LOOP_CTRL);
  assign write_delay = {4{reg_write & (site_offset == SITE_DELAY)}} & site_select;
  assign write_limits = {4{reg_write & (site_offset == SITE_LIMITS)}} & site_select;
  assign write_crc_errors = {4{reg_write & (site_offset == SITE_CRC_ERRORS)}} & site_select;
  assign write_underruns = {4{reg_write & (site_offset == SITE_UNDERRUNS)}} & site_select;
  assign write_overruns = {4{reg_write & (site_offset == SITE_OVERRUNS)}} & site_select;

  // Global controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_enable <= '0;
      phy_ctrl <= '0;
      tl_load_value <= '0;
      loop_enable <= 1'b0;
      loop_gain <= '0;
      loop_thresh <= '0;
      loop_shift <= '0;
    end else begin
      if (write_site_enable) begin
        site_enable <= (site_enable & ~write_mask[3:0]) | (reg_wdata[3:0] & write_mask[3:0]);
      end
      if (write_phy_ctrl) begin
        phy_ctrl <= (phy_ctrl & ~write_mask[19:0]) | (reg_wdata[19:0] & write_mask[19:0]);
      end
      if (write_tl_load) begin
        tl_load_value <= (tl_load_value & ~write_mask) | (reg_wdata & write_mask);
      end
      if (write_loop_ctrl & reg_wstrb[0]) begin
        loop_enable <= reg_wdata[0];
      end
      if (write_loop_ctrl & reg_wstrb[1]) begin
        loop_gain <= reg_wdata[15:8];
      end
      if (write_loop_ctrl & reg_wstrb[2]) begin
        loop_thresh <= reg_wdata[23:16];
      end
      if (write_loop_ctrl & reg_wstrb[3]) begin
        loop_shift <= reg_wdata[27:24];
      end
    end
  end

  // Timeline load: a write of LOAD wins over the load taking effect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_load_arm <= 1'b0;
    end else if (write_tl_ctrl & reg_wstrb[0] & reg_wdata[0]) begin
      tl_load_arm <= 1'b1;
    end else if (tl_load_done) begin
      tl_load_arm <= 1'b0;
    end
  end

  // Loop results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
      capture_tl <= '0;
    end else if (loop_update) begin
      update_count <= update_count + 16'd1;
      capture_tl <= loop_capture_tl;
    end
  end

  for (genvar site = 1; site < SITES; site++) begin : g_result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_value[site] <= '0;
        offset_flags[site] <= '0;
        peak_value[site] <= '0;
      end else if (loop_update) begin
        offset_value[site] <= loop_offset[site][OFFSET_BITS-1:0];
        offset_flags[site] <= loop_offset[site][31:28];
        peak_value[site] <= loop_peak[site];
      end
    end
  end

  // Site registers
  for (genvar site = 0; site < SITES; site++) begin : g_site

    // Site 0 is the reference and takes no loop update. Elsewhere a
    // software write wins over the loop step in the same cycle.
    if (site == 0) begin : g_reference
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          site_delay[site] <= '0;
        end else if (write_delay[site]) begin
          site_delay[site] <= (site_delay[site] & ~write_mask[24:0]) | (reg_wdata[24:0] & write_mask[24:0]);
        end
      end
    end else begin : g_loop
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          site_delay[site] <= '0;
        end else if (write_delay[site]) begin
          site_delay[site] <= (site_delay[site] & ~write_mask[24:0]) | (reg_wdata[24:0] & write_mask[24:0]);
        end else if (loop_update) begin
          site_delay[site] <= loop_new_delay[site];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        site_dmin[site] <= '0;
        site_dmax[site] <= '1;
      end else if (write_limits[site]) begin
        site_dmin[site] <= (site_dmin[site] & ~write_mask[8:0]) | (reg_wdata[8:0] & write_mask[8:0]);
        site_dmax[site] <= (site_dmax[site] & ~write_mask[24:16]) | (reg_wdata[24:16] & write_mask[24:16]);
      end
    end

    // Saturating counters: a write clears, and a count in that cycle is lost.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        crc_errors[site] <= '0;
        underruns[site] <= '0;
        overruns[site] <= '0;
      end else begin
        if (write_crc_errors[site]) begin
          crc_errors[site] <= '0;
        end else if (sts_crc_error[site] & (crc_errors[site] != '1)) begin
          crc_errors[site] <= crc_errors[site] + 16'd1;
        end
        if (write_underruns[site]) begin
          underruns[site] <= '0;
        end else if (sts_underrun[site] & (underruns[site] != '1)) begin
          underruns[site] <= underruns[site] + 16'd1;
        end
        if (write_overruns[site]) begin
          overruns[site] <= '0;
        end else if (sts_overrun[site] & (overruns[site] != '1)) begin
          overruns[site] <= overruns[site] + 16'd1;
        end
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    if (site_space) begin
      case (site_offset)
        SITE_DELAY: begin
          read_value[24:0] = site_delay[site_index];
        end
        SITE_LIMITS: begin
          read_value[8:0] = site_dmin[site_index];
          read_value[24:16] = site_dmax[site_index];
        end
        SITE_CRC_ERRORS: begin
          read_value[15:0] = crc_errors[site_index];
        end
        SITE_UNDERRUNS: begin
          read_value[15:0] = underruns[site_index];
        end
        SITE_OVERRUNS: begin
          read_value[15:0] = overruns[site_index];
        end
        SITE_STATUS: begin
          read_value[0] = sts_lock[site_index];
        end
        SITE_OFFSET: begin
          if (site_index != 2'd0) begin
            read_value[27:0] = 28'(signed'(offset_value[site_index]));
            read_value[31:28] = offset_flags[site_index];
          end
        end
        default: begin
          // Peak
          if (site_index != 2'd0) begin
            read_value[MAG_BITS-1:0] = peak_value[site_index];
          end
        end
      endcase
    end else begin
      case (word_address)
        REG_ID: begin
          read_value = ID_VALUE;
        end
        REG_SITE_ENABLE: begin
          read_value[3:0] = site_enable;
        end
        REG_PHY_CTRL: begin
          read_value[19:0] = phy_ctrl;
        end
        REG_TL_LOAD: begin
          read_value = tl_load_value;
        end
        REG_TL_CTRL: begin
          read_value[0] = tl_load_arm;
          read_value[1] = tl_loaded;
        end
        REG_TL_NOW: begin
          read_value = tl_now;
        end
        REG_LOOP_CTRL: begin
          read_value[0] = loop_enable;
          read_value[15:8] = loop_gain;
          read_value[23:16] = loop_thresh;
          read_value[27:24] = loop_shift;
        end
        REG_LOOP_STATUS: begin
          read_value[15:0] = update_count;
          read_value[16] = loop_busy;
        end
        REG_CAPTURE_TL: begin
          read_value = capture_tl;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  // Response, held until the next access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_write | reg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write | reg_read) begin
      reg_error <= ~mapped;
    end
    if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
