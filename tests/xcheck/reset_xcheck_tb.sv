// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  parameter int TERMS = 4;

  localparam real CORE_PERIOD = 0.8888;
  localparam real REG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int FIRST_ITERATION = 1600;
  localparam int RUN_CYCLES = 3200;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         adc_valid = 1'b1;
  logic [95:0]  adc_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire          ddc_valid;
  wire  [111:0] ddc_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

`ifdef NETLIST
  scioto_bmc dut (.*);
`else
  scioto_bmc #(.TERMS(TERMS)) dut (.*);
`endif

  // Run the clocks at their functional periods, out of phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Hold each reset for exactly its minimum length
  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD) rst_core_n = 1'b1;
  end

  initial begin
    #(REG_RESET_CYCLES * REG_PERIOD) rst_reg_n = 1'b1;
  end

  // Count edges from the first one that samples each reset high
  int core_edge = 0;
  int reg_edge = 0;
  int core_e0 = -1;
  int reg_e0 = -1;
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  bit data_checking = 1'b0;
  int unknowns = 0;
  int signal_unknowns [string];

  always @(posedge clk_core) begin
    core_edge++;
    if (core_e0 < 0 && rst_core_n === 1'b1) begin
      core_e0 = core_edge;
      $display("reset_xcheck: rst_core_n first sampled high at core edge %0d (%.3f ns)", core_edge, $realtime);
    end
    if (core_e0 >= 0 && core_edge == core_e0 + 3) begin
      core_checking = 1'b1;
      $display("reset_xcheck: core registers out of reset at edge E0 + 3, control checks start");
    end
    if (core_e0 >= 0 && core_edge == core_e0 + FIRST_ITERATION) begin
      data_checking = 1'b1;
      $display("reset_xcheck: edge E0 + %0d, ddc_data checks start", FIRST_ITERATION);
    end
    if (core_e0 >= 0 && (core_edge - core_e0) % 500 == 0) begin
      $display("reset_xcheck: edge E0 + %0d, %0d unknown values so far", core_edge - core_e0, unknowns);
    end
  end

  always @(posedge clk_reg) begin
    reg_edge++;
    if (reg_e0 < 0 && rst_reg_n === 1'b1) begin
      reg_e0 = reg_edge;
    end
    if (reg_e0 >= 0 && reg_edge == reg_e0 + 3) begin
      reg_checking = 1'b1;
      $display("reset_xcheck: register port out of reset at clk_reg edge E0 + 3, reg_ack checks start");
    end
  end

  // Drive known samples in every cycle
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always @(negedge clk_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      adc_data[lane*12 +: 12] <= 12'($urandom_range(0, 4095));
    end
  end

  // Record each signal's first unknown value
  function automatic void check_known(string label, logic [127:0] value);
    if ($isunknown(value)) begin
      if (!signal_unknowns.exists(label)) begin
        signal_unknowns[label] = 0;
        $display("reset_xcheck: %s is unknown (%h) at %.3f ns, core edge E0 + %0d",
                 label, value, $realtime, core_edge - core_e0);
      end
      signal_unknowns[label]++;
      unknowns++;
    end
  endfunction

  // Check the core controls between rising edges
  always @(negedge clk_core) begin
    if (core_checking) begin
`ifdef NETLIST
      `include "netlist_probes.svh"
`else
      check_known("ddc_valid", ddc_valid);
      check_known("u_cal_control.phase", dut.u_cal_control.phase);
      check_known("u_image_gate ENA", dut.u_image_gate.u_icg.ENA);
      check_known("u_capture_gate ENA", dut.u_capture_gate.u_icg.ENA);
      check_known("u_correlator_gate ENA", dut.u_correlator_gate.u_icg.ENA);
      check_known("u_update_gate ENA", dut.u_update_gate.u_icg.ENA);
      check_known("u_hist_0 ce_in", dut.u_hist_0.u_ram.ce_in);
      check_known("u_hist_0 we_in", dut.u_hist_0.u_ram.we_in);
      check_known("u_hist_0 addr_in", dut.u_hist_0.u_ram.addr_in);
      check_known("u_hist_1 ce_in", dut.u_hist_1.u_ram.ce_in);
      check_known("u_hist_1 we_in", dut.u_hist_1.u_ram.we_in);
      check_known("u_hist_1 addr_in", dut.u_hist_1.u_ram.addr_in);
      check_known("u_hist_res ce_in", dut.u_hist_res.u_ram.ce_in);
      check_known("u_hist_res we_in", dut.u_hist_res.u_ram.we_in);
      check_known("u_hist_res addr_in", dut.u_hist_res.u_ram.addr_in);
