// Update sequence testbench

`timescale 1ns/1ps

module update_sequences_tb #(
  parameter int TERMS = 4
);

  localparam real PERIOD = 0.8888;
  localparam int LOAD_CYCLES = 10;
  localparam int UPDATE_CYCLES = 8;
  localparam int CLEAR_CYCLES = 4;
  localparam int POWER_UP_RESET = 8;
  localparam int PROGRESS_EVERY = 2000;
  localparam int REPORT_LIMIT = 10;

  logic                 clk = 1'b0;
  logic                 core_reset = 1'b1;
  logic                 update_active = 1'b0;
  logic                 load_active = 1'b0;
  logic [10:0]          count = '0;
  logic [3:0]           step = 4'd7;
  logic [15:0]          iteration = '0;
  logic [TERMS*192-1:0] accumulator = '0;
  logic [TERMS*80-1:0]  coef;
  logic [TERMS*10-1:0]  profile_read_data = '0;
  logic [TERMS*80-1:0]  next_coef;
  logic [TERMS-1:0]     limit;
  logic                 gate_enable;
  logic                 update_clk;
  logic                 bank_load;

  bmc_update #(.TERMS(TERMS)) dut (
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

  always #(PERIOD / 2) clk = ~clk;

  // Gate the unit's clock as the top does, with a latch open while the clock is low
  always_latch begin
    if (!clk) gate_enable = update_active | load_active | core_reset;
  end

  assign update_clk = clk & gate_enable;

  // Replace the bank as the coefficient bank does
  assign bank_load = (load_active && count == 11'd9) || (update_active && count == 11'd7);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      coef <= '0;
    end else if (bank_load) begin
      coef <= next_coef;
    end
  end

  // STATUS copy, loaded with the limit flags at the edge that ends UPDATE
  logic [TERMS-1:0] status_limit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_limit <= '0;
    end else if (update_active && count == 11'd7) begin
      status_limit <= limit;
    end
  end

  // Expected bank and flags, and the record being run
  logic [TERMS*80-1:0] expect_bank = '0;
  logic [TERMS*10-1:0] rows [8];
  logic [TERMS*80-1:0] record_coef;
  logic [TERMS-1:0]    record_limit;
  string               record_name = "power-up";
  int                  updates = 0;
  int                  loads = 0;
  int                  resets = 0;
  int                  jumps = 0;
  int                  mismatches = 0;
  int                  failed_records = 0;
  bit                  record_failed = 1'b0;
  int                  edge_number = 0;
  int                  bank_loads = 0;
  int                  bank_checks = 0;
  int                  completed_updates = 0;
  int                  writeback_checks = 0;
  bit                  writeback = 1'b0;

  function automatic string where_text();
    return $sformatf("%s, edge %0d (%.3f ns)", record_name, edge_number, $realtime);
  endfunction

  // Compare a coefficient set with the expected bank, phase by phase
  task automatic compare_coefs(input string name, input logic [TERMS*80-1:0] actual);
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < 8; k++) begin
        if (actual[(t*8+k)*10 +: 10] !== expect_bank[(t*8+k)*10 +: 10]) begin
          report($sformatf("%s term %0d phase %0d is %0d, expected %0d", name, t, k,
                           $signed(actual[(t*8+k)*10 +: 10]), $signed(expect_bank[(t*8+k)*10 +: 10])));
        end
      end
    end
  endtask

  // Check the bank after it is replaced, and STATUS after an update
  task automatic check_bank(input bit update_phase);
    bank_checks++;
    compare_coefs("bank", coef);
    if (update_phase && status_limit !== record_limit) begin
      report($sformatf("limit flags %b, expected %b", status_limit, record_limit));
    end
  endtask

  // Write-back reads next_coef while the unit's clock is stopped after UPDATE
  task automatic check_writeback();
    writeback_checks++;
    compare_coefs("write-back row", next_coef);
  endtask

  task automatic report(input string text);
    mismatches++;
    if (!record_failed) begin
      record_failed = 1'b1;
      failed_records++;
    end
    if (mismatches <= REPORT_LIMIT) begin
      $display("update_sequences: MISMATCH in %s: %s (STEP %0d, ITERATION %0d)", where_text(), text, step, iteration);
    end
  endtask

  // One cycle: hold the controller's outputs, take the edge, check after it
  task automatic cycle(input bit update_phase, input bit load_phase, input bit reset, input int phase_count);
    bit clock_runs;
    bit loads_bank;
    update_active = update_phase;
    load_active = load_phase;
    core_reset = reset;
    count = 11'(phase_count);
    if (!(load_phase && phase_count >= 1 && phase_count <= 8)) begin
      profile_read_data = {$urandom, $urandom};
    end else begin
      profile_read_data = rows[phase_count - 1];
    end
    clock_runs = update_phase || load_phase || reset;
    loads_bank = !reset && ((load_phase && phase_count == 9) || (update_phase && phase_count == 7));
    @(negedge clk);
    edge_number++;
    if (clock_runs) begin
      writeback = 1'b0;
    end
    if (loads_bank) begin
      check_bank(update_phase);
      writeback = update_phase;
    end
    if (writeback) begin
      check_writeback();
    end
  endtask

  // Cycles in which the unit's clock is stopped: capture, correlation,
  // write-back, idle or clear, with the count, the read data and the
  // accumulators moving
  task automatic gap(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      for (int j = 0; j < TERMS*6; j++) begin
        accumulator[j*32 +: 32] = $urandom;
      end
      cycle(1'b0, 1'b0, 1'b0, $urandom_range(1038));
    end
  endtask

  // A core reset whose first edge is the coming one, then the clear and the
  // load of profile 0, which the clear has set to zero
  task automatic core_reset_from(input bit update_phase, input bit load_phase, input int phase_count, input int length);
    resets++;
    cycle(update_phase, load_phase, 1'b1, phase_count);
    step = 4'd7;
    iteration = '0;
    for (int i = 1; i < length; i++) begin
      cycle(1'b0, 1'b0, 1'b1, 0);
    end
    for (int i = 0; i < CLEAR_CYCLES; i++) begin
      cycle(1'b0, 1'b0, 1'b0, 250 + i);
    end
    for (int k = 0; k < 8; k++) begin
      rows[k] = '0;
    end
    expect_bank = '0;
    for (int c = 0; c < LOAD_CYCLES; c++) begin
      cycle(1'b0, 1'b1, 1'b0, c);
    end
    bank_loads++;
    gap(1);
  endtask

  // Profile load after an accepted CONTROL write, which sets STEP at the same edge
  task automatic run_load(input int gap_cycles, input int new_step, input int reset_at, input int reset_length);
    gap(gap_cycles);
    step = 4'(new_step);
    expect_bank = record_coef;
    for (int c = 0; c < LOAD_CYCLES; c++) begin
      if (c == reset_at) begin
        core_reset_from(1'b0, 1'b1, c, reset_length);
        return;
      end
      cycle(1'b0, 1'b1, 1'b0, c);
    end
    bank_loads++;
  endtask

  // One update; the accumulators settle in the last gap cycle, at the end of correlation
  task automatic run_update(input int gap_cycles, input int update_iteration, input int reset_at, input int reset_length,
                            input logic [TERMS*192-1:0] update_accumulator);
    if (gap_cycles > 1) begin
      gap(gap_cycles - 1);
    end
    accumulator = update_accumulator;
    if (iteration != 16'(update_iteration)) begin
      iteration = 16'(update_iteration);
      jumps++;
    end
    cycle(1'b0, 1'b0, 1'b0, 257);
    expect_bank = record_coef;
    for (int c = 0; c < UPDATE_CYCLES; c++) begin
      if (c == reset_at) begin
        core_reset_from(1'b1, 1'b0, c, reset_length);
        return;
      end
      cycle(1'b1, 1'b0, 1'b0, c);
    end
    bank_loads++;
    completed_updates++;
    iteration = iteration + 16'd1;
  endtask

  string path;
  string kind;
  string header;
  int    handle;
  int    read_count;
  int    file_terms;
  int    file_updates;
  int    gap_cycles;
  int    value;
  int    reset_at;
  int    reset_length;
  int    line_number;
  bit    ended;
  bit    failed;
  logic [TERMS*192-1:0] record_accumulator;

  initial begin
    failed = 1'b0;
    ended = 1'b0;
    if (!$value$plusargs("sequences=%s", path)) begin
      $display("update_sequences: FAIL, no +sequences=FILE");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("update_sequences: FAIL, cannot open %s", path);
      $fatal(1);
    end
    read_count = $fgets(header, handle);
    read_count = $fscanf(handle, " terms %d updates %d", file_terms, file_updates);
    if (read_count != 2 || file_terms != TERMS) begin
      $display("update_sequences: FAIL, %s does not start with the header for TERMS = %0d", path, TERMS);
      $fatal(1);
    end
    $display("update_sequences: %0d update sequences from %s, TERMS %0d", file_updates, path, TERMS);
    line_number = 2;

    // Power up in reset, then clear and load profile 0
    core_reset_from(1'b0, 1'b0, 0, POWER_UP_RESET);
    resets = 0;

    while (!ended && !failed) begin
      line_number++;
      read_count = $fscanf(handle, " %s", kind);
      if (read_count != 1) begin
        $display("update_sequences: FAIL, %s ends at line %0d without an end line", path, line_number);
        failed = 1'b1;
      end else if (kind == "load") begin
        read_count = $fscanf(handle, " %d %d %d %d %h %h %h %h %h %h %h %h %h", gap_cycles, value, reset_at, reset_length,
                             rows[0], rows[1], rows[2], rows[3], rows[4], rows[5], rows[6], rows[7], record_coef);
        if (read_count != 13) begin
          $display("update_sequences: FAIL, line %0d of %s is not a whole load", line_number, path);
          failed = 1'b1;
        end else begin
          loads++;
          record_failed = 1'b0;
          record_name = $sformatf("load %0d (line %0d)", loads, line_number);
          run_load(gap_cycles, value, reset_at, reset_length);
        end
      end else if (kind == "update") begin
        read_count = $fscanf(handle, " %d %d %d %d %h %h %h", gap_cycles, value, reset_at, reset_length,
                             record_accumulator, record_coef, record_limit);
        if (read_count != 7) begin
          $display("update_sequences: FAIL, line %0d of %s is not a whole update", line_number, path);
          failed = 1'b1;
        end else begin
          updates++;
          record_failed = 1'b0;
          record_name = $sformatf("update %0d (line %0d)", updates, line_number);
          run_update(gap_cycles, value, reset_at, reset_length, record_accumulator);
          if (updates % PROGRESS_EVERY == 0) begin
            $display("update_sequences: %0d of %0d sequences run, %0d loads, %0d core resets, %0d records with mismatches",
                     updates, file_updates, loads, resets, failed_records);
          end
        end
      end else if (kind == "reset") begin
        read_count = $fscanf(handle, " %d %d", gap_cycles, reset_length);
        if (read_count != 2) begin
          $display("update_sequences: FAIL, line %0d of %s is not a whole reset", line_number, path);
          failed = 1'b1;
        end else begin
          record_failed = 1'b0;
          record_name = $sformatf("reset after update %0d (line %0d)", updates, line_number);
          gap(gap_cycles);
          core_reset_from(1'b0, 1'b0, 0, reset_length);
        end
      end else if (kind == "end") begin
        read_count = $fscanf(handle, " %d", value);
        ended = 1'b1;
        if (read_count != 1 || value != updates || updates != file_updates) begin
          $display("update_sequences: FAIL, %0d updates run, but the file lists %0d", updates, file_updates);
          failed = 1'b1;
        end
      end else begin
        $display("update_sequences: FAIL, line %0d of %s starts with '%s'", line_number, path, kind);
        failed = 1'b1;
      end
    end
    $fclose(handle);

    // Every bank load and every finished update must have been checked
    if (bank_checks != bank_loads || writeback_checks < completed_updates || completed_updates == 0) begin
      $display("update_sequences: FAIL, %0d bank checks for %0d bank loads, %0d write-back checks for %0d updates",
               bank_checks, bank_loads, writeback_checks, completed_updates);
      failed = 1'b1;
    end

    if (failed || mismatches != 0 || updates == 0) begin
      $display("update_sequences: FAIL, %0d mismatches in %0d of %0d records (%0d update sequences, %0d loads, %0d core resets)",
               mismatches, failed_records, updates + loads + resets, updates, loads, resets);
      $fatal(1);
    end
    $display("update_sequences: PASS, %0d update sequences, %0d profile loads, %0d core resets, %0d jumps of ITERATION, %0d edges",
             updates, loads, resets, jumps, edge_number);
    $display("update_sequences: %0d bank loads (%0d after an update) and %0d write-back cycles checked",
             bank_checks, completed_updates, writeback_checks);
    $finish;
  end

endmodule
