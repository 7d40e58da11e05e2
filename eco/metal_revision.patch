Metal revision: ring ID, IDCODE version and reset credits

diff --git a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -760,7 +760,7 @@
      - Test modes after Update-IR
    * - ``4'b0001`` (1, 0, 0, 0)
      - IDCODE
-     - 32 bits, captures ``32'h1ADA_F001``
+     - 32 bits, captures ``32'h2ADA_F001``
      - both off
    * - ``4'b0010`` (0, 1, 0, 0)
      - SCAN
@@ -802,7 +802,7 @@
        bits 0 to ``n - 1``. Update-DR, then Run-Test/Idle.
 
 To read the IDCODE, reset the TAP and make a 32-bit data scan. ``tdo`` gives
-``32'h1ADA_F001``, bit 0 (a 1) first. Its version field (bits 31:28) differs
+``32'h2ADA_F001``, bit 0 (a 1) first. Its version field (bits 31:28) differs
 between the parts (see `Parts`_). Its manufacturer field (bits 11:1) is zero
 until the chip sets it, which is the constant ``ID_VALUE`` in the TAP's RTL.
 A change of it needs a new layout on releases 1.1 and 1.2 and the 900 MHz
diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -454,7 +454,7 @@
      - ``ID``
      - read
      - identification
-     - ``32'h564D_5501``
+     - ``32'h564D_5502``
    * - ``0x01``
      - ``BUSY``
      - read, write
@@ -464,7 +464,7 @@
      - ``CREDITS``
      - read, write
      - bits ``4k+3:4k`` request credits of port ``k``, 1 to 15
-     - ``32'h8888_8888``
+     - ``32'h6666_6666``
    * - ``0x03`` to ``0x05``
      - ``HASH0`` to ``HASH2``
      - read, write
@@ -562,7 +562,7 @@
      - Mode
    * - ``4'b0001``
      - IDCODE
-     - 32-bit ``32'h1ADA_F001`` (the manufacturer field, bits 11:1, is zero until the chip sets it)
+     - 32-bit ``32'h2ADA_F001`` (the manufacturer field, bits 11:1, is zero until the chip sets it)
      - none
    * - ``4'b0010``
      - SCAN
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1229,11 +1229,11 @@
      - ``c`` up to 4
      - ``c`` up to 10
 
-On releases 1.1 and 1.2 and the 900 MHz grade, the default of 8 credits keeps
-the full rate at a busy time of 2 for ``c`` up to 14 cycles, and the revision's
-6 keep it for ``c`` up to 10. A memory that returns the credit in the
-cycle after the request (``c`` = 1) needs two, which leaves six spare. At a
-busy time of 1 the default covers ``c`` up to 6, and the largest setting of 15
+On release 1.4's metal revision, the default of 6 credits keeps the full rate
+at a busy time of 2 for ``c`` up to 10 cycles, and the 8 of the other parts
+keep it for ``c`` up to 14. A memory that returns the credit in the cycle
+after the request (``c`` = 1) needs two, which leaves four spare. At a busy
+time of 1 the default covers ``c`` up to 4, and the largest setting of 15
 credits covers ``c`` up to 28 at a busy time of 2.
 
 In general a port with ``n`` credits sends at ``n`` / (``c`` + 2) or at
@@ -1293,7 +1293,7 @@
    * - No lost lane when two lanes meet on one bank
      - The address buffer writes the deferred lane with the next four
    * - No port waits for a request credit
-     - 8 credits cover a return of up to 14 cycles
+     - 6 credits cover a return of up to 10 cycles
    * - No destination waits for a response credit
      - D = 6 against a loop of 4 cycles
    * - No wait for a load-data-queue group
diff --git a/model/vmu_model_pkg.sv b/model/vmu_model_pkg.sv
--- a/model/vmu_model_pkg.sv
+++ b/model/vmu_model_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [6:0] REG_HASH0 = 7'h03;
   localparam logic [6:0] REG_STATUS = 7'h06;
   localparam logic [6:0] REG_COMMIT = 7'h07;
