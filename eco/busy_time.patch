Bank-busy time 1 to 31: RTL, reference model, bench and interface

diff --git a/doc/interface.rst b/doc/interface.rst
index 7d9d838..4efbdd7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -458,7 +458,7 @@ applied after byte 9. Responses are forwarded unchanged.
    * - ``0x01``
      - ``BUSY``
      - read, write
-     - bits 3:0 bank-busy time in cycles, 1 to 15
+     - bits 4:0 bank-busy time in cycles, 1 to 31
      - 2
    * - ``0x02``
      - ``CREDITS``
diff --git a/doc/specification.rst b/doc/specification.rst
index c98a4da..54843c2 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -113,7 +113,9 @@ Issue pipeline
      - The second-oldest unsent store element goes only in the same cycle as
        the oldest, on another bank. Otherwise both wait.
    * - Busy timer and request credit
-     - A send restarts its port's busy timer. A returned credit can be spent
+     - A send loads its port's five-bit busy timer with ``busy_time`` - 1,
+       and the port is ready again when the timer reaches zero, so its next
+       send comes ``busy_time`` cycles later. A returned credit can be spent
        in the cycle after the issue pick counts it.
    * - ``disp_ready``
      - Follows the dispatch queue as it stood at the start of the cycle.
@@ -1093,6 +1095,10 @@ cycle after the request (``c`` = 1) needs two, which leaves six spare. At a
 busy time of 1 the default covers ``c`` up to 6, and the largest setting of 15
 credits covers ``c`` up to 28 at a busy time of 2.
 
+In general a port with ``n`` credits sends at ``n`` / (``c`` + 2) or at
+1 / ``busy_time`` per cycle, whichever is lower. At the largest busy time of
+31 a single credit keeps the full rate for ``c`` up to 29.
+
 Head latency
 ~~~~~~~~~~~~
 
@@ -1421,6 +1427,10 @@ flat and no timing across a hierarchy needs checking. The bench runs are:
        after each
    * - ``+test=tap``
      - TAP instructions, BIST, scan-mode entry and exit
+   * - ``+test=busy``
+     - ``BUSY`` writes from 0 to all ones, the rate of each port at busy
+       times 16, 24 and 31 against its busy time and credits, and a commit
+       from busy time 2 to 31 under traffic
    * - ``+test=random``
      - Random mixes of all of the above, two seeds
 
diff --git a/model/vmu_model_pkg.sv b/model/vmu_model_pkg.sv
index bfe1abb..2b61705 100644
--- a/model/vmu_model_pkg.sv
+++ b/model/vmu_model_pkg.sv
@@ -56,7 +56,7 @@ package vmu_model_pkg;
     value = '0;
     case (address)
       REG_ID: value = ID_VALUE;
-      REG_BUSY: value[3:0] = 4'(c.busy);
+      REG_BUSY: value[4:0] = 5'(c.busy);
       REG_CREDITS: for (int k = 0; k < BANKS; k++) value[4*k +: 4] = 4'(c.credits[k]);
       7'h03, 7'h04, 7'h05: value[36:0] = c.hash[address - REG_HASH0];
       default: value = '0;
@@ -69,7 +69,7 @@ package vmu_model_pkg;
     config_t n;
     n = c;
     case (address)
-      REG_BUSY: n.busy = (value[3:0] == 0) ? 1 : int'(value[3:0]);
+      REG_BUSY: n.busy = (value[4:0] == 0) ? 1 : int'(value[4:0]);
       REG_CREDITS:
         for (int k = 0; k < BANKS; k++)
           n.credits[k] = (value[4*k +: 4] == 0) ? 1 : int'(value[4*k +: 4]);
diff --git a/rtl/vmu.sv b/rtl/vmu.sv
index 776b563..0267fdd 100644
--- a/rtl/vmu.sv
+++ b/rtl/vmu.sv
@@ -134,7 +134,7 @@ module vmu #(
   // Configuration and status between the domains
   logic                fetch_request;
   logic                fetch_acknowledge;
