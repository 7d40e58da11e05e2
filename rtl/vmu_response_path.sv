// Response path

module vmu_response_path (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  // Memory responses
  input  logic [3:0]       mrsp_valid,
  input  logic [31:0]      mrsp_tag,
  input  logic [255:0]     mrsp_data,
  input  logic [31:0]      mrsp_check,
  output logic [3:0]       mrsp_credit,

  // Group allocation
  input  logic             group_alloc_valid,
  output logic             group_alloc_ready,
  output logic [5:0]       group_alloc_group,
  input  logic [7:0]       group_alloc_tag,
  input  logic [5:0]       group_alloc_index,
  input  logic [3:0]       group_alloc_mask,
  input  logic             group_alloc_last,

  // Register-file drain
  output logic             vrf_valid,
  input  logic             vrf_ready,
  output logic [255:0]     vrf_data,
  output logic [3:0]       vrf_mask,
  output logic [3:0]       vrf_error,
  output logic [7:0]       vrf_tag,
  output logic [5:0]       vrf_index,
  output logic             vrf_last,

  // Load data queue register files
  output logic [3:0]       ldq_rf_write_enable,
  output logic [3:0][5:0]  ldq_rf_write_address,
  output logic [3:0][63:0] ldq_rf_write_data,
  output logic [3:0]       ldq_rf_read_enable,
  output logic [3:0][5:0]  ldq_rf_read_address,
  input  logic [3:0][63:0] ldq_rf_read_data,

  // Error counts
  output logic [15:0]      corrected_count,
  output logic [15:0]      uncorrectable_count
);

  logic [6:0] head_sequence;
  logic [3:0] head_arrived;
  logic [3:0] head_error;
  logic [7:0] head_tag;
  logic [5:0] head_index;
  logic [3:0] head_mask;
  logic       head_last;
  logic [3:0] drain_lanes;
  logic       drain_advance;
  logic       group_release;
  logic [3:0] write_error;
  logic [3:0] corrected_events;
  logic [3:0] uncorrectable_events;

  vmu_resp_xbar u_resp_xbar (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .mrsp_valid           (mrsp_valid),
    .mrsp_tag             (mrsp_tag),
    .mrsp_data            (mrsp_data),
    .mrsp_check           (mrsp_check),
    .mrsp_credit          (mrsp_credit),
    .head_sequence        (head_sequence),
    .write_enable         (ldq_rf_write_enable),
    .write_address        (ldq_rf_write_address),
    .write_data           (ldq_rf_write_data),
    .write_error          (write_error),
    .corrected_events     (corrected_events),
    .uncorrectable_events (uncorrectable_events)
  );

  vmu_ldq u_ldq (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .group_alloc_valid (group_alloc_valid),
    .group_alloc_ready (group_alloc_ready),
    .group_alloc_group (group_alloc_group),
    .group_alloc_tag   (group_alloc_tag),
    .group_alloc_index (group_alloc_index),
    .group_alloc_mask  (group_alloc_mask),
    .group_alloc_last  (group_alloc_last),
    .write_enable      (ldq_rf_write_enable),
    .write_address     (ldq_rf_write_address),
    .write_error       (write_error),
    .drain_lanes       (drain_lanes),
    .drain_advance     (drain_advance),
    .group_release     (group_release),
    .head_sequence     (head_sequence),
    .head_arrived      (head_arrived),
    .head_error        (head_error),
    .head_tag          (head_tag),
    .head_index        (head_index),
    .head_mask         (head_mask),
    .head_last         (head_last)
  );

  vmu_drain u_drain (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .head_group          (head_sequence[5:0]),
    .head_arrived        (head_arrived),
    .head_error          (head_error),
    .head_tag            (head_tag),
    .head_index          (head_index),
    .head_mask           (head_mask),
    .head_last           (head_last),
    .drain_lanes         (drain_lanes),
    .drain_advance       (drain_advance),
    .group_release       (group_release),
    .ldq_rf_read_enable  (ldq_rf_read_enable),
    .ldq_rf_read_address (ldq_rf_read_address),
    .ldq_rf_read_data    (ldq_rf_read_data),
    .vrf_valid           (vrf_valid),
    .vrf_ready           (vrf_ready),
    .vrf_data            (vrf_data),
    .vrf_mask            (vrf_mask),
    .vrf_error           (vrf_error),
    .vrf_tag             (vrf_tag),
    .vrf_index           (vrf_index),
    .vrf_last            (vrf_last)
  );

  vmu_error_counter u_corrected_counter (
    .clk     (clk),
    .reset_n (reset_n),
    .events  (corrected_events),
    .count   (corrected_count)
  );

  vmu_error_counter u_uncorrectable_counter (
    .clk     (clk),
    .reset_n (reset_n),
    .events  (uncorrectable_events),
    .count   (uncorrectable_count)
  );

endmodule
