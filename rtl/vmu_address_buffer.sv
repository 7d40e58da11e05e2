// Address buffer

module vmu_address_buffer (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [3:0]          in_mask,
  input  logic                in_store,
  input  logic [3:0][36:0]    in_address,
  input  logic [3:0][7:0]     in_tag,
  input  logic [3:0][2:0]     in_bank,
  input  logic [7:0]          bank_full,
  output logic [7:0]          push_valid,
  output logic [7:0][45:0]    push_data,
  output logic                empty
);

  // Pending positions 0 to 3 are the spill lanes, 4 to 7 the group lanes
  logic [3:0]       group_valid;
  logic [3:0][45:0] group_data;
  logic [3:0][2:0]  group_bank;
  logic [3:0]       spill_valid;
  logic [3:0][45:0] spill_data;
  logic [3:0][2:0]  spill_bank;

  logic [7:0]       pending_valid;
  logic [7:0][2:0]  pending_bank;
  logic [7:0]       candidate;
  logic [7:0]       blocked;
  logic [7:0]       grant;
  logic [3:0]       grant_spill;
  logic [3:0]       grant_group;
  logic [3:0]       lane_grant;
  logic [3:0][45:0] lane_data;
  logic [3:0][2:0]  lane_bank;
  logic [3:0]       spill_move;
  logic             advance;
  logic             group_left;
  logic             spill_left;
  logic             group_load;
  logic             group_clock;
  logic [3:0]       spill_clock;

  // List the pending elements oldest first
  assign pending_valid = {group_valid, spill_valid};
  assign pending_bank = {group_bank, spill_bank};
  assign candidate = {~spill_valid, 4'b1111};

  // Grant an element whose bank has no older pending element
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      blocked[position] = 1'b0;
      for (int older = 0; older < position; older++) begin
        if (pending_valid[older] && pending_bank[older] == pending_bank[position]) begin
          blocked[position] = 1'b1;
        end
      end
      grant[position] = pending_valid[position] & candidate[position] & ~blocked[position]
                      & ~bank_full[pending_bank[position]];
    end
  end

  assign grant_spill = grant[3:0];
  assign grant_group = grant[7:4];

  // Let each lane offer its spilled element before its group element
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_grant[lane] = grant_spill[lane] | grant_group[lane];
    assign lane_data[lane] = spill_valid[lane] ? spill_data[lane] : group_data[lane];
    assign lane_bank[lane] = spill_valid[lane] ? spill_bank[lane] : group_bank[lane];
  end

  // Write each bank from the lane granted to it
  always_comb begin
    push_valid = '0;
    push_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_grant[lane] && lane_bank[lane] == 3'(bank)) begin
          push_valid[bank] = 1'b1;
          push_data[bank] = push_data[bank] | lane_data[lane];
        end
      end
    end
  end

  // Take a new group once every group element is written or can spill
  // Spill only into an emptied buffer, so that all spill lanes come from one
  // group and lane order stays age order.
  assign group_left = |(group_valid & ~grant_group);
  assign spill_left = |(spill_valid & ~grant_spill);
  assign advance = ~(group_left & spill_left);
  assign in_ready = advance;
  assign group_load = advance & in_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_spill
    assign spill_move[lane] = advance & group_valid[lane] & ~grant_group[lane];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= '0;
      spill_valid <= '0;
    end else begin
      if (advance) begin
        group_valid <= in_valid ? in_mask : 4'b0;
      end else begin
        group_valid <= group_valid & ~grant_group;
      end
      spill_valid <= (spill_valid & ~grant_spill) | spill_move;
    end
  end

  vmu_clock_gate u_group_gate (
    .clock       (clk),
    .enable      (group_load),
    .test_enable (test_enable),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      group_data[lane] <= {in_store, in_tag[lane], in_address[lane]};
      group_bank[lane] <= in_bank[lane];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_spill_register
    vmu_clock_gate u_spill_gate (
      .clock       (clk),
      .enable      (spill_move[lane]),
      .test_enable (test_enable),
      .gated_clock (spill_clock[lane])
    );

    logic [48:0] fields;

    always_ff @(posedge spill_clock[lane]) begin
      fields <= {group_bank[lane], group_data[lane]};
    end

    assign {spill_bank[lane], spill_data[lane]} = fields;
  end

  assign empty = ~|group_valid & ~|spill_valid;

endmodule
