diff --git a/rtl/vmu.sv b/rtl/vmu.sv
index 0267fdd..00fdddf 100644
--- a/rtl/vmu.sv
+++ b/rtl/vmu.sv
@@ -119,17 +119,19 @@ module vmu #(
 
   // Hold the functional logic after BIST or scan mode
   logic test_hold;
+  logic scan_exit_hold;
   logic core_reset_n;
 
   vmu_test_hold u_test_hold (
-    .clk          (clk),
-    .core_reset_n (core_reset_sync_n),
-    .bist_mode    (bist_mode),
-    .scan_mode    (scan_mode),
-    .hold         (test_hold)
+    .clk            (clk),
+    .core_reset_n   (core_reset_sync_n),
+    .bist_mode      (bist_mode),
+    .scan_mode      (scan_mode),
+    .hold           (test_hold),
+    .scan_exit_hold (scan_exit_hold)
   );
 
-  assign core_reset_n = core_reset_sync_n & ~test_hold;
+  assign core_reset_n = core_reset_sync_n & ~test_hold & (scan_mode | ~scan_exit_hold);
 
   // Configuration and status between the domains
   logic                fetch_request;
@@ -229,6 +231,7 @@ module vmu #(
   // Request side
   logic disp_ready_raw;
   logic st_ready_raw;
+  logic [7:0] mreq_valid_raw;
 
   vmu_request_path #(
     .RANGE_ENTRIES (RANGE_ENTRIES)
@@ -247,7 +250,7 @@ module vmu #(
     .st_ready              (st_ready_raw),
     .st_data               (st_data),
     .st_mask               (st_mask),
-    .mreq_valid            (mreq_valid),
+    .mreq_valid            (mreq_valid_raw),
     .mreq_write            (mreq_write),
     .mreq_addr             (mreq_addr),
     .mreq_tag              (mreq_tag),
@@ -284,10 +287,19 @@ module vmu #(
 
   // Readies fall with the reset port, clock or not. Scan mode also drops them
   // at once, because a scan load can leave any value in the ready registers.
-  assign disp_ready = disp_ready_raw & core_reset_sync_n & ~test_hold & ~scan_mode;
-  assign st_ready   = st_ready_raw & core_reset_sync_n & ~test_hold & ~scan_mode;
+  // Readies, valids and response credits stay closed from two cycles into
+  // scan mode until the core reset, so no transfer starts from scan residue.
+  logic ports_open;
+
+  assign ports_open  = ~scan_exit_hold;
+  assign disp_ready  = disp_ready_raw & core_reset_sync_n & ~test_hold & ~scan_mode & ports_open;
+  assign st_ready    = st_ready_raw & core_reset_sync_n & ~test_hold & ~scan_mode & ports_open;
+  assign mreq_valid  = mreq_valid_raw & {8{ports_open}};
 
   // Response side
+  logic       vrf_valid_raw;
+  logic [3:0] mrsp_credit_raw;
+
   vmu_response_path u_response_path (
     .clk                  (clk),
     .reset_n              (core_reset_n),
@@ -296,7 +308,7 @@ module vmu #(
     .mrsp_tag             (mrsp_tag),
     .mrsp_data            (mrsp_data),
     .mrsp_check           (mrsp_check),
-    .mrsp_credit          (mrsp_credit),
+    .mrsp_credit          (mrsp_credit_raw),
     .group_alloc_valid    (group_alloc_valid),
     .group_alloc_ready    (group_alloc_ready),
     .group_alloc_group    (group_alloc_group),
@@ -304,7 +316,7 @@ module vmu #(
     .group_alloc_index    (group_alloc_index),
     .group_alloc_mask     (group_alloc_mask),
     .group_alloc_last     (group_alloc_last),
-    .vrf_valid            (vrf_valid),
+    .vrf_valid            (vrf_valid_raw),
     .vrf_ready            (vrf_ready),
     .vrf_data             (vrf_data),
     .vrf_mask             (vrf_mask),
@@ -322,6 +334,9 @@ module vmu #(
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
diff --git a/rtl/vmu_ring.sv b/rtl/vmu_ring.sv
index f84923d..054f1c7 100644
--- a/rtl/vmu_ring.sv
+++ b/rtl/vmu_ring.sv
@@ -67,6 +67,7 @@ module vmu_ring (
   logic             snapshot_clock;
   logic             status_request_synchronized;
   logic             take_status;
+  logic             status_fresh;
   logic             status_clock;
   logic             credits_clock;
   logic [2:0]       hash_clock;
@@ -297,11 +298,15 @@ module vmu_ring (
 
   assign take_status = status_request_synchronized ^ status_acknowledge;
 
+  // Drop the first copy after a ring reset, which the core can have made
+  // before the reset, and take the next, which it makes after the drop
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       status_acknowledge <= 1'b0;
+      status_fresh <= 1'b0;
     end else begin
       status_acknowledge <= status_request_synchronized;
+      status_fresh <= status_fresh | take_status;
     end
   end
 
@@ -313,7 +318,7 @@ module vmu_ring (
   );
 
   always_ff @(posedge status_clock) begin
-    status <= take_status ? {status_uncorrectable, status_corrected} : 32'd0;
+    status <= (take_status & status_fresh) ? {status_uncorrectable, status_corrected} : 32'd0;
   end
 
 endmodule
diff --git a/rtl/vmu_test_hold.sv b/rtl/vmu_test_hold.sv
index f9c75b2..28466b4 100644
--- a/rtl/vmu_test_hold.sv
+++ b/rtl/vmu_test_hold.sv
@@ -5,10 +5,12 @@ module vmu_test_hold (
   input  logic core_reset_n,
   input  logic bist_mode,
   input  logic scan_mode,
-  output logic hold
+  output logic hold,
+  output logic scan_exit_hold
 );
 
   logic bist_mode_synchronized;
+  logic scan_mode_synchronized;
 
   vmu_sync u_bist_mode_sync (
     .clk      (clk),
@@ -22,4 +24,19 @@ module vmu_test_hold (
     hold <= bist_mode_synchronized | scan_mode | (hold & core_reset_n);
   end
 
+  // Set from scan mode and kept until a core reset. The hold above is on a
+  // chain, so that the tester controls the core's reset in capture, and the
+  // last scan load decides its value when scan mode ends. These flops are
+  // kept off the chains, so the core stays held after scan mode whatever
+  // that load left.
+  vmu_sync u_scan_mode_sync (
+    .clk      (clk),
+    .data_in  (scan_mode),
+    .data_out (scan_mode_synchronized)
+  );
+
+  always_ff @(posedge clk) begin
+    scan_exit_hold <= scan_mode_synchronized | (scan_exit_hold & core_reset_n);
+  end
+
 endmodule
