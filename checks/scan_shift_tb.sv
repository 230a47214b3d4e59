`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"   // CHAIN_LENGTH, CHAIN_INVERTS, WINDOW

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + WINDOW;

  // PORTS
  logic         core_clk = 0;
  logic         hclk = 0;
  logic         core_rst_n = 1;
  logic         hresetn = 1;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  hopak_hra dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hp_tvalid       (1'b0),
    .hp_tdata        (512'd0),
    .hp_tkeep        (64'd0),
    .hp_tlast        (1'b0),
    .hp_tuser        (96'd0),
    .hp_credit_valid (),
    .nt_tvalid       (1'b0),
    .nt_tready       (),
    .nt_tdata        (512'd0),
    .nt_tkeep        (64'd0),
    .nt_tlast        (1'b0),
    .nt_tuser        (96'd0),
    .mo_tvalid       (),
    .mo_tready       (1'b0),
    .mo_tdata        (),
    .mo_tkeep        (),
    .mo_tlast        (),
    .mo_tuser        (),
    .mo_tag          (),
    .mo_recirculated (),
    .hsel            (1'b0),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd0),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hrdata          (),
    .hreadyout       (),
    .hresp           (),
    .bist_done       (),
    .bist_fail       (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run at the shift period in phase, each from its own pin.
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  // PATTERNS
  // Every chain gets its own pseudo-random sequence, so that two crossed chains of equal length
  // still show up as a mismatch.
  logic pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[0];
      end
    end
  end

  // SHIFT AND COMPARE
  // The bit applied before rising edge k + 1 reaches scan_out after edge k + length, inverted where
  // the chain holds an odd number of inversions. scan_out is read at the falling edge.
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end
    for (int edges = 1; edges < CYCLES; edges++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edges - CHAIN_LENGTH[chain];
        if (index >= 0 && index < WINDOW) begin
          automatic logic expected = pattern[chain][index] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != WINDOW) begin
        $error("chain %0d: %0d of %0d bits compared", chain, compared[chain], WINDOW);
      end else if (errors[chain] != 0) begin
        $error("chain %0d: %0d of %0d bits wrong after %0d shifts", chain, errors[chain], WINDOW, CHAIN_LENGTH[chain]);
      end else begin
        $display("chain %0d: %0d bits through %0d flops", chain, WINDOW, CHAIN_LENGTH[chain]);
      end
    end
    $finish;
  end

endmodule