`endif
    end
    if (data_checking) begin
      check_known("ddc_data", ddc_data);
    end
  end

`ifndef NETLIST
  if (TERMS > 2) begin : g_hist_2_probe
    always @(negedge clk_core) begin
      if (core_checking) begin
        check_known("u_hist_2 ce_in", dut.g_hist_2.u_hist_2.u_ram.ce_in);
        check_known("u_hist_2 we_in", dut.g_hist_2.u_hist_2.u_ram.we_in);
        check_known("u_hist_2 addr_in", dut.g_hist_2.u_hist_2.u_ram.addr_in);
      end
    end
  end

  if (TERMS > 3) begin : g_hist_3_probe
    always @(negedge clk_core) begin
      if (core_checking) begin
        check_known("u_hist_3 ce_in", dut.g_hist_3.u_hist_3.u_ram.ce_in);
        check_known("u_hist_3 we_in", dut.g_hist_3.u_hist_3.u_ram.we_in);
        check_known("u_hist_3 addr_in", dut.g_hist_3.u_hist_3.u_ram.addr_in);
        check_known("u_profile ce_in", dut.u_profile.g_wide.u_ram.ce_in);
        check_known("u_profile we_in", dut.u_profile.g_wide.u_ram.we_in);
        check_known("u_profile addr_in", dut.u_profile.g_wide.u_ram.addr_in);
      end
    end
  end else begin : g_narrow_probe
    always @(negedge clk_core) begin
      if (core_checking) begin
        check_known("u_profile ce_in", dut.u_profile.g_narrow.u_ram.ce_in);
        check_known("u_profile we_in", dut.u_profile.g_narrow.u_ram.we_in);
        check_known("u_profile addr_in", dut.u_profile.g_narrow.u_ram.addr_in);
      end
    end
  end
`endif

  // Check the acknowledge between clk_reg edges
  always @(negedge clk_reg) begin
    if (reg_checking) begin
      check_known("reg_ack", reg_ack);
    end
  end

  // Read one register through the four-phase handshake
  int handshake_failures = 0;

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("reset_xcheck: no acknowledge for address 0x%03h", address);
      handshake_failures++;
    end
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("reset_xcheck: acknowledge for address 0x%03h does not fall", address);
      handshake_failures++;
    end
  endtask

  // Read back STATUS, ITERATION and every coefficient after the first iteration
  logic [31:0] readback;
  int readback_count = 0;

  initial begin
    wait (data_checking);
    read_register(10'h002, readback);
    check_known("ITERATION readback", readback);
    $display("reset_xcheck: ITERATION reads %0d", readback);
    if (readback === 32'd0) begin
      $display("reset_xcheck: no iteration has finished, so the data checks prove nothing");
      handshake_failures++;
    end
    read_register(10'h001, readback);
    check_known("STATUS readback", readback);
    for (int term = 0; term < TERMS; term++) begin
      for (int phase = 0; phase < 8; phase++) begin
        read_register(10'h040 + 10'(4 * phase + term), readback);
        check_known($sformatf("COEF term %0d phase %0d readback", term, phase), readback);
        readback_count++;
      end
    end
    $display("reset_xcheck: read back %0d coefficients", readback_count);
  end

  // Finish after the run, or fail on a time-out
  initial begin
    wait (core_e0 >= 0 && core_edge >= core_e0 + RUN_CYCLES && readback_count == TERMS * 8);
    foreach (signal_unknowns[label]) begin
      $display("reset_xcheck: %s unknown in %0d samples", label, signal_unknowns[label]);
    end
    if (unknowns == 0 && handshake_failures == 0) begin
      $display("reset_xcheck: PASS (controls known from E0 + 3, data and %0d coefficients known after E0 + %0d)",
               readback_count, FIRST_ITERATION);
    end else begin
      $error("reset_xcheck: FAIL (%0d unknown samples in %0d signals, %0d handshake failures)",
             unknowns, signal_unknowns.num(), handshake_failures);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("reset_xcheck: FAIL, time-out at %.0f ns", $realtime);
    $finish;
  end

endmodule
