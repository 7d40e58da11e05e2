// Load data queue control

module vmu_ldq (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,
  input  logic            group_alloc_valid,
  output logic            group_alloc_ready,
  output logic [5:0]      group_alloc_group,
  input  logic [7:0]      group_alloc_tag,
  input  logic [5:0]      group_alloc_index,
  input  logic [3:0]      group_alloc_mask,
  input  logic            group_alloc_last,
  input  logic [3:0]      write_enable,
  input  logic [3:0][5:0] write_address,
  input  logic [3:0]      write_error,
  input  logic [3:0]      drain_lanes,
  input  logic            drain_advance,
  input  logic            group_release,
  output logic [6:0]      head_sequence,
  output logic [3:0]      head_arrived,
  output logic [3:0]      head_error,
  output logic [7:0]      head_tag,
  output logic [5:0]      head_index,
  output logic [3:0]      head_mask,
  output logic            head_last
);

  logic [6:0]  tail_sequence;
  logic [6:0]  occupancy;
  logic [6:0]  occupancy_next;
  logic        allocate;

  logic [63:0][3:0] arrived;
  logic [63:0][3:0] arrived_next;
  logic [63:0][3:0] error;

  logic [63:0][7:0] group_tag;
  logic [63:0][5:0] group_index;
  logic [63:0][3:0] group_mask;
  logic [63:0]      group_last;

  // Give groups in order, and free each once its last beat has left
  assign allocate = group_alloc_valid & group_alloc_ready;
  assign group_alloc_group = tail_sequence[5:0];
  assign occupancy_next = occupancy + 7'(allocate) - 7'(group_release);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_sequence <= '0;
      head_sequence <= '0;
      occupancy <= '0;
      group_alloc_ready <= 1'b0;
    end else begin
      tail_sequence <= tail_sequence + 7'(allocate);
      head_sequence <= head_sequence + 7'(drain_advance);
      occupancy <= occupancy_next;
      group_alloc_ready <= occupancy_next != 7'd64;
    end
  end

  // Hold the metadata of each group
  for (genvar group = 0; group < 64; group++) begin : g_group
    logic group_clock;
    logic [7:0] tag_register;
    logic [5:0] index_register;
    logic [3:0] mask_register;
    logic last_register;

    vmu_clock_gate u_group_gate (
      .clock       (clk),
      .enable      (allocate && tail_sequence[5:0] == 6'(group)),
      .test_enable (test_enable),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
      tag_register <= group_alloc_tag;
      index_register <= group_alloc_index;
      mask_register <= group_alloc_mask;
      last_register <= group_alloc_last;
    end

    assign group_tag[group] = tag_register;
    assign group_index[group] = index_register;
    assign group_mask[group] = mask_register;
    assign group_last[group] = last_register;
  end

  // Set arrived bits on writes and clear them as lanes drain
  always_comb begin
    for (int group = 0; group < 64; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        arrived_next[group][lane] = arrived[group][lane];
        if (drain_lanes[lane] && head_sequence[5:0] == 6'(group)) begin
          arrived_next[group][lane] = 1'b0;
        end
        if (write_enable[lane] && write_address[lane] == 6'(group)) begin
          arrived_next[group][lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= '0;
    end else begin
      arrived <= arrived_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 64; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_enable[lane] && write_address[lane] == 6'(group)) begin
          error[group][lane] <= write_error[lane];
        end
      end
    end
  end

  // Present the head group
  assign head_arrived = arrived[head_sequence[5:0]];
  assign head_error = error[head_sequence[5:0]];
  assign head_tag = group_tag[head_sequence[5:0]];
  assign head_index = group_index[head_sequence[5:0]];
  assign head_mask = group_mask[head_sequence[5:0]];
  assign head_last = group_last[head_sequence[5:0]];

endmodule