-  logic [3:0]          fetch_busy_time;
+  logic [4:0]          fetch_busy_time;
   logic [31:0]         fetch_credits;
   logic [2:0][36:0]    fetch_hash_mask;
   logic                commit_pending;
@@ -142,7 +142,7 @@ module vmu #(
   logic                status_acknowledge;
   logic [15:0]         status_corrected;
   logic [15:0]         status_uncorrectable;
-  logic [3:0]          config_busy_time;
+  logic [4:0]          config_busy_time;
   logic [31:0]         config_credits;
   logic [2:0][36:0]    config_hash_mask;
   logic                config_load;
diff --git a/rtl/vmu_config.sv b/rtl/vmu_config.sv
index 1bd026a..ee31f73 100644
--- a/rtl/vmu_config.sv
+++ b/rtl/vmu_config.sv
@@ -8,7 +8,7 @@ module vmu_config (
   // Fetch handshake with the ring
   output logic             fetch_request,
   input  logic             fetch_acknowledge,
-  input  logic [3:0]       fetch_busy_time,
+  input  logic [4:0]       fetch_busy_time,
   input  logic [31:0]      fetch_credits,
   input  logic [2:0][36:0] fetch_hash_mask,
   input  logic             commit_pending,
@@ -22,7 +22,7 @@ module vmu_config (
   input  logic [15:0]      uncorrectable_count,
 
   // Configuration copy and dispatch control
-  output logic [3:0]       config_busy_time,
+  output logic [4:0]       config_busy_time,
   output logic [31:0]      config_credits,
   output logic [2:0][36:0] config_hash_mask,
   output logic             config_load,
diff --git a/rtl/vmu_issue.sv b/rtl/vmu_issue.sv
index 338dc8d..41db666 100644
--- a/rtl/vmu_issue.sv
+++ b/rtl/vmu_issue.sv
@@ -7,7 +7,7 @@ module vmu_issue (
   input  logic [7:0][45:0] head_data,
   input  logic [1:0]       store_valid,
   input  logic [7:0]       mreq_credit,
-  input  logic [3:0]       config_busy_time,
+  input  logic [4:0]       config_busy_time,
   input  logic [31:0]      config_credits,
   input  logic             config_load,
   output logic [7:0]       issue,
@@ -17,6 +17,7 @@ module vmu_issue (
 
   logic [7:0][3:0] credit;
   logic [7:0][3:0] timer;
+  logic [7:0]      timer_high;
   logic [7:0]      available;
   logic [7:0]      store;
   logic [7:0]      oldest;
@@ -27,15 +28,16 @@ module vmu_issue (
   logic [7:0]      next_sequence;
   logic [7:0]      following_sequence;
   logic [1:0]      sent_count;
-  logic [3:0]      restart;
+  logic [4:0]      restart;
 
   // Restart the busy timer so the next send comes busy_time cycles later
-  assign restart = (config_busy_time == 4'd0) ? 4'd0 : config_busy_time - 4'd1;
+  assign restart = (config_busy_time == 5'd0) ? 5'd0 : config_busy_time - 5'd1;
 
   // Find the oldest unsent store element, then the second oldest beside it
   for (genvar bank = 0; bank < 8; bank++) begin : g_ready
     assign store[bank] = head_data[bank][45];
-    assign available[bank] = head_valid[bank] & (credit[bank] != 4'd0) & (timer[bank] == 4'd0);
+    assign available[bank] = head_valid[bank] & (credit[bank] != 4'd0)
+                           & ({timer_high[bank], timer[bank]} == 5'd0);
     assign oldest[bank] = available[bank] & store[bank] & (head_data[bank][44:37] == next_sequence)
                         & store_valid[next_sequence[0]];
     assign second[bank] = available[bank] & store[bank] & (head_data[bank][44:37] == following_sequence)
@@ -63,12 +65,16 @@ module vmu_issue (
     end
   end
 
-  // Take a credit per send, return one per credit pulse, reload on a fetch
+  // Take a credit per send, return one per credit pulse, reload on a fetch.
+  // Each timer's fifth bit is a register of its own (timer_high), so that
+  // the four lower bits keep the register names of the layout that was
+  // released with four-bit timers.
   for (genvar bank = 0; bank < 8; bank++) begin : g_port
     always_ff @(posedge clk) begin
       if (!reset_n) begin
         credit[bank] <= '0;
         timer[bank] <= '0;
+        timer_high[bank] <= 1'b0;
       end else begin
         if (config_load) begin
           credit[bank] <= config_credits[4 * bank +: 4];
@@ -76,9 +82,9 @@ module vmu_issue (
           credit[bank] <= credit[bank] - 4'(issue[bank]) + 4'(mreq_credit[bank]);
         end
         if (issue[bank]) begin
-          timer[bank] <= restart;
-        end else if (timer[bank] != 4'd0) begin
-          timer[bank] <= timer[bank] - 4'd1;
+          {timer_high[bank], timer[bank]} <= restart;
+        end else if ({timer_high[bank], timer[bank]} != 5'd0) begin
+          {timer_high[bank], timer[bank]} <= {timer_high[bank], timer[bank]} - 5'd1;
         end
       end
     end
diff --git a/rtl/vmu_request_path.sv b/rtl/vmu_request_path.sv
index 19a213d..c8164c1 100644
--- a/rtl/vmu_request_path.sv
+++ b/rtl/vmu_request_path.sv
@@ -32,7 +32,7 @@ module vmu_request_path #(
   input  logic [7:0]          mreq_credit,
 
   // Configuration and control
-  input  logic [3:0]          config_busy_time,
+  input  logic [4:0]          config_busy_time,
   input  logic [31:0]         config_credits,
   input  logic [2:0][36:0]    config_hash_mask,
   input  logic                config_load,
diff --git a/rtl/vmu_ring.sv b/rtl/vmu_ring.sv
index 16b2a76..5724aa4 100644
--- a/rtl/vmu_ring.sv
+++ b/rtl/vmu_ring.sv
@@ -14,7 +14,7 @@ module vmu_ring (
   // Configuration fetch from the core
   input  logic             fetch_request,
   output logic             fetch_acknowledge,
-  output logic [3:0]       fetch_busy_time,
+  output logic [4:0]       fetch_busy_time,
   output logic [31:0]      fetch_credits,
   output logic [2:0][36:0] fetch_hash_mask,
   output logic             commit_pending,
@@ -27,7 +27,7 @@ module vmu_ring (
 );
 
   localparam logic [31:0] ID_VALUE = 32'h564D_5501;
-  localparam logic [3:0]  BUSY_RESET = 4'd2;
+  localparam logic [4:0]  BUSY_RESET = 5'd2;
   localparam logic [31:0] CREDITS_RESET = 32'h8888_8888;
 
   localparam logic [2:0] ADDRESS_ID = 3'd0;
@@ -56,7 +56,7 @@ module vmu_ring (
   logic             out_valid_registered;
   logic [7:0]       out_data_registered;
 
-  logic [3:0]       busy_time;
+  logic [4:0]       busy_time;
   logic [31:0]      credits;
   logic [31:0]      credits_written;
   logic [2:0][36:0] hash_mask;
@@ -120,7 +120,7 @@ module vmu_ring (
     if (ring_in_data[6:3] == 4'd0) begin
       case (ring_in_data[2:0])
         ADDRESS_ID:      read_value = {5'd0, ID_VALUE};
-        ADDRESS_BUSY:    read_value = {33'd0, busy_time};
+        ADDRESS_BUSY:    read_value = {32'd0, busy_time};
         ADDRESS_CREDITS: read_value = {5'd0, credits};
         ADDRESS_HASH0:   read_value = hash_mask[0];
         ADDRESS_HASH1:   read_value = hash_mask[1];
@@ -208,7 +208,7 @@ module vmu_ring (
     if (!reset_n) begin
       busy_time <= BUSY_RESET;
     end else if (apply_write && frame_select == ADDRESS_BUSY) begin
-      busy_time <= (frame_data[3:0] == 4'd0) ? 4'd1 : frame_data[3:0];
+      busy_time <= (frame_data[4:0] == 5'd0) ? 5'd1 : frame_data[4:0];
     end
   end
 
diff --git a/tb/vmu_tb.sv b/tb/vmu_tb.sv
index f682c7a..23de86a 100644
--- a/tb/vmu_tb.sv
+++ b/tb/vmu_tb.sv
@@ -806,7 +806,7 @@ module vmu_tb;
     // Writes to read-only and unused addresses, zero and oversize fields
     ring.write(REG_ID, 64'hFFFF_FFFF_FFFF_FFFF);
     ring.write(7'h08, 64'h1234);
-    ring.write(REG_BUSY, 64'hFFFF_FFF0);
+    ring.write(REG_BUSY, 64'hFFFF_FFE0);
     ring.write(REG_CREDITS, 64'hFFFF_FFFF_0F0F_0F0F);
     ring.write(REG_HASH0 + 1, 64'hFFFF_FFFF_FFFF_FFFF);
     ring.expect_register(REG_ID);
@@ -1291,6 +1291,146 @@ module vmu_tb;
     check_status();
   endtask
 
+  // Write BUSY, read it back and compare it with the model and the stored value
+  task automatic busy_write_read(input logic [63:0] written, input int stored);
+    logic [63:0] value;
+    logic [63:0] expected;
+    ring.write(REG_BUSY, written);
+    ring.read(REG_BUSY, value);
+    expected = config_register(env.ring, REG_BUSY);
+    $display("  BUSY written %h reads %0d, model %0d", written, value, expected);
+    if (value != expected || value != 64'(stored))
+      env.fail($sformatf("BUSY written %h reads %h, model %h, expected %0d", written, value, expected, stored));
+  endtask
+
+  // Sends per cycle of port k from its logged send number first to its last
+  function automatic real port_rate(int k, int first);
+    int last;
+    last = env.send_cycles[k].size() - 1;
+    if (last <= first) return 0.0;
+    return real'(last - first) / real'(env.send_cycles[k][last] - env.send_cycles[k][first]);
+  endfunction
+
+  function automatic int shortest_gap(int k);
+    int gap;
+    gap = 1 << 30;
+    for (int n = 1; n < env.send_cycles[k].size(); n++)
+      if (env.send_cycles[k][n] - env.send_cycles[k][n - 1] < gap) gap = env.send_cycles[k][n] - env.send_cycles[k][n - 1];
+    return gap;
+  endfunction
+
+  // One load of 32 elements on each bank, so that every port has its own work
+  // queued and none waits behind a slower one. The memory model returns a
+  // credit the cycle after it executes the request, so a credit comes back
+  // latency + 1 cycles after its request and goes round in latency + 3.
+  task automatic busy_stream(input int busy, input logic [31:0] credits, input int latency);
+    int loop;
+    int gaps;
+    int credit;
+    int gap;
+    real expected;
+    real rate;
+    $display("busy: one load per port at busy time %0d, memory latency %0d", busy, latency);
+    configure(busy, credits, 37'd1, 37'd2, 37'd4);
+    if (env.epochs[env.epoch].busy != busy) env.fail($sformatf("core did not take busy time %0d", busy));
+    env.memory.latency_min = latency;
+    env.memory.latency_max = latency;
+    loop = latency + 3;
+    gaps = env.gaps_checked;
+    env.start_send_log();
+    for (int k = 0; k < BANKS; k++) env.push_load(40'h30_0000 + 40'(8 * k), 37'd8, 32, 8'(k));
+    wait_idle();
+    env.send_logging = 0;
+
+    // Skip the first two sends, which may still wait for the queue to fill
+    for (int k = 0; k < BANKS; k++) begin
+      credit = int'(credits[4 * k +: 4]);
+      expected = (real'(credit) / real'(loop) < 1.0 / real'(busy)) ? real'(credit) / real'(loop) : 1.0 / real'(busy);
+      rate = port_rate(k, 2);
+      gap = shortest_gap(k);
+      $display("  port %0d, %2d credits: %0d sends, shortest gap %0d, %0.4f per cycle, expected %0.4f", k, credit,
+               env.send_cycles[k].size(), gap, rate, expected);
+      if (env.send_cycles[k].size() != 32) env.fail($sformatf("port %0d sent %0d of 32 elements", k, env.send_cycles[k].size()));
+      if (gap < busy) env.fail($sformatf("port %0d sent twice within %0d cycles at busy time %0d", k, gap, busy));
+      if (rate < 0.98 * expected)
+        env.fail($sformatf("port %0d sends %0.4f per cycle at busy time %0d with %0d credits, expected %0.4f", k, rate,
+                           busy, credit, expected));
+    end
+    $display("  port monitor checked %0d gaps against busy time %0d", env.gaps_checked - gaps, busy);
+    if (env.gaps_checked - gaps < BANKS * 30) env.fail("port monitor checked too few gaps");
+  endtask
+
+  task automatic test_busy();
+    int old_epoch;
+    int first;
+    int taken_before;
+    real old_rate;
+    real new_rate;
+    vmu_instr loads[$];
+
+    $display("busy: BUSY writes read back over the ring");
+    ring.expect_register(REG_BUSY);
+    busy_write_read(64'd0, 1);
+    busy_write_read(64'd1, 1);
+    busy_write_read(64'd15, 15);
+    busy_write_read(64'd16, 16);
+    busy_write_read(64'd31, 31);
+    busy_write_read(64'd32, 1);
+    busy_write_read(64'hFFFF_FFFF_FFFF_FFFF, 31);
+
+    // Ports 0 and 4 hold one credit each and are limited by the credit loop
+    busy_stream(16, 32'h83F1_8431, 37);
+    busy_stream(24, 32'h83F1_8431, 37);
+    busy_stream(31, 32'h83F1_8431, 37);
+    env.memory.latency_min = 3;
+    env.memory.latency_max = 3;
+
+    // Loads taken before the commit run at busy time 2, those after it at 31
+    $display("busy: commit from busy time 2 to 31 under sustained loads");
+    configure(2, 32'h8888_8888, 37'd1, 37'd2, 37'd4);
+    ring.write(REG_BUSY, 64'd31);
+    old_epoch = env.epoch;
+    env.start_send_log();
+    for (int n = 0; n < 16; n++) loads.push_back(env.load(40'h40_0000 + 40'(n * 512), 37'd1, 64, 8'(n)));
+    first = env.accepted;
+    while (env.accepted < first + 4) @(posedge clk);
+    commit(0);
+    if (env.dispatch.size() == 0) env.fail("dispatch queue ran empty before the commit");
+    wait_idle(40000);
+    env.send_logging = 0;
+    if (env.epoch == old_epoch || env.epochs[env.epoch].busy != 31)
+      env.fail("instructions after the commit did not take busy time 31");
+    taken_before = 0;
+    foreach (loads[n]) if (loads[n].epoch == old_epoch) taken_before++;
+    $display("  %0d loads taken before the commit, %0d after it", taken_before, loads.size() - taken_before);
+    if (taken_before == loads.size()) env.fail("no load was taken after the commit");
+
+    // Measure the old rate from the commit write on, and the new one from the second send on
+    for (int k = 0; k < BANKS; k++) begin
+      int old_cycles[$];
+      int new_cycles[$];
+      foreach (env.send_cycles[k][n]) begin
+        if (env.send_epochs[k][n] == old_epoch) begin
+          if (env.send_cycles[k][n] >= env.commit_cycle) old_cycles.push_back(env.send_cycles[k][n]);
+        end else begin
+          new_cycles.push_back(env.send_cycles[k][n]);
+        end
+      end
+      old_rate = (old_cycles.size() > 1) ? real'(old_cycles.size() - 1) / real'(old_cycles[$] - old_cycles[0]) : 0.0;
+      new_rate = (new_cycles.size() > 2) ? real'(new_cycles.size() - 2) / real'(new_cycles[$] - new_cycles[1]) : 0.0;
+      $display("  port %0d: %0d sends after the commit write at %0.3f per cycle, then %0d at %0.4f per cycle", k,
+               old_cycles.size(), old_rate, new_cycles.size(), new_rate);
+      if (old_cycles.size() < 8 || old_rate < 0.98 * 0.5)
+        env.fail($sformatf("port %0d sent %0d old elements at %0.3f per cycle after the commit write, expected 0.500",
+                           k, old_cycles.size(), old_rate));
+      if (new_cycles.size() < 8 || new_rate < 0.98 / 31.0)
+        env.fail($sformatf("port %0d sent %0d new elements at %0.4f per cycle, expected %0.4f", k, new_cycles.size(),
+                           new_rate, 1.0 / 31.0));
+      if (old_cycles.size() > 0 && new_cycles.size() > 0 && new_cycles[0] <= old_cycles[$])
+        env.fail($sformatf("port %0d sent a new element before its last old one", k));
+    end
+  endtask
+
   initial begin
     arguments();
     $display("run: test=%s seed=%0d period %0.3f ns", test, seed, period);
@@ -1311,6 +1451,7 @@ module vmu_tb;
       "resets": test_resets();
       "tap": test_tap();
       "random": test_random();
+      "busy": test_busy();
       default: env.fail($sformatf("unknown test %s", test));
     endcase
     wait_idle();
diff --git a/tb/vmu_tb_pkg.sv b/tb/vmu_tb_pkg.sv
index c86fb2f..1b1d26a 100644
--- a/tb/vmu_tb_pkg.sv
+++ b/tb/vmu_tb_pkg.sv
@@ -138,6 +138,12 @@ package vmu_tb_pkg;
     int slot_owner[256][$];
     int requests;
     int store_requests;
+    int gaps_checked;
+
+    // Send cycles and configuration epochs of each port, kept while send_logging is set
+    bit send_logging;
+    int send_cycles[BANKS][$];
+    int send_epochs[BANKS][$];
 
     // Responses and errors
     int corrected;
@@ -228,6 +234,8 @@ package vmu_tb_pkg;
       accepted = 0;
       requests = 0;
       store_requests = 0;
+      gaps_checked = 0;
+      send_logging = 0;
       responses = 0;
       injected_single = 0;
       injected_double = 0;
@@ -345,6 +353,15 @@ package vmu_tb_pkg;
       return i;
     endfunction
 
+    // Start a new log of the sends of every port
+    function void start_send_log();
+      for (int k = 0; k < BANKS; k++) begin
+        send_cycles[k].delete();
+        send_epochs[k].delete();
+      end
+      send_logging = 1;
+    endfunction
+
     function void push_load(logic [39:0] base, logic [36:0] stride, int vl, logic [7:0] tag = 8'h00);
       void'(load(base, stride, vl, tag));
     endfunction
@@ -487,8 +504,13 @@ package vmu_tb_pkg;
       if (cycle - last_request[k] < c.busy)
         fail($sformatf("port %0d sends %0d cycles after its last request, busy time %0d", k,
                        cycle - last_request[k], c.busy));
+      if (last_request[k] >= 0) gaps_checked++;
       outstanding[k]++;
       last_request[k] = cycle;
+      if (send_logging) begin
+        send_cycles[k].push_back(cycle);
+        send_epochs[k].push_back(i.epoch);
+      end
 
       if (i.store) begin
         seq = i.seq + n;
