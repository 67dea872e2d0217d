Scioto-BMC release 1.2: a timing-only change of the update on top of release 1.1's patch

--- a/rtl/bmc_update.sv
+++ b/rtl/bmc_update.sv
@@ -35,7 +35,7 @@
   logic [19:0] sum;
   logic [16:0] floor_mean;
   logic [2:0]  remainder;
-  logic [18:0] delta [8];
+  logic [7:0]  bump;
   logic [19:0] candidate [8];
   logic [7:0]  in_range;
   logic        term_fits;
@@ -43,6 +43,12 @@
   logic [4:0]  leak_shifted [8];
   logic [7:0]  leak_up;
   logic [5:0]  leak [8];
+  logic [10:0] coef_less_leak [8];
+  logic [8:0]  leak_sum_now;
+  logic [8:0]  leak_sum;
+  logic [3:0]  step_held;
+  logic        restore;
+  logic [1:0]  term_restore;
   logic [15:0] scrambled;
   logic [2:0]  first_phase;
 
@@ -53,42 +59,67 @@
   assign load_row = load_active && (count >= 11'd1) && (count <= 11'd8);
   assign load_phase = 3'(count - 11'd1);
 
+  // Hold STEP beside the update. STEP changes only at an accepted CONTROL
+  // write or a core reset, and each is followed by a profile load, in which
+  // this clock runs for ten cycles before any update.
+  always_ff @(posedge clk) begin
+    step_held <= step;
+  end
+
   // Shift by STEP + 8 and round half to even
-  assign shift = 5'd8 + {1'b0, step};
+  assign shift = 5'd8 + {1'b0, step_held};
   assign half_position = shift - 5'd1;
   assign sticky_mask = (24'd1 << half_position) - 24'd1;
 
+  // The rounded quotient of each phase. The shifted accumulator lies within
+  // -2^15 to 2^15 - 1, so the quotient fits 17 bits.
   always_comb begin
     for (int k = 0; k < 8; k++) begin
       selected[k] = accumulator[(int'(term_shift)*8 + k)*24 +: 24];
       shifted[k] = 24'($signed(selected[k]) >>> shift);
       round_up[k] = selected[k][half_position] && (((selected[k] & sticky_mask) != 24'd0) || shifted[k][0]);
+      rounded[k] = shifted[k][16:0] + {16'd0, round_up[k]};
+    end
+  end
+
+  // The leak of each coefficient of the same term, rne(c/32) within -16 to
+  // 16, which the update adds to the quotient. It is taken apart from the
+  // quotient, in the same stage: the coefficient less its leak, and the sum
+  // of the term's eight leaks. The bank holds still through the update.
+  always_comb begin
+    leak_sum_now = 9'd0;
+    for (int k = 0; k < 8; k++) begin
       coef_now[k] = coef[(int'(term_shift)*8 + k)*10 +: 10];
       leak_shifted[k] = coef_now[k][9:5];
       leak_up[k] = coef_now[k][4] && ((coef_now[k][3:0] != 4'd0) || leak_shifted[k][0]);
       leak[k] = {leak_shifted[k][4], leak_shifted[k]} + {5'd0, leak_up[k]};
-      rounded[k] = shifted[k][16:0] + {16'd0, round_up[k]} + {{11{leak[k][5]}}, leak[k]};
+      leak_sum_now = leak_sum_now + {{3{leak[k][5]}}, leak[k]};
     end
   end
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < 8; k++) begin
       quotient[k] <= rounded[k];
+      coef_less_leak[k] <= {coef_now[k][9], coef_now[k]} - {{5{leak[k][5]}}, leak[k]};
     end
+    leak_sum <= leak_sum_now;
   end
 
-  // Sum the eight steps of a term
+  // Sum the eight leaked steps of a term: the quotients and their leaks
   always_comb begin
-    quotient_sum = 20'd0;
+    quotient_sum = {{11{leak_sum[8]}}, leak_sum};
     for (int k = 0; k < 8; k++) begin
       quotient_sum = quotient_sum + {{3{quotient[k][16]}}, quotient[k]};
     end
   end
 
+  // Hold the coefficient less its leaked step for each phase, within -33,296
+  // to 33,295. The name is kept from release 1.1, in which the register held
+  // the leaked step itself, so that the ECO reuses its flip-flops.
   always_ff @(posedge clk) begin
     sum <= quotient_sum;
     for (int k = 0; k < 8; k++) begin
-      quotient_held[k] <= quotient[k];
+      quotient_held[k] <= {{6{coef_less_leak[k][10]}}, coef_less_leak[k]} - quotient[k];
     end
   end
 
@@ -103,28 +134,42 @@
     end
   end
 
-  // Remove the mean, giving the remainder to the phases from the first phase on
+  // Remove the mean, giving the remainder to the phases from the first phase
+  // on. The candidate is the coefficient less the leaked step, plus the
+  // floor of the mean and the phase's share of the remainder: one addition,
+  // equal to release 1.1's two subtractions, since no value wraps.
   assign floor_mean = sum[19:3];
   assign remainder = sum[2:0];
 
   always_comb begin
     for (int k = 0; k < 8; k++) begin
-      delta[k] = {{2{quotient_held[k][16]}}, quotient_held[k]} - {{2{floor_mean[16]}}, floor_mean} - {18'd0, (3'(3'(k) - first_phase) < remainder)};
-      candidate[k] = {{10{coef[(int'(term_apply)*8 + k)*10 + 9]}}, coef[(int'(term_apply)*8 + k)*10 +: 10]} - {delta[k][18], delta[k]};
+      bump[k] = (3'(3'(k) - first_phase) < remainder);
+      candidate[k] = {{3{quotient_held[k][16]}}, quotient_held[k]} + {{3{floor_mean[16]}}, floor_mean} + {19'd0, bump[k]};
       in_range[k] = (candidate[k][19:9] == 11'h000) || (candidate[k][19:9] == 11'h7ff);
     end
   end
 
   assign term_fits = &in_range;
 
-  // Keep the whole term when any phase would leave -512 to 511
+  // Keep the whole term when any phase would leave -512 to 511. The term
+  // takes its candidates first and its old values back from the bank one
+  // cycle later, so that the range check stays off the path to the 320
+  // coefficient registers. The bank holds still through UPDATE and takes
+  // these registers only at the edge that ends it.
+  always_ff @(posedge clk) begin
+    restore <= apply && !term_fits;
+    term_restore <= term_apply;
+  end
+
   always_ff @(posedge clk) begin
     for (int t = 0; t < TERMS; t++) begin
       for (int k = 0; k < 8; k++) begin
         if (load_row && load_phase == 3'(k)) begin
           next_coef[(t*8+k)*10 +: 10] <= profile_read_data[t*10 +: 10];
         end else if (apply && term_apply == 2'(t)) begin
-          next_coef[(t*8+k)*10 +: 10] <= term_fits ? candidate[k][9:0] : coef[(t*8+k)*10 +: 10];
+          next_coef[(t*8+k)*10 +: 10] <= candidate[k][9:0];
+        end else if (restore && term_restore == 2'(t)) begin
+          next_coef[(t*8+k)*10 +: 10] <= coef[(t*8+k)*10 +: 10];
         end
       end
     end
