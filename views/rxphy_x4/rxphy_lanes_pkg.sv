// ============================================================================
// rxphy_lanes_pkg.sv: lane words that the testbench hands the PHY model
// ============================================================================

package rxphy_lanes_pkg;

  logic [15:0] lane_data  [4];
  logic [1:0]  lane_k     [4];
  logic        lane_valid [4];
  logic        lane_err   [4];
  logic [19:0] ctl_seen;

endpackage
