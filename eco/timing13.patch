Scioto-BMC release 1.3: registered term selects, the range check a cycle ahead of the write, and a registered COEF read

--- a/rtl/bmc_cal_control.sv
+++ b/rtl/bmc_cal_control.sv
@@ -49,6 +49,7 @@
   logic [9:0]       profile_high;
   logic             control_pending;
   logic             profile_pending;
+  logic             coef_pending;
 
   logic is_control;
   logic is_status;
@@ -57,6 +58,7 @@
   logic is_coef;
   logic is_profile;
   logic is_profile_upper;
+  logic coef_read;
   logic needs_memory;
   logic accept_control;
   logic memory_free;
@@ -70,7 +72,8 @@
   logic [TERMS*10-1:0] writeback_row;
   logic [TERMS*10-1:0] port_row;
   logic [39:0] read_row;
-  logic [31:0] coef_word;
+  logic [9:0]  coef_word;
+  logic [9:0]  coef_held;
 
   // Decode the phase
   assign capture_active = (phase == CAPTURE);
@@ -102,14 +105,23 @@
   assign memory_free = (phase == IDLE || phase == CAPTURE || phase == CORRELATE || phase == UPDATE);
   assign port_access = command_valid && needs_memory && !profile_pending && memory_free;
 
-  assign immediate = command_valid && !needs_memory && !(command_write && is_control);
+  // A COEF read is served one cycle late, from a register that holds the
+  // selected coefficient, so that the bank's read multiplexer has a cycle of
+  // its own ahead of the handshake
+  assign coef_read = !command_write && is_coef;
+  assign immediate = command_valid && !needs_memory && !(command_write && is_control) && !coef_read;
   assign load_done = (phase == LOAD) && (count == 11'd9);
   assign update_done = (phase == UPDATE) && (count == 11'd7);
   assign bank_load = load_done || update_done;
 
-  // Acknowledge a profile change with the load, a memory access one cycle after its read
-  assign service_done = !core_reset && command_valid
-                        && ((control_pending && load_done) || profile_pending || immediate);
+  // Acknowledge a profile change with the load, a memory access one cycle
+  // after its read, and a COEF read one cycle after it was taken. A COEF read
+  // taken just before a core reset is acknowledged in the reset's first
+  // cycle, with the value taken, as release 1.2 acknowledged it a cycle
+  // earlier.
+  assign service_done = command_valid
+                        && ((!core_reset && ((control_pending && load_done) || profile_pending || immediate))
+                            || coef_pending);
 
   // Sequence the phases
   always_ff @(posedge clk_core) begin
@@ -250,18 +262,23 @@
     end
   end
 
-  // Select a live coefficient
+  // Select a live coefficient and hold it for the read
   always_comb begin
-    coef_word = 32'd0;
+    coef_word = 10'd0;
     for (int t = 0; t < TERMS; t++) begin
       for (int k = 0; k < 8; k++) begin
         if (command_address[1:0] == 2'(t) && command_address[4:2] == 3'(k)) begin
-          coef_word = {{22{coef[(t*8+k)*10 + 9]}}, coef[(t*8+k)*10 +: 10]};
+          coef_word = coef[(t*8+k)*10 +: 10];
         end
       end
     end
   end
 
+  always_ff @(posedge clk_core) begin
+    coef_held <= coef_word;
+    coef_pending <= !core_reset && command_valid && coef_read && !coef_pending;
+  end
+
   // Select the read data
   assign read_row = 40'(profile_read_data);
 
@@ -281,7 +298,7 @@
       end else if (is_profile_high) begin
         service_rdata[9:0] = (TERMS == 4) ? profile_high : 10'd0;
       end else if (is_coef) begin
-        service_rdata = coef_word;
+        service_rdata = {{22{coef_held[9]}}, coef_held};
       end else if (is_profile) begin
         service_rdata[29:0] = read_row[29:0];
       end else if (is_profile_upper) begin
--- a/rtl/bmc_update.sv
+++ b/rtl/bmc_update.sv
@@ -17,9 +17,11 @@
   output logic [TERMS-1:0]      limit
 );
 
-  logic [1:0]  term_shift;
-  logic [1:0]  term_apply;
-  logic        apply;
+  logic [1:0]  next_shift_term;
+  logic [TERMS-1:0] accumulator_select [8];
+  logic [TERMS-1:0] coef_select [8];
+  logic [TERMS-1:0] apply_next;
+  logic [TERMS-1:0] apply_select;
   logic        load_row;
   logic [2:0]  load_phase;
   logic [4:0]  shift;
@@ -38,6 +40,8 @@
   logic [7:0]  bump;
   logic [19:0] candidate [8];
   logic [7:0]  in_range;
+  logic [9:0]  candidate_held [8];
+  logic [7:0]  in_range_held;
   logic        term_fits;
   logic [9:0]  coef_now [8];
   logic [4:0]  leak_shifted [8];
@@ -47,15 +51,36 @@
   logic [8:0]  leak_sum_now;
   logic [8:0]  leak_sum;
   logic [3:0]  step_held;
-  logic        restore;
-  logic [1:0]  term_restore;
   logic [15:0] scrambled;
   logic [2:0]  first_phase;
 
-  // Schedule one term per cycle through three stages
-  assign term_shift = (count < 11'(TERMS)) ? count[1:0] : 2'd0;
-  assign apply = update_active && (count >= 11'd2) && (count < 11'(TERMS + 2));
-  assign term_apply = apply ? 2'(count - 11'd2) : 2'd0;
+  // Schedule one term per cycle through four stages. Term t is read at
+  // count t of UPDATE and written at count t + 3.
+  //
+  // The term selects are decoded from the count one cycle ahead and
+  // registered as one-hot copies beside the accumulator, the bank and the
+  // coefficient registers, so that no count bit reaches their multiplexers.
+  // This clock stops between updates, and the last edge before every UPDATE
+  // is one of LOAD or of the previous UPDATE's count 7, each of which sets
+  // the read select to term 0 and clears the write select.
+  assign next_shift_term = (update_active && count < 11'(TERMS - 1)) ? 2'(count + 11'd1) : 2'd0;
+
+  always_comb begin
+    for (int t = 0; t < TERMS; t++) begin
+      apply_next[t] = update_active && !core_reset && (count == 11'(t + 2));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 8; k++) begin
+      for (int t = 0; t < TERMS; t++) begin
+        accumulator_select[k][t] <= (next_shift_term == 2'(t));
+        coef_select[k][t] <= (next_shift_term == 2'(t));
+      end
+    end
+    apply_select <= apply_next;
+  end
+
   assign load_row = load_active && (count >= 11'd1) && (count <= 11'd8);
   assign load_phase = 3'(count - 11'd1);
 
@@ -75,7 +100,12 @@
   // -2^15 to 2^15 - 1, so the quotient fits 17 bits.
   always_comb begin
     for (int k = 0; k < 8; k++) begin
-      selected[k] = accumulator[(int'(term_shift)*8 + k)*24 +: 24];
+      selected[k] = 24'd0;
+      for (int t = 0; t < TERMS; t++) begin
+        if (accumulator_select[k][t]) begin
+          selected[k] = selected[k] | accumulator[(t*8 + k)*24 +: 24];
+        end
+      end
       shifted[k] = 24'($signed(selected[k]) >>> shift);
       round_up[k] = selected[k][half_position] && (((selected[k] & sticky_mask) != 24'd0) || shifted[k][0]);
       rounded[k] = shifted[k][16:0] + {16'd0, round_up[k]};
@@ -89,7 +119,12 @@
   always_comb begin
     leak_sum_now = 9'd0;
     for (int k = 0; k < 8; k++) begin
-      coef_now[k] = coef[(int'(term_shift)*8 + k)*10 +: 10];
+      coef_now[k] = 10'd0;
+      for (int t = 0; t < TERMS; t++) begin
+        if (coef_select[k][t]) begin
+          coef_now[k] = coef_now[k] | coef[(t*8 + k)*10 +: 10];
+        end
+      end
       leak_shifted[k] = coef_now[k][9:5];
       leak_up[k] = coef_now[k][4] && ((coef_now[k][3:0] != 4'd0) || leak_shifted[k][0]);
       leak[k] = {leak_shifted[k][4], leak_shifted[k]} + {5'd0, leak_up[k]};
@@ -149,27 +184,30 @@
     end
   end
 
-  assign term_fits = &in_range;
-
-  // Keep the whole term when any phase would leave -512 to 511. The term
-  // takes its candidates first and its old values back from the bank one
-  // cycle later, so that the range check stays off the path to the 320
-  // coefficient registers. The bank holds still through UPDATE and takes
-  // these registers only at the edge that ends it.
+  // Register each candidate and its range check, one cycle ahead of the
+  // write
   always_ff @(posedge clk) begin
-    restore <= apply && !term_fits;
-    term_restore <= term_apply;
+    for (int k = 0; k < 8; k++) begin
+      candidate_held[k] <= candidate[k][9:0];
+      in_range_held[k] <= in_range[k];
+    end
   end
 
+  assign term_fits = &in_range_held;
+
+  // Write a term only when all eight phases fit in -512 to 511. A held term
+  // is not written, so it keeps its old values, because the coefficient
+  // registers equal the bank whenever an update starts: LOAD and UPDATE each
+  // end with the bank taking them, and nothing else writes either. The bank
+  // holds still through UPDATE and takes these registers only at the edge
+  // that ends it.
   always_ff @(posedge clk) begin
     for (int t = 0; t < TERMS; t++) begin
       for (int k = 0; k < 8; k++) begin
         if (load_row && load_phase == 3'(k)) begin
           next_coef[(t*8+k)*10 +: 10] <= profile_read_data[t*10 +: 10];
-        end else if (apply && term_apply == 2'(t)) begin
-          next_coef[(t*8+k)*10 +: 10] <= candidate[k][9:0];
-        end else if (restore && term_restore == 2'(t)) begin
-          next_coef[(t*8+k)*10 +: 10] <= coef[(t*8+k)*10 +: 10];
+        end else if (apply_select[t] && term_fits) begin
+          next_coef[(t*8+k)*10 +: 10] <= candidate_held[k];
         end
       end
     end
@@ -181,7 +219,7 @@
       limit <= '0;
     end else begin
       for (int t = 0; t < TERMS; t++) begin
-        if (apply && term_apply == 2'(t)) begin
+        if (apply_select[t]) begin
           limit[t] <= !term_fits;
         end
       end
