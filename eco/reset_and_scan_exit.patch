diff --git a/rtl/vmu.sv b/rtl/vmu.sv
index 0267fdd..dd037a8 100644
--- a/rtl/vmu.sv
+++ b/rtl/vmu.sv
@@ -229,6 +229,7 @@ module vmu #(
   // Request side
   logic disp_ready_raw;
   logic st_ready_raw;
+  logic [7:0] mreq_valid_raw;
 
   vmu_request_path #(
     .RANGE_ENTRIES (RANGE_ENTRIES)
@@ -247,7 +248,7 @@ module vmu #(
     .st_ready              (st_ready_raw),
     .st_data               (st_data),
     .st_mask               (st_mask),
-    .mreq_valid            (mreq_valid),
+    .mreq_valid            (mreq_valid_raw),
     .mreq_write            (mreq_write),
     .mreq_addr             (mreq_addr),
     .mreq_tag              (mreq_tag),
@@ -282,12 +283,20 @@ module vmu #(
     .sdq_rf_read_data      (sdq_rf_read_data)
   );
 
-  // Readies fall with the reset port, clock or not. Scan mode also drops them
-  // at once, because a scan load can leave any value in the ready registers.
-  assign disp_ready = disp_ready_raw & core_reset_sync_n & ~test_hold & ~scan_mode;
-  assign st_ready   = st_ready_raw & core_reset_sync_n & ~test_hold & ~scan_mode;
+  // Readies, valids and response credits fall with the reset port, clock or
+  // not, and stay low from a test mode until the core reset. Scan mode drops
+  // them at once, because a scan load can leave any value in their registers.
+  logic ports_open;
+
+  assign ports_open  = core_reset_sync_n & ~test_hold & ~scan_mode;
+  assign disp_ready  = disp_ready_raw & ports_open;
+  assign st_ready    = st_ready_raw & ports_open;
+  assign mreq_valid  = mreq_valid_raw & {8{ports_open}};
 
   // Response side
+  logic       vrf_valid_raw;
+  logic [3:0] mrsp_credit_raw;
+
   vmu_response_path u_response_path (
     .clk                  (clk),
     .reset_n              (core_reset_n),
@@ -296,7 +305,7 @@ module vmu #(
     .mrsp_tag             (mrsp_tag),
     .mrsp_data            (mrsp_data),
     .mrsp_check           (mrsp_check),
-    .mrsp_credit          (mrsp_credit),
+    .mrsp_credit          (mrsp_credit_raw),
     .group_alloc_valid    (group_alloc_valid),
     .group_alloc_ready    (group_alloc_ready),
     .group_alloc_group    (group_alloc_group),
@@ -304,7 +313,7 @@ module vmu #(
     .group_alloc_index    (group_alloc_index),
     .group_alloc_mask     (group_alloc_mask),
     .group_alloc_last     (group_alloc_last),
-    .vrf_valid            (vrf_valid),
+    .vrf_valid            (vrf_valid_raw),
     .vrf_ready            (vrf_ready),
     .vrf_data             (vrf_data),
     .vrf_mask             (vrf_mask),
@@ -322,6 +331,9 @@ module vmu #(
     .uncorrectable_count  (uncorrectable_count)
   );
 
+  assign vrf_valid   = vrf_valid_raw & ports_open;
+  assign mrsp_credit = mrsp_credit_raw & {4{ports_open}};
+
   // Memory BIST engine
   logic        bist_enable;
   logic        bist_write;
diff --git a/rtl/vmu_config.sv b/rtl/vmu_config.sv
index ee31f73..0b76d9f 100644
--- a/rtl/vmu_config.sv
+++ b/rtl/vmu_config.sv
@@ -132,10 +132,11 @@ module vmu_config (
 
   assign publish = (status_request == status_acknowledge_synchronized);
 
-  // Keep a pending toggle through a core reset, and keep toggling with the
-  // held data. A core reset can be shorter than the ring's synchronizer
-  // delay, so taking the toggle back could let the ring copy the data while
-  // it changes.
+  // Keep a pending toggle through a core reset, and keep toggling. A core
+  // reset can be shorter than the ring's synchronizer delay, so taking the
+  // toggle back could let the ring copy the data while it changes. The copy
+  // is loaded only between an acknowledge and the next toggle, in reset too,
+  // so the ring reads the cleared counts one handshake after the reset.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       status_request <= ~status_acknowledge_synchronized;
@@ -146,7 +147,7 @@ module vmu_config (
 
   vmu_clock_gate u_publish_gate (
     .clock       (clk),
-    .enable      (publish & reset_n),
+    .enable      (publish),
     .test_enable (test_enable),
     .gated_clock (publish_clock)
   );
diff --git a/rtl/vmu_test_hold.sv b/rtl/vmu_test_hold.sv
index f9c75b2..8ae0ac3 100644
--- a/rtl/vmu_test_hold.sv
+++ b/rtl/vmu_test_hold.sv
@@ -17,7 +17,9 @@ module vmu_test_hold (
   );
 
   // Set while either mode is seen, even during a core reset, so that the
-  // functional logic never leaves reset for a cycle while a mode is still on
+  // functional logic never leaves reset for a cycle while a mode is still on.
+  // The scan rules keep this flop off the chains, so it is still set when
+  // scan mode ends, whatever the last load left in the core.
   always_ff @(posedge clk) begin
     hold <= bist_mode_synchronized | scan_mode | (hold & core_reset_n);
   end
