diff -ru a/rtl/bmc_cal_control.sv b/rtl/bmc_cal_control.sv
--- a/rtl/bmc_cal_control.sv	2026-12-23 18:13:39.399453132 +0000
+++ b/rtl/bmc_cal_control.sv	2026-12-23 18:13:39.403299069 +0000
@@ -19,6 +19,7 @@
   output logic                  load_active,
   output logic [10:0]           count,
   output logic [3:0]            step,
+  output logic [15:0]           iteration,
 
   output logic                  bank_load,
   input  logic [TERMS*80-1:0]   coef,
@@ -45,7 +46,6 @@
   logic [4:0]       profile;
   logic [4:0]       active_profile;
   logic [TERMS-1:0] status_limit;
-  logic [15:0]      iteration;
   logic [9:0]       profile_high;
   logic             control_pending;
   logic             profile_pending;
diff -ru a/rtl/bmc_update.sv b/rtl/bmc_update.sv
--- a/rtl/bmc_update.sv	2026-12-23 18:13:39.399764215 +0000
+++ b/rtl/bmc_update.sv	2026-12-23 18:14:08.282129524 +0000
@@ -9,6 +9,7 @@
   input  logic                  load_active,
   input  logic [10:0]           count,
   input  logic [3:0]            step,
+  input  logic [15:0]           iteration,
   input  logic [TERMS*192-1:0]  accumulator,
   input  logic [TERMS*80-1:0]   coef,
   input  logic [TERMS*10-1:0]   profile_read_data,
@@ -38,6 +39,12 @@
   logic [19:0] candidate [8];
   logic [7:0]  in_range;
   logic        term_fits;
+  logic [9:0]  coef_now [8];
+  logic [4:0]  leak_shifted [8];
+  logic [7:0]  leak_up;
+  logic [5:0]  leak [8];
+  logic [15:0] scrambled;
+  logic [2:0]  first_phase;
 
   // Schedule one term per cycle through three stages
   assign term_shift = (count < 11'(TERMS)) ? count[1:0] : 2'd0;
@@ -56,7 +63,11 @@
       selected[k] = accumulator[(int'(term_shift)*8 + k)*24 +: 24];
       shifted[k] = 24'($signed(selected[k]) >>> shift);
       round_up[k] = selected[k][half_position] && (((selected[k] & sticky_mask) != 24'd0) || shifted[k][0]);
-      rounded[k] = shifted[k][16:0] + {16'd0, round_up[k]};
+      coef_now[k] = coef[(int'(term_shift)*8 + k)*10 +: 10];
+      leak_shifted[k] = coef_now[k][9:5];
+      leak_up[k] = coef_now[k][4] && ((coef_now[k][3:0] != 4'd0) || leak_shifted[k][0]);
+      leak[k] = {leak_shifted[k][4], leak_shifted[k]} + {5'd0, leak_up[k]};
+      rounded[k] = shifted[k][16:0] + {16'd0, round_up[k]} + {{11{leak[k][5]}}, leak[k]};
     end
   end
 
@@ -81,13 +92,24 @@
     end
   end
 
-  // Remove the mean, giving the remainder to the lowest phases
+  // Scramble the iteration count into the remainder's first phase at the
+  // start of the update, while the count holds still. A fixed first phase
+  // biases the low phases by up to 1 LSB every iteration.
+  assign scrambled = iteration * 16'd40503;
+
+  always_ff @(posedge clk) begin
+    if (update_active && count == 11'd0) begin
+      first_phase <= scrambled[15:13];
+    end
+  end
+
+  // Remove the mean, giving the remainder to the phases from the first phase on
   assign floor_mean = sum[19:3];
   assign remainder = sum[2:0];
 
   always_comb begin
     for (int k = 0; k < 8; k++) begin
-      delta[k] = {{2{quotient_held[k][16]}}, quotient_held[k]} - {{2{floor_mean[16]}}, floor_mean} - {18'd0, (3'(k) < remainder)};
+      delta[k] = {{2{quotient_held[k][16]}}, quotient_held[k]} - {{2{floor_mean[16]}}, floor_mean} - {18'd0, (3'(3'(k) - first_phase) < remainder)};
       candidate[k] = {{10{coef[(int'(term_apply)*8 + k)*10 + 9]}}, coef[(int'(term_apply)*8 + k)*10 +: 10]} - {delta[k][18], delta[k]};
       in_range[k] = (candidate[k][19:9] == 11'h000) || (candidate[k][19:9] == 11'h7ff);
     end
diff -ru a/rtl/scioto_bmc.sv b/rtl/scioto_bmc.sv
--- a/rtl/scioto_bmc.sv	2026-12-23 18:13:39.399802167 +0000
+++ b/rtl/scioto_bmc.sv	2026-12-23 18:13:39.403592830 +0000
@@ -48,6 +48,7 @@
   logic                  load_active;
   logic [10:0]           count;
   logic [3:0]            step;
+  logic [15:0]           iteration;
   logic                  bank_load;
   logic [TERMS*80-1:0]   next_coef;
   logic [TERMS-1:0]      limit;
@@ -230,6 +231,7 @@
     .load_active       (load_active),
     .count             (count),
     .step              (step),
+    .iteration         (iteration),
     .accumulator       (accumulator),
     .coef              (coef),
     .profile_read_data (profile_read_data),
@@ -254,6 +256,7 @@
     .load_active        (load_active),
     .count              (count),
     .step               (step),
+    .iteration          (iteration),
     .bank_load          (bank_load),
     .coef               (coef),
     .next_coef          (next_coef),
