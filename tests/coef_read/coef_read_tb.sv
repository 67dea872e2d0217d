// COEF read testbench

`timescale 1ns/1ps

module coef_read_tb #(
  parameter int TERMS = 4
);

  localparam real PERIOD = 0.8888;
  localparam int HISTORY = 64;
  localparam int TRANSFER_LIMIT = 2000;
  localparam int REPORT_LIMIT = 10;
  localparam int POWER_UP_RESET = 8;
  localparam int PROFILES = 6;

  logic                 clk = 1'b0;
  logic                 core_reset = 1'b1;
  logic                 handshake_reset = 1'b1;
  logic                 port_request = 1'b0;
  logic                 port_write = 1'b0;
  logic [9:0]           port_address = '0;
  logic [31:0]          port_wdata = '0;
  logic                 core_ack;
  logic [31:0]          core_rdata;
  logic                 command_valid;
  logic                 command_write;
  logic [9:0]           command_address;
  logic [31:0]          command_wdata;
  logic                 service_done;
  logic [31:0]          service_rdata;
  logic                 capture_active;
  logic                 correlate_active;
  logic                 update_active;
  logic                 load_active;
  logic [10:0]          count;
  logic [3:0]           step;
  logic [15:0]          iteration;
  logic                 bank_load;
  logic [TERMS*80-1:0]  coef;
  logic [TERMS*80-1:0]  next_coef;
  logic [TERMS-1:0]     limit;
  logic [TERMS*120+87:0] booth;
  logic                 profile_enable;
  logic                 profile_write;
  logic [7:0]           profile_address;
  logic [TERMS*10-1:0]  profile_write_data;
  logic [TERMS*10-1:0]  profile_read_data;
  logic [TERMS*192-1:0] accumulator = '0;
  logic                 gate_enable;
  logic                 update_clk;
  logic [TERMS*10-1:0]  memory [256];

  // The core side of the register port, the calibration control, the update and the bank
  bmc_reg_handshake u_handshake (
    .clk_core        (clk),
    .handshake_reset (handshake_reset),
    .port_request    (port_request),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_wdata      (port_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .service_done    (service_done),
    .service_rdata   (service_rdata)
  );

  bmc_cal_control #(.TERMS(TERMS)) dut (
    .clk_core           (clk),
    .core_reset         (core_reset),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_wdata      (command_wdata),
    .service_done       (service_done),
    .service_rdata      (service_rdata),
    .capture_active     (capture_active),
    .correlate_active   (correlate_active),
    .update_active      (update_active),
    .load_active        (load_active),
    .count              (count),
    .step               (step),
    .iteration          (iteration),
    .bank_load          (bank_load),
    .coef               (coef),
    .next_coef          (next_coef),
    .limit              (limit),
    .profile_enable     (profile_enable),
    .profile_write      (profile_write),
    .profile_address    (profile_address),
    .profile_write_data (profile_write_data),
    .profile_read_data  (profile_read_data)
  );

  bmc_update #(.TERMS(TERMS)) u_update (
    .clk               (update_clk),
    .core_reset        (core_reset),
    .update_active     (update_active),
    .load_active       (load_active),
    .count             (count),
    .step              (step),
    .iteration         (iteration),
    .accumulator       (accumulator),
    .coef              (coef),
    .profile_read_data (profile_read_data),
    .next_coef         (next_coef),
    .limit             (limit)
  );

  bmc_coef_bank #(.TERMS(TERMS)) u_bank (
    .clk_core   (clk),
    .core_reset (core_reset),
    .load       (bank_load),
    .load_coef  (next_coef),
    .coef       (coef),
    .booth      (booth)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Gate the update's clock as the top does, with a latch open while the clock is low
  always_latch begin
    if (!clk) gate_enable = update_active | load_active | core_reset;
  end

  assign update_clk = clk & gate_enable;

  // Profile memory, one port, read data in the cycle after the read
  always_ff @(posedge clk) begin
    if (profile_enable) begin
      if (profile_write) begin
        memory[profile_address] <= profile_write_data;
      end else begin
        profile_read_data <= memory[profile_address];
      end
    end
  end

  // Accumulators settle while the update is not running
  always @(negedge clk) begin
    if (!update_active) begin
      for (int index = 0; index < TERMS*8; index++) begin
        accumulator[index*24 +: 24] = 24'($signed($urandom_range(1 << 20)) - (1 << 19));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Monitor: the bank and the expected bank in every cycle, and each service

  int                   cycle_number = 0;
  logic [TERMS*80-1:0]  bank_history [HISTORY];
  logic [TERMS*80-1:0]  expect_history [HISTORY];
  bit                   expect_known_history [HISTORY];
  logic [TERMS*80-1:0]  expect_bank = '0;
  bit                   expect_known = 1'b0;
  logic [4:0]           load_profile = '0;
  int                   last_reset = 0;
  bit                   command_open = 1'b0;
  int                   command_start = 0;
  bit                   start_in_reset = 1'b0;
  int                   served_start = 0;
  int                   served_cycle = 0;
  int                   served_count = 0;
  logic [31:0]          served_data;
  int                   ack_rises = 0;
  logic                 ack_before = 1'b0;
  int                   coef_reads = 0;
  int                   model_checks = 0;
  int                   latency_count [3];
  int                   changed_before = 0;
  int                   changed_within = 0;
  int                   mismatches = 0;

  task automatic report(input string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("coef_read: MISMATCH at cycle %0d (%.3f ns): %s", cycle_number, $realtime, text);
    end
  endtask

  function automatic logic [31:0] coef_value(input logic [TERMS*80-1:0] bank, input logic [9:0] address);
    int term;
    int phase;
    term = int'(address[1:0]);
    phase = int'(address[4:2]);
    if (term >= TERMS) begin
      return 32'd0;
    end
    return 32'($signed(bank[(term*8 + phase)*10 +: 10]));
  endfunction

  function automatic logic [TERMS*80-1:0] profile_bank(input logic [4:0] profile);
    logic [TERMS*80-1:0] bank;
    for (int k = 0; k < 8; k++) begin
      for (int t = 0; t < TERMS; t++) begin
        bank[(t*8 + k)*10 +: 10] = memory[{profile, 3'(k)}][t*10 +: 10];
      end
    end
    return bank;
  endfunction

  // Check one service against the bank in the cycles from the request to the
  // acknowledge, or from the end of the last core reset for a request that
  // reached the core during that reset. A request that reached it outside a
  // reset is served within one cycle, even if a reset starts meanwhile.
  task automatic check_service(input int served);
    int first;
    int latency;
    bit bank_match;
    bit model_known;
    bit model_match;
    logic [31:0] value;
    if (!start_in_reset) begin
      first = command_start;
    end else begin
      first = last_reset + 1;
    end
    latency = served - first;
    served_start = first;
    served_cycle = served;
    served_count++;
    served_data = service_rdata;
    if (command_write) begin
      if (service_rdata !== 32'd0) begin
        report($sformatf("write to 0x%03h served with read data %h", command_address, service_rdata));
      end
      return;
    end
    if (command_address[9:5] != 5'b00010) begin
      return;
    end
    coef_reads++;
    if (latency < 0 || latency > 1 || served - first >= HISTORY) begin
      report($sformatf("COEF 0x%03h served %0d cycles after its request", command_address, latency));
      return;
    end
    latency_count[latency]++;
    if (coef_value(bank_history[(first + HISTORY - 1) % HISTORY], command_address)
        !== coef_value(bank_history[first % HISTORY], command_address)) begin
      changed_before++;
    end
    if (coef_value(bank_history[first % HISTORY], command_address)
        !== coef_value(bank_history[served % HISTORY], command_address)) begin
      changed_within++;
    end
    bank_match = 1'b0;
    model_known = 1'b1;
    model_match = 1'b0;
    for (int c = first; c <= served; c++) begin
      value = coef_value(bank_history[c % HISTORY], command_address);
      if (service_rdata === value) bank_match = 1'b1;
      if (!expect_known_history[c % HISTORY]) begin
        model_known = 1'b0;
      end else if (service_rdata === coef_value(expect_history[c % HISTORY], command_address)) begin
        model_match = 1'b1;
      end
    end
    if (!bank_match) begin
      report($sformatf("COEF 0x%03h read %h, which the bank did not hold in cycles %0d to %0d (%h, then %h)",
                       command_address, service_rdata, first, served,
                       coef_value(bank_history[first % HISTORY], command_address),
                       coef_value(bank_history[served % HISTORY], command_address)));
    end
    if (model_known) begin
      model_checks++;
      if (!model_match) begin
        report($sformatf("COEF 0x%03h read %h, expected %h from the profile or the reset", command_address,
                         service_rdata, coef_value(expect_history[served % HISTORY], command_address)));
      end
    end
  endtask

  always @(posedge clk) begin
    bank_history[cycle_number % HISTORY] = coef;
    expect_history[cycle_number % HISTORY] = expect_bank;
    expect_known_history[cycle_number % HISTORY] = expect_known;
    if (core_reset) begin
      last_reset = cycle_number;
    end
    if (core_ack && !ack_before) begin
      ack_rises++;
    end
    ack_before = core_ack;

    if (command_valid && !command_open) begin
      command_open = 1'b1;
      command_start = cycle_number;
      start_in_reset = core_reset;
    end
    if (command_valid && service_done) begin
      check_service(cycle_number);
      command_open = 1'b0;
    end
    if (handshake_reset) begin
      command_open = 1'b0;
    end

    // Follow the bank that the specification fixes: zero after a core
    // reset, the named profile after LOAD, unknown after an update
    if (core_reset) begin
      expect_bank = '0;
      expect_known = 1'b1;
      load_profile = '0;
    end else begin
      if (dut.accept_control) begin
        load_profile = command_wdata[12:8];
      end
      if (load_active && count == 11'd9) begin
        expect_bank = profile_bank(load_profile);
        expect_known = 1'b1;
      end else if (update_active && count == 11'd7) begin
        expect_known = 1'b0;
      end
    end
    cycle_number++;
  end

  // -------------------------------------------------------------------------
  // Register port, driven as the port side does, one transfer at a time

  int  raise_cycle = 0;
  int  request_latency = -1;
  int  transfers = 0;
  bit  failed = 1'b0;

  task automatic start_transfer(input bit write, input logic [9:0] address, input logic [31:0] wdata);
    port_write = write;
    port_address = address;
    port_wdata = wdata;
    port_request = 1'b1;
    raise_cycle = cycle_number;
    ack_rises = 0;
    served_count = 0;
    transfers++;
  endtask

  task automatic finish_transfer(output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!core_ack) begin
      @(negedge clk);
      waited++;
      if (waited > TRANSFER_LIMIT) begin
        $display("coef_read: FAIL, no acknowledge within %0d cycles for address 0x%03h", TRANSFER_LIMIT, port_address);
        $fatal(1);
      end
    end
    rdata = core_rdata;
    if (rdata !== served_data) begin
      report($sformatf("acknowledge of 0x%03h carries %h, but %h was served", port_address, rdata, served_data));
    end
    port_request = 1'b0;
    while (core_ack) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    if (ack_rises != 1 || served_count != 1) begin
      report($sformatf("0x%03h acknowledged %0d times, served %0d times", port_address, ack_rises, served_count));
    end
  endtask

  task automatic transfer(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    start_transfer(write, address, wdata);
    finish_transfer(rdata);
  endtask

  function automatic logic [9:0] random_coef_address();
    return 10'h040 + 10'($urandom_range(31));
  endfunction

  // Wait for a cycle of the given phase and count, seen at the falling edge
  task automatic wait_for(input bit update_phase, input int phase_count);
    int waited;
    waited = 0;
    while (!((update_phase ? update_active : load_active) && count == 11'(phase_count))) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        $display("coef_read: FAIL, the controller never reached %s count %0d", update_phase ? "UPDATE" : "LOAD",
                 phase_count);
        $fatal(1);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequences

  int    coverage [string];
  int    repeats;
  logic [31:0] read_data;

  task automatic control_write(input bit freeze, input int profile);
    transfer(1'b1, 10'h000, {12'd0, 4'd7, 3'd0, 5'(profile), 7'd0, freeze}, read_data);
  endtask

  // Fill a profile with random rows, term 3 through PROFILE_HIGH
  task automatic write_profile(input int profile);
    logic [39:0] row;
    for (int k = 0; k < 8; k++) begin
      row = {$urandom, $urandom};
      if (TERMS == 4) begin
        transfer(1'b1, 10'h003, {22'd0, row[39:30]}, read_data);
      end
      transfer(1'b1, 10'h100 + 10'(profile*8 + k), {2'd0, row[29:0]}, read_data);
    end
  endtask

  // A read whose request reaches the core at UPDATE count 7 + offset
  task automatic read_at_update_end(input int offset);
    wait_for(1'b1, 7 + offset - request_latency);
    start_transfer(1'b0, random_coef_address(), '0);
    finish_transfer(read_data);
    if (served_start != raise_cycle + request_latency) begin
      report($sformatf("read aimed at UPDATE count %0d reached the core at cycle %0d", 7 + offset, served_start));
    end
    coverage[$sformatf("read at the end of UPDATE, offset %0d", offset)]++;
  endtask

  // A CONTROL write whose request falls with a register reset once LOAD
  // starts, then a read whose request reaches the core at LOAD count 9 + offset
  task automatic read_at_load_end(input int offset, input bit freeze, input int profile);
    start_transfer(1'b1, 10'h000, {12'd0, 4'd7, 3'd0, 5'(profile), 7'd0, freeze});
    wait_for(1'b0, 0);
    handshake_reset = 1'b1;
    port_request = 1'b0;
    repeat (2) @(negedge clk);
    handshake_reset = 1'b0;
    wait_for(1'b0, 9 + offset - request_latency);
    start_transfer(1'b0, random_coef_address(), '0);
    finish_transfer(read_data);
    if (served_start != raise_cycle + request_latency) begin
      report($sformatf("read aimed at LOAD count %0d reached the core at cycle %0d", 9 + offset, served_start));
    end
    coverage[$sformatf("read at the end of LOAD, offset %0d", offset)]++;
  endtask

  // A read whose request reaches the core at cycle W, with a core reset of
  // the given length from cycle W + offset
  task automatic read_with_reset(input int offset, input int length);
    int target;
    start_transfer(1'b0, random_coef_address(), '0);
    target = raise_cycle + request_latency + offset;
    fork
      finish_transfer(read_data);
      begin
        while (cycle_number < target) @(negedge clk);
        core_reset = 1'b1;
        repeat (length) @(negedge clk);
        core_reset = 1'b0;
      end
    join
    coverage[$sformatf("read with a core reset at offset %0d, %0d cycles", offset, length)]++;
  endtask

  int offsets_update [$] = '{-4, -3, -2, -1, 0, 1, 2, 3};
  int offsets_load [$] = '{-4, -3, -2, -1, 0, 1, 2};
  int reset_offsets [$] = '{-2, -1, 0, 1, 2};
  int reset_lengths [$] = '{1, 2, 3, 8};

  initial begin
    if (!$value$plusargs("repeats=%d", repeats)) begin
      repeats = 4;
    end
    $display("coef_read: TERMS %0d, %0d repeats of every case", TERMS, repeats);

    // Power up in both resets
    repeat (POWER_UP_RESET) @(negedge clk);
    core_reset = 1'b0;
    handshake_reset = 1'b0;

    // Measure the request's way into the core with a first read
    start_transfer(1'b0, 10'h001, '0);
    finish_transfer(read_data);
    request_latency = served_start - raise_cycle;
    $display("coef_read: a request reaches the core %0d cycles after it is raised", request_latency);

    for (int profile = 1; profile < PROFILES; profile++) begin
      write_profile(profile);
    end
    $display("coef_read: %0d profiles written", PROFILES - 1);

    // Every coefficient of each profile, read after the CONTROL write that loads it
    for (int profile = 0; profile < PROFILES; profile++) begin
      control_write(1'b1, profile);
      for (int address = 10'h040; address < 10'h060; address++) begin
        transfer(1'b0, 10'(address), '0, read_data);
      end
      coverage["reads after a CONTROL write, frozen"]++;
      control_write(1'b0, profile);
      repeat (4) transfer(1'b0, random_coef_address(), '0, read_data);
      coverage["reads after a CONTROL write, running"]++;
    end
    $display("coef_read: reads after CONTROL writes done, %0d COEF reads, %0d mismatches", coef_reads, mismatches);

    // Reads that meet the bank load at the end of UPDATE
    control_write(1'b0, 1);
    for (int r = 0; r < repeats; r++) begin
      foreach (offsets_update[i]) read_at_update_end(offsets_update[i]);
    end
    $display("coef_read: reads at the end of UPDATE done, %0d COEF reads, %0d mismatches", coef_reads, mismatches);

    // Reads that meet the bank load at the end of LOAD
    for (int r = 0; r < repeats; r++) begin
      foreach (offsets_load[i]) begin
        read_at_load_end(offsets_load[i], $urandom_range(1), 1 + (i + r) % (PROFILES - 1));
      end
    end
    $display("coef_read: reads at the end of LOAD done, %0d COEF reads, %0d mismatches", coef_reads, mismatches);

    // Reads that meet a core reset, from a loaded profile. The clear after
    // every core reset sets each profile to zero, so one is written anew.
    for (int r = 0; r < repeats; r++) begin
      foreach (reset_offsets[i]) begin
        foreach (reset_lengths[j]) begin
          write_profile(1);
          control_write(1'b1, 1);
          read_with_reset(reset_offsets[i], reset_lengths[j]);
        end
      end
    end
    $display("coef_read: reads with core resets done, %0d COEF reads, %0d mismatches", coef_reads, mismatches);

    // Every case must have run
    foreach (offsets_update[i]) begin
      if (!coverage.exists($sformatf("read at the end of UPDATE, offset %0d", offsets_update[i]))) failed = 1'b1;
    end
    foreach (offsets_load[i]) begin
      if (!coverage.exists($sformatf("read at the end of LOAD, offset %0d", offsets_load[i]))) failed = 1'b1;
    end
    if (failed || model_checks == 0 || coef_reads == 0) begin
      $display("coef_read: FAIL, a case did not run (%0d COEF reads, %0d checked against the model)", coef_reads,
               model_checks);
      $fatal(1);
    end

    foreach (coverage[name]) begin
      $display("coef_read: %6d  %s", coverage[name], name);
    end
    $display("coef_read: %0d transfers, %0d COEF reads, %0d checked against the profile or reset value", transfers,
             coef_reads, model_checks);
    $display("coef_read: COEF reads served 0 cycles after the request: %0d, 1 cycle after: %0d", latency_count[0],
             latency_count[1]);
    $display("coef_read: COEF reads whose coefficient changed at the edge before the request: %0d, between the request and the acknowledge: %0d",
             changed_before, changed_within);
    if (mismatches != 0) begin
      $display("coef_read: FAIL, %0d mismatches", mismatches);
      $fatal(1);
    end
    $display("coef_read: PASS, %0d cycles", cycle_number);
    $finish;
  end

endmodule
