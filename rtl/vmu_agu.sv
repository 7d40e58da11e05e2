// Address generator

module vmu_agu (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,
  input  logic                start,
  input  logic                start_store,
  input  logic [36:0]         start_base,
  input  logic [36:0]         start_stride,
  input  logic [8:0]          start_vl,
  input  logic [7:0]          start_tag,
  input  logic [7:0]          start_sequence,
  output logic                ready_for_instruction,
  input  logic [2:0][36:0]    config_hash_mask,
  output logic                group_alloc_valid,
  input  logic                group_alloc_ready,
  input  logic [5:0]          group_alloc_group,
  output logic [7:0]          group_alloc_tag,
  output logic [5:0]          group_alloc_index,
  output logic [3:0]          group_alloc_mask,
  output logic                group_alloc_last,
  output logic                lane_valid,
  input  logic                lane_ready,
  output logic [3:0]          lane_mask,
  output logic                lane_store,
  output logic [3:0][36:0]    lane_address,
  output logic [3:0][7:0]     lane_tag,
  output logic [3:0][2:0]     lane_bank,
  output logic                empty
);

  logic        active;
  logic        store;
  logic [7:0]  tag;
  logic [8:0]  remaining;
  logic [5:0]  index;
  logic [7:0]  sequence_number;
  logic [36:0] even_address;
  logic [36:0] odd_address;
  logic [35:0] stride;
  logic [36:0] double_stride;
  logic [36:0] quad_stride;
  logic        last_group;
  logic [3:0]  group_mask;
  logic        output_free;
  logic        group_held;
  logic [5:0]  held_group;
  logic [5:0]  group;
  logic        emit;
  logic        state_load;
  logic        state_clock;
  logic        output_clock;

  logic [3:0]       out_mask;
  logic             out_store;
  logic [3:0][36:0] out_address;
  logic [3:0][7:0]  out_tag;
  logic [3:0][36:0] next_address;
  logic [3:0][7:0]  next_tag;

  // Emit one group of up to four elements per cycle
  assign double_stride = {stride, 1'b0};
  assign quad_stride = {stride[34:0], 2'b0};
  assign last_group = (remaining <= 9'd4);
  assign group_mask = {remaining > 9'd3, remaining > 9'd2, remaining > 9'd1, 1'b1};
  assign output_free = ~lane_valid | lane_ready;
  assign emit = active & output_free & (store | group_held | group_alloc_ready);
  assign ready_for_instruction = ~active | (emit & last_group);

  // Ask for a load data queue group with each load group
  // A group given while the output is stalled is held for the next emit, so
  // the request does not wait on the address buffer's grant logic.
  assign group_alloc_valid = active & ~store & ~group_held;
  assign group = group_held ? held_group : group_alloc_group;
  assign group_alloc_tag = tag;
  assign group_alloc_index = index;
  assign group_alloc_mask = group_mask;
  assign group_alloc_last = last_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      lane_valid <= 1'b0;
      group_held <= 1'b0;
    end else begin
      active <= start | (active & ~(emit & last_group));
      lane_valid <= emit | (lane_valid & ~lane_ready);
      group_held <= (group_held | (group_alloc_valid & group_alloc_ready)) & ~emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!group_held) begin
      held_group <= group_alloc_group;
    end
  end

  // Load a new instruction or step the current one
  assign state_load = start | emit;

  vmu_clock_gate u_state_gate (
    .clock       (clk),
    .enable      (state_load),
    .test_enable (test_enable),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (start) begin
      store <= start_store;
      tag <= start_tag;
      remaining <= start_vl;
      index <= '0;
      sequence_number <= start_sequence;
      stride <= start_stride[35:0];
      even_address <= start_base;
      odd_address <= start_base + start_stride;
    end else begin
      remaining <= remaining - 9'd4;
      index <= index + 6'd1;
      sequence_number <= sequence_number + 8'd4;
      even_address <= even_address + quad_stride;
      odd_address <= odd_address + quad_stride;
    end
  end

  // Form the four lane addresses and tags
  assign next_address[0] = even_address;
  assign next_address[1] = odd_address;
  assign next_address[2] = even_address + double_stride;
  assign next_address[3] = odd_address + double_stride;

  for (genvar lane = 0; lane < 4; lane++) begin : g_tag
    assign next_tag[lane] = store ? sequence_number + 8'(lane) : {group, 2'(lane)};
  end

  vmu_clock_gate u_output_gate (
    .clock       (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_mask <= group_mask;
    out_store <= store;
    out_address <= next_address;
    out_tag <= next_tag;
  end

  // Hash each lane onto a bank
  for (genvar lane = 0; lane < 4; lane++) begin : g_hash
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      assign lane_bank[lane][bit_index] = ^(out_address[lane] & config_hash_mask[bit_index]);
    end
  end

  assign lane_mask = out_mask;
  assign lane_store = out_store;
  assign lane_address = out_address;
  assign lane_tag = out_tag;
  assign empty = ~active & ~lane_valid;

endmodule
