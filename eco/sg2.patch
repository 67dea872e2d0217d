Scioto-BMC speed grade 2: one register per ADC pin, with the valid mask behind it

--- a/rtl/bmc_sample_input.sv
+++ b/rtl/bmc_sample_input.sv
@@ -9,12 +9,10 @@
   output logic [95:0] p_data
 );
 
-  logic accept;
+  logic [95:0] held;
 
   // Take a group only outside reset, so that the filters see zeros for the
   // groups that are not accepted and no stale sample survives the reset.
-  assign accept = adc_valid & ~core_reset;
-
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       p_valid <= 1'b0;
@@ -23,9 +21,13 @@
     end
   end
 
-  // Zero invalid samples
+  // Register every pin alone and zero invalid samples behind the registers.
+  // The mask then loads the registered valid, never the adc_valid pin, which
+  // drives this one register at the west edge.
   always_ff @(posedge clk_core) begin
-    p_data <= adc_data & {96{accept}};
+    held <= adc_data;
   end
 
+  assign p_data = held & {96{p_valid}};
+
 endmodule
