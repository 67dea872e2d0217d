// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic         clk_core = 1'b1;
  logic         clk_reg = 1'b1;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         adc_valid = 1'b0;
  logic [95:0]  adc_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire          ddc_valid;
  wire  [111:0] ddc_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  scioto_bmc dut (.*);

  // Run both clocks in phase, as the shift mode has them
  always #(PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_reg = ~clk_reg;
  end

  int unsigned seed = 1;
  int longest;
  int cycles;
  int fewest;
  bit pattern [CHAIN_COUNT][$];
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_shift: chain %0d has %0d flops, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting");
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      first_mismatch[chain] = -1;
    end

    // Fill every chain once, then compare for two more lengths
    cycles = 3 * longest + 16;
    $display("scan_shift: seed %0d, %0d shift cycles at %.1f ns", seed, cycles, PERIOD);

    // Compare after each rising edge, then drive the next bit, both on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
              $display("scan_shift: chain %0d differs first at cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0 && cycle > 0) begin
        $display("scan_shift: cycle %0d of %0d, %0d mismatches so far", cycle, cycles, mismatches.sum());
      end
    end

    // Report each chain
    fewest = cycles;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (checked[chain] < fewest) fewest = checked[chain];
      $display("scan_shift: chain %0d: %0d bits compared, %0d mismatches%s", chain, checked[chain],
               mismatches[chain], mismatches[chain] ? $sformatf(" from cycle %0d", first_mismatch[chain]) : "");
    end
    if (mismatches.sum() == 0 && fewest >= 2 * longest) begin
      $display("scan_shift: PASS (%0d chains, %0d bits compared)", CHAIN_COUNT, checked.sum());
    end else begin
      $error("scan_shift: FAIL (%0d mismatches in %0d bits)", mismatches.sum(), checked.sum());
    end
    $finish;
  end

endmodule
