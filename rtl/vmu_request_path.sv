// Request path

module vmu_request_path #(
  parameter int RANGE_ENTRIES = 16
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,

  // Dispatch
  input  logic                disp_valid,
  output logic                disp_ready,
  input  logic                disp_store,
  input  logic [39:0]         disp_base,
  input  logic [36:0]         disp_stride,
  input  logic [8:0]          disp_vl,
  input  logic [7:0]          disp_tag,

  // Store data
  input  logic                st_valid,
  output logic                st_ready,
  input  logic [127:0]        st_data,
  input  logic [1:0]          st_mask,

  // Memory requests
  output logic [7:0]          mreq_valid,
  output logic [7:0]          mreq_write,
  output logic [295:0]        mreq_addr,
  output logic [63:0]         mreq_tag,
  output logic [511:0]        mreq_wdata,
  output logic [63:0]         mreq_wcheck,
  input  logic [7:0]          mreq_credit,

  // Configuration and control
  input  logic [3:0]          config_busy_time,
  input  logic [31:0]         config_credits,
  input  logic [2:0][36:0]    config_hash_mask,
  input  logic                config_load,
  input  logic                dispatch_enable,
  input  logic                store_enable,
  output logic                idle,

  // Load data queue groups
  output logic                group_alloc_valid,
  input  logic                group_alloc_ready,
  input  logic [5:0]          group_alloc_group,
  output logic [7:0]          group_alloc_tag,
  output logic [5:0]          group_alloc_index,
  output logic [3:0]          group_alloc_mask,
  output logic                group_alloc_last,

  // Bank queue register files
  output logic [7:0]          bank_rf_write_enable,
  output logic [7:0][4:0]     bank_rf_write_address,
  output logic [7:0][45:0]    bank_rf_write_data,
  output logic [7:0]          bank_rf_read_enable,
  output logic [7:0][4:0]     bank_rf_read_address,
  input  logic [7:0][45:0]    bank_rf_read_data,

  // Store data queue register files
  output logic [1:0]          sdq_rf_write_enable,
  output logic [1:0][5:0]     sdq_rf_write_address,
  output logic [1:0][63:0]    sdq_rf_write_data,
  output logic [1:0]          sdq_rf_read_enable,
  output logic [1:0][5:0]     sdq_rf_read_address,
  input  logic [1:0][63:0]    sdq_rf_read_data
);

  logic             queue_valid;
  logic             queue_ready;
  logic             queue_store;
  logic [36:0]      queue_base;
  logic [36:0]      queue_stride;
  logic [8:0]       queue_vl;
  logic [7:0]       queue_tag;
  logic             queue_empty;

  logic [36:0]      check_low;
  logic [36:0]      check_last;
  logic             table_overlap;
  logic             table_full;
  logic             table_write;
  logic [7:0]       table_last_sequence;
  logic             check_empty;

  logic             pass;
  logic             pass_store;
  logic [36:0]      pass_base;
  logic [36:0]      pass_stride;
  logic [8:0]       pass_vl;
  logic [7:0]       pass_tag;
  logic [7:0]       pass_sequence;
  logic             generator_ready;
  logic             generator_empty;

  logic             lane_valid;
  logic             lane_ready;
  logic [3:0]       lane_mask;
  logic             lane_store;
  logic [3:0][36:0] lane_address;
  logic [3:0][7:0]  lane_tag;
  logic [3:0][2:0]  lane_bank;
  logic             buffer_empty;

  logic [7:0]       bank_full;
  logic [7:0]       bank_push;
  logic [7:0][45:0] bank_push_data;
  logic [7:0]       bank_head_valid;
  logic [7:0][45:0] bank_head_data;
  logic [7:0]       bank_empty;

  logic [7:0]       issue;
  logic [1:0]       store_pop;
  logic [1:0]       store_valid;
  logic [1:0][63:0] store_data;
  logic [1:0][7:0]  store_check;
  logic [1:0]       store_sent;
  logic             credits_home;
  logic [2:0]       unused_byte_offset;

  // Ignore the byte offset of the base
  assign unused_byte_offset = disp_base[2:0];

  // Queue and check instructions in program order
  vmu_dispatch_queue u_dispatch_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (test_enable),
    .dispatch_enable (dispatch_enable),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_store      (disp_store),
    .disp_base       (disp_base[39:3]),
    .disp_stride     (disp_stride),
    .disp_vl         (disp_vl),
    .disp_tag        (disp_tag),
    .head_valid      (queue_valid),
    .head_ready      (queue_ready),
    .head_store      (queue_store),
    .head_base       (queue_base),
    .head_stride     (queue_stride),
    .head_vl         (queue_vl),
    .head_tag        (queue_tag),
    .empty           (queue_empty)
  );

  vmu_range_check u_range_check (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .in_valid            (queue_valid),
    .in_ready            (queue_ready),
    .in_store            (queue_store),
    .in_base             (queue_base),
    .in_stride           (queue_stride),
    .in_vl               (queue_vl),
    .in_tag              (queue_tag),
    .check_low           (check_low),
    .check_last          (check_last),
    .table_overlap       (table_overlap),
    .table_full          (table_full),
    .generator_ready     (generator_ready),
    .pass                (pass),
    .table_write         (table_write),
    .table_last_sequence (table_last_sequence),
    .pass_store          (pass_store),
    .pass_base           (pass_base),
    .pass_stride         (pass_stride),
    .pass_vl             (pass_vl),
    .pass_tag            (pass_tag),
    .pass_sequence       (pass_sequence),
    .empty               (check_empty)
  );

  vmu_range_table #(
    .ENTRIES (RANGE_ENTRIES)
  ) u_range_table (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .write               (table_write),
    .write_low           (check_low),
    .write_last          (check_last),
    .write_last_sequence (table_last_sequence),
    .query_low           (check_low),
    .query_last          (check_last),
    .overlap             (table_overlap),
    .full                (table_full),
    .store_sent          (store_sent)
  );

  // Generate elements and spread them over the banks
  vmu_agu u_agu (
    .clk                   (clk),
    .reset_n               (reset_n),
    .test_enable           (test_enable),
    .start                 (pass),
    .start_store           (pass_store),
    .start_base            (pass_base),
    .start_stride          (pass_stride),
    .start_vl              (pass_vl),
    .start_tag             (pass_tag),
    .start_sequence        (pass_sequence),
    .ready_for_instruction (generator_ready),
    .config_hash_mask      (config_hash_mask),
    .group_alloc_valid     (group_alloc_valid),
    .group_alloc_ready     (group_alloc_ready),
    .group_alloc_group     (group_alloc_group),
    .group_alloc_tag       (group_alloc_tag),
    .group_alloc_index     (group_alloc_index),
    .group_alloc_mask      (group_alloc_mask),
    .group_alloc_last      (group_alloc_last),
    .lane_valid            (lane_valid),
    .lane_ready            (lane_ready),
    .lane_mask             (lane_mask),
    .lane_store            (lane_store),
    .lane_address          (lane_address),
    .lane_tag              (lane_tag),
    .lane_bank             (lane_bank),
    .empty                 (generator_empty)
  );

  vmu_address_buffer u_address_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .in_valid    (lane_valid),
    .in_ready    (lane_ready),
    .in_mask     (lane_mask),
    .in_store    (lane_store),
    .in_address  (lane_address),
    .in_tag      (lane_tag),
    .in_bank     (lane_bank),
    .bank_full   (bank_full),
    .push_valid  (bank_push),
    .push_data   (bank_push_data),
    .empty       (buffer_empty)
  );

  // Queue each bank's elements in order
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vmu_bank_queue u_bank_queue (
      .clk              (clk),
      .reset_n          (reset_n),
      .test_enable      (test_enable),
      .push             (bank_push[bank]),
      .push_data        (bank_push_data[bank]),
      .full             (bank_full[bank]),
      .head_valid       (bank_head_valid[bank]),
      .head_data        (bank_head_data[bank]),
      .pop              (issue[bank]),
      .rf_write_enable  (bank_rf_write_enable[bank]),
      .rf_write_address (bank_rf_write_address[bank]),
      .rf_write_data    (bank_rf_write_data[bank]),
      .rf_read_enable   (bank_rf_read_enable[bank]),
      .rf_read_address  (bank_rf_read_address[bank]),
      .rf_read_data     (bank_rf_read_data[bank]),
      .empty            (bank_empty[bank])
    );
  end

  // Pick the banks that send in this cycle
  vmu_issue u_issue (
    .clk              (clk),
    .reset_n          (reset_n),
    .head_valid       (bank_head_valid),
    .head_data        (bank_head_data),
    .store_valid      (store_valid),
    .mreq_credit      (mreq_credit),
    .config_busy_time (config_busy_time),
    .config_credits   (config_credits),
    .config_load      (config_load),
    .issue            (issue),
    .store_pop        (store_pop),
    .credits_home     (credits_home)
  );

  vmu_sdq u_sdq (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .store_enable     (store_enable),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_data          (st_data),
    .st_mask          (st_mask),
    .pop              (store_pop),
    .store_sent       (store_sent),
    .head_valid       (store_valid),
    .head_data        (store_data),
    .head_check       (store_check),
    .rf_write_enable  (sdq_rf_write_enable),
    .rf_write_address (sdq_rf_write_address),
    .rf_write_data    (sdq_rf_write_data),
    .rf_read_enable   (sdq_rf_read_enable),
    .rf_read_address  (sdq_rf_read_address),
    .rf_read_data     (sdq_rf_read_data)
  );

  vmu_mem_req u_mem_req (
    .clk            (clk),
    .reset_n        (reset_n),
    .issue          (issue),
    .bank_head_data (bank_head_data),
    .store_data     (store_data),
    .store_check    (store_check),
    .mreq_valid     (mreq_valid),
    .mreq_write     (mreq_write),
    .mreq_addr      (mreq_addr),
    .mreq_tag       (mreq_tag),
    .mreq_wdata     (mreq_wdata),
    .mreq_wcheck    (mreq_wcheck),
    .store_sent     (store_sent)
  );

  // Report idle once everything ahead of the ports has drained
  assign idle = queue_empty & check_empty & generator_empty & buffer_empty & (&bank_empty) & credits_home;

endmodule