-  localparam logic [63:0] ID_VALUE = 64'h564D_5501;
+  localparam logic [63:0] ID_VALUE = 64'h564D_5502;
 
   // TAP instructions and registers
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -31,7 +31,7 @@
   localparam logic [3:0] IR_BIST = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1ADA_F001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2ADA_F001;
 
   // Configuration held by the ring and copied by the core
   typedef struct {
@@ -43,7 +43,7 @@
   function automatic config_t default_config();
     config_t c;
     c.busy = 2;
-    for (int k = 0; k < BANKS; k++) c.credits[k] = 8;
+    for (int k = 0; k < BANKS; k++) c.credits[k] = 6;
     c.hash[0] = 37'd1;
     c.hash[1] = 37'd2;
     c.hash[2] = 37'd4;
diff --git a/rtl/vmu_ring.sv b/rtl/vmu_ring.sv
--- a/rtl/vmu_ring.sv
+++ b/rtl/vmu_ring.sv
@@ -26,9 +26,9 @@
   input  logic [15:0]      status_uncorrectable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h564D_5501;
+  localparam logic [31:0] ID_VALUE = 32'h564D_5502;
   localparam logic [4:0]  BUSY_RESET = 5'd2;
-  localparam logic [31:0] CREDITS_RESET = 32'h8888_8888;
+  localparam logic [31:0] CREDITS_RESET = 32'h6666_6666;
 
   localparam logic [2:0] ADDRESS_ID = 3'd0;
   localparam logic [2:0] ADDRESS_BUSY = 3'd1;
diff --git a/rtl/vmu_tap.sv b/rtl/vmu_tap.sv
--- a/rtl/vmu_tap.sv
+++ b/rtl/vmu_tap.sv
@@ -21,7 +21,7 @@
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  SCAN = 4'b0010;
   localparam logic [3:0]  BIST = 4'b0011;
-  localparam logic [31:0] ID_VALUE = 32'h1ADA_F001;
+  localparam logic [31:0] ID_VALUE = 32'h2ADA_F001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
diff --git a/tb/vmu_tb.sv b/tb/vmu_tb.sv
--- a/tb/vmu_tb.sv
+++ b/tb/vmu_tb.sv
@@ -335,6 +335,60 @@
     end
   endtask
 
+  // Read ID and compare it with the model's value
+  task automatic check_id(input string when);
+    logic [63:0] value;
+    ring.read(REG_ID, value);
+    $display("  ID reads %h %s", value, when);
+    if (value != ID_VALUE) env.fail($sformatf("ID reads %h %s, expected %h", value, when, ID_VALUE));
+  endtask
+
+  // Read CREDITS before any write since a ring reset and compare each field
+  // with the model's reset value, so that a failure names the port
+  task automatic check_reset_credits(input string when);
+    logic [63:0] value;
+    config_t reset_values;
+    reset_values = default_config();
+    ring.read(REG_CREDITS, value);
+    $display("  CREDITS reads %h %s", value, when);
+    for (int k = 0; k < BANKS; k++)
+      if (value[4*k +: 4] != 4'(reset_values.credits[k]))
+        env.fail($sformatf("CREDITS field %0d (bits %0d:%0d, port %0d) reads %0d %s, expected reset value %0d", k,
+                           4 * k + 3, 4 * k, k, value[4*k +: 4], when, reset_values.credits[k]));
+    if (value[63:32] != 0) env.fail($sformatf("CREDITS unused bits 63:32 read %h %s", value[63:32], when));
+  endtask
+
+  // Keep every port's queue full with a long memory latency, so that each
+  // port stops at its credit count until its first credit comes back. The
+  // bench fails any send beyond the credits, and here each port must also
+  // reach them.
+  task automatic check_credit_stall(input string when);
+    int peak[BANKS];
+    int start;
+    config_t c;
+    c = env.epochs[env.epoch];
+    env.memory.latency_min = 24;
+    env.memory.latency_max = 24;
+    for (int k = 0; k < BANKS; k++) begin
+      peak[k] = 0;
+      env.push_load(40'h1E_0000 + 40'(8 * k), 37'd8, 8, 8'(8'hC0 + k));
+    end
+    start = env.cycle;
+    while (!env.idle() && env.cycle - start < 2000) begin
+      @(posedge clk);
+      for (int k = 0; k < BANKS; k++) if (env.outstanding[k] > peak[k]) peak[k] = env.outstanding[k];
+    end
+    env.memory.latency_min = 3;
+    env.memory.latency_max = 3;
+    for (int k = 0; k < BANKS; k++) begin
+      $display("  port %0d: %0d requests outstanding at most, %0d credits %s", k, peak[k], c.credits[k], when);
+      if (peak[k] != c.credits[k])
+        env.fail($sformatf("port %0d had at most %0d requests outstanding with %0d credits %s", k, peak[k],
+                           c.credits[k], when));
+    end
+    wait_idle();
+  endtask
+
   // A frame to a node further on whose bytes from position on read as a
   // write frame for this node: 0x00, then a write header for target
   function automatic void decoy_frame(ref ring_byte_t stream[$], input int position, input logic [6:0] target);
@@ -814,9 +868,9 @@
     ring_byte_t stream[$];
     logic [63:0] value;
     $display("ring: registers and frames");
-    ring.expect_register(REG_ID);
+    check_id("after reset");
     ring.expect_register(REG_BUSY);
-    ring.expect_register(REG_CREDITS);
+    check_reset_credits("after reset");
     ring.expect_register(REG_HASH0 + 0);
     ring.expect_register(REG_HASH0 + 1);
     ring.expect_register(REG_HASH0 + 2);
@@ -865,6 +919,10 @@
 
     ring_registers();
 
+    // The ring writes above are not committed, so the core still runs on its reset copy
+    $display("ring: request credits of the reset configuration");
+    check_credit_stall("from reset");
+
     $display("ring: non-default busy time, credits and hash");
     configure(3, 32'h2F13_5A71, 37'h0_0000_0091, 37'h1_0000_0122, 37'h0_0400_0044);
     random_traffic(40, 40);
@@ -1059,7 +1117,7 @@
     join
     ring.read(REG_BUSY, value);
     if (value != 2) env.fail($sformatf("BUSY %h after the ring reset", value));
-    ring.expect_register(REG_CREDITS);
+    check_reset_credits("after a ring reset in mid-traffic");
     ring.expect_register(REG_HASH0 + 0);
     wait_idle(40000);
     random_traffic(20, 40);
@@ -1121,7 +1179,8 @@
     trst_n = 1;
     tap.step(1'b0, 1'b0, out);
     tap.shift_data(64'd0, 32, value);
-    if (value[31:0] != IDCODE_VALUE) env.fail($sformatf("IDCODE %h after trst_n", value[31:0]));
+    if (value[31:0] != IDCODE_VALUE)
+      env.fail($sformatf("IDCODE %h after trst_n, expected %h", value[31:0], IDCODE_VALUE));
     wait_idle(40000);
   endtask
 
@@ -1226,10 +1285,12 @@
     $display("tap: IDCODE and BYPASS");
     tap.reset_by_tms();
     tap.shift_data(64'd0, 32, value);
-    if (value[31:0] != IDCODE_VALUE) env.fail($sformatf("IDCODE %h", value[31:0]));
+    if (value[31:0] != IDCODE_VALUE)
+      env.fail($sformatf("IDCODE %h after Test-Logic-Reset, expected %h", value[31:0], IDCODE_VALUE));
     tap.load_instruction(IR_IDCODE, captured);
     tap.shift_data(64'hFFFF_FFFF, 32, value);
-    if (value[31:0] != IDCODE_VALUE) env.fail($sformatf("IDCODE %h after loading it", value[31:0]));
+    if (value[31:0] != IDCODE_VALUE)
+      env.fail($sformatf("IDCODE %h after loading it, expected %h", value[31:0], IDCODE_VALUE));
     tap.load_instruction(IR_BYPASS, captured);
     tap.shift_data(64'h0000_0000_B5A3_96C7, 33, value);
     if (value[32:0] != {32'hB5A3_96C7, 1'b0}) env.fail($sformatf("BYPASS shifted out %h", value[32:0]));
