Scioto-BMC release 1.4 testbench: read acknowledges in the edges before the register reset acts

--- a/tb/scioto_bmc_tb.sv
+++ b/tb/scioto_bmc_tb.sv
@@ -1997,6 +1997,142 @@
     reader_start();
     wait_edge(stream_base + update_edge[2] + 60);
     reader_stop();
+
+    // Reads acknowledged in the edges before the port's reset acts
+    run_reset_reads();
+  endtask
+
+  // Register reset behind a read's acknowledge
+
+  // Acknowledges seen at edges a, a + 1 and a + 2, a being the first clk_reg
+  // edge that samples rst_reg_n low
+  int reset_read_acks [3] = '{0, 0, 0};
+  int reset_read_wrong [3] = '{0, 0, 0};
+  int reset_read_early = 0;
+  int reset_read_lost = 0;
+  longint reset_read_first_low = 0;
+  bit reset_read_fallen = 1'b0;
+
+  function automatic string reset_read_edge(input int position);
+    if (position < 0) return "an edge before a";
+    if (position == 0) return "a";
+    return $sformatf("a + %0d", position);
+  endfunction
+
+  // Drop the pin fall_ns after the read is raised and hold it low for low_ns
+  task automatic reset_read_pulse(input real fall_ns, input real low_ns);
+    #(fall_ns);
+    reg_reset_window = 1'b1;
+    rst_reg_n = 1'b0;
+    reg_resets++;
+    reset_read_first_low = reg_edge + 1;
+    reset_read_fallen = 1'b1;
+    #(low_ns);
+    rst_reg_n = 1'b1;
+    reg_release_check();
+  endtask
+
+  task automatic reset_read_trial(input logic [9:0] address, input logic [31:0] expected, input string name,
+                                  input real fall_ns, input real low_ns, output bit acked);
+    bit high = 1'b0;
+    logic [31:0] held = '0;
+    int position;
+
+    // Raise the read and start the pin's pulse
+    @(negedge clk_reg);
+    #0.001;
+    reg_write = 1'b0;
+    reg_addr = address;
+    reg_wdata = 32'h0;
+    reg_req = 1'b1;
+    transfer_open = 1'b1;
+    acked = 1'b0;
+    reset_read_fallen = 1'b0;
+    fork
+      reset_read_pulse(fall_ns, low_ns);
+    join_none
+
+    // Follow reg_ack until the port's reset has acted at a + 3
+    while (!reset_read_fallen || reg_edge < reset_read_first_low + 3) begin
+      @(negedge clk_reg);
+      #0.001;
+      if (reg_ack && !high) begin
+        position = reset_read_fallen ? int'(reg_edge - reset_read_first_low) : -1;
+        acked = 1'b1;
+        if (position < 0) reset_read_early++;
+        else if (position < 3) reset_read_acks[position]++;
+        else fail($sformatf("register reset read: %s acknowledged at a + %0d, after the port's reset", name, position));
+        if (reg_rdata !== expected) begin
+          if (position >= 0 && position < 3) reset_read_wrong[position]++;
+          fail($sformatf("register reset read: %s acknowledged at %s with reg_rdata %h, expected %h", name,
+                         reset_read_edge(position), reg_rdata, expected));
+        end
+        held = reg_rdata;
+      end else if (reg_ack && reg_rdata !== held) begin
+        fail($sformatf("register reset read: %s reg_rdata moved from %h to %h while reg_ack was high", name,
+                       held, reg_rdata));
+      end
+      high = reg_ack;
+
+      // Lower the request on the acknowledge, or give up at a + 2
+      if (acked || (reset_read_fallen && reg_edge >= reset_read_first_low + 2)) begin
+        reg_req = 1'b0;
+        transfer_open = 1'b0;
+      end
+    end
+    if (reg_ack !== 1'b0 || reg_rdata !== '0)
+      fail($sformatf("register reset read: reg_ack %b and reg_rdata %h at a + 3, where the port's reset acts",
+                     reg_ack, reg_rdata));
+    if (!acked) reset_read_lost++;
+    wait (!reg_reset_window);
+  endtask
+
+  // Sweep the pin's fall back from the edge that acknowledges an undisturbed read
+  task automatic reset_read_sweep(input logic [9:0] address, input logic [31:0] expected, input string name,
+                                  input int steps, input real step_ns);
+    int acks_before [3] = reset_read_acks;
+    int early_before = reset_read_early;
+    int lost_before = reset_read_lost;
+    int latency;
+    real lead;
+    bit acked;
+
+    expect_read(address, expected, $sformatf("%s before the register reset reads", name));
+    latency = transfer_cycles;
+    for (int step = 0; step < steps; step++) begin
+      lead = 0.1 + step * step_ns;
+      reset_read_trial(address, expected, name, (latency - 0.5) * reg_period - lead,
+                       4 * reg_period + 1.0 * (step % 5), acked);
+
+      // Repeat a read that got no acknowledge and time the next trial from it
+      if (!acked) begin
+        expect_read(address, expected, $sformatf("%s read repeated after a register reset", name));
+        latency = transfer_cycles;
+      end
+    end
+    note($sformatf("reset_reg: %s under a register reset, acknowledged %0d at a, %0d at a + 1, %0d at a + 2, %0d before a, %0d not",
+                   name, reset_read_acks[0] - acks_before[0], reset_read_acks[1] - acks_before[1],
+                   reset_read_acks[2] - acks_before[2], reset_read_early - early_before, reset_read_lost - lost_before));
+  endtask
+
+  task automatic run_reset_reads();
+    logic [31:0] control_value = control_word(1'b1, 21, 9);
+    logic [31:0] high_value = 32'h6c3e_92b5;
+
+    // Freeze on profile 21, which is still clear, so the bank stays zero
+    write_control(control_value);
+    bank_known_from_ack('0);
+    expect_read(ADDR_CONTROL, control_value, "CONTROL before the register reset reads");
+    reg_write_word(ADDR_PROFILE_HIGH, high_value);
+
+    reset_read_sweep(ADDR_CONTROL, control_value, "CONTROL", 60, 0.25);
+    reset_read_sweep(ADDR_PROFILE_HIGH, high_value & HIGH_MASK, "PROFILE_HIGH", 30, 0.5);
+    note($sformatf("reset_reg: register reset reads acknowledged %0d at a, %0d at a + 1, %0d at a + 2, with wrong reg_rdata %0d, %0d, %0d",
+                   reset_read_acks[0], reset_read_acks[1], reset_read_acks[2],
+                   reset_read_wrong[0], reset_read_wrong[1], reset_read_wrong[2]));
+    for (int position = 0; position < 3; position++)
+      if (reset_read_acks[position] == 0)
+        fail($sformatf("register reset read: no acknowledge at %s, so that edge went unchecked", reset_read_edge(position)));
   endtask
 
   // Core reset and register reset in each cycle of a handshake
@@ -2210,7 +2346,7 @@
       "regmap": watchdog_ns = 120000.0;
       "profile": watchdog_ns = 150000.0;
       "reset_core": watchdog_ns = 20000.0;
-      "reset_reg": watchdog_ns = 15000.0;
+      "reset_reg": watchdog_ns = 18000.0;
       "reset_handshake": watchdog_ns = 40000.0;
       default: watchdog_ns = 15000.0;
     endcase
