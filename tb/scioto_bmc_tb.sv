// Scioto-BMC top-level testbench

`timescale 1ns/1ps

module scioto_bmc_tb;

  localparam int TERMS = 4;
  localparam int BANK_BITS = 80 * TERMS;
  localparam int ROW_BITS = 10 * TERMS;
  localparam int COEFS = 8 * TERMS;
  localparam int MAX_LINES = 65536;
  localparam int MAX_UPDATES = 64;
  localparam int ITERATION_CYCLES = 1313;
  localparam int CLEAR_END = 258;
  localparam int LOAD_END = 268;
  localparam int CAPTURE_START = 269;
  localparam int COEFS_PER_ITERATION = 24;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [9:0] ADDR_CONTROL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ITERATION = 10'h002;
  localparam logic [9:0] ADDR_PROFILE_HIGH = 10'h003;
  localparam logic [9:0] ADDR_COEF = 10'h040;
  localparam logic [9:0] ADDR_PROFILE = 10'h100;
  localparam logic [9:0] ADDR_PROFILE_UPPER = 10'h200;
  localparam logic [31:0] CONTROL_RESET = 32'h0007_0000;
  localparam logic [31:0] ROW_MASK = 32'h3fff_ffff;
  localparam logic [31:0] HIGH_MASK = 32'h0000_03ff;

  // Ports of the block
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic adc_valid = 1'b0;
  logic [95:0] adc_data = '0;
  logic ddc_valid;
  logic [111:0] ddc_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  scioto_bmc dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .ddc_valid  (ddc_valid),
    .ddc_data   (ddc_data),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real core_period = 0.8888;
  real core_half = 0.444;
  real reg_period = 5.0;
  real reg_start = 1.7;
  int unsigned rng_state = 32'h1234_5678;

  // Report failures and progress
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic int unsigned random_word();
    rng_state = rng_state * 32'd1664525 + 32'd1013904223;
    return rng_state ^ (rng_state >> 15);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Count clock edges
  longint core_edge = 0;
  longint reg_edge = 0;

  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_reg) reg_edge <= reg_edge + 1;

  // Vector case storage
  string case_name = "";
  int case_n = 0;
  int case_j = 0;
  int case_step = 0;
  int case_terms = 0;
  logic [99:0] stim_mem [MAX_LINES];
  logic [115:0] expect_mem [MAX_LINES];
  logic [35:0] info_mem [8];
  logic [35:0] update_mem [MAX_UPDATES];
  logic [BANK_BITS+3:0] coef_mem [MAX_UPDATES];
  longint update_edge [MAX_UPDATES + 1];
  logic [BANK_BITS-1:0] coef_row [MAX_UPDATES + 1];

  // Sample stream state
  longint e0 = 0;
  longint core_ready_edge = NEVER;
  longint stream_base = -1;
  int stream_n = 0;
  bit stream_loop = 1'b0;
  bit vector_on = 1'b0;
  longint vector_cut = NEVER;
  longint judge_from = NEVER;
  longint judge_to = NEVER;
  bit core_judge = 1'b0;
  int generation = 0;
  int core_resets = 0;
  int reg_resets = 0;

  logic drive_valid [256];
  logic [95:0] drive_data [256];

  // Seeded full-scale samples that replace the case while noise_on is set
  bit noise_on = 1'b0;
  bit noise_valid = 1'b1;
  int unsigned noise_state = 32'h2545_f491;

  function automatic logic [11:0] noise_sample();
    noise_state = noise_state * 32'd1664525 + 32'd1013904223;
    return noise_state[31:20];
  endfunction

  // Bank schedule for the testbench's own arithmetic
  localparam int SCHEDULE_SIZE = 128;
  longint schedule_from [SCHEDULE_SIZE];
  bit schedule_known [SCHEDULE_SIZE];
  logic [BANK_BITS-1:0] schedule_bank [SCHEDULE_SIZE];
  int schedule_count = 0;

  // Counters
  longint vector_groups = 0;
  longint vector_lanes = 0;
  longint own_groups = 0;
  longint own_valid_groups = 0;
  longint model_cross_checks = 0;
  longint output_ties = 0;
  longint hilbert_ties = 0;
  longint saturations = 0;
  longint quiet_checks = 0;
  longint valid_outputs = 0;
  longint window_valid = 0;
  int vector_mismatches = 0;
  int own_mismatches = 0;
  int model_mismatches = 0;
  int register_reads = 0;
  int register_writes = 0;
  int coef_checks = 0;
  int status_checks = 0;
  int iteration_checks = 0;
  int common_mode_checks = 0;
  int straddled_reads = 0;

  // Latency and iteration measurement
  bit latency_on = 1'b0;
  longint latency_low = 0;
  longint latency_high = -1;
  bit latency_bad [11][8];
  int latency_count [11][8];
  bit iteration_on = 1'b0;
  longint change_first_new [MAX_UPDATES + 1];
  longint change_last_old [MAX_UPDATES + 1];
  bit change_visible [MAX_UPDATES + 1];

  // Pack and unpack coefficients
  function automatic int coef_of(input logic [BANK_BITS-1:0] bank, input int term, input int phase);
    return int'($signed(bank[(term * 8 + phase) * 10 +: 10]));
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_from_rows(input logic [ROW_BITS-1:0] rows [8]);
    logic [BANK_BITS-1:0] bank = '0;
    for (int phase = 0; phase < 8; phase++)
      for (int term = 0; term < TERMS; term++)
        bank[(term * 8 + phase) * 10 +: 10] = rows[phase][term * 10 +: 10];
    return bank;
  endfunction

  function automatic logic [ROW_BITS-1:0] row_from_bank(input logic [BANK_BITS-1:0] bank, input int phase);
    logic [ROW_BITS-1:0] row = '0;
    for (int term = 0; term < TERMS; term++)
      row[term * 10 +: 10] = bank[(term * 8 + phase) * 10 +: 10];
    return row;
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [31:0] high, input logic [31:0] word);
    return {high[9:0], word[29:0]};
  endfunction

  function automatic logic [31:0] low_word(input logic [ROW_BITS-1:0] row);
    return {2'b0, row[29:0]};
  endfunction

  function automatic logic [31:0] upper_word(input logic [ROW_BITS-1:0] row);
    return {22'b0, row[39:30]};
  endfunction

  function automatic int term_sum(input logic [BANK_BITS-1:0] bank, input int term);
    int sum = 0;
    for (int phase = 0; phase < 8; phase++) sum += coef_of(bank, term, phase);
    return sum;
  endfunction

  // Round half to even and saturate
  function automatic longint rne(input longint value, input int shift, input bit count_ties, input bit hilbert);
    longint quotient = value >>> shift;
    longint remainder = value - (quotient <<< shift);
    longint half = longint'(1) <<< (shift - 1);
    if (remainder == half && count_ties) begin
      if (hilbert) hilbert_ties++;
      else output_ties++;
    end
    if (remainder > half || (remainder == half && quotient[0])) quotient++;
    return quotient;
  endfunction

  // Predict the output of one group from the driven samples
  function automatic void predict(input longint group, input logic [BANK_BITS-1:0] bank, input bit count,
                                  output logic valid, output logic [111:0] data);
    int x [24];
    for (int slot = 0; slot < 3; slot++) begin
      longint neighbour = group - 1 + slot;
      logic neighbour_valid = drive_valid[int'(neighbour & 255)];
      logic [95:0] neighbour_data = drive_data[int'(neighbour & 255)];
      for (int lane = 0; lane < 8; lane++)
        x[slot * 8 + lane] = neighbour_valid ? int'($signed(neighbour_data[12 * lane +: 12])) : 0;
    end
    valid = drive_valid[int'(group & 255)];
    data = '0;
    if (valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        int m = 8 + lane;
        longint r0 = 2 * (x[m + 1] - x[m - 1]);
        longint r1 = 4 * (x[m + 1] - 2 * x[m] + x[m - 1]);
        longint h = 157 * (x[m - 1] - x[m + 1]) + 39 * (x[m - 3] - x[m + 3])
                  + 12 * (x[m - 5] - x[m + 5]) + 3 * (x[m - 7] - x[m + 7]);
        longint r2 = rne(h, 6, count, 1'b1);
        longint r3 = 2 * (x[m + 2] - 2 * x[m + 1] + 2 * x[m - 1] - x[m - 2]);
        longint regressor [4] = '{r0, r1, r2, r3};
        longint sum = longint'(x[m]) <<< 14;
        longint y;
        for (int term = 0; term < TERMS; term++) sum += coef_of(bank, term, lane) * regressor[term];
        y = rne(sum, 12, count, 1'b0);
        if (y > 8191) begin
          y = 8191;
          if (count) saturations++;
        end
        if (y < -8192) begin
          y = -8192;
          if (count) saturations++;
        end
        data[14 * lane +: 14] = y[13:0];
      end
    end
  endfunction

  // Keep the bank in use per group
  function automatic void schedule_add(input longint from_group, input bit known, input logic [BANK_BITS-1:0] bank);
    while (schedule_count > 0 && schedule_from[schedule_count - 1] >= from_group) schedule_count--;
    if (schedule_count == SCHEDULE_SIZE) begin
      for (int index = 1; index < SCHEDULE_SIZE; index++) begin
        schedule_from[index - 1] = schedule_from[index];
        schedule_known[index - 1] = schedule_known[index];
        schedule_bank[index - 1] = schedule_bank[index];
      end
      schedule_count--;
    end
    schedule_from[schedule_count] = from_group;
    schedule_known[schedule_count] = known;
    schedule_bank[schedule_count] = bank;
    schedule_count++;
  endfunction

  function automatic bit schedule_lookup(input longint group, output logic [BANK_BITS-1:0] bank);
    bank = '0;
    for (int index = schedule_count - 1; index >= 0; index--) begin
      if (schedule_from[index] <= group) begin
        bank = schedule_bank[index];
        return schedule_known[index];
      end
    end
    return 1'b0;
  endfunction

  // Calibration phase after a given edge, counted from the last core reset
  function automatic int phase_after(input longint edge_number);
    longint offset;
    if (edge_number < e0 + 3) return -1;
    if (edge_number <= e0 + CLEAR_END) return 1;
    if (edge_number <= e0 + LOAD_END) return 2;
    offset = (edge_number - e0 - CAPTURE_START) % ITERATION_CYCLES;
    if (offset < 1039) return 3;
    if (offset < 1297) return 4;
    if (offset < 1305) return 5;
    return 6;
  endfunction

  // Updates of the vector case replayed since the last reset
  function automatic int vector_epoch(input longint edge_number);
    int epoch = 0;
    for (int index = 1; index <= case_j; index++)
      if (stream_base + update_edge[index] <= edge_number) epoch = index;
    return epoch;
  endfunction

  function automatic longint vector_known_until();
    if (case_j == 0) return stream_base + 1571;
    return stream_base + update_edge[case_j] + ITERATION_CYCLES;
  endfunction

  // Load a vector case
  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    string files [5] = '{"info.hex", "stim.hex", "expect.hex", "updates.hex", "coef.hex"};
    int handle;
    bit missing = 1'b0;
    case_name = name;
    foreach (files[index]) begin
      handle = $fopen({folder, files[index]}, "r");
      if (handle == 0) begin
        fail($sformatf("vector file %s%s is missing", folder, files[index]));
        missing = 1'b1;
      end else begin
        $fclose(handle);
      end
    end
    if (missing) begin
      finish_run();
    end

    // Mark every line so that short files are caught
    foreach (info_mem[index]) info_mem[index] = {4'hf, 32'h0};
    $readmemh({folder, "info.hex"}, info_mem);
    if (info_mem[3][35:32] != 4'h0 || info_mem[4][35:32] != 4'hf) fail({folder, "info.hex does not have four lines"});
    case_n = int'(info_mem[0][31:0]);
    case_j = int'(info_mem[1][31:0]);
    case_step = int'(info_mem[2][31:0]);
    case_terms = int'(info_mem[3][31:0]);
    if (case_n < 1 || case_n > MAX_LINES - 1) begin
      fail($sformatf("%s: N = %0d is out of range", name, case_n));
      finish_run();
    end
    if (case_j > MAX_UPDATES - 1) begin
      fail($sformatf("%s: J = %0d is out of range", name, case_j));
      finish_run();
    end
    if (case_terms != TERMS) fail($sformatf("%s: TERMS = %0d, the design is built with %0d", name, case_terms, TERMS));
    if (case_step != 7) fail($sformatf("%s: STEP = %0d, CONTROL resets to 7", name, case_step));

    for (int index = 0; index <= case_n; index++) begin
      stim_mem[index] = {4'hf, 96'h0};
      expect_mem[index] = {4'hf, 112'h0};
    end
    for (int index = 0; index <= case_j; index++) begin
      update_mem[index] = {4'hf, 32'h0};
      coef_mem[index] = {4'hf, BANK_BITS'(0)};
    end
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    if (case_j > 0) begin
      $readmemh({folder, "updates.hex"}, update_mem);
      $readmemh({folder, "coef.hex"}, coef_mem);
    end
    if (stim_mem[case_n - 1][99:97] != 3'b000 || stim_mem[case_n][99:97] != 3'b111)
      fail($sformatf("%s: stim.hex does not have %0d lines", name, case_n));
    if (expect_mem[case_n - 1][115:113] != 3'b000 || expect_mem[case_n][115:113] != 3'b111)
      fail($sformatf("%s: expect.hex does not have %0d lines", name, case_n));
    if (case_j > 0 && (update_mem[case_j - 1][35:32] != 4'h0 || coef_mem[case_j - 1][BANK_BITS+3:BANK_BITS] != 4'h0))
      fail($sformatf("%s: updates.hex or coef.hex has fewer than %0d lines", name, case_j));
    if (update_mem[case_j][35:32] != 4'hf || coef_mem[case_j][BANK_BITS+3:BANK_BITS] != 4'hf)
      fail($sformatf("%s: updates.hex or coef.hex has more than %0d lines", name, case_j));

    // Check the vectors against the calibration timing and the zero-sum update
    update_edge[0] = 0;
    coef_row[0] = '0;
    for (int index = 1; index <= case_j; index++) begin
      update_edge[index] = longint'(update_mem[index - 1][31:0]);
      coef_row[index] = coef_mem[index - 1][BANK_BITS-1:0];
      if (update_edge[index] != 1571 + longint'(ITERATION_CYCLES) * (index - 1))
        fail($sformatf("%s: update %0d at edge B+%0d, the calibration timing gives B+%0d", name, index,
                       update_edge[index], 1571 + ITERATION_CYCLES * (index - 1)));
      for (int term = 0; term < TERMS; term++)
        if (term_sum(coef_row[index], term) != term_sum(coef_row[index - 1], term))
          fail($sformatf("%s: coef.hex update %0d changes the common mode of term %0d", name, index, term));
    end
    note($sformatf("loaded case %s: N %0d, J %0d, STEP %0d, TERMS %0d", name, case_n, case_j, case_step, case_terms));
  endtask

  // Drive the samples and check the outputs
  function automatic void drive_group(input longint edge_number);
    longint index = edge_number - stream_base;
    logic [99:0] line;
    adc_valid = 1'b0;
    adc_data = '0;
    if (stream_base >= 0 && index >= 0 && (index < stream_n || stream_loop) && stream_n > 0) begin
      line = stim_mem[int'(index % stream_n)];
      adc_valid = line[96];
      adc_data = line[95:0];
    end
    if (noise_on) begin
      adc_valid = noise_valid;
      for (int lane = 0; lane < 8; lane++) adc_data[12 * lane +: 12] = noise_sample();
    end
    drive_valid[int'(edge_number & 255)] = adc_valid;
    drive_data[int'(edge_number & 255)] = adc_data;
  endfunction

  function automatic string lane_text(input logic valid, input logic [111:0] data, input int lane);
    if ($isunknown({valid, data[14 * lane +: 14]})) return $sformatf("valid %b bits %b", valid, data[14 * lane +: 14]);
    return $sformatf("valid %0d value %0d", valid, int'($signed(data[14 * lane +: 14])));
  endfunction

  function automatic string mismatch_text(input longint group, input logic expected_valid,
                                          input logic [111:0] expected_data, input logic got_valid,
                                          input logic [111:0] got_data, input string expected_label = "expected",
                                          input string got_label = "got");
    for (int lane = 0; lane < 8; lane++) begin
      if (expected_valid !== got_valid || expected_data[14 * lane +: 14] !== got_data[14 * lane +: 14])
        return $sformatf("group %0d (edge B+%0d, cycle %0d), lane %0d: %s %s, %s %s",
                         group - stream_base, group - stream_base + 5, group + 5, lane, expected_label,
                         lane_text(expected_valid, expected_data, lane), got_label, lane_text(got_valid, got_data, lane));
    end
    return "";
  endfunction

  function automatic void check_outputs(input longint edge_number);
    longint group = edge_number - 5;
    logic got_valid = ddc_valid;
    logic [111:0] got_data = ddc_data;
    logic [115:0] line;
    logic [BANK_BITS-1:0] bank;
    logic own_valid;
    logic [111:0] own_data;
    bit own_known;
    bit in_vector;

    quiet_checks++;
    if ($isunknown(got_valid)) fail($sformatf("ddc_valid is unknown (cycle %0d)", edge_number));
    if (got_valid !== 1'b1 && got_data !== '0) fail($sformatf("ddc_data is %h while ddc_valid is low (cycle %0d)", got_data, edge_number));
    if (got_valid) valid_outputs++;
    if (stream_base >= 0 && group >= stream_base && group < stream_base + stream_n && got_valid) window_valid++;

    in_vector = vector_on && group >= stream_base && group < stream_base + stream_n && group < vector_cut;
    if (in_vector) begin
      line = expect_mem[int'(group - stream_base)];
      vector_groups++;
      vector_lanes += 8;
      if ({got_valid, got_data} !== line[112:0]) begin
        vector_mismatches++;
        fail($sformatf("%s: %s", case_name, mismatch_text(group, line[112], line[111:0], got_valid, got_data)));
      end
    end

    own_known = schedule_lookup(group, bank);
    if (!drive_valid[int'(group & 255)]) own_known = 1'b1;
    if (own_known) begin
      predict(group, bank, 1'b1, own_valid, own_data);
      own_groups++;
      if (own_valid) own_valid_groups++;
      if ({got_valid, got_data} !== {own_valid, own_data}) begin
        own_mismatches++;
        fail($sformatf("correction path: %s", mismatch_text(group, own_valid, own_data, got_valid, got_data,
                                                              "arithmetic gives", "port has")));
      end
      if (in_vector) begin
        model_cross_checks++;
        if ({own_valid, own_data} !== line[112:0]) begin
          model_mismatches++;
          fail($sformatf("%s: expect.hex differs from the specified arithmetic, %s", case_name,
                         mismatch_text(group, own_valid, own_data, line[112], line[111:0], "arithmetic gives", "expect.hex has")));
        end
      end
    end

    // Match every lane against each candidate latency
    if (latency_on) begin
      for (int latency = 1; latency <= 10; latency++) begin
        longint source = edge_number + 1 - latency;
        if (source >= latency_low && source <= latency_high && schedule_lookup(source, bank)) begin
          predict(source, bank, 1'b0, own_valid, own_data);
          for (int lane = 0; lane < 8; lane++) begin
            latency_count[latency][lane]++;
            if (own_valid != got_valid || own_data[14 * lane +: 14] != got_data[14 * lane +: 14])
              latency_bad[latency][lane] = 1'b1;
          end
        end
      end
    end

    // Find where each bank replacement shows at the outputs
    if (iteration_on && group < vector_cut) begin
      for (int index = 1; index <= case_j; index++) begin
        longint switch_group = stream_base + update_edge[index] - 3;
        if (group >= switch_group - 6 && group <= switch_group + 6) begin
          logic old_valid, new_valid;
          logic [111:0] old_data, new_data;
          predict(group, coef_row[index - 1], 1'b0, old_valid, old_data);
          predict(group, coef_row[index], 1'b0, new_valid, new_data);
          if (group == switch_group) change_visible[index] = {old_valid, old_data} != {new_valid, new_data};
          if ({got_valid, got_data} == {old_valid, old_data} && {got_valid, got_data} !== {new_valid, new_data})
            change_last_old[index] = group;
          if ({got_valid, got_data} == {new_valid, new_data} && {got_valid, got_data} !== {old_valid, old_data}
              && change_first_new[index] == NEVER)
            change_first_new[index] = group;
        end
      end
    end
  endfunction

  always @(negedge clk_core) begin
    core_judge = core_edge >= judge_from && core_edge <= judge_to;
    if (core_judge) check_outputs(core_edge);
    drive_group(core_edge + 1);
  end

  // Watch the register port
  bit reg_judge = 1'b0;
  bit reg_reset_window = 1'b1;
  bit transfer_open = 1'b0;
  int ack_rises = 0;
  logic [31:0] ack_data = '0;
  longint ack_edge = 0;
  logic ack_previous = 1'b0;
  logic [31:0] rdata_previous = '0;

  always @(negedge clk_reg) begin
    if (reg_judge) begin
      if (reg_ack && !ack_previous) begin
        if (!transfer_open && !reg_reset_window) fail("reg_ack rose with no open request");
        transfer_open = 1'b0;
        ack_rises++;
        ack_data = reg_rdata;
        ack_edge = core_edge;
      end
      if (reg_ack && ack_previous && reg_rdata !== rdata_previous)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_previous, reg_rdata));
      if (!(reg_ack && !ack_previous) && reg_rdata !== rdata_previous && !(reg_reset_window && reg_rdata === '0))
        fail($sformatf("reg_rdata changed from %h to %h without an acknowledge", rdata_previous, reg_rdata));
      if (ack_previous && !reg_ack && reg_req && !reg_reset_window)
        fail("reg_ack fell while reg_req was still high");
    end
    ack_previous = reg_ack;
    rdata_previous = reg_rdata;
  end

  // Assert the handshake rules
  a_ack_needs_request: assert property (@(posedge clk_reg) disable iff (!reg_judge || reg_reset_window)
    $rose(reg_ack) |-> $past(reg_req))
    else fail("assertion: reg_ack rose without reg_req");

  a_rdata_stable: assert property (@(posedge clk_reg) disable iff (!reg_judge || reg_reset_window)
    (reg_ack && $past(reg_ack)) |-> $stable(reg_rdata))
    else fail("assertion: reg_rdata moved while reg_ack was high");

  a_ack_waits_for_release: assert property (@(posedge clk_reg) disable iff (!reg_judge || reg_reset_window)
    $fell(reg_ack) |-> !$past(reg_req))
    else fail("assertion: reg_ack fell before reg_req");

  a_output_quiet: assert property (@(posedge clk_core) disable iff (!core_judge)
    !ddc_valid |-> ddc_data === '0)
    else fail("assertion: ddc_data nonzero while ddc_valid low");

  // Drive the resets
  function automatic void core_reset_assert();
    rst_core_n = 1'b0;
    core_resets++;
    generation++;
    judge_to = core_edge;
    stream_base = -1;
    stream_n = 0;
    vector_on = 1'b0;
    iteration_on = 1'b0;
    latency_on = 1'b0;
    core_ready_edge = NEVER;
    schedule_add(core_edge - 4, 1'b0, '0);
  endfunction

  // Release only between rising edges, so that E0 is the next one.
  function automatic void core_reset_release();
    rst_core_n = 1'b1;
    e0 = core_edge + 1;
    core_ready_edge = e0 + 3;
    judge_from = e0;
    judge_to = NEVER;
    schedule_add(e0 - 12, 1'b1, '0);
  endfunction

  task automatic core_reset_pulse(input int cycles, input bit exact, input int release_ps);
    core_reset_assert();
    if (exact) begin
      #(cycles * 2 * core_half);
    end else begin
      repeat (cycles + 1) @(negedge clk_core);
      #(release_ps * 0.001);
    end
    core_reset_release();
  endtask

  task automatic reg_release_check();
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    #0.001;
    if (reg_ack !== 1'b0 || reg_rdata !== '0)
      fail($sformatf("after the register reset reg_ack is %b and reg_rdata %h", reg_ack, reg_rdata));
    reg_reset_window = 1'b0;
    reg_judge = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    reg_reset_window = 1'b1;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    transfer_open = 1'b0;
    reg_resets++;
    #(cycles * reg_period);
    rst_reg_n = 1'b1;
    fork
      reg_release_check();
    join_none
  endtask

  task automatic power_up(input bit exact, input bit stream = 1'b0, input bit loop = 1'b0);
    fork
      begin
        if (exact) begin
          #(4 * reg_period);
        end else begin
          repeat (6) @(negedge clk_reg);
          #0.3;
        end
        rst_reg_n = 1'b1;
        reg_release_check();
      end
      begin
        if (exact) begin
          #(8 * 2 * core_half);
        end else begin
          repeat (40) @(negedge clk_core);
          #0.1;
        end
        core_reset_release();
        if (stream) start_stream(loop);
      end
    join_any
    wait (rst_reg_n && rst_core_n);
    note($sformatf("power-up reset released, E0 = %0d", e0));
  endtask

  // Wait for the falling clock edge after a given rising edge
  task automatic wait_edge(input longint edge_number);
    while (core_edge < edge_number) @(negedge clk_core);
    #0.001;
  endtask

  function automatic bit core_waiting();
    return !rst_core_n || core_edge < core_ready_edge;
  endfunction

  // Start replaying the loaded case from B
  function automatic void start_stream(input bit loop);
    stream_base = e0 + 3;
    stream_n = case_n;
    stream_loop = loop;
    vector_on = 1'b1;
    vector_cut = NEVER;
    for (int index = 1; index <= case_j; index++)
      schedule_add(stream_base + update_edge[index] - 3, 1'b1, coef_row[index]);
    schedule_add(vector_known_until() - 3, 1'b0, '0);
  endfunction

  // Run one register transfer
  event transfer_raised;
  bit trial_reset_done = 1'b0;
  longint trial_reset_edge = 0;
  longint raise_edge = 0;
  longint done_edge = 0;
  int transfer_cycles = 0;
  int transfer_cycles_min = 1000000;
  int transfer_cycles_max = 0;

  task automatic reg_transfer(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acked,
                              input int reset_at = -1, input bit raise_now = 1'b0);
    int seen;
    int cycles = 0;
    int resets_before = reg_resets;
    longint start;
    acked = 1'b0;
    rdata = '0;
    if (!raise_now) begin
      @(negedge clk_reg);
      #0.001;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? wdata : 32'h0;
    reg_req = 1'b1;
    transfer_open = 1'b1;
    seen = ack_rises;
    raise_edge = core_edge;
    -> transfer_raised;

    // Wait for the acknowledge
    forever begin
      @(negedge clk_reg);
      #0.001;
      cycles++;
      if (reset_at >= 0 && cycles == reset_at) begin
        reg_reset_pulse(4);
        return;
      end
      if (reg_resets != resets_before) begin
        wait (rst_reg_n);
        return;
      end
      if (ack_rises != seen) break;
      start = raise_edge > core_ready_edge ? raise_edge : core_ready_edge;
      if (!core_waiting() && core_edge - start > 360) begin
        fail($sformatf("no acknowledge for %s of address %h within 300 core cycles", write ? "write" : "read", address));
        reg_req = 1'b0;
        transfer_open = 1'b0;
        repeat (20) @(negedge clk_reg);
        return;
      end
    end
    acked = 1'b1;
    rdata = ack_data;
    done_edge = ack_edge;
    transfer_cycles = cycles;
    if (!core_waiting() && raise_edge > e0 + LOAD_END) begin
      if (cycles < transfer_cycles_min) transfer_cycles_min = cycles;
      if (cycles > transfer_cycles_max) transfer_cycles_max = cycles;
    end
    if (cycles < 3) fail($sformatf("acknowledge %0d clk_reg cycles after the request, faster than the synchronizers allow", cycles));
    if (write && rdata !== '0) fail($sformatf("write acknowledge carries reg_rdata %h", rdata));
    if (write) register_writes++;
    else register_reads++;
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    forever begin
      @(negedge clk_reg);
      #0.001;
      cycles++;
      if (reset_at >= 0 && cycles == reset_at) begin
        reg_reset_pulse(4);
        return;
      end
      if (reg_resets != resets_before) begin
        wait (rst_reg_n);
        return;
      end
      if (!reg_ack) break;
      if (cycles > 400) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    bit acked;
    reg_transfer(1'b0, address, 32'h0, data, acked);
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_transfer(1'b1, address, data, unused, acked);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic logic [31:0] coef_word(input int value);
    return 32'(value);
  endfunction

  function automatic logic [9:0] coef_address(input int term, input int phase);
    return ADDR_COEF + 10'(4 * phase + term);
  endfunction

  // Read all coefficients and compare with a bank
  task automatic expect_bank(input logic [BANK_BITS-1:0] bank, input string what);
    logic [31:0] data;
    for (int phase = 0; phase < 8; phase++) begin
      for (int term = 0; term < TERMS; term++) begin
        reg_read(coef_address(term, phase), data);
        coef_checks++;
        if (data !== coef_word(coef_of(bank, term, phase)))
          fail($sformatf("%s: c[%0d][%0d] reads %0d, expected %0d", what, term, phase, int'($signed(data)),
                         coef_of(bank, term, phase)));
      end
    end
  endtask

  task automatic read_bank(output logic [BANK_BITS-1:0] bank);
    logic [31:0] data;
    bank = '0;
    for (int phase = 0; phase < 8; phase++) begin
      for (int term = 0; term < TERMS; term++) begin
        reg_read(coef_address(term, phase), data);
        if (data[31:9] != {23{data[9]}}) fail($sformatf("c[%0d][%0d] reads %h, not a sign-extended 10-bit value", term, phase, data));
        bank[(term * 8 + phase) * 10 +: 10] = data[9:0];
      end
    end
  endtask

  // Read the PROFILE or the PROFILE_UPPER half of every row of a profile
  task automatic read_profile(input int profile, input bit upper, output logic [ROW_BITS-1:0] rows [8]);
    logic [31:0] data;
    for (int phase = 0; phase < 8; phase++) begin
      logic [9:0] row = 10'(profile * 8 + phase);
      reg_read((upper ? ADDR_PROFILE_UPPER : ADDR_PROFILE) + row, data);
      if (!upper && (data & ~ROW_MASK) != '0) fail($sformatf("PROFILE row %0d reads %h, bits above 29 set", row, data));
      if (upper && (data & ~HIGH_MASK) != '0) fail($sformatf("PROFILE_UPPER row %0d reads %h, bits above 9 set", row, data));
      rows[phase] = upper ? row_of(data, 32'h0) : row_of(32'h0, data);
    end
  endtask

  // Write each row as PROFILE_HIGH then PROFILE, with junk above the stored bits
  task automatic write_profile(input int profile, input logic [ROW_BITS-1:0] rows [8]);
    for (int phase = 0; phase < 8; phase++) begin
      reg_write_word(ADDR_PROFILE_HIGH, (random_word() & ~HIGH_MASK) | upper_word(rows[phase]));
      reg_write_word(ADDR_PROFILE + 10'(profile * 8 + phase), (random_word() & ~ROW_MASK) | low_word(rows[phase]));
    end
  endtask

  task automatic expect_status(input int phase, input int profile, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    status_checks++;
    if ($isunknown(data) || int'(data[2:0]) != phase || int'(data[12:8]) != profile)
      fail($sformatf("%s: STATUS %h, expected phase %0d and profile %0d", what, data, phase, profile));
  endtask

  task automatic expect_iteration(input int count, input string what);
    logic [31:0] data;
    reg_read(ADDR_ITERATION, data);
    iteration_checks++;
    if (data[15:0] !== 16'(count)) fail($sformatf("%s: ITERATION %0d, expected %0d", what, data[15:0], count));
  endtask

  // Read registers in the background of a case
  bit reader_on = 1'b0;
  bit reader_busy = 1'b0;
  int snapshot_value [4][8];
  int snapshot_epoch [4][8];
  int snapshot_checked [4];
  int common_mode [4];
  int epoch_reads [MAX_UPDATES + 1];
  logic [COEFS-1:0] coef_seen [MAX_UPDATES + 1];

  function automatic void check_vector_read(input logic [9:0] address, input logic [31:0] data,
                                            input longint from_edge, input longint to_edge);
    int low = vector_epoch(from_edge - 1);
    int high = vector_epoch(to_edge);
    bit match = 1'b0;
    if (to_edge >= vector_known_until() || from_edge < stream_base) return;
    if (low != high) straddled_reads++;
    if (address >= ADDR_COEF && address < ADDR_COEF + 32) begin
      int term = int'(address[1:0]);
      int phase = int'(address[4:2]);
      coef_checks++;
      if (term >= TERMS) begin
        if (data !== '0) fail($sformatf("COEF address %h for an absent term reads %h", address, data));
        return;
      end
      if (data[31:9] != {23{data[9]}}) fail($sformatf("c[%0d][%0d] reads %h, not a sign-extended 10-bit value", term, phase, data));
      for (int epoch = low; epoch <= high; epoch++)
        if (data === coef_word(coef_of(coef_row[epoch], term, phase))) match = 1'b1;
      if (!match)
        fail($sformatf("%s: c[%0d][%0d] reads %0d after update %0d, coef.hex has %0d", case_name, term, phase,
                       int'($signed(data)), high, coef_of(coef_row[high], term, phase)));
      if (low == high) begin
        coef_seen[low][term * 8 + phase] = 1'b1;
        snapshot_value[term][phase] = int'($signed(data[9:0]));
        snapshot_epoch[term][phase] = low;
        if (snapshot_checked[term] != low) begin
          int sum = 0;
          bit complete = 1'b1;
          for (int index = 0; index < 8; index++) begin
            if (snapshot_epoch[term][index] != low) complete = 1'b0;
            sum += snapshot_value[term][index];
          end
          if (complete) begin
            snapshot_checked[term] = low;
            common_mode_checks++;
            epoch_reads[low]++;
            if (sum != common_mode[term])
              fail($sformatf("%s: term %0d sums to %0d after update %0d, its common mode was %0d", case_name,
                             term, sum, low, common_mode[term]));
          end
        end
      end
    end else if (address == ADDR_STATUS) begin
      bit phase_seen = 1'b0;
      status_checks++;
      for (longint edge_number = from_edge - 1; edge_number <= to_edge; edge_number++)
        if (phase_after(edge_number) == int'(data[2:0])) phase_seen = 1'b1;
      if (!phase_seen) fail($sformatf("%s: STATUS phase %0d does not occur between cycles %0d and %0d", case_name,
                                      data[2:0], from_edge, to_edge));
      if (data[12:8] != 5'd0) fail($sformatf("%s: STATUS active profile %0d, expected 0", case_name, data[12:8]));
      for (int term = 0; term < TERMS; term++) begin
        if (data[16 + term] && high == 0) fail($sformatf("%s: LIMIT of term %0d set before any update", case_name, term));
        if (data[16 + term] && low == high && low > 0) begin
          for (int phase = 0; phase < 8; phase++)
            if (coef_of(coef_row[low], term, phase) != coef_of(coef_row[low - 1], term, phase))
              fail($sformatf("%s: LIMIT of term %0d set, but update %0d changed the term", case_name, term, low));
        end
      end
    end else if (address == ADDR_ITERATION) begin
      int first = vector_epoch(from_edge - 1);
      int last = vector_epoch(to_edge + 9);
      iteration_checks++;
      if (int'(data[15:0]) < first || int'(data[15:0]) > last)
        fail($sformatf("%s: ITERATION %0d, expected %0d to %0d", case_name, data[15:0], first, last));
    end
  endfunction

  task automatic reader_loop();
    int slot = 0;
    int round = 0;
    logic [9:0] address;
    logic [31:0] data;
    bit acked;
    int run;
    while (reader_on) begin
      if (slot < COEFS) address = coef_address(slot / 8, slot % 8);
      else if (round[0]) address = ADDR_ITERATION;
      else address = ADDR_STATUS;
      reader_busy = 1'b1;
      run = generation;
      reg_transfer(1'b0, address, 32'h0, data, acked);
      if (acked && run == generation) check_vector_read(address, data, raise_edge, done_edge);
      reader_busy = 1'b0;

      // Repeat a read that straddles a bank replacement, so that no coefficient is skipped in both iterations
      if (acked && run == generation && stream_base >= 0 && vector_epoch(raise_edge - 1) != vector_epoch(done_edge))
        continue;
      slot = (slot + 1) % (COEFS + 1);
      if (slot == 0) round++;
    end
  endtask

  task automatic reader_start();
    for (int term = 0; term < 4; term++) begin
      snapshot_checked[term] = -1;
      common_mode[term] = 0;
      for (int phase = 0; phase < 8; phase++) snapshot_epoch[term][phase] = -1;
    end
    reader_on = 1'b1;
    fork
      reader_loop();
    join_none
  endtask

  task automatic reader_stop();
    reader_on = 1'b0;
    wait (!reader_busy);
  endtask

  // Replay one vector case
  task automatic run_vector_case(input string name, input bit figures);
    longint measured [MAX_UPDATES + 1];
    bit full_window [MAX_UPDATES + 1];
    int iteration_figure = 0;
    int pairs = 0;
    load_case(name);
    power_up(1'b0, 1'b1);
    latency_on = 1'b1;
    latency_low = stream_base;
    latency_high = stream_base + 400;
    for (int index = 0; index <= case_j; index++) begin
      change_first_new[index] = NEVER;
      change_last_old[index] = -1;
      change_visible[index] = 1'b0;
      epoch_reads[index] = 0;
      coef_seen[index] = '0;
    end
    iteration_on = 1'b1;
    reader_start();
    for (int index = 1; index <= case_j; index++) begin
      wait_edge(stream_base + update_edge[index]);
      note($sformatf("%s: update %0d due, %0d groups compared, %0d mismatches", name, index, vector_groups, vector_mismatches));
    end
    wait_edge(stream_base + case_n + 8);
    reader_stop();
    note($sformatf("%s: stream done, %0d groups compared", name, vector_groups));
    if (vector_groups != case_n) fail($sformatf("%s: compared %0d of %0d groups", name, vector_groups, case_n));

    // Require 24 coefficients in every iteration and all of them in every two
    // An iteration has room for about 25 reads, which cannot cover all 32 coefficients.
    for (int epoch = 0; epoch <= case_j; epoch++) begin
      longint window_end = epoch < case_j ? stream_base + update_edge[epoch + 1] : stream_base + case_n;
      longint window_start = epoch > 0 ? stream_base + update_edge[epoch] : stream_base;
      full_window[epoch] = window_end - window_start >= ITERATION_CYCLES;
      if (full_window[epoch] && $countones(coef_seen[epoch]) < COEFS_PER_ITERATION)
        fail($sformatf("%s: only %0d coefficients read back after update %0d", name, $countones(coef_seen[epoch]), epoch));
      if (epoch > 0 && full_window[epoch] && full_window[epoch - 1] && (coef_seen[epoch] | coef_seen[epoch - 1]) != '1)
        fail($sformatf("%s: coefficients %h not read back after update %0d or %0d", name,
                       ~(coef_seen[epoch] | coef_seen[epoch - 1]), epoch - 1, epoch));
      if (full_window[epoch]) note($sformatf("%s: %0d coefficients read back after update %0d", name, $countones(coef_seen[epoch]), epoch));
    end

    if (common_mode_checks == 0) fail($sformatf("%s: no complete term read back for a common-mode check", name));

    // Measure the latency of every lane
    begin
      int found = -1;
      for (int lane = 0; lane < 8; lane++) begin
        int lane_latency = -1;
        for (int latency = 1; latency <= 10; latency++) begin
          if (!latency_bad[latency][lane] && latency_count[latency][lane] > 100) begin
            if (lane_latency != -1) fail($sformatf("lane %0d matches latencies %0d and %0d", lane, lane_latency, latency));
            lane_latency = latency;
          end
        end
        if (lane_latency == -1) fail($sformatf("lane %0d matches no latency from 1 to 10 cycles", lane));
        else if (found == -1) found = lane_latency;
        else if (found != lane_latency) fail($sformatf("lane %0d has latency %0d, lane 0 has %0d", lane, lane_latency, found));
      end
      if (found != 6) fail($sformatf("measured latency %0d cycles, specified 6", found));
      if (figures) $display("FIGURE latency_cycles %0d", found);
    end

    // Locate the bank replacements
    for (int index = 1; index <= case_j; index++) begin
      measured[index] = -1;
      if (change_first_new[index] != NEVER && change_last_old[index] < change_first_new[index]) begin
        measured[index] = change_first_new[index] + 3 - stream_base;
        if (change_visible[index] && measured[index] != update_edge[index])
          fail($sformatf("%s: update %0d shows at edge B+%0d, expected B+%0d", name, index, measured[index], update_edge[index]));
        if (!change_visible[index]) measured[index] = -1;
      end
      if (measured[index] >= 0) note($sformatf("%s: bank replacement %0d seen at edge B+%0d", name, index, measured[index]));
    end
    for (int index = 2; index <= case_j; index++) begin
      if (measured[index] >= 0 && measured[index - 1] >= 0) begin
        int distance = int'(measured[index] - measured[index - 1]);
        pairs++;
        if (distance != int'(update_edge[index] - update_edge[index - 1]))
          fail($sformatf("%s: replacements %0d and %0d are %0d cycles apart", name, index - 1, index, distance));
        if (distance > iteration_figure) iteration_figure = distance;
      end
    end
    if (figures) begin
      if (pairs == 0) fail($sformatf("%s: no two consecutive bank replacements could be measured", name));
      else if (iteration_figure > 4096) fail($sformatf("iteration of %0d cycles exceeds 4096", iteration_figure));
      $display("FIGURE iteration_cycles %0d", iteration_figure);
      $display("FIGURE samples_per_cycle %0.3f", 8.0 * real'(window_valid) / real'(case_n));
    end
  endtask

  task automatic finish_run();
    note($sformatf("checked %0d vector groups (%0d lanes), %0d groups by own arithmetic (%0d valid), %0d cross-checks of expect.hex",
                   vector_groups, vector_lanes, own_groups, own_valid_groups, model_cross_checks));
    note($sformatf("seen %0d output ties, %0d Hilbert ties, %0d saturations", output_ties, hilbert_ties, saturations));
    note($sformatf("register port: %0d reads, %0d writes, %0d COEF, %0d STATUS, %0d ITERATION, %0d common-mode checks, %0d reads across an update",
                   register_reads, register_writes, coef_checks, status_checks, iteration_checks, common_mode_checks, straddled_reads));
    if (transfer_cycles_max > 0)
      note($sformatf("transfer took %0d to %0d clk_reg cycles to acknowledge", transfer_cycles_min, transfer_cycles_max));
    note($sformatf("%0d core resets, %0d register resets, %0d core cycles", core_resets, reg_resets, core_edge));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endtask

  // Profile rows with random in-range coefficients
  function automatic void random_rows(output logic [ROW_BITS-1:0] rows [8], input int span);
    for (int phase = 0; phase < 8; phase++) begin
      rows[phase] = '0;
      for (int term = 0; term < TERMS; term++)
        rows[phase][term * 10 +: 10] = 10'(random_range(-span, span));
    end
  endfunction

  function automatic logic [31:0] control_word(input bit freeze, input int profile, input int step);
    return {12'h0, 4'(step), 3'h0, 5'(profile), 7'h0, freeze};
  endfunction

  task automatic expect_row(input int row, input logic [ROW_BITS-1:0] value, input string what);
    expect_read(ADDR_PROFILE + 10'(row), low_word(value), what);
    expect_read(ADDR_PROFILE_UPPER + 10'(row), upper_word(value), what);
  endtask

  task automatic expect_profile(input int profile, input logic [ROW_BITS-1:0] rows [8], input string what);
    for (int phase = 0; phase < 8; phase++) expect_row(profile * 8 + phase, rows[phase], what);
  endtask

  // Write CONTROL and take the bank as unknown until the acknowledge
  task automatic write_control(input logic [31:0] value, input bit raise_now = 1'b0);
    logic [31:0] unused;
    bit acked;
    longint cut = core_edge + 1;
    if (vector_cut > cut) vector_cut = cut;
    schedule_add(cut, 1'b0, '0);
    reg_transfer(1'b1, ADDR_CONTROL, value, unused, acked, -1, raise_now);
  endtask

  function automatic void bank_known_from_ack(input logic [BANK_BITS-1:0] bank);
    schedule_add(done_edge - 3, 1'b1, bank);
  endfunction

  // Register map, profile memory and its conflicts
  task automatic run_regmap();
    logic [31:0] data;
    logic [ROW_BITS-1:0] rows [8];
    logic [31:0] pattern [256];
    logic [31:0] upper [256];
    logic [31:0] high = 32'h0;
    logic [31:0] value_a = 32'hc5a3_96e1;
    logic [31:0] value_b = 32'h7b1d_2c4f;
    logic [31:0] value_c = 32'h4e6f_0a93;
    logic [31:0] value_d = 32'hf09c_53b7;
    logic [31:0] high_patterns [4] = '{32'hffff_ffff, 32'haaaa_a955, 32'h5555_56aa, 32'h0000_0200};
    logic [9:0] unmapped [12] = '{10'h004, 10'h005, 10'h011, 10'h03f, 10'h060, 10'h07f,
                                  10'h0a5, 10'h0ff, 10'h300, 10'h35a, 10'h3c0, 10'h3ff};
    logic [9:0] upper_rows [3] = '{10'd0, 10'd4, 10'd255};
    logic [31:0] first_read;
    longint s0;
    bit acked;

    // PROFILE write raised as the core leaves reset waits for the clear and load
    power_up(1'b0);
    reg_transfer(1'b1, ADDR_PROFILE + 10'd255, value_a, data, acked);
    if (done_edge <= e0 + LOAD_END)
      fail($sformatf("PROFILE write acknowledged at E0+%0d, before the clear and load end", done_edge - e0));
    if (done_edge > e0 + 3 + 300 + 40)
      fail($sformatf("PROFILE write acknowledged at E0+%0d, beyond 300 cycles", done_edge - e0));
    expect_read(ADDR_PROFILE + 10'd255, value_a & ROW_MASK, "write during clear");
    expect_read(ADDR_PROFILE_UPPER + 10'd255, 32'h0, "term 3 of a write with PROFILE_HIGH at its reset value");
    expect_row(254, '0, "cleared row");
    note("regmap: clear and first access done");

    // Reset values
    expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL reset value");
    reg_read(ADDR_STATUS, data);
    status_checks++;
    if (data[2:0] !== 3'd3 || data[12:8] !== 5'd0 || data[16 +: TERMS] !== '0)
      fail($sformatf("STATUS %h after reset, expected CAPTURE, profile 0, no limit", data));
    expect_iteration(0, "ITERATION after reset");
    expect_read(ADDR_PROFILE_HIGH, 32'h0, "PROFILE_HIGH reset value");
    for (int address = 0; address < 32; address++) begin
      expect_read(ADDR_COEF + 10'(address), 32'h0, "COEF after reset");
      coef_checks++;
    end
    foreach (unmapped[index]) expect_read(unmapped[index], 32'h0, "unmapped address");
    for (int index = 0; index < 8; index++) begin
      logic [9:0] address = 10'(random_range(4, 63));
      expect_read(address, 32'h0, "unmapped address");
      address = 10'(random_range(96, 255));
      expect_read(address, 32'h0, "unmapped address");
      address = 10'(random_range(768, 1023));
      expect_read(address, 32'h0, "unmapped address");
    end
    note("regmap: reset values and unmapped reads done");

    // Writes to unmapped addresses and to PROFILE_UPPER are ignored
    foreach (unmapped[index]) reg_write_word(unmapped[index], 32'hffff_ffff);
    foreach (upper_rows[index]) reg_write_word(ADDR_PROFILE_UPPER + upper_rows[index], 32'hffff_ffff);
    foreach (unmapped[index]) expect_read(unmapped[index], 32'h0, "unmapped address after a write");
    expect_read(ADDR_PROFILE_HIGH, 32'h0, "PROFILE_HIGH after unmapped writes");
    expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL after unmapped writes");
    expect_row(255, row_of(32'h0, value_a), "row 255 after writes to PROFILE_UPPER");
    expect_row(4, '0, "row 4 after writes to PROFILE_UPPER");
    expect_row(0, '0, "row 0 after writes to PROFILE_UPPER");
    expect_read(ADDR_PROFILE + 10'd127, 32'h0, "row 127 after unmapped writes");

    // PROFILE_HIGH keeps its ten bits
    foreach (high_patterns[index]) begin
      reg_write_word(ADDR_PROFILE_HIGH, high_patterns[index]);
      expect_read(ADDR_PROFILE_HIGH, high_patterns[index] & HIGH_MASK, "PROFILE_HIGH after a write");
    end
    expect_read(ADDR_PROFILE_UPPER + 10'd255, 32'h0, "PROFILE_UPPER after PROFILE_HIGH writes");

    // CONTROL fields, freeze and load of profile 31
    reg_write_word(ADDR_CONTROL, 32'hffff_ffff);
    expect_read(ADDR_CONTROL, 32'h000f_1f01, "CONTROL fields");
    expect_status(0, 31, "frozen on profile 31");
    for (int phase = 0; phase < 8; phase++) rows[phase] = phase == 7 ? row_of(32'h0, value_a) : '0;
    expect_bank(bank_from_rows(rows), "load of profile 31");
    expect_read(ADDR_PROFILE_HIGH, 32'h200, "PROFILE_HIGH after a load");
    note("regmap: CONTROL, PROFILE_HIGH and load done");

    // Reads have no side effects
    foreach (unmapped[index]) begin
      logic [9:0] address;
      case (index % 7)
        0: address = ADDR_CONTROL;
        1: address = ADDR_STATUS;
        2: address = ADDR_ITERATION;
        3: address = coef_address(1, 7);
        4: address = ADDR_PROFILE + 10'd255;
        5: address = ADDR_PROFILE_HIGH;
        default: address = ADDR_PROFILE_UPPER + 10'd255;
      endcase
      reg_read(address, first_read);
      expect_read(address, first_read, "repeated read");
    end

    // Profile memory, every row, reusing PROFILE_HIGH for every fourth row
    for (int row = 0; row < 256; row++) begin
      if (row % 4 != 3) begin
        high = random_word();
        reg_write_word(ADDR_PROFILE_HIGH, high);
      end
      pattern[row] = random_word();
      upper[row] = high & HIGH_MASK;
      reg_write_word(ADDR_PROFILE + 10'(row), pattern[row]);
      if (row % 32 == 31) expect_read(ADDR_PROFILE_HIGH, high & HIGH_MASK, "PROFILE_HIGH after PROFILE writes");
    end
    for (int row = 0; row < 256; row++) begin
      expect_read(ADDR_PROFILE + 10'(row), pattern[row] & ROW_MASK, "profile memory");
      expect_read(ADDR_PROFILE_UPPER + 10'(row), upper[row], "PROFILE_UPPER");
    end
    note("regmap: profile memory done");

    // Unmapped reads over rows that hold term 3
    // An unmapped address must not reach the profile memory, whose row would be named by its low 8 bits.
    begin
      int loaded_rows = 0;
      foreach (unmapped[index]) begin
        expect_read(unmapped[index], 32'h0, "unmapped address over a row with term 3");
        if (upper[unmapped[index][7:0]] != '0) loaded_rows++;
      end
      for (int index = 0; index < 8; index++) begin
        int row = random_range(0, 255);
        expect_read(10'h300 + 10'(row), 32'h0, "unmapped address over a row with term 3");
        if (upper[row] != '0) loaded_rows++;
      end
      if (loaded_rows < 12) fail($sformatf("only %0d unmapped reads met a row with term 3 set", loaded_rows));
      note($sformatf("regmap: %0d unmapped reads over rows with term 3 done", loaded_rows));
    end

    // Load of another profile while frozen
    reg_write_word(ADDR_CONTROL, control_word(1'b1, 9, 3));
    expect_status(0, 9, "frozen on profile 9");
    for (int phase = 0; phase < 8; phase++) rows[phase] = row_of(upper[72 + phase], pattern[72 + phase]);
    expect_bank(bank_from_rows(rows), "load of profile 9");
    expect_read(ADDR_CONTROL, control_word(1'b1, 9, 3), "CONTROL after load");

    // PROFILE read raised as the core leaves reset returns the cleared row
    reg_write_word(ADDR_PROFILE_HIGH, value_d);
    expect_read(ADDR_PROFILE_HIGH, value_d & HIGH_MASK, "PROFILE_HIGH before a core reset");
    core_reset_pulse(10, 1'b0, 150);
    reg_transfer(1'b0, ADDR_PROFILE + 10'd255, 32'h0, data, acked);
    if (data !== 32'h0) fail($sformatf("PROFILE read during the clear returns %h", data));
    if (done_edge <= e0 + LOAD_END)
      fail($sformatf("PROFILE read acknowledged at E0+%0d, before the clear and load end", done_edge - e0));
    expect_read(ADDR_PROFILE_UPPER + 10'd255, 32'h0, "PROFILE_UPPER after the clear");
    expect_read(ADDR_PROFILE_HIGH, 32'h0, "PROFILE_HIGH after core reset");
    expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL after core reset");
    expect_bank('0, "bank after core reset");
    note("regmap: read during clear done");

    // PROFILE write raised as the core leaves reset takes term 3 from the cleared PROFILE_HIGH
    reg_write_word(ADDR_PROFILE_HIGH, value_c);
    expect_read(ADDR_PROFILE_HIGH, value_c & HIGH_MASK, "PROFILE_HIGH before a core reset");
    core_reset_pulse(10, 1'b0, 150);
    reg_transfer(1'b1, ADDR_PROFILE + 10'd250, value_d, data, acked);
    if (done_edge <= e0 + LOAD_END)
      fail($sformatf("PROFILE write acknowledged at E0+%0d, before the clear and load end", done_edge - e0));
    expect_row(250, row_of(32'h0, value_d), "write in the first cycle after a core reset");
    expect_read(ADDR_PROFILE_HIGH, 32'h0, "PROFILE_HIGH after core reset");
    note("regmap: write during clear done");

    // PROFILE_HIGH is served in the clear, and a PROFILE write meeting the load lands after it
    core_reset_pulse(10, 1'b0, 150);
    reg_transfer(1'b1, ADDR_PROFILE_HIGH, value_b, data, acked);
    if (done_edge > e0 + CLEAR_END)
      fail($sformatf("PROFILE_HIGH write acknowledged at E0+%0d, after the clear", done_edge - e0));

    // STATUS and CONTROL are served in the clear too
    reg_read(ADDR_STATUS, data);
    status_checks++;
    if (done_edge > e0 + CLEAR_END)
      fail($sformatf("STATUS read acknowledged at E0+%0d, after the clear", done_edge - e0));
    if (data[2:0] !== 3'd1) fail($sformatf("STATUS %h during the clear, expected phase 1", data));
    reg_read(ADDR_CONTROL, data);
    if (done_edge > e0 + CLEAR_END)
      fail($sformatf("CONTROL read acknowledged at E0+%0d, after the clear", done_edge - e0));
    if (data !== CONTROL_RESET) fail($sformatf("CONTROL reads %h during the clear", data));
    wait_edge(e0 + 259);
    reg_transfer(1'b1, ADDR_PROFILE + 10'd3, value_b, data, acked, -1, 1'b1);
    expect_row(3, row_of(value_b, value_b), "write during load");
    expect_bank('0, "load of profile 0 next to a PROFILE write");
    note("regmap: write during load done");

    // The next write-back overwrites a row of the active profile
    s0 = e0 + CAPTURE_START;
    wait_edge(s0 + 1313 + 20);
    expect_row(3, '0, "row 3 after write-back");
    expect_iteration(1, "ITERATION after the first update");

    // PROFILE write meeting write-back lands after it
    wait_edge(s0 + 1313 + 1303);
    reg_transfer(1'b1, ADDR_PROFILE + 10'd7, value_c, data, acked, -1, 1'b1);
    if (done_edge <= s0 + 2 * 1313 - 1)
      fail($sformatf("PROFILE write acknowledged at s+%0d, before write-back ends", done_edge - s0));
    expect_row(7, row_of(value_b, value_c), "write during write-back");
    expect_read(coef_address(2, 7), 32'h0, "bank after a write to the active profile");
    expect_read(coef_address(3, 7), 32'h0, "bank after a write to the active profile");

    // PROFILE read meeting write-back returns the written-back row
    wait_edge(s0 + 2 * 1313 + 1303);
    reg_transfer(1'b0, ADDR_PROFILE + 10'd7, 32'h0, data, acked, -1, 1'b1);
    if (data !== 32'h0) fail($sformatf("PROFILE read during write-back returns %h, the written-back row is 0", data));
    if (done_edge <= s0 + 3 * 1313 - 1)
      fail($sformatf("PROFILE read acknowledged at s+%0d, before write-back ends", done_edge - s0));

    // PROFILE_UPPER read meeting write-back returns the written-back row
    reg_write_word(ADDR_PROFILE + 10'd7, value_c);
    expect_read(ADDR_PROFILE_UPPER + 10'd7, value_b & HIGH_MASK, "row 7 written again");
    wait_edge(s0 + 3 * 1313 + 1303);
    reg_transfer(1'b0, ADDR_PROFILE_UPPER + 10'd7, 32'h0, data, acked, -1, 1'b1);
    if (data !== 32'h0) fail($sformatf("PROFILE_UPPER read during write-back returns %h, the written-back row is 0", data));
    if (done_edge <= s0 + 4 * 1313 - 1)
      fail($sformatf("PROFILE_UPPER read acknowledged at s+%0d, before write-back ends", done_edge - s0));
    note("regmap: write-back conflicts done");

    // CONTROL reloads a row written by the host
    reg_write_word(ADDR_PROFILE_HIGH, value_a);
    reg_write_word(ADDR_PROFILE + 10'd2, value_d);
    reg_write_word(ADDR_CONTROL, control_word(1'b1, 0, 7));
    for (int phase = 0; phase < 8; phase++) rows[phase] = phase == 2 ? row_of(value_a, value_d) : '0;
    expect_bank(bank_from_rows(rows), "reload of profile 0");
    expect_status(0, 0, "frozen on profile 0");
    expect_iteration(4, "ITERATION after four updates");
  endtask

  // Profile change and freeze in mid-iteration
  task automatic run_profile();
    logic [ROW_BITS-1:0] rows5 [8];
    logic [ROW_BITS-1:0] rows6 [8];
    logic [ROW_BITS-1:0] rows [8];
    logic [31:0] data;
    logic [BANK_BITS-1:0] bank5;
    logic [BANK_BITS-1:0] bank6;
    logic [BANK_BITS-1:0] bank;
    longint s0;
    longint control_edge;
    int compared;
    bit acked;
    logic [ROW_BITS-1:0] zero_rows [8] = '{default: '0};

    load_case("workload");
    random_rows(rows5, 60);
    random_rows(rows6, 60);
    bank5 = bank_from_rows(rows5);
    bank6 = bank_from_rows(rows6);

    // Abandon in CORRELATE and freeze on profile 5
    power_up(1'b0, 1'b1, 1'b1);
    write_profile(5, rows5);
    s0 = e0 + CAPTURE_START;
    wait_edge(s0 + 1150);
    write_control(control_word(1'b1, 5, 7));
    if (done_edge >= s0 + 1305) fail($sformatf("CONTROL write in CORRELATE acknowledged at s+%0d", done_edge - s0));
    bank_known_from_ack(bank5);
    note($sformatf("profile: CONTROL write in CORRELATE acknowledged at s+%0d", done_edge - s0));
    expect_iteration(0, "abandoned iteration");
    expect_status(0, 5, "frozen on profile 5");
    expect_read(ADDR_CONTROL, control_word(1'b1, 5, 7), "CONTROL");
    expect_bank(bank5, "bank after the change to profile 5");
    expect_profile(0, zero_rows, "profile 0 after an abandoned iteration");
    expect_profile(5, rows5, "profile 5 while frozen");

    // Freeze holds the bank for two iterations
    for (int round = 0; round < 3; round++) begin
      expect_bank(bank5, "frozen bank");
      expect_iteration(0, "ITERATION while frozen");
      expect_status(0, 5, "frozen on profile 5");
    end
    note("profile: freeze held");

    // A change while frozen loads the new profile
    write_profile(6, rows6);
    expect_profile(6, rows6, "profile 6 while frozen");
    write_control(control_word(1'b1, 6, 7));
    bank_known_from_ack(bank6);
    expect_bank(bank6, "bank after the change to profile 6");
    expect_status(0, 6, "frozen on profile 6");
    expect_iteration(0, "ITERATION after a change while frozen");

    // Unfreeze, the bank holds profile 6 until the first update
    write_control(control_word(1'b0, 6, 7));
    control_edge = raise_edge;
    compared = 0;
    for (int phase = 0; phase < 8; phase++) begin
      for (int term = 0; term < TERMS; term++) begin
        reg_read(coef_address(term, phase), data);
        if (done_edge < control_edge + 1300) begin
          compared++;
          if (data !== coef_word(coef_of(bank6, term, phase)))
            fail($sformatf("c[%0d][%0d] reads %0d before the first update on profile 6, expected %0d",
                           term, phase, int'($signed(data)), coef_of(bank6, term, phase)));
        end
      end
    end
    if (compared < 12) fail($sformatf("only %0d coefficients read before the first update", compared));

    // Each update keeps the common mode and is written back to profile 6
    // Read back one half of the rows per update, because both halves and eight coefficients do not fit in one iteration.
    for (int count = 1; count <= TERMS; count++) begin
      bit upper = count > 3;
      int polls = 0;
      do begin
        reg_read(ADDR_ITERATION, data);
        polls++;
      end while (data[15:0] < 16'(count) && polls < 100);
      if (data[15:0] !== 16'(count)) fail($sformatf("ITERATION %0d, waiting for %0d", data[15:0], count));
      read_profile(6, upper, rows);
      bank = bank_from_rows(rows);
      for (int term = upper ? 3 : 0; term < (upper ? TERMS : 3); term++) begin
        common_mode_checks++;
        if (term_sum(bank, term) != term_sum(bank6, term))
          fail($sformatf("profile 6 term %0d sums to %0d after update %0d, it started at %0d", term,
                         term_sum(bank, term), count, term_sum(bank6, term)));
      end
      for (int phase = 0; phase < 8; phase++) begin
        reg_read(coef_address(count - 1, phase), data);
        coef_checks++;
        if (data !== coef_word(coef_of(bank, count - 1, phase)))
          fail($sformatf("c[%0d][%0d] reads %0d, the written-back row holds %0d", count - 1, phase,
                         int'($signed(data)), coef_of(bank, count - 1, phase)));
      end
      expect_iteration(count, "ITERATION around a read-back");
    end
    note("profile: updates on profile 6 done");

    // A CONTROL write during UPDATE, then one during WRITEBACK, waits for write-back
    for (int target = 0; target < 2; target++) begin
      core_reset_pulse(10, 1'b0, 200);
      start_stream(1'b1);
      write_profile(5, rows5);
      s0 = e0 + CAPTURE_START;
      wait_edge(s0 + (target == 0 ? 1295 : 1303));
      vector_cut = s0 + 1320;
      schedule_add(s0 + 1320, 1'b0, '0);
      reg_transfer(1'b1, ADDR_CONTROL, control_word(1'b1, 5, 7), data, acked, -1, 1'b1);
      control_edge = done_edge;
      if (done_edge < s0 + 1323)
        fail($sformatf("CONTROL write in %s acknowledged at s+%0d, before write-back and load end",
                       target == 0 ? "UPDATE" : "WRITEBACK", done_edge - s0));
      bank_known_from_ack(bank5);
      expect_iteration(1, "update completed before the change");
      for (int phase = 0; phase < 8; phase++) rows[phase] = row_from_bank(coef_row[1], phase);
      expect_profile(0, rows, "write-back of update 1");
      expect_bank(bank5, "bank after the change to profile 5");
      expect_status(0, 5, "frozen on profile 5");
      note($sformatf("profile: CONTROL write in %s acknowledged at s+%0d", target == 0 ? "UPDATE" : "WRITEBACK",
                     control_edge - s0));
    end

    run_booth_profiles();
    run_invalid_change();
  endtask

  // Profile whose coefficient bits, from bit 0, are pattern bits 1, 0, 2, 1, 0, 2, 1, 0, 2, 1
  // Every three-bit Booth window then takes a different value in each of the eight patterns.
  function automatic logic [9:0] booth_value(input int pattern);
    logic [2:0] b = 3'(pattern);
    return {b[1], b[2], b[0], b[1], b[2], b[0], b[1], b[2], b[0], b[1]};
  endfunction

  // Every Booth digit of every coefficient, on full-scale samples
  task automatic run_booth_profiles();
    logic [ROW_BITS-1:0] rows [8];
    logic [BANK_BITS-1:0] bank;
    logic [9:0] mask [COEFS];
    bit seen [COEFS][5][8];
    longint compared = own_valid_groups;
    int covered = 0;

    for (int index = 0; index < COEFS; index++) begin
      mask[index] = 10'(random_word());
      for (int digit = 0; digit < 5; digit++)
        for (int window = 0; window < 8; window++) seen[index][digit][window] = 1'b0;
    end
    noise_valid = 1'b1;
    noise_on = 1'b1;

    // Load one profile per pattern and compare the outputs while frozen on it
    for (int pattern = 0; pattern < 8; pattern++) begin
      for (int phase = 0; phase < 8; phase++) begin
        rows[phase] = '0;
        for (int term = 0; term < TERMS; term++) begin
          logic [9:0] value = booth_value(pattern) ^ mask[term * 8 + phase];
          logic [10:0] shifted = {value, 1'b0};
          rows[phase][term * 10 +: 10] = value;
          for (int digit = 0; digit < 5; digit++) seen[term * 8 + phase][digit][shifted[2 * digit +: 3]] = 1'b1;
        end
      end
      bank = bank_from_rows(rows);
      write_profile(8 + pattern, rows);
      write_control(control_word(1'b1, 8 + pattern, 7));
      bank_known_from_ack(bank);
      expect_status(0, 8 + pattern, "frozen on a Booth profile");
      note($sformatf("profile: Booth pattern %0d loaded as profile %0d", pattern, 8 + pattern));
    end
    wait_edge(core_edge + 400);

    // The lowest window always has a zero below it, so it can take only four patterns
    for (int index = 0; index < COEFS; index++)
      for (int digit = 0; digit < 5; digit++)
        for (int window = 0; window < 8; window++) covered += seen[index][digit][window];
    if (covered != COEFS * (4 + 4 * 8))
      fail($sformatf("Booth profiles cover %0d of %0d digit patterns", covered, COEFS * (4 + 4 * 8)));
    compared = own_valid_groups - compared;
    if (compared < 4000) fail($sformatf("only %0d valid groups compared on the Booth profiles", compared));
    note($sformatf("profile: Booth profiles cover %0d digit patterns, %0d valid groups compared", covered, compared));
  endtask

  // Profile change in CAPTURE after more than an iteration of invalid groups
  task automatic run_invalid_change();
    logic [ROW_BITS-1:0] rows_before [8];
    logic [ROW_BITS-1:0] rows_after [8];
    logic [BANK_BITS-1:0] bank_after;
    logic [31:0] data;
    longint invalid_from;
    longint compared;
    int updates;
    int polls = 0;

    random_rows(rows_before, 300);
    random_rows(rows_after, 300);
    bank_after = bank_from_rows(rows_after);
    write_profile(20, rows_before);
    write_profile(21, rows_after);

    // Hold adc_valid low with random data and let the loop run on it
    // Every residual is then zero, so each update takes zero steps and the bank keeps profile 20.
    noise_valid = 1'b0;
    invalid_from = core_edge + 1;
    reg_read(ADDR_ITERATION, data);
    updates = int'(data[15:0]);
    write_control(control_word(1'b0, 20, 7));
    bank_known_from_ack(bank_from_rows(rows_before));
    do begin
      reg_read(ADDR_ITERATION, data);
      polls++;
    end while (int'(data[15:0]) == updates && polls < 60);
    if (int'(data[15:0]) != updates + 1)
      fail($sformatf("ITERATION %0d after %0d cycles of invalid groups, expected %0d", data[15:0],
                     done_edge - invalid_from, updates + 1));
    note($sformatf("profile: update on invalid groups seen at cycle %0d", done_edge));

    // Change the profile in the middle of the next capture
    wait_edge(done_edge + 450);
    expect_status(3, 20, "capture on invalid groups");
    write_control(control_word(1'b1, 21, 7));
    if (raise_edge - invalid_from <= ITERATION_CYCLES)
      fail($sformatf("CONTROL write raised after only %0d cycles of invalid groups", raise_edge - invalid_from));
    if (done_edge - raise_edge > 340)
      fail($sformatf("CONTROL write in CAPTURE acknowledged %0d cycles after the request", done_edge - raise_edge));
    bank_known_from_ack(bank_after);
    note($sformatf("profile: CONTROL write after %0d invalid cycles acknowledged in %0d cycles",
                   raise_edge - invalid_from, done_edge - raise_edge));
    expect_status(0, 21, "frozen on profile 21 after invalid groups");
    expect_iteration(updates + 1, "ITERATION after an abandoned capture on invalid groups");
    expect_bank(bank_after, "bank after the change to profile 21");

    // Valid samples again, on the new bank
    compared = own_valid_groups;
    noise_valid = 1'b1;
    wait_edge(core_edge + 400);
    compared = own_valid_groups - compared;
    if (compared < 390) fail($sformatf("only %0d valid groups compared on profile 21", compared));
    noise_on = 1'b0;
  endtask

  // Core reset alone, in mid-traffic and in every calibration phase
  task automatic run_reset_core();
    logic [31:0] data;
    bit acked;
    longint targets [6];
    string names [6] = '{"CLEAR", "LOAD", "CAPTURE", "CORRELATE", "UPDATE", "WRITEBACK"};

    load_case("workload");
    power_up(1'b0, 1'b1);
    reader_start();
    wait_edge(stream_base + 400);
    reader_stop();

    // A read in progress completes across the core reset
    fork
      begin
        @(transfer_raised);
        @(negedge clk_reg);
        #0.3;
        core_reset_pulse(10, 1'b0, 170);
        start_stream(1'b0);
      end
    join_none
    reg_transfer(1'b0, ADDR_STATUS, 32'h0, data, acked);
    if (!acked) fail("read across a core reset was not acknowledged");
    if (data[2:0] < 3'd1 || data[2:0] > 3'd3 || data[12:8] != 5'd0)
      fail($sformatf("STATUS %h read across a core reset", data));
    wait (rst_core_n);
    note($sformatf("reset_core: read across core reset returned STATUS %h", data));

    // An access raised in the first cycle after the core reset
    core_reset_pulse(10, 1'b0, 90);
    start_stream(1'b0);
    reg_transfer(1'b0, ADDR_CONTROL, 32'h0, data, acked);
    if (data !== CONTROL_RESET) fail($sformatf("CONTROL reads %h after core reset", data));
    if (done_edge <= core_ready_edge) fail("read acknowledged before the core left reset");

    // A core reset in each calibration phase, from a fresh reset with no access
    core_reset_pulse(10, 1'b0, 130);
    start_stream(1'b0);
    reader_start();
    for (int phase = 0; phase < 6; phase++) begin
      longint s0 = e0 + CAPTURE_START;
      case (phase)
        0: targets[phase] = e0 + 100;
        1: targets[phase] = e0 + 261;
        2: targets[phase] = s0 + 500;
        3: targets[phase] = s0 + 1150;
        4: targets[phase] = s0 + 1298;
        default: targets[phase] = s0 + 1306;
      endcase
      wait_edge(targets[phase] - 150);
      reader_stop();
      wait_edge(targets[phase]);
      note($sformatf("reset_core: core reset in %s, %0d groups compared so far", names[phase], vector_groups));
      core_reset_pulse(10, 1'b0, 60 + 40 * phase);
      start_stream(1'b0);
      reader_start();
    end

    // The stream after the last reset runs through two updates
    wait_edge(stream_base + update_edge[2] + 60);
    reader_stop();
    if (coef_checks < 48) fail($sformatf("only %0d coefficient reads checked", coef_checks));
  endtask

  // Register reset alone, between transfers and in mid-handshake
  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] old_row;
    logic [31:0] new_row;
    bit acked;
    int run;

    load_case("workload");
    power_up(1'b0, 1'b1);
    reader_start();
    wait_edge(stream_base + 300);
    reader_stop();

    // Between transfers, then a read in the first cycle after
    @(negedge clk_reg);
    #1.1;
    reg_reset_pulse(4);
    reg_transfer(1'b0, ADDR_STATUS, 32'h0, data, acked);
    check_vector_read(ADDR_STATUS, data, raise_edge, done_edge);
    note("reset_reg: reset between transfers done");

    // In each cycle of a read
    for (int cycle = 1; cycle <= 10; cycle++) begin
      logic [9:0] address = coef_address(cycle % TERMS, cycle % 8);
      run = generation;
      reg_transfer(1'b0, address, 32'h0, data, acked, cycle);
      if (acked) check_vector_read(address, data, raise_edge, done_edge);
      reg_transfer(1'b0, address, 32'h0, data, acked);
      check_vector_read(address, data, raise_edge, done_edge);
    end
    note("reset_reg: resets during reads done");

    // In each cycle of a write to a profile that is not active
    old_row = 32'h0;
    for (int cycle = 1; cycle <= 10; cycle++) begin
      new_row = random_word() & ROW_MASK;
      reg_transfer(1'b1, ADDR_PROFILE + 10'd200, new_row, data, acked, cycle);
      reg_read(ADDR_PROFILE + 10'd200, data);
      if (acked && data !== new_row) fail($sformatf("acknowledged write lost in a register reset: row 200 reads %h", data));
      if (!acked && data !== new_row && data !== old_row)
        fail($sformatf("row 200 reads %h after a register reset in a write, expected %h or %h", data, old_row, new_row));
      reg_write_word(ADDR_PROFILE + 10'd200, new_row);
      expect_read(ADDR_PROFILE + 10'd200, new_row, "repeated write");
      old_row = new_row;
    end
    note("reset_reg: resets during writes done");

    // The sample path ran on through two updates
    reader_start();
    wait_edge(stream_base + update_edge[2] + 60);
    reader_stop();
  endtask

  // Core reset and register reset in each cycle of a handshake

  // Step the offset by one core cycle through the first clk_reg cycle, then by clk_reg cycles.
  task automatic trial_core_reset(input int slot);
    trial_reset_done = 1'b0;
    @(transfer_raised);
    if (slot < 6) begin
      #(0.3 + slot * 2 * core_half);
    end else begin
      repeat (slot - 5) @(negedge clk_reg);
      #(0.3 + 0.37 * (slot % 5));
    end
    trial_reset_edge = core_edge;
    core_reset_pulse(10, 1'b0, 100 + 23 * slot);
    trial_reset_done = 1'b1;
  endtask

  // Served before the reset or after the clear and load, never in between
  function automatic int served_side(input string what);
    if (done_edge < trial_reset_edge + 2 || done_edge <= e0 + 40) return 0;
    if (done_edge > e0 + LOAD_END) return 1;
    fail($sformatf("%s acknowledged at E0+%0d, after the reset and before the clear and load end", what, done_edge - e0));
    return -1;
  endfunction

  task automatic run_reset_handshake();
    logic [31:0] data;
    logic [31:0] control_value = control_word(1'b1, 3, 5);
    logic [31:0] old_row = 32'h0;
    logic [31:0] new_row;
    bit acked;
    int side;
    int early = 0;
    int late = 0;

    power_up(1'b0);
    reg_write_word(ADDR_CONTROL, control_value);

    // Register reset in each cycle of a read and of a write
    for (int cycle = 1; cycle <= 12; cycle++) begin
      reg_transfer(1'b0, ADDR_CONTROL, 32'h0, data, acked, cycle);
      if (acked && data !== control_value) fail($sformatf("CONTROL reads %h before a register reset", data));
      expect_read(ADDR_CONTROL, control_value, "read in the first cycle after a register reset");
      new_row = random_word();
      reg_transfer(1'b1, ADDR_PROFILE + 10'd90, new_row, data, acked, cycle);
      reg_read(ADDR_PROFILE + 10'd90, data);
      if (acked && data !== (new_row & ROW_MASK)) fail($sformatf("acknowledged write lost: row 90 reads %h", data));
      if (!acked && data !== (new_row & ROW_MASK) && data !== old_row)
        fail($sformatf("row 90 reads %h after a register reset in a write", data));
      reg_write_word(ADDR_PROFILE + 10'd90, new_row);
      expect_read(ADDR_PROFILE + 10'd90, new_row & ROW_MASK, "repeated write");
      old_row = new_row & ROW_MASK;
    end
    note("reset_handshake: register resets done");

    // Core reset in each cycle of a read
    for (int cycle = 0; cycle < 18; cycle++) begin
      new_row = random_word() & ROW_MASK;
      reg_write_word(ADDR_PROFILE + 10'd77, new_row);
      fork
        trial_core_reset(cycle);
      join_none
      reg_transfer(1'b0, ADDR_PROFILE + 10'd77, 32'h0, data, acked);
      wait (trial_reset_done);
      if (!acked) fail("read across a core reset was not acknowledged");
      side = served_side("PROFILE read");
      if (side == 0) early++;
      if (side == 1) late++;
      if (side == 0 && data !== new_row) fail($sformatf("read served before the core reset returns %h, expected %h", data, new_row));
      if (side == 1 && data !== 32'h0) fail($sformatf("read served after the clear returns %h, expected 0", data));
      repeat (10) @(negedge clk_reg);
    end
    note($sformatf("reset_handshake: core resets during reads done, %0d served before and %0d after", early, late));

    // Core reset in each cycle of a write
    for (int cycle = 0; cycle < 18; cycle++) begin
      new_row = random_word() & ROW_MASK;
      fork
        trial_core_reset(cycle);
      join_none
      reg_transfer(1'b1, ADDR_PROFILE + 10'd77, new_row, data, acked);
      wait (trial_reset_done);
      if (!acked) fail("write across a core reset was not acknowledged");
      side = served_side("PROFILE write");
      if (side == 0) early++;
      if (side == 1) late++;
      reg_read(ADDR_PROFILE + 10'd77, data);
      if (side == 0 && data !== 32'h0) fail($sformatf("write served before the core reset survived the clear: %h", data));
      if (side == 1 && data !== new_row) fail($sformatf("write served after the clear reads back %h, expected %h", data, new_row));
    end
    note($sformatf("reset_handshake: core resets during writes done, %0d served before and %0d after in all", early, late));
    if (early == 0 || late == 0) fail("core resets did not land both before and after service");
  endtask

  // Both resets at their minimum length
  task automatic run_reset_min();
    logic [31:0] data;
    bit acked;

    load_case("edges");
    power_up(1'b1, 1'b1);
    reader_start();
    wait_edge(stream_base + 500);
    reader_stop();

    // Core reset alone
    @(negedge clk_core);
    #(random_range(1, 440) * 0.001);
    core_reset_pulse(8, 1'b1, 0);
    start_stream(1'b0);
    reg_transfer(1'b0, ADDR_CONTROL, 32'h0, data, acked);
    if (data !== CONTROL_RESET) fail($sformatf("CONTROL reads %h after a short core reset", data));
    reader_start();
    wait_edge(stream_base + 500);
    reader_stop();
    note("reset_min: core reset alone done");

    // Register reset alone, in mid-handshake
    trial_reset_done = 1'b0;
    fork
      begin
        @(transfer_raised);
        repeat (random_range(0, 4)) @(negedge clk_reg);
        #(random_range(1, 2400) * 0.001);
        reg_reset_pulse(4);
        trial_reset_done = 1'b1;
      end
    join_none
    reg_transfer(1'b0, ADDR_ITERATION, 32'h0, data, acked);
    wait (trial_reset_done);
    reg_transfer(1'b0, ADDR_STATUS, 32'h0, data, acked);
    if (!acked) fail("STATUS read after a register reset was not acknowledged");
    check_vector_read(ADDR_STATUS, data, raise_edge, done_edge);
    note("reset_min: register reset alone done");

    // Both together
    @(negedge clk_core);
    #(random_range(1, 440) * 0.001);
    fork
      begin
        core_reset_pulse(8, 1'b1, 0);
        start_stream(1'b0);
      end
      reg_reset_pulse(4);
    join
    reg_transfer(1'b0, ADDR_CONTROL, 32'h0, data, acked);
    if (data !== CONTROL_RESET) fail($sformatf("CONTROL reads %h after both resets", data));
    reader_start();
    wait_edge(stream_base + update_edge[1] + 100);
    reader_stop();
    note("reset_min: both resets done");
  endtask

  // Main
  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    if (test_name == "reset_min") reg_start = 0.2 + real'(random_range(0, 4500)) / 1000.0;
    note($sformatf("test %s, seed %0d, clk_core %0.4f ns, clk_reg %0.1f ns", test_name, seed, 2 * core_half, reg_period));

    // Clear state that a random start would otherwise fill
    for (int index = 0; index < 256; index++) begin
      drive_valid[index] = 1'b0;
      drive_data[index] = '0;
    end
    for (int latency = 0; latency <= 10; latency++) begin
      for (int lane = 0; lane < 8; lane++) begin
        latency_bad[latency][lane] = 1'b0;
        latency_count[latency][lane] = 0;
      end
    end
    for (int index = 0; index <= MAX_UPDATES; index++) begin
      epoch_reads[index] = 0;
      coef_seen[index] = '0;
      change_first_new[index] = NEVER;
      change_last_old[index] = -1;
      change_visible[index] = 1'b0;
      update_edge[index] = 0;
      coef_row[index] = '0;
    end
    for (int term = 0; term < 4; term++) begin
      snapshot_checked[term] = -1;
      common_mode[term] = 0;
      for (int phase = 0; phase < 8; phase++) begin
        snapshot_epoch[term][phase] = -1;
        snapshot_value[term][phase] = 0;
      end
    end

    fork
      forever #(core_half) clk_core = ~clk_core;
      begin
        #(reg_start);
        forever #(reg_period / 2) clk_reg = ~clk_reg;
      end
    join_none

    // Allow about twice the simulated time of each run
    case (test_name)
      "workload": watchdog_ns = 20000.0;
      "edges": watchdog_ns = 10000.0;
      "bursty": watchdog_ns = 12000.0;
      "single_tone": watchdog_ns = 50000.0;
      "limit": watchdog_ns = 25000.0;
      "regmap": watchdog_ns = 120000.0;
      "profile": watchdog_ns = 80000.0;
      "reset_core": watchdog_ns = 20000.0;
      "reset_reg": watchdog_ns = 15000.0;
      "reset_handshake": watchdog_ns = 40000.0;
      default: watchdog_ns = 15000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_vector_case("workload", 1'b1);
      "edges": run_vector_case("edges", 1'b0);
      "bursty": run_vector_case("bursty", 1'b0);
      "single_tone": run_vector_case("single_tone", 1'b0);
      "limit": run_vector_case("limit", 1'b0);
      "regmap": run_regmap();
      "profile": run_profile();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_handshake": run_reset_handshake();
      "reset_min": run_reset_min();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
