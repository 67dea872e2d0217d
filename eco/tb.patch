Scioto-BMC release 1.1 testbench

--- a/tb/scioto_bmc_tb.sv
+++ b/tb/scioto_bmc_tb.sv
@@ -143,6 +143,10 @@
   bit noise_valid = 1'b1;
   int unsigned noise_state = 32'h2545_f491;
 
+  // One group repeated while steady_on is set, always valid
+  bit steady_on = 1'b0;
+  logic [95:0] steady_data = '0;
+
   function automatic logic [11:0] noise_sample();
     noise_state = noise_state * 32'd1664525 + 32'd1013904223;
     return noise_state[31:20];
@@ -336,7 +340,7 @@
 
   // Load a vector case
   task automatic load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {"eco/cases/", name, "/"};
     string files [5] = '{"info.hex", "stim.hex", "expect.hex", "updates.hex", "coef.hex"};
     int handle;
     bit missing = 1'b0;
@@ -427,6 +431,10 @@
       adc_valid = noise_valid;
       for (int lane = 0; lane < 8; lane++) adc_data[12 * lane +: 12] = noise_sample();
     end
+    if (steady_on) begin
+      adc_valid = 1'b1;
+      adc_data = steady_data;
+    end
     drive_valid[int'(edge_number & 255)] = adc_valid;
     drive_data[int'(edge_number & 255)] = adc_data;
   endfunction
@@ -1379,8 +1387,13 @@
     bank5 = bank_from_rows(rows5);
     bank6 = bank_from_rows(rows6);
 
+    // Coefficient update from a fresh reset, then the profile checks after a core reset
+    power_up(1'b0);
+    run_update_rule();
+    core_reset_pulse(10, 1'b0, 200);
+    start_stream(1'b1);
+
     // Abandon in CORRELATE and freeze on profile 5
-    power_up(1'b0, 1'b1, 1'b1);
     write_profile(5, rows5);
     s0 = e0 + CAPTURE_START;
     wait_edge(s0 + 1150);
@@ -1546,6 +1559,11 @@
     logic [ROW_BITS-1:0] rows_before [8];
     logic [ROW_BITS-1:0] rows_after [8];
     logic [BANK_BITS-1:0] bank_after;
+    logic [BANK_BITS-1:0] bank_leaked;
+    logic [BANK_BITS-1:0] bank_read;
+    logic [ROW_BITS-1:0] rows_lower [8];
+    logic [ROW_BITS-1:0] rows_upper [8];
+    logic [3:0] held;
     logic [31:0] data;
     longint invalid_from;
     longint compared;
@@ -1559,13 +1577,16 @@
     write_profile(21, rows_after);
 
     // Hold adc_valid low with random data and let the loop run on it
-    // Every residual is then zero, so each update takes zero steps and the bank keeps profile 20.
+    // Every residual is then zero, so each update steps the coefficients by their leak alone.
     noise_valid = 1'b0;
     invalid_from = core_edge + 1;
     reg_read(ADDR_ITERATION, data);
     updates = int'(data[15:0]);
+    steady_accumulators('0, '0);
+    bank_leaked = rule_update(bank_from_rows(rows_before), 7, updates, 1'b0, held);
     write_control(control_word(1'b0, 20, 7));
     bank_known_from_ack(bank_from_rows(rows_before));
+    schedule_add(raise_edge + 1300, 1'b0, '0);
     do begin
       reg_read(ADDR_ITERATION, data);
       polls++;
@@ -1590,6 +1611,21 @@
     expect_iteration(updates + 1, "ITERATION after an abandoned capture on invalid groups");
     expect_bank(bank_after, "bank after the change to profile 21");
 
+    // Read the update on invalid groups back from its written-back profile
+    read_profile(20, 1'b0, rows_lower);
+    read_profile(20, 1'b1, rows_upper);
+    for (int phase = 0; phase < 8; phase++) rows_lower[phase] |= rows_upper[phase];
+    bank_read = bank_from_rows(rows_lower);
+    for (int term = 0; term < TERMS; term++) begin
+      for (int phase = 0; phase < 8; phase++) begin
+        coef_checks++;
+        if (coef_of(bank_read, term, phase) != coef_of(bank_leaked, term, phase))
+          fail($sformatf("update rule, update %0d on invalid groups: profile 20 holds c[%0d][%0d] = %0d, expected %0d",
+                         updates, term, phase, coef_of(bank_read, term, phase), coef_of(bank_leaked, term, phase)));
+      end
+    end
+    note($sformatf("profile: update %0d on invalid groups stepped profile 20 by its leak", updates));
+
     // Valid samples again, on the new bank
     compared = own_valid_groups;
     noise_valid = 1'b1;
@@ -1599,6 +1635,250 @@
     noise_on = 1'b0;
   endtask
 
+  // Coefficient update, from the specification's formula
+  localparam int RULE_UPDATES = 9;
+  localparam int RULE_PROFILE = 1;
+  localparam int HOLD_PROFILE = 30;
+  int unsigned rule_state = 32'h6c07_8965;
+  longint steady_accumulator [4][8];
+
+  // Limits of the range and ties of the leak at 1/32
+  int leak_values [24] = '{-512, 511, 510, -511, 496, -496, 495, -495, 464, -464, 112, -112,
+                           80, -80, 48, -48, 17, -17, 16, -16, 15, -15, 1, 0};
+
+  function automatic int rule_random(input int low, input int high);
+    rule_state = rule_state * 32'd1664525 + 32'd1013904223;
+    return low + int'((rule_state ^ (rule_state >> 15)) % (high - low + 1));
+  endfunction
+
+  function automatic int first_phase(input int iteration);
+    longint product = longint'(iteration % 65536) * 40503;
+    return int'((product >> 13) % 8);
+  endfunction
+
+  function automatic int lane_at(input int index);
+    return (index + 16) % 8;
+  endfunction
+
+  function automatic int leak_of(input int value);
+    return int'(rne(value, 5, 1'b0, 1'b0));
+  endfunction
+
+  // Accumulators of a capture in which every group carries the same samples
+  function automatic void steady_accumulators(input logic [95:0] data, input logic [BANK_BITS-1:0] bank);
+    int x [8];
+    longint regressor [4][8];
+    longint y [8];
+    for (int lane = 0; lane < 8; lane++) x[lane] = int'($signed(data[12 * lane +: 12]));
+    for (int lane = 0; lane < 8; lane++) begin
+      int next = x[lane_at(lane + 1)];
+      int previous = x[lane_at(lane - 1)];
+      longint h = 157 * (previous - next) + 39 * (x[lane_at(lane - 3)] - x[lane_at(lane + 3)])
+                + 12 * (x[lane_at(lane - 5)] - x[lane_at(lane + 5)]) + 3 * (x[lane_at(lane - 7)] - x[lane_at(lane + 7)]);
+      longint sum = longint'(x[lane]) <<< 14;
+      regressor[0][lane] = 2 * (next - previous);
+      regressor[1][lane] = 4 * (next - 2 * x[lane] + previous);
+      regressor[2][lane] = rne(h, 6, 1'b0, 1'b0);
+      regressor[3][lane] = 2 * (x[lane_at(lane + 2)] - 2 * next + 2 * previous - x[lane_at(lane - 2)]);
+      for (int term = 0; term < TERMS; term++) sum += coef_of(bank, term, lane) * regressor[term][lane];
+      y[lane] = rne(sum, 12, 1'b0, 1'b0);
+      if (y[lane] > 8191) y[lane] = 8191;
+      if (y[lane] < -8192) y[lane] = -8192;
+    end
+
+    // Every row holds the same regressors and residual sign, so each accumulator is 256 products
+    for (int lane = 0; lane < 8; lane++) begin
+      longint z = 20 * y[lane] - 15 * (y[lane_at(lane - 1)] + y[lane_at(lane + 1)])
+                + 6 * (y[lane_at(lane - 2)] + y[lane_at(lane + 2)]) - (y[lane_at(lane - 3)] + y[lane_at(lane + 3)]);
+      longint sign = z > 0 ? 1 : (z < 0 ? -1 : 0);
+      for (int term = 0; term < 4; term++) steady_accumulator[term][lane] = 256 * sign * regressor[term][lane];
+    end
+  endfunction
+
+  // Bank after one update on steady_accumulator, by release 1.1's rule or, with old_rule, release 1.0's
+  function automatic logic [BANK_BITS-1:0] rule_update(input logic [BANK_BITS-1:0] bank, input int step,
+                                                         input int iteration, input bit old_rule,
+                                                         output logic [3:0] held);
+    logic [BANK_BITS-1:0] next = bank;
+    int first = old_rule ? 0 : first_phase(iteration);
+    held = '0;
+    for (int term = 0; term < TERMS; term++) begin
+      longint quotient [8];
+      longint sum = 0;
+      longint floor_mean;
+      longint remainder;
+      int value [8];
+      for (int phase = 0; phase < 8; phase++) begin
+        quotient[phase] = rne(steady_accumulator[term][phase], step + 8, 1'b0, 1'b0);
+        if (!old_rule) quotient[phase] += leak_of(coef_of(bank, term, phase));
+        sum += quotient[phase];
+      end
+      floor_mean = sum >>> 3;
+      remainder = sum - 8 * floor_mean;
+      for (int phase = 0; phase < 8; phase++) begin
+        longint dealt = ((phase - first + 8) % 8 < remainder) ? 1 : 0;
+        value[phase] = coef_of(bank, term, phase) - int'(quotient[phase] - floor_mean - dealt);
+        if (value[phase] < -512 || value[phase] > 511) held[term] = 1'b1;
+      end
+      if (!held[term])
+        for (int phase = 0; phase < 8; phase++) next[(term * 8 + phase) * 10 +: 10] = 10'(value[phase]);
+    end
+    return next;
+  endfunction
+
+  // Write a bank as a profile and load it while frozen
+  task automatic load_bank(input int profile, input logic [BANK_BITS-1:0] bank, input int step);
+    logic [ROW_BITS-1:0] rows [8];
+    for (int phase = 0; phase < 8; phase++) rows[phase] = row_from_bank(bank, phase);
+    write_profile(profile, rows);
+    write_control(control_word(1'b1, profile, step));
+    bank_known_from_ack(bank);
+  endtask
+
+  // Let one update run on the loaded bank, then freeze in the next capture and read the bank back
+  task automatic rule_iteration(input int profile, input logic [BANK_BITS-1:0] bank, input int step,
+                                input int iteration, input logic [BANK_BITS-1:0] expected,
+                                input logic [3:0] held, input string what);
+    logic [31:0] data;
+    longint start;
+    int polls = 0;
+
+    write_control(control_word(1'b0, profile, step));
+    bank_known_from_ack(bank);
+    start = raise_edge;
+
+    // The update replaces the bank at s + 1305, and s lies at least 10 edges after the request
+    schedule_add(start + 1300, 1'b0, '0);
+    wait_edge(start + 1320);
+    do begin
+      reg_read(ADDR_ITERATION, data);
+      polls++;
+    end while (int'(data[15:0]) == iteration && polls < 20);
+    iteration_checks++;
+    if (int'(data[15:0]) != iteration + 1)
+      fail($sformatf("%s: ITERATION %0d, expected %0d", what, data[15:0], iteration + 1));
+
+    write_control(control_word(1'b1, profile, step));
+    bank_known_from_ack(expected);
+    reg_read(ADDR_STATUS, data);
+    status_checks++;
+    if (data[2:0] !== 3'd0 || data[12:8] !== 5'(profile) || data[16 +: TERMS] !== held)
+      fail($sformatf("%s: STATUS %h, expected frozen on profile %0d with LIMIT %b", what, data, profile, held));
+    expect_bank(expected, what);
+    expect_iteration(iteration + 1, what);
+  endtask
+
+  // Leak, first phase and range hold, each read back through COEF
+  task automatic run_update_rule();
+    logic [BANK_BITS-1:0] bank;
+    logic [BANK_BITS-1:0] expected;
+    logic [BANK_BITS-1:0] stepped;
+    logic [95:0] data;
+    logic [31:0] word;
+    logic [3:0] held;
+    logic [3:0] held_old;
+    bit phase_seen [8] = '{default: 1'b0};
+    bit value_seen [24] = '{default: 1'b0};
+    int edge_values [8] = '{511, 510, 496, 495, -512, -511, -496, -497};
+    int remainder_target [4];
+    int wraps = 0;
+    int step;
+    bit found = 1'b0;
+    longint start;
+
+    // Freeze before the first update, on zero samples
+    steady_data = '0;
+    steady_on = 1'b1;
+    write_control(control_word(1'b1, 0, 7));
+    bank_known_from_ack('0);
+    expect_iteration(0, "update rule, frozen after reset");
+
+    // One update per first phase on zero accumulators, so every step is the leak alone
+    for (int iteration = 0; iteration < RULE_UPDATES; iteration++) begin
+      int first = first_phase(iteration);
+      remainder_target = '{7, 4, 1 + iteration % 7, (2 * iteration) % 8};
+      bank = '0;
+      for (int term = 0; term < TERMS; term++) begin
+        int quotient_sum = 0;
+        int value = 0;
+        int attempts = 0;
+        for (int phase = 0; phase < 7; phase++) begin
+          int index = rule_random(0, 23);
+          value_seen[index] = 1'b1;
+          bank[(term * 8 + phase) * 10 +: 10] = 10'(leak_values[index]);
+          quotient_sum += leak_of(leak_values[index]);
+        end
+
+        // Choose the last phase to set the remainder
+        do begin
+          value = rule_random(-512, 511);
+          attempts++;
+        end while (((quotient_sum + leak_of(value)) % 8 + 8) % 8 != remainder_target[term] && attempts < 1000);
+        if (attempts == 1000) fail($sformatf("update rule: no coefficient gives remainder %0d", remainder_target[term]));
+        bank[(term * 8 + 7) * 10 +: 10] = 10'(value);
+        if (first + remainder_target[term] > 8) wraps++;
+      end
+      phase_seen[first] = 1'b1;
+
+      step = 15 - iteration;
+      steady_accumulators('0, '0);
+      expected = rule_update(bank, step, iteration, 1'b0, held);
+      load_bank(RULE_PROFILE + iteration, bank, step);
+      rule_iteration(RULE_PROFILE + iteration, bank, step, iteration, expected, held,
+                     $sformatf("update rule, update %0d with first phase %0d", iteration, first));
+      note($sformatf("update rule: update %0d, first phase %0d, remainders %0d %0d %0d %0d read back", iteration,
+                     first, remainder_target[0], remainder_target[1], remainder_target[2], remainder_target[3]));
+    end
+    foreach (phase_seen[phase]) if (!phase_seen[phase]) fail($sformatf("update rule: first phase %0d never used", phase));
+    foreach (value_seen[index]) if (!value_seen[index]) fail($sformatf("update rule: leak of %0d never loaded", leak_values[index]));
+    if (wraps == 0) fail("update rule: no remainder was dealt across phase 7");
+
+    // Find a steady group and bank that hold one term and keep another in range only through the leak
+    for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
+      for (int lane = 0; lane < 8; lane++) data[12 * lane +: 12] = 12'(rule_random(-600, 600));
+      step = rule_random(5, 11);
+      for (int index = 0; index < COEFS; index++)
+        bank[index * 10 +: 10] = 10'(rule_random(0, 1) == 1 ? edge_values[rule_random(0, 7)] : rule_random(-512, 511));
+      steady_accumulators(data, bank);
+      expected = rule_update(bank, step, RULE_UPDATES, 1'b0, held);
+      stepped = rule_update(bank, step, RULE_UPDATES, 1'b1, held_old);
+      found = held != '0 && (~held & held_old) != '0 && (~held & ~held_old) != '0;
+    end
+    if (!found) begin
+      fail("update rule: no steady group found that holds a term");
+      return;
+    end
+    note($sformatf("update rule: STEP %0d, terms held %b, terms kept in range by the leak %b", step, held, ~held & held_old));
+
+    // Run it on that group
+    steady_data = data;
+    load_bank(HOLD_PROFILE, bank, step);
+    rule_iteration(HOLD_PROFILE, bank, step, RULE_UPDATES, expected, held,
+                   $sformatf("update rule, update %0d with held terms %b", RULE_UPDATES, held));
+
+    // Freeze in CORRELATE stops an update that the leak would make
+    bank = expected;
+    steady_data = '0;
+    steady_accumulators('0, '0);
+    stepped = rule_update(bank, step, RULE_UPDATES + 1, 1'b0, held_old);
+    if (stepped == bank) fail("update rule: the leak leaves the frozen bank unchanged, so freeze is not tested");
+    write_control(control_word(1'b0, HOLD_PROFILE, step));
+    bank_known_from_ack(bank);
+    start = raise_edge;
+    wait_edge(start + 1100);
+    expect_status(4, HOLD_PROFILE, "update rule, CORRELATE before a freeze");
+    write_control(control_word(1'b1, HOLD_PROFILE, step));
+    bank_known_from_ack(bank);
+    wait_edge(done_edge + ITERATION_CYCLES + 100);
+    expect_iteration(RULE_UPDATES + 1, "update rule, freeze in CORRELATE");
+    expect_bank(bank, "update rule, freeze in CORRELATE");
+    reg_read(ADDR_STATUS, word);
+    status_checks++;
+    if (word[16 +: TERMS] !== held) fail($sformatf("update rule, freeze in CORRELATE: LIMIT %b, expected %b", word[16 +: TERMS], held));
+    note("update rule: freeze in CORRELATE held the bank");
+    steady_on = 1'b0;
+  endtask
+
   // Core reset alone, in mid-traffic and in every calibration phase
   task automatic run_reset_core();
     logic [31:0] data;
@@ -1928,7 +2208,7 @@
       "single_tone": watchdog_ns = 50000.0;
       "limit": watchdog_ns = 25000.0;
       "regmap": watchdog_ns = 120000.0;
-      "profile": watchdog_ns = 80000.0;
+      "profile": watchdog_ns = 150000.0;
       "reset_core": watchdog_ns = 20000.0;
       "reset_reg": watchdog_ns = 15000.0;
       "reset_handshake": watchdog_ns = 40000.0;
