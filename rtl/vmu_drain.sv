// Register-file drain

module vmu_drain (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [5:0]       head_group,
  input  logic [3:0]       head_arrived,
  input  logic [3:0]       head_error,
  input  logic [7:0]       head_tag,
  input  logic [5:0]       head_index,
  input  logic [3:0]       head_mask,
  input  logic             head_last,
  output logic [3:0]       drain_lanes,
  output logic             drain_advance,
  output logic             group_release,
  output logic [3:0]       ldq_rf_read_enable,
  output logic [3:0][5:0]  ldq_rf_read_address,
  input  logic [3:0][63:0] ldq_rf_read_data,
  output logic             vrf_valid,
  input  logic             vrf_ready,
  output logic [255:0]     vrf_data,
  output logic [3:0]       vrf_mask,
  output logic [3:0]       vrf_error,
  output logic [7:0]       vrf_tag,
  output logic [5:0]       vrf_index,
  output logic             vrf_last
);

  logic [1:0] next_lane;
  logic [3:0] undrained;
  logic [3:0] beat;
  logic [3:0] remaining;
  logic       complete;
  logic       issue;
  logic       accept;
  logic       output_load;
  logic       output_enable;

  logic       read_valid;
  logic [3:0] read_lanes;
  logic [3:0] read_error;
  logic [7:0] read_tag;
  logic [5:0] read_index;
  logic       read_last;
  logic       read_complete;
  logic       output_complete;

  logic [3:0] lane_select;

  // Take the arrived run from the lowest undrained lane
  always_comb begin
    logic running;
    running = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      undrained[lane] = 2'(lane) >= next_lane;
      running = running & (head_arrived[lane] | ~undrained[lane]);
      beat[lane] = running & undrained[lane];
    end
  end

  assign remaining = head_mask & undrained;
  assign complete = beat == remaining;

  // Issue when the read stage is empty or moves on
  assign output_enable = ~vrf_valid | vrf_ready;
  assign output_load = read_valid & output_enable;
  assign accept = ~read_valid | output_load;
  assign issue = (|beat) & accept;

  assign drain_lanes = beat & {4{issue}};
  assign drain_advance = issue & complete;
  assign ldq_rf_read_enable = drain_lanes;
  assign ldq_rf_read_address = {4{head_group}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_lane <= '0;
    end else if (drain_advance) begin
      next_lane <= '0;
    end else if (issue) begin
      next_lane <= next_lane + 2'(beat[0]) + 2'(beat[1]) + 2'(beat[2]) + 2'(beat[3]);
    end
  end

  // Hold the read stage in the register files while the output stalls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (accept) begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_lanes <= beat;
      read_error <= head_error & beat;
      read_tag <= head_tag;
      read_index <= head_index;
      read_last <= head_last & complete;
      read_complete <= complete;
    end
  end

  // Free a group when the beat that completes it leaves on vrf_
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_complete <= 1'b0;
    end else if (output_enable) begin
      output_complete <= read_complete & read_valid;
    end
  end

  assign group_release = vrf_valid & vrf_ready & output_complete;

  // Zero the output registers while no beat is offered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vrf_valid <= 1'b0;
      vrf_mask <= '0;
      vrf_error <= '0;
      vrf_tag <= '0;
      vrf_index <= '0;
      vrf_last <= 1'b0;
    end else if (output_enable) begin
      vrf_valid <= read_valid;
      vrf_mask <= read_lanes & {4{read_valid}};
      vrf_error <= read_error & {4{read_valid}};
      vrf_tag <= read_tag & {8{read_valid}};
      vrf_index <= read_index & {6{read_valid}};
      vrf_last <= read_last & read_valid;
    end
  end

  // Clear the data lanes through the select during reset
  assign lane_select = read_lanes & {4{output_load & reset_n}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic data_clock;
    logic [63:0] data_register;

    vmu_clock_gate u_data_gate (
      .clock       (clk),
      .enable      (output_enable | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_register <= ldq_rf_read_data[lane] & {64{lane_select[lane]}};
    end

    assign vrf_data[64*lane +: 64] = data_register;
  end

endmodule
