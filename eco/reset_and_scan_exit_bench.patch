diff --git a/tb/vmu_tb.sv b/tb/vmu_tb.sv
index 2981678..47e964b 100644
--- a/tb/vmu_tb.sv
+++ b/tb/vmu_tb.sv
@@ -1543,6 +1543,183 @@ module vmu_tb;
     end
   endtask
 
+  // Status counts across core resets
+
+  // Record when byte 1 of a STATUS read reaches the node, which is when the
+  // node copies the value into its response
+  realtime status_header_times[$];
+
+  initial begin
+    logic [8:0] last;
+    last = '0;
+    forever begin
+      @(posedge ring_clk);
+      if (ring_in_valid && ring_in_data == {1'b0, REG_STATUS} && last == {1'b1, 8'h00})
+        status_header_times.push_back($realtime);
+      last = {ring_in_valid, ring_in_data};
+    end
+  end
+
+  // Send back-to-back STATUS reads whose byte 1 passes at ring_clk edges
+  // first, first + 10 and so on after the call. Each must read exactly zero.
+  // A nonzero limit also requires the first to pass within that many
+  // ring_clk cycles of since.
+  task automatic expect_status_zero(input int first, input int count, input realtime since, input int limit,
+                                    input string when);
+    ring_byte_t stream[$];
+    logic [63:0] value;
+    real age;
+    for (int n = 0; n < count; n++) ring.request_bytes(stream, 7'd0, 1'b0, REG_STATUS, 64'd0);
+
+    // Hand the frames over after edge first - 3. The master takes them at the
+    // next edge and drives byte 0 just after it.
+    repeat (first - 3) @(posedge ring_clk);
+    #3;
+    ring.send(stream);
+    for (int n = 0; n < count; n++) begin
+      for (int b = 0; b < 8; b++) value[8*b +: 8] = ring.result[10 * n + 3 + b].data;
+      age = (status_header_times[status_header_times.size() - count + n] - since) / RING_PERIOD;
+      $display("  STATUS reads %h, byte 1 %0.1f ring_clk cycles after %s", value, age, when);
+      if (value !== 64'd0)
+        env.fail($sformatf("STATUS reads %h, byte 1 %0.1f ring_clk cycles after %s, expected 0", value, age, when));
+      if (n == 0 && limit > 0 && age > real'(limit))
+        env.fail($sformatf("first STATUS read %0.1f ring_clk cycles after %s, later than %0d", age, when, limit));
+    end
+  endtask
+
+  // Compare STATUS with the bench's counts, with no unknown bit
+  task automatic expect_status_counts(input string when);
+    logic [63:0] value;
+    logic [63:0] expected;
+    expected = '0;
+    expected[15:0] = (env.corrected > 16'hFFFF) ? 16'hFFFF : 16'(env.corrected);
+    expected[31:16] = (env.uncorrectable > 16'hFFFF) ? 16'hFFFF : 16'(env.uncorrectable);
+    repeat (12) @(posedge ring_clk);
+    ring.read(REG_STATUS, value);
+    $display("  STATUS reads %h %s, bench counted %0d corrected and %0d uncorrectable", value, when, env.corrected,
+             env.uncorrectable);
+    if (value !== expected) env.fail($sformatf("STATUS reads %h %s, expected %h", value, when, expected));
+  endtask
+
+  // Run loads whose responses carry check-bit errors, then check both counts
+  task automatic error_loads(input logic [39:0] base, input string when);
+    env.memory.single_permille = 150;
+    env.memory.double_permille = 60;
+    for (int n = 0; n < 8; n++) env.push_load(base + 40'(n * 2048), 37'd1, 64, 8'(n));
+    wait_idle();
+    env.memory.single_permille = 0;
+    env.memory.double_permille = 0;
+    if (env.corrected == 0 || env.uncorrectable == 0) env.fail("no check-bit errors were injected");
+    expect_status_counts(when);
+  endtask
+
+  // Assert every reset with the clocks running, as at power-up
+  task automatic assert_all_resets(input int length, output realtime fallen);
+    @(posedge clk);
+    #(period * 0.3);
+    rst_n = 0;
+    ring_rst_n = 0;
+    trst_n = 0;
+    env.ring_reset(1);
+    fallen = $realtime;
+    cycles(length);
+  endtask
+
+  // Release the ring and TAP resets with the core reset held. Twelve
+  // ring_clk cycles on, and every ten cycles after that, STATUS must read
+  // zero. Then release the core.
+  task automatic status_with_core_held(input realtime fallen);
+    @(posedge ring_clk);
+    #2;
+    ring_rst_n = 1;
+    env.ring_reset(0);
+    trst_n = 1;
+    ring.checking = 1;
+    expect_status_zero(12, 6, fallen, 0, "the resets fell, ring released with rst_n low");
+    @(posedge clk);
+    #(period * 0.3);
+    rst_n = 1;
+    wait_ready();
+  endtask
+
+  // Release the ring reset, then the core reset three ring_clk cycles later,
+  // and read STATUS in the first frame that the node may take, whose byte 1
+  // passes four ring_clk cycles after the ring's release
+  task automatic status_after_staggered_release(input realtime fallen);
+    @(posedge ring_clk);
+    #2;
+    ring_rst_n = 1;
+    env.ring_reset(0);
+    trst_n = 1;
+    ring.checking = 1;
+    fork
+      begin
+        repeat (3) @(posedge ring_clk);
+        #2;
+        rst_n = 1;
+      end
+      expect_status_zero(4, 1, fallen, 0, "the resets fell, ring released 4 cycles before it");
+    join
+    wait_ready();
+  endtask
+
+  // Power-up with the core reset held after the ring and TAP resets
+  task automatic status_power_up();
+    $display("status_reset: power-up, ring and TAP released with rst_n held");
+    rst_n = 0;
+    ring_rst_n = 0;
+    trst_n = 0;
+    cycles(50);
+    status_with_core_held(0);
+    $display("  out of reset at cycle %0d", env.cycle);
+  endtask
+
+  // Each round first runs loads with check-bit errors, so that the counts
+  // and the copy in the ring are not zero, and moves the reset by a few
+  // clk cycles against the status handshake
+  task automatic test_status_reset();
+    realtime fallen;
+
+    $display("status_reset: counts after the power-up");
+    expect_status_counts("after the power-up");
+
+    $display("status_reset: core reset alone, held for 60 ring_clk cycles");
+    for (int round = 0; round < 4; round++) begin
+      error_loads(40'h8_0000 + 40'(round * 40'h1_0000), "before the core reset");
+      cycles(13 * round);
+      @(posedge clk);
+      #(period * 0.3);
+      rst_n = 0;
+      fallen = $realtime;
+      expect_status_zero(10, 6, fallen, 10, "rst_n fell alone");
+      @(posedge clk);
+      #(period * 0.3);
+      rst_n = 1;
+      wait_ready();
+      expect_status_counts("after the core reset");
+    end
+
+    $display("status_reset: every reset, ring and TAP released with the core held");
+    for (int round = 0; round < 3; round++) begin
+      error_loads(40'h10_0000 + 40'(round * 40'h1_0000), "before every reset");
+      cycles(17 * round);
+      assert_all_resets(50, fallen);
+      status_with_core_held(fallen);
+      expect_status_counts("after the core reset");
+    end
+
+    $display("status_reset: every reset, ring released three ring_clk cycles before the core");
+    for (int round = 0; round < 6; round++) begin
+      error_loads(40'h18_0000 + 40'(round * 40'h1_0000), "before every reset");
+      cycles(9 * round);
+      assert_all_resets(64, fallen);
+      status_after_staggered_release(fallen);
+      expect_status_counts("after the staggered release");
+    end
+
+    error_loads(40'h20_0000, "at the end");
+  endtask
+
   initial begin
     arguments();
     $display("run: test=%s seed=%0d period %0.3f ns", test, seed, period);
@@ -1551,7 +1728,8 @@ module vmu_tb;
       cycle_loop();
       watchdog();
     join_none
-    start_up();
+    if (test == "resets") status_power_up();
+    else start_up();
     case (test)
       "workload": test_workload();
       "hazards": test_hazards();
@@ -1560,7 +1738,10 @@ module vmu_tb;
       "ring": test_ring();
       "head_latency": test_head_latency();
       "stores": test_stores();
-      "resets": test_resets();
+      "resets": begin
+        test_status_reset();
+        test_resets();
+      end
       "tap": test_tap();
       "random": test_random();
       "busy": test_busy();
