// Lockstep testbench

`timescale 1ns/1ps

module lockstep_tb;

  localparam int TERMS = 4;
  localparam real CORE_PERIOD = 0.8888;
  localparam real REG_PERIOD = 5.0;
  localparam real REG_OFFSET = 1.7;
  localparam int REPORT_LIMIT = 10;
  localparam int MAX_TRANSFERS = 1 << 20;
  localparam int ACK_TIMEOUT = 20000;
  localparam longint PROGRESS_EVERY = 1000000;

  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] LOAD = 3'd2;
  localparam logic [2:0] CORRELATE = 3'd4;
  localparam logic [2:0] UPDATE = 3'd5;

  // Register kinds, for the access counts
  localparam int KIND_CONTROL = 0;
  localparam int KIND_STATUS = 1;
  localparam int KIND_ITERATION = 2;
  localparam int KIND_PROFILE_HIGH = 3;
  localparam int KIND_COEF = 4;
  localparam int KIND_PROFILE = 5;
  localparam int KIND_PROFILE_UPPER = 6;
  localparam int KIND_OTHER = 7;
  localparam int KINDS = 8;

  // Shared inputs
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         adc_valid = 1'b0;
  logic [95:0]  adc_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  // Outputs of each copy
  logic         ref_ddc_valid, dut_ddc_valid;
  logic [111:0] ref_ddc_data, dut_ddc_data;
  logic         ref_reg_ack, dut_reg_ack;
  logic [31:0]  ref_reg_rdata, dut_reg_rdata;
  logic [7:0]   ref_scan_out, dut_scan_out;

  ref_scioto_bmc #(.TERMS(TERMS)) u_ref (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .ddc_valid  (ref_ddc_valid),
    .ddc_data   (ref_ddc_data),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (ref_reg_ack),
    .reg_rdata  (ref_reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (ref_scan_out)
  );

  dut_scioto_bmc #(.TERMS(TERMS)) u_dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .ddc_valid  (dut_ddc_valid),
    .ddc_data   (dut_ddc_data),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (dut_reg_ack),
    .reg_rdata  (dut_reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (dut_scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Run settings
  longint unsigned seed = 1;
  longint          run_cycles = 2000000;
  bit              coef_ack_late = 1'b0;
  string           pair_name = "1.1/1.x";

  // Random streams, one each for samples, host and resets
  longint unsigned adc_state;
  longint unsigned host_state;
  longint unsigned reset_state;

  function automatic longint unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int random_range(inout longint unsigned state, input int low, input int high);
    return low + int'(next_random(state) % longint'(high - low + 1));
  endfunction

  function automatic real random_real(inout longint unsigned state);
    return real'(next_random(state) >> 11) / 9007199254740992.0;
  endfunction

  function automatic longint unsigned seed_stream(input longint unsigned value);
    longint unsigned state = value * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
    for (int i = 0; i < 8; i++) void'(next_random(state));
    return state;
  endfunction

  // Counts
  longint cycles = 0;
  longint updates = 0;
  longint held_by_term [TERMS];
  longint updates_with_held = 0;
  longint loads = 0;
  longint core_resets = 0;
  longint resets_in_update [8];
  longint resets_in_load [10];
  longint resets_at_coef_read = 0;
  longint mismatches = 0;
  longint ddc_mismatches = 0;
  longint data_mismatches = 0;
  longint ack_mismatches = 0;
  longint quiet_mismatches = 0;
  longint coef_mismatches = 0;
  int     transfers = 0;
  longint ddc_checks = 0;
  longint ddc_known = 0;
  longint valid_groups = 0;
  longint segments = 0;
  longint segment_kinds [5];
  int     accesses [KINDS][2];
  bit     running = 1'b1;
  bit     host_done = 1'b0;
  bit     core_in_reset = 1'b1;

  task automatic report(input string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("lockstep %s: MISMATCH at core cycle %0d (%.3f ns): %s", pair_name, cycles, $realtime, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Samples: segments of tones, broadband noise and large inputs

  localparam int MIX_TONES = 0;
  localparam int MIX_NOISE = 1;
  localparam int MIX_LARGE = 2;
  localparam int MIX_TONES_NOISE = 3;
  localparam int MIX_BURSTY = 4;

  int  mix_kind;
  int  segment_left = 0;
  int  tone_count;
  real tone_frequency [5];
  real tone_amplitude [5];
  real tone_phase [5];
  real noise_amplitude;
  int  valid_gap_chance;
  int  invalid_left = 0;

  function automatic void start_segment();
    real total;
    segments++;
    segment_left = random_range(adc_state, 2000, 40000);
    mix_kind = random_range(adc_state, 0, 4);
    segment_kinds[mix_kind]++;
    tone_count = random_range(adc_state, 1, 5);
    total = (mix_kind == MIX_LARGE) ? 1800.0 + 3000.0 * random_real(adc_state)
                                    : 100.0 + 1900.0 * random_real(adc_state);
    for (int i = 0; i < 5; i++) begin
      tone_frequency[i] = 0.002 + 0.496 * random_real(adc_state);
      tone_amplitude[i] = (i < tone_count) ? total / tone_count : 0.0;
      tone_phase[i] = random_real(adc_state);
    end
    noise_amplitude = 50.0 + 1997.0 * random_real(adc_state);
    valid_gap_chance = (mix_kind == MIX_BURSTY) ? random_range(adc_state, 20, 400) : 0;
  endfunction

  function automatic logic [11:0] clamp_sample(input real value);
    int level = int'(value);
    if (level > 2047) level = 2047;
    if (level < -2048) level = -2048;
    return 12'(level);
  endfunction

  function automatic void drive_samples();
    real value;
    if (segment_left == 0) start_segment();
    segment_left--;

    if (invalid_left > 0) begin
      invalid_left--;
    end else if (valid_gap_chance != 0 && random_range(adc_state, 1, valid_gap_chance) == 1) begin
      invalid_left = random_range(adc_state, 0, 24);
    end
    adc_valid = (invalid_left == 0);
    if (adc_valid) valid_groups++;

    for (int lane = 0; lane < 8; lane++) begin
      value = 0.0;
      if (mix_kind != MIX_NOISE) begin
        for (int i = 0; i < tone_count; i++) begin
          value += tone_amplitude[i] * $sin(6.283185307179586 * (tone_phase[i] + lane * tone_frequency[i]));
        end
      end
      if (mix_kind == MIX_NOISE || mix_kind == MIX_TONES_NOISE) begin
        value += noise_amplitude * (2.0 * random_real(adc_state) - 1.0);
      end
      if (mix_kind == MIX_LARGE && random_range(adc_state, 0, 7) == 0) begin
        value = random_range(adc_state, 0, 1) ? 2047.0 : -2048.0;
      end
      adc_data[lane*12 +: 12] = clamp_sample(value);
    end

    for (int i = 0; i < tone_count; i++) begin
      tone_phase[i] += 8.0 * tone_frequency[i];
      tone_phase[i] -= $floor(tone_phase[i]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Every core cycle: drive the samples, compare the outputs, count events

  always @(negedge clk_core) begin
    cycles++;
    drive_samples();

    ddc_checks++;
    if (ref_ddc_valid === 1'b1 && !$isunknown(ref_ddc_data) && ref_ddc_data != '0) ddc_known++;
    if ({ref_ddc_valid, ref_ddc_data} !== {dut_ddc_valid, dut_ddc_data}) begin
      ddc_mismatches++;
      report($sformatf("ddc_valid/ddc_data %b/%h, expected %b/%h", dut_ddc_valid, dut_ddc_data,
                       ref_ddc_valid, ref_ddc_data));
    end
    if (ref_scan_out !== dut_scan_out) begin
      report($sformatf("scan_out %h, expected %h", dut_scan_out, ref_scan_out));
    end

    if (!u_ref.core_reset && u_ref.u_cal_control.update_done) begin
      updates++;
      for (int t = 0; t < TERMS; t++) held_by_term[t] += u_ref.u_update.limit[t];
      if (u_ref.u_update.limit != '0) updates_with_held++;
    end
    if (!u_ref.core_reset && u_ref.u_cal_control.load_done) loads++;

    if (u_ref.core_reset && !core_in_reset) begin
      core_resets++;
      if (u_ref.u_cal_control.phase == UPDATE) resets_in_update[u_ref.u_cal_control.count[2:0]]++;
      if (u_ref.u_cal_control.phase == LOAD) resets_in_load[u_ref.u_cal_control.count[3:0]]++;
    end
    core_in_reset = u_ref.core_reset;

    if (cycles % PROGRESS_EVERY == 0) begin
      $display("lockstep %s: %0d cycles, %0d updates, %0d profile loads, %0d register accesses, %0d core resets, %0d mismatches",
               pair_name, cycles, updates, loads, transfers, core_resets, mismatches);
    end
  end

  // ---------------------------------------------------------------------------
  // Core resets: at random times, at a chosen count of UPDATE or LOAD, or in
  // the cycle after a COEF read reaches the core

  localparam int AIM_ANY = 0;
  localparam int AIM_UPDATE = 1;
  localparam int AIM_LOAD = 2;
  localparam int AIM_COEF_READ = 3;

  // Cycles from now until phase and count reach the aim, -1 if unknown. The
  // distributed reset follows the pin by three edges.
  function automatic int cycles_to(input int aim, input int aim_count);
    logic [2:0]  phase = u_ref.u_cal_control.phase;
    logic [10:0] count = u_ref.u_cal_control.count;
    if (aim == AIM_UPDATE) begin
      if (phase == CORRELATE) return 258 - int'(count) + aim_count;
      if (phase == UPDATE && count <= 11'(aim_count)) return aim_count - int'(count);
    end else if (aim == AIM_LOAD) begin
      if (phase == CLEAR) return 257 - int'(count) + aim_count;
      if (phase == LOAD && count <= 11'(aim_count)) return aim_count - int'(count);
    end
    return -1;
  endfunction

  // A COEF read is taken by the core two edges after the request's first
  // flip-flop shows it, and served by release 1.1 at the edge after that
  function automatic bit coef_read_coming();
    return u_ref.u_reg_handshake.u_request_sync.stage_1 && !u_ref.u_reg_handshake.request_sync
           && !u_ref.u_reg_handshake.core_ack && !u_ref.u_reg_handshake.command_valid
           && !u_ref.u_reg_handshake.port_write && u_ref.u_reg_handshake.port_address[9:5] == 5'b00010;
  endfunction

  function automatic int reset_length();
    int choice = random_range(reset_state, 0, 99);
    if (choice < 60) return random_range(reset_state, 1, 8);
    if (choice < 95) return random_range(reset_state, 9, 40);
    return random_range(reset_state, 41, 600);
  endfunction

  task automatic core_reset_pulse(input int length);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  initial begin : resets
    int aim;
    int aim_count;
    int waited;
    int distance;
    wait (rst_core_n);
    forever begin
      repeat (random_range(reset_state, 1000, 20000)) @(negedge clk_core);
      if (!running) break;
      aim = random_range(reset_state, 0, 9);
      aim = (aim < 3) ? AIM_ANY : (aim < 6) ? AIM_UPDATE : (aim < 8) ? AIM_LOAD : AIM_COEF_READ;
      aim_count = random_range(reset_state, 0, (aim == AIM_LOAD) ? 9 : 7);

      // A reset aimed at LOAD starts from the clear of a first reset
      if (aim == AIM_LOAD && u_ref.u_cal_control.phase != LOAD) begin
        core_reset_pulse(reset_length());
        repeat (4) @(negedge clk_core);
      end

      waited = 0;
      while (aim != AIM_ANY && waited < 20000) begin
        if (aim == AIM_COEF_READ) begin
          if (coef_read_coming()) break;
        end else begin
          distance = cycles_to(aim, aim_count);
          if (distance == 3) break;
        end
        @(negedge clk_core);
        waited++;
      end
      if (aim == AIM_COEF_READ && waited < 20000) resets_at_coef_read++;
      core_reset_pulse(reset_length());
    end
  end

  // ---------------------------------------------------------------------------
  // Register host. Both copies see every request at the same edge: the host
  // lowers the request when both have acknowledged, and raises the next one
  // when both acknowledges are low, as the handshake allows.

  bit          transfer_write [MAX_TRANSFERS];
  logic [9:0]  transfer_address [MAX_TRANSFERS];
  int          transfer_kind [MAX_TRANSFERS];
  longint      resets_before [MAX_TRANSFERS];
  logic [31:0] ref_data [MAX_TRANSFERS];
  logic [31:0] dut_data [MAX_TRANSFERS];
  longint      ref_ack_edge [MAX_TRANSFERS];
  longint      dut_ack_edge [MAX_TRANSFERS];
  int          ref_acks = 0;
  int          dut_acks = 0;
  int          late_coef_acks = 0;
  longint      reg_edges = 0;
  bit          ref_ack_seen = 1'b0;
  bit          dut_ack_seen = 1'b0;

  function automatic int kind_of(input logic [9:0] address);
    if (address == 10'h000) return KIND_CONTROL;
    if (address == 10'h001) return KIND_STATUS;
    if (address == 10'h002) return KIND_ITERATION;
    if (address == 10'h003) return KIND_PROFILE_HIGH;
    if (address[9:5] == 5'b00010) return KIND_COEF;
    if (address[9:8] == 2'b01) return KIND_PROFILE;
    if (address[9:8] == 2'b10) return KIND_PROFILE_UPPER;
    return KIND_OTHER;
  endfunction

  function automatic logic [9:0] coefficient_value();
    int choice = random_range(host_state, 0, 9);
    if (choice < 2) return random_range(host_state, 0, 1) ? 10'h1ff : 10'h200;
    if (choice < 4) return 10'(random_range(host_state, 480, 543));
    if (choice < 6) return 10'(random_range(host_state, -40, 40));
    return 10'(random_range(host_state, 0, 1023));
  endfunction

  // Accesses queued by a profile programming sequence
  bit          queued_write [$];
  logic [9:0]  queued_address [$];
  logic [31:0] queued_data [$];
  longint      profiles_programmed = 0;

  function automatic void queue_access(input bit write, input logic [9:0] address, input logic [31:0] data);
    queued_write.push_back(write);
    queued_address.push_back(address);
    queued_data.push_back(data);
  endfunction

  // One phase of a programmed term: a common value near a limit, a pattern
  // around a common mode, or random values
  function automatic logic [9:0] term_value(input int mode, input int base, input int phase);
    case (mode)
      0: return 10'(base);
      1: return 10'(base + random_range(host_state, -6, 6));
      2: return 10'(base + ((phase % 2) ? -6 : 6));
      default: return coefficient_value();
    endcase
  endfunction

  // Write all eight rows of a profile, each term with a pattern of its own,
  // and select the profile with a small STEP, so that updates hit the limits
  function automatic void queue_profile();
    int profile = random_range(host_state, 0, 3);
    int mode [4];
    int base [4];
    logic [9:0] value [4];
    profiles_programmed++;
    for (int t = 0; t < 4; t++) begin
      mode[t] = random_range(host_state, 0, 3);
      case (random_range(host_state, 0, 4))
        0: base[t] = 511;
        1: base[t] = -512;
        2: base[t] = random_range(host_state, 470, 505);
        3: base[t] = random_range(host_state, -505, -470);
        default: base[t] = random_range(host_state, -300, 300);
      endcase
    end
    for (int k = 0; k < 8; k++) begin
      for (int t = 0; t < 4; t++) value[t] = term_value(mode[t], base[t], k);
      queue_access(1'b1, 10'h003, {22'd0, value[3]});
      queue_access(1'b1, 10'h100 + 10'(profile * 8 + k), {2'd0, value[2], value[1], value[0]});
    end
    queue_access(1'b1, 10'h000, {12'd0, 4'(random_range(host_state, 0, 4)), 3'd0, 5'(profile), 8'd0});
  endfunction

  // Choose the next access
  task automatic choose_access(output bit write, output logic [9:0] address, output logic [31:0] data);
    int choice;
    if (queued_write.size() == 0 && random_range(host_state, 0, 149) == 0) queue_profile();
    if (queued_write.size() != 0) begin
      write = queued_write.pop_front();
      address = queued_address.pop_front();
      data = queued_data.pop_front();
      return;
    end
    choice = random_range(host_state, 0, 999);
    write = 1'b0;
    data = 32'(next_random(host_state));
    if (choice < 15) begin
      write = 1'b1;
      address = 10'h000;
      data = {12'(next_random(host_state)), 4'(random_range(host_state, 0, random_range(host_state, 0, 1) ? 3 : 15)),
              3'(next_random(host_state)),
              5'(random_range(host_state, 0, 3) == 0 ? random_range(host_state, 0, 31) : random_range(host_state, 0, 2)),
              7'(next_random(host_state)), random_range(host_state, 0, 6) == 0};
    end else if (choice < 60) begin
      address = 10'h000;
    end else if (choice < 200) begin
      address = 10'h001;
    end else if (choice < 280) begin
      address = 10'h002;
    end else if (choice < 320) begin
      address = 10'h003;
    end else if (choice < 370) begin
      write = 1'b1;
      address = 10'h003;
      data = {22'(next_random(host_state)), coefficient_value()};
    end else if (choice < 620) begin
      address = 10'h040 + 10'(random_range(host_state, 0, 31));
    end else if (choice < 700) begin
      address = 10'h100 + 10'(random_range(host_state, 0, 255));
    end else if (choice < 780) begin
      write = 1'b1;
      address = 10'h100 + 10'(random_range(host_state, 0, 1) ? random_range(host_state, 0, 31) : random_range(host_state, 0, 255));
      data = {2'(next_random(host_state)), coefficient_value(), coefficient_value(), coefficient_value()};
    end else if (choice < 860) begin
      address = 10'h200 + 10'(random_range(host_state, 0, 255));
    end else if (choice < 930) begin
      write = random_range(host_state, 0, 1);
      address = 10'(next_random(host_state));
    end else begin
      write = 1'b1;
      address = random_range(host_state, 0, 1) ? 10'h001 + 10'(random_range(host_state, 0, 1))
                                               : 10'h040 + 10'(random_range(host_state, 0, 31));
    end
  endtask

  // Take each acknowledge with the read data loaded with it
  always @(posedge clk_reg) begin
    reg_edges++;
    #0.1;
    if (ref_reg_ack && !ref_ack_seen) begin
      if (ref_acks >= transfers) begin
        report($sformatf("release 1.1 copy acknowledged %0d times for %0d requests", ref_acks + 1, transfers));
      end else begin
        ref_data[ref_acks] = ref_reg_rdata;
        ref_ack_edge[ref_acks] = reg_edges;
      end
      ref_acks++;
    end
    if (dut_reg_ack && !dut_ack_seen) begin
      if (dut_acks >= transfers) begin
        report($sformatf("the copy under test acknowledged %0d times for %0d requests", dut_acks + 1, transfers));
      end else begin
        dut_data[dut_acks] = dut_reg_rdata;
        dut_ack_edge[dut_acks] = reg_edges;
      end
      dut_acks++;
    end
    ref_ack_seen = ref_reg_ack;
    dut_ack_seen = dut_reg_ack;
  end

  // Compare one transfer's data and acknowledge edge
  task automatic compare_transfer(input int index);
    longint late = dut_ack_edge[index] - ref_ack_edge[index];
    string what = $sformatf("transfer %0d (%s 0x%03h%s)", index, transfer_write[index] ? "write" : "read",
                            transfer_address[index], core_resets == resets_before[index] ? "" : ", core reset in it");
    if (dut_data[index] !== ref_data[index] || (late != 0 && !(late == 1 && coef_ack_late))) begin
      if (core_resets == resets_before[index]) quiet_mismatches++;
      if (transfer_kind[index] == KIND_COEF && !transfer_write[index]) coef_mismatches++;
    end
    if (dut_data[index] !== ref_data[index]) begin
      data_mismatches++;
      report($sformatf("%s returned %h, expected %h", what, dut_data[index], ref_data[index]));
    end
    if (late == 1 && coef_ack_late && transfer_kind[index] == KIND_COEF && !transfer_write[index]) begin
      late_coef_acks++;
    end else if (late != 0) begin
      ack_mismatches++;
      report($sformatf("%s acknowledged %0d clk_reg edges after release 1.1", what, late));
    end
  endtask

  initial begin : host
    bit          write;
    logic [9:0]  address;
    logic [31:0] data;
    int          waited;
    wait (rst_reg_n);
    repeat (4) @(negedge clk_reg);
    while (running && transfers < MAX_TRANSFERS) begin
      repeat (random_range(host_state, 0, 3) == 0 ? random_range(host_state, 0, 200) : random_range(host_state, 0, 12))
        @(negedge clk_reg);
      if (!running) break;
      choose_access(write, address, data);
      transfer_write[transfers] = write;
      transfer_address[transfers] = address;
      transfer_kind[transfers] = kind_of(address);
      resets_before[transfers] = core_resets;
      accesses[kind_of(address)][write]++;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      if (random_range(host_state, 0, 1)) @(negedge clk_reg);
      reg_req = 1'b1;
      transfers++;

      waited = 0;
      while (!(ref_reg_ack && dut_reg_ack) && waited < ACK_TIMEOUT) begin
        @(negedge clk_reg);
        waited++;
      end
      if (waited >= ACK_TIMEOUT) begin
        report($sformatf("no acknowledge of transfer %0d within %0d clk_reg cycles (release 1.1 %b, under test %b)",
                         transfers - 1, ACK_TIMEOUT, ref_reg_ack, dut_reg_ack));
        break;
      end
      compare_transfer(transfers - 1);
      reg_req = 1'b0;

      waited = 0;
      while ((ref_reg_ack || dut_reg_ack) && waited < ACK_TIMEOUT) begin
        @(negedge clk_reg);
        waited++;
      end
      if (waited >= ACK_TIMEOUT) begin
        report($sformatf("reg_ack stays high after transfer %0d", transfers - 1));
        break;
      end
    end
    running = 1'b0;
    host_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Power-up, run and summary

  function automatic string access_table();
    string names [KINDS] = '{"CONTROL", "STATUS", "ITERATION", "PROFILE_HIGH", "COEF", "PROFILE", "PROFILE_UPPER",
                             "other"};
    string text = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      text = {text, $sformatf("%s%s %0d/%0d", kind == 0 ? "" : ", ", names[kind], accesses[kind][0], accesses[kind][1])};
    end
    return text;
  endfunction

  initial begin : run
    string text;
    string coverage_gaps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("pair=%s", pair_name));
    coef_ack_late = $test$plusargs("coef_ack_late");
    adc_state = seed_stream(seed * 3 + 1);
    host_state = seed_stream(seed * 3 + 2);
    reset_state = seed_stream(seed * 3 + 3);
    $display("lockstep %s: seed %0d, %0d core cycles, COEF acknowledge %s", pair_name, seed, run_cycles,
             coef_ack_late ? "may be one clk_reg edge late" : "on the same edge");

    // Assert both resets from power-up
    fork
      begin
        repeat (6) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (16) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join

    wait (cycles >= run_cycles);
    running = 1'b0;
    wait (host_done);
    repeat (8) @(negedge clk_reg);

    // Every request must have been acknowledged exactly once by each copy
    if (ref_acks != transfers || dut_acks != transfers) begin
      report($sformatf("%0d requests, %0d acknowledges from release 1.1, %0d from the copy under test",
                       transfers, ref_acks, dut_acks));
    end

    $display("lockstep %s: samples: %0d segments (tones %0d, noise %0d, large %0d, tones and noise %0d, bursty %0d), %0d valid groups",
             pair_name, segments, segment_kinds[0], segment_kinds[1], segment_kinds[2], segment_kinds[3],
             segment_kinds[4], valid_groups);
    $display("lockstep %s: updates: %0d, %0d with a held term, held terms 0 to 3: %0d %0d %0d %0d; profile loads: %0d",
             pair_name, updates, updates_with_held, held_by_term[0], held_by_term[1], held_by_term[2], held_by_term[3],
             loads);
    text = "";
    for (int c = 0; c < 8; c++) text = {text, $sformatf(" %0d", resets_in_update[c])};
    $display("lockstep %s: core resets: %0d, with the first edge in UPDATE count 0 to 7:%s", pair_name, core_resets, text);
    text = "";
    for (int c = 0; c < 10; c++) text = {text, $sformatf(" %0d", resets_in_load[c])};
    $display("lockstep %s: core resets with the first edge in LOAD count 0 to 9:%s; aimed just after a COEF read: %0d",
             pair_name, text, resets_at_coef_read);
    $display("lockstep %s: register accesses: %0d (reads/writes: %s), %0d profiles programmed whole", pair_name,
             transfers, access_table(), profiles_programmed);
    $display("lockstep %s: acknowledges: %0d from release 1.1, %0d from the copy under test, %0d COEF reads one clk_reg edge late",
             pair_name, ref_acks, dut_acks, late_coef_acks);
    $display("lockstep %s: %0d core cycles compared, %0d with valid nonzero ddc data", pair_name, ddc_checks, ddc_known);

    // Stimulus that missed a listed event fails as well
    coverage_gaps = "";
    for (int t = 0; t < TERMS; t++) begin
      if (held_by_term[t] == 0) coverage_gaps = {coverage_gaps, $sformatf(" held term %0d,", t)};
    end
    if (resets_in_update.sum() == 0) coverage_gaps = {coverage_gaps, " reset in UPDATE,"};
    if (resets_in_load.sum() == 0) coverage_gaps = {coverage_gaps, " reset in LOAD,"};
    if (loads == 0) coverage_gaps = {coverage_gaps, " profile load,"};
    if (accesses[KIND_COEF][0] == 0) coverage_gaps = {coverage_gaps, " COEF read,"};
    if (ddc_known == 0) coverage_gaps = {coverage_gaps, " valid ddc data,"};

    if (mismatches == 0 && coverage_gaps == "") begin
      $display("lockstep %s: PASS, seed %0d, %0d cycles, %0d updates, %0d profile loads, %0d register accesses, %0d core resets",
               pair_name, seed, cycles, updates, loads, transfers, core_resets);
    end else begin
      $display("lockstep %s: mismatched transfers: %0d COEF reads, %0d without a core reset in the transfer", pair_name,
               coef_mismatches, quiet_mismatches);
      $display("lockstep %s: FAIL, seed %0d, %0d mismatches in %0d cycles (ddc %0d, read data %0d, acknowledge edge %0d)%s",
               pair_name, seed, mismatches, cycles, ddc_mismatches, data_mismatches, ack_mismatches,
               coverage_gaps == "" ? "" : {", never seen:", coverage_gaps.substr(0, coverage_gaps.len() - 2)});
      $error("lockstep failed");
    end
    $finish;
  end

endmodule
