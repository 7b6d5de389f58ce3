// ============================================================================
// scan_shift_tb.sv: random pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Shift clock, 25 MHz on both clock ports
  localparam time PERIOD = 40ns;
  localparam int  MARGIN = 128;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Chain table and DUT, written by scan_chains.py from the netlist
  `include "scan_shift_dut.svh"

  localparam int CYCLES = LONGEST + MARGIN;

  logic [CHAINS-1:0] history [CYCLES + 1];
  int                checked [CHAINS];
  int                errors  [CHAINS];
  int                failed_chains;

  // scan_in is applied after each falling edge and captured on the rising
  // one, so after rising edge e the last flip-flop of a chain of length L
  // holds the bit applied before edge e - L + 1.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain]  = 0;
    end
    history[0] = CHAINS'($urandom);
    for (int word = 32; word < CHAINS; word += 32) begin
      history[0] ^= CHAINS'($urandom) << word;
    end
    scan_in = history[0];

    for (int edge_index = 1; edge_index <= CYCLES; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[edge_index - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            errors[chain]++;
          end
        end
      end
      history[edge_index] = CHAINS'($urandom);
      for (int word = 32; word < CHAINS; word += 32) begin
        history[edge_index] ^= CHAINS'($urandom) << word;
      end
      scan_in = history[edge_index];
    end

    // Results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %0d  bits checked %0d  mismatches %0d",
               chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < MARGIN) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
