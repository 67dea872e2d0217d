Scioto-BMC release 1.4: the register reset leaves the handshake's read data, so that an acknowledge already on its way to the port carries it

--- a/rtl/bmc_reg_handshake.sv
+++ b/rtl/bmc_reg_handshake.sv
@@ -45,7 +45,6 @@
     if (handshake_reset) begin
       command_valid <= 1'b0;
       core_ack <= 1'b0;
-      core_rdata <= 32'd0;
     end else begin
       if (take_command) begin
         command_valid <= 1'b1;
@@ -55,11 +54,21 @@
 
       if (command_valid && service_done) begin
         core_ack <= 1'b1;
-        core_rdata <= service_rdata;
       end else if (!request_sync) begin
         core_ack <= 1'b0;
       end
     end
   end
 
+  // The read data loads only in the cycle in which the acknowledge rises and
+  // holds until the next command is served. The register reset does not clear
+  // it, because the port side goes on for three clk_reg edges after this side
+  // is reset, and an acknowledge already in the port's synchronizer loads
+  // reg_rdata from here in those edges.
+  always_ff @(posedge clk_core) begin
+    if (!handshake_reset && command_valid && service_done) begin
+      core_rdata <= service_rdata;
+    end
+  end
+
 endmodule
