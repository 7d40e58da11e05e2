// Adhafera-VMU top

module vmu #(
  parameter int RANGE_ENTRIES = 24
) (
  // Core clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // Dispatch
  input  logic          disp_valid,
  output logic          disp_ready,
  input  logic          disp_store,
  input  logic [39:0]   disp_base,
  input  logic [36:0]   disp_stride,
  input  logic [8:0]    disp_vl,
  input  logic [7:0]    disp_tag,

  // Store data
  input  logic          st_valid,
  output logic          st_ready,
  input  logic [127:0]  st_data,
  input  logic [1:0]    st_mask,

  // Register-file drain
  output logic          vrf_valid,
  input  logic          vrf_ready,
  output logic [255:0]  vrf_data,
  output logic [3:0]    vrf_mask,
  output logic [3:0]    vrf_error,
  output logic [7:0]    vrf_tag,
  output logic [5:0]    vrf_index,
  output logic          vrf_last,

  // Memory requests, port k in bits of slice k
  output logic [7:0]    mreq_valid,
  output logic [7:0]    mreq_write,
  output logic [295:0]  mreq_addr,
  output logic [63:0]   mreq_tag,
  output logic [511:0]  mreq_wdata,
  output logic [63:0]   mreq_wcheck,
  input  logic [7:0]    mreq_credit,

  // Memory responses, channel j in bits of slice j
  input  logic [3:0]    mrsp_valid,
  input  logic [31:0]   mrsp_tag,
  input  logic [255:0]  mrsp_data,
  input  logic [31:0]   mrsp_check,
  output logic [3:0]    mrsp_credit,

  // Register ring
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  // Test access port
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  // Scan
  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  // Test modes from the TAP
  logic scan_mode;
  logic bist_mode;
  logic bist_request;
  logic bist_acknowledge;
  logic [13:0] bist_fail;

  vmu_tap u_tap (
    .tck                   (tck),
    .trst_n                (trst_n),
    .tms                   (tms),
    .tdi                   (tdi),
    .tdo                   (tdo),
    .scan_mode             (scan_mode),
    .bist_mode             (bist_mode),
    .bist_request          (bist_request),
    .bist_acknowledge      (bist_acknowledge),
    .bist_fail             (bist_fail)
  );

  // Ring domain clock, from clk in scan mode
  logic ring_domain_clock;

  vmu_clock_mux u_ring_clock_mux (
    .functional_clock (ring_clk),
    .test_clock       (clk),
    .select           (scan_mode),
    .clock            (ring_domain_clock)
  );

  // Reset synchronizers
  logic core_reset_sync_n;
  logic ring_reset_sync_n;

  vmu_reset_sync u_core_reset_sync (
    .clock        (clk),
    .reset_port_n (rst_n),
    .scan_mode    (scan_mode),
    .reset_n      (core_reset_sync_n)
  );

  vmu_reset_sync u_ring_reset_sync (
    .clock        (ring_domain_clock),
    .reset_port_n (ring_rst_n),
    .scan_mode    (scan_mode),
    .reset_n      (ring_reset_sync_n)
  );

  // Hold the functional logic after BIST or scan mode
  logic test_hold;
  logic core_reset_n;

  vmu_test_hold u_test_hold (
    .clk          (clk),
    .core_reset_n (core_reset_sync_n),
    .bist_mode    (bist_mode),
    .scan_mode    (scan_mode),
    .hold         (test_hold)
  );

  assign core_reset_n = core_reset_sync_n & ~test_hold;

  // Configuration and status between the domains
  logic                fetch_request;
  logic                fetch_acknowledge;
  logic [3:0]          fetch_busy_time;
  logic [31:0]         fetch_credits;
  logic [2:0][36:0]    fetch_hash_mask;
  logic                commit_pending;
  logic                status_request;
  logic                status_acknowledge;
  logic [15:0]         status_corrected;
  logic [15:0]         status_uncorrectable;
  logic [3:0]          config_busy_time;
  logic [31:0]         config_credits;
  logic [2:0][36:0]    config_hash_mask;
  logic                config_load;
  logic                dispatch_enable;
  logic                store_enable;
  logic                idle;
  logic [15:0]         corrected_count;
  logic [15:0]         uncorrectable_count;

  vmu_ring u_ring (
    .clk                  (ring_domain_clock),
    .reset_n              (ring_reset_sync_n),
    .test_enable          (scan_en),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .fetch_request        (fetch_request),
    .fetch_acknowledge    (fetch_acknowledge),
    .fetch_busy_time      (fetch_busy_time),
    .fetch_credits        (fetch_credits),
    .fetch_hash_mask      (fetch_hash_mask),
    .commit_pending       (commit_pending),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status_corrected     (status_corrected),
    .status_uncorrectable (status_uncorrectable)
  );

  vmu_config u_config (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .test_enable          (scan_en),
    .fetch_request        (fetch_request),
    .fetch_acknowledge    (fetch_acknowledge),
    .fetch_busy_time      (fetch_busy_time),
    .fetch_credits        (fetch_credits),
    .fetch_hash_mask      (fetch_hash_mask),
    .commit_pending       (commit_pending),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status_corrected     (status_corrected),
    .status_uncorrectable (status_uncorrectable),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .config_busy_time     (config_busy_time),
    .config_credits       (config_credits),
    .config_hash_mask     (config_hash_mask),
    .config_load          (config_load),
    .dispatch_enable      (dispatch_enable),
    .store_enable         (store_enable),
    .idle                 (idle)
  );

  // Register-file ports
  logic [7:0]          bank_rf_write_enable;
  logic [7:0][4:0]     bank_rf_write_address;
  logic [7:0][45:0]    bank_rf_write_data;
  logic [7:0]          bank_rf_read_enable;
  logic [7:0][4:0]     bank_rf_read_address;
  logic [7:0][45:0]    bank_rf_read_data;
  logic [1:0]          sdq_rf_write_enable;
  logic [1:0][5:0]     sdq_rf_write_address;
  logic [1:0][63:0]    sdq_rf_write_data;
  logic [1:0]          sdq_rf_read_enable;
  logic [1:0][5:0]     sdq_rf_read_address;
  logic [1:0][63:0]    sdq_rf_read_data;
  logic [3:0]          ldq_rf_write_enable;
  logic [3:0][5:0]     ldq_rf_write_address;
  logic [3:0][63:0]    ldq_rf_write_data;
  logic [3:0]          ldq_rf_read_enable;
  logic [3:0][5:0]     ldq_rf_read_address;
  logic [3:0][63:0]    ldq_rf_read_data;

  // Load data queue groups
  logic                group_alloc_valid;
  logic                group_alloc_ready;
  logic [5:0]          group_alloc_group;
  logic [7:0]          group_alloc_tag;
  logic [5:0]          group_alloc_index;
  logic [3:0]          group_alloc_mask;
  logic                group_alloc_last;

  // Request side
  logic disp_ready_raw;
  logic st_ready_raw;

  vmu_request_path #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_request_path (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .test_enable           (scan_en),
    .disp_valid            (disp_valid),
    .disp_ready            (disp_ready_raw),
    .disp_store            (disp_store),
    .disp_base             (disp_base),
    .disp_stride           (disp_stride),
    .disp_vl               (disp_vl),
    .disp_tag              (disp_tag),
    .st_valid              (st_valid),
    .st_ready              (st_ready_raw),
    .st_data               (st_data),
    .st_mask               (st_mask),
    .mreq_valid            (mreq_valid),
    .mreq_write            (mreq_write),
    .mreq_addr             (mreq_addr),
    .mreq_tag              (mreq_tag),
    .mreq_wdata            (mreq_wdata),
    .mreq_wcheck           (mreq_wcheck),
    .mreq_credit           (mreq_credit),
    .config_busy_time      (config_busy_time),
    .config_credits        (config_credits),
    .config_hash_mask      (config_hash_mask),
    .config_load           (config_load),
    .dispatch_enable       (dispatch_enable),
    .store_enable          (store_enable),
    .idle                  (idle),
    .group_alloc_valid     (group_alloc_valid),
    .group_alloc_ready     (group_alloc_ready),
    .group_alloc_group     (group_alloc_group),
    .group_alloc_tag       (group_alloc_tag),
    .group_alloc_index     (group_alloc_index),
    .group_alloc_mask      (group_alloc_mask),
    .group_alloc_last      (group_alloc_last),
    .bank_rf_write_enable  (bank_rf_write_enable),
    .bank_rf_write_address (bank_rf_write_address),
    .bank_rf_write_data    (bank_rf_write_data),
    .bank_rf_read_enable   (bank_rf_read_enable),
    .bank_rf_read_address  (bank_rf_read_address),
    .bank_rf_read_data     (bank_rf_read_data),
    .sdq_rf_write_enable   (sdq_rf_write_enable),
    .sdq_rf_write_address  (sdq_rf_write_address),
    .sdq_rf_write_data     (sdq_rf_write_data),
    .sdq_rf_read_enable    (sdq_rf_read_enable),
    .sdq_rf_read_address   (sdq_rf_read_address),
    .sdq_rf_read_data      (sdq_rf_read_data)
  );

  // Readies fall with the reset port, clock or not. Scan mode also drops them
  // at once, because a scan load can leave any value in the ready registers.
  assign disp_ready = disp_ready_raw & core_reset_sync_n & ~test_hold & ~scan_mode;
  assign st_ready   = st_ready_raw & core_reset_sync_n & ~test_hold & ~scan_mode;

  // Response side
  vmu_response_path u_response_path (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .test_enable          (scan_en),
    .mrsp_valid           (mrsp_valid),
    .mrsp_tag             (mrsp_tag),
    .mrsp_data            (mrsp_data),
    .mrsp_check           (mrsp_check),
    .mrsp_credit          (mrsp_credit),
    .group_alloc_valid    (group_alloc_valid),
    .group_alloc_ready    (group_alloc_ready),
    .group_alloc_group    (group_alloc_group),
    .group_alloc_tag      (group_alloc_tag),
    .group_alloc_index    (group_alloc_index),
    .group_alloc_mask     (group_alloc_mask),
    .group_alloc_last     (group_alloc_last),
    .vrf_valid            (vrf_valid),
    .vrf_ready            (vrf_ready),
    .vrf_data             (vrf_data),
    .vrf_mask             (vrf_mask),
    .vrf_error            (vrf_error),
    .vrf_tag              (vrf_tag),
    .vrf_index            (vrf_index),
    .vrf_last             (vrf_last),
    .ldq_rf_write_enable  (ldq_rf_write_enable),
    .ldq_rf_write_address (ldq_rf_write_address),
    .ldq_rf_write_data    (ldq_rf_write_data),
    .ldq_rf_read_enable   (ldq_rf_read_enable),
    .ldq_rf_read_address  (ldq_rf_read_address),
    .ldq_rf_read_data     (ldq_rf_read_data),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count)
  );

  // Memory BIST engine
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [5:0]  bist_address;
  logic        bist_data;
  logic        bist_clear;
  logic [13:0] collar_fail;

  vmu_mbist u_mbist (
    .clk              (clk),
    .core_reset_n     (core_reset_sync_n),
    .test_hold        (test_hold),
    .request          (bist_request),
    .acknowledge      (bist_acknowledge),
    .fail             (bist_fail),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .collar_fail      (collar_fail)
  );

  // Bank queue register files
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vmu_rf_32x46 u_bank_rf (
      .clk           (clk),
      .write_enable  (bank_rf_write_enable[bank]),
      .write_address (bank_rf_write_address[bank]),
      .write_data    (bank_rf_write_data[bank]),
      .read_enable   (bank_rf_read_enable[bank]),
      .read_address  (bank_rf_read_address[bank]),
      .read_data     (bank_rf_read_data[bank]),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_clear    (bist_clear),
      .bist_fail     (collar_fail[bank])
    );
  end

  // Load data queue register files
  for (genvar destination = 0; destination < 4; destination++) begin : g_ldq
    vmu_rf_64x64 u_ldq_rf (
      .clk           (clk),
      .write_enable  (ldq_rf_write_enable[destination]),
      .write_address (ldq_rf_write_address[destination]),
      .write_data    (ldq_rf_write_data[destination]),
      .read_enable   (ldq_rf_read_enable[destination]),
      .read_address  (ldq_rf_read_address[destination]),
      .read_data     (ldq_rf_read_data[destination]),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_clear    (bist_clear),
      .bist_fail     (collar_fail[8 + destination])
    );
  end

  // Store data queue register files
  for (genvar half = 0; half < 2; half++) begin : g_sdq
    vmu_rf_64x64 u_sdq_rf (
      .clk           (clk),
      .write_enable  (sdq_rf_write_enable[half]),
      .write_address (sdq_rf_write_address[half]),
      .write_data    (sdq_rf_write_data[half]),
      .read_enable   (sdq_rf_read_enable[half]),
      .read_address  (sdq_rf_read_address[half]),
      .read_data     (sdq_rf_read_data[half]),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_clear    (bist_clear),
      .bist_fail     (collar_fail[12 + half])
    );
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
