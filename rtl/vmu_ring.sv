// Register ring node

module vmu_ring (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  // Ring bytes
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,

  // Configuration fetch from the core
  input  logic             fetch_request,
  output logic             fetch_acknowledge,
  output logic [3:0]       fetch_busy_time,
  output logic [31:0]      fetch_credits,
  output logic [2:0][36:0] fetch_hash_mask,
  output logic             commit_pending,

  // Error counts from the core
  input  logic             status_request,
  output logic             status_acknowledge,
  input  logic [15:0]      status_corrected,
  input  logic [15:0]      status_uncorrectable
);

  localparam logic [31:0] ID_VALUE = 32'h564D_5501;
  localparam logic [3:0]  BUSY_RESET = 4'd2;
  localparam logic [31:0] CREDITS_RESET = 32'h8888_8888;

  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_BUSY = 3'd1;
  localparam logic [2:0] ADDRESS_CREDITS = 3'd2;
  localparam logic [2:0] ADDRESS_HASH0 = 3'd3;
  localparam logic [2:0] ADDRESS_HASH1 = 3'd4;
  localparam logic [2:0] ADDRESS_HASH2 = 3'd5;
  localparam logic [2:0] ADDRESS_STATUS = 3'd6;
  localparam logic [2:0] ADDRESS_COMMIT = 3'd7;

  logic             settled;
  logic             in_valid;
  logic [3:0]       position;
  logic             first_byte;
  logic             take_frame;
  logic             taken;
  logic             frame_write;
  logic             frame_in_range;
  logic [2:0]       frame_select;
  logic [36:0]      frame_data;
  logic [36:0]      read_value;
  logic [7:0]       read_byte;
  logic             read_header;
  logic             apply_write;
  logic             out_valid_registered;
  logic [7:0]       out_data_registered;

  logic [3:0]       busy_time;
  logic [31:0]      credits;
  logic [31:0]      credits_written;
  logic [2:0][36:0] hash_mask;
  logic [31:0]      status;

  logic             fetch_request_synchronized;
  logic             take_snapshot;
  logic             snapshot_clock;
  logic             status_request_synchronized;
  logic             take_status;
  logic             status_clock;
  logic             credits_clock;
  logic [2:0]       hash_clock;
  logic [2:0]       write_hash;
  logic             write_credits;

  // Wait for a gap between frames after reset
  // A frame that passes through while this node is in reset is seen from its
  // middle at the release. Bytes count only once ring_in_valid has been low,
  // in the last reset cycle or later, and until then nothing is forwarded, so
  // every frame leaves whole or not at all.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settled <= ~ring_in_valid;
    end else begin
      settled <= settled | ~ring_in_valid;
    end
  end

  assign in_valid = ring_in_valid & settled;

  // Count the bytes of the current frame
  assign first_byte = in_valid & (position == 4'd0);
  assign take_frame = ~ring_in_data[7] & (ring_in_data[6:0] == 7'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= 4'd0;
    end else if (!in_valid || position == 4'd9) begin
      position <= 4'd0;
    end else begin
      position <= position + 4'd1;
    end
  end

  // Note a frame for this node and its register
  always_ff @(posedge clk) begin
    if (first_byte) begin
      taken <= take_frame;
    end
    if (in_valid && position == 4'd1) begin
      frame_write <= ring_in_data[7];
      frame_in_range <= (ring_in_data[6:3] == 4'd0);
      frame_select <= ring_in_data[2:0];
    end
  end

  // Select the register value for a read
  always_comb begin
    read_value = 37'd0;
    if (ring_in_data[6:3] == 4'd0) begin
      case (ring_in_data[2:0])
        ADDRESS_ID:      read_value = {5'd0, ID_VALUE};
        ADDRESS_BUSY:    read_value = {33'd0, busy_time};
        ADDRESS_CREDITS: read_value = {5'd0, credits};
        ADDRESS_HASH0:   read_value = hash_mask[0];
        ADDRESS_HASH1:   read_value = hash_mask[1];
        ADDRESS_HASH2:   read_value = hash_mask[2];
        ADDRESS_STATUS:  read_value = {5'd0, status};
        default:         read_value = 37'd0;
      endcase
    end
  end

  // Hold the register value from byte 1, then gather any write data from bytes
  // 2 to 6. A write's response byte leaves at the edge that overwrites it, so
  // the response carries the value from before the write.
  assign read_header = in_valid & taken & (position == 4'd1);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (read_header) begin
        frame_data[8 * lane +: 8] <= read_value[8 * lane +: 8];
      end else if (in_valid && taken && frame_write && position == 4'(lane + 2)) begin
        frame_data[8 * lane +: 8] <= ring_in_data;
      end
    end
    if (read_header) begin
      frame_data[36:32] <= read_value[36:32];
    end else if (in_valid && taken && frame_write && position == 4'd6) begin
      frame_data[36:32] <= ring_in_data[4:0];
    end
  end

  always_comb begin
    case (position)
      4'd2:    read_byte = frame_data[7:0];
      4'd3:    read_byte = frame_data[15:8];
      4'd4:    read_byte = frame_data[23:16];
      4'd5:    read_byte = frame_data[31:24];
      4'd6:    read_byte = {3'd0, frame_data[36:32]};
      default: read_byte = 8'd0;
    endcase
  end

  // Forward or answer each byte one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n || !in_valid) begin
      out_valid_registered <= 1'b0;
      out_data_registered <= 8'd0;
    end else if (position == 4'd0) begin
      out_valid_registered <= 1'b1;
      if (take_frame) begin
        out_data_registered <= 8'h80;
      end else if (!ring_in_data[7]) begin
        out_data_registered <= {1'b0, ring_in_data[6:0] - 7'd1};
      end else begin
        out_data_registered <= ring_in_data;
      end
    end else if (taken && position != 4'd1) begin
      out_valid_registered <= 1'b1;
      out_data_registered <= read_byte;
    end else begin
      out_valid_registered <= 1'b1;
      out_data_registered <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid_registered;
  assign ring_out_data = out_data_registered;

  // Apply a taken write after its byte 9. The gated registers below pick
  // their reset value by the write strobe rather than by reset_n, because
  // the gate latches its enable half a cycle before the flops sample, and
  // both must agree on the edge that releases the reset.
  assign apply_write = in_valid & taken & frame_write & frame_in_range & (position == 4'd9);

  always_comb begin
    for (int field = 0; field < 8; field++) begin
      if (frame_data[4 * field +: 4] == 4'd0) begin
        credits_written[4 * field +: 4] = 4'd1;
      end else begin
        credits_written[4 * field +: 4] = frame_data[4 * field +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_time <= BUSY_RESET;
    end else if (apply_write && frame_select == ADDRESS_BUSY) begin
      busy_time <= (frame_data[3:0] == 4'd0) ? 4'd1 : frame_data[3:0];
    end
  end

  vmu_clock_gate u_credits_gate (
    .clock       (clk),
    .enable      (~reset_n | write_credits),
    .test_enable (test_enable),
    .gated_clock (credits_clock)
  );

  assign write_credits = apply_write & (frame_select == ADDRESS_CREDITS);

  always_ff @(posedge credits_clock) begin
    credits <= write_credits ? credits_written : CREDITS_RESET;
  end

  for (genvar mask = 0; mask < 3; mask++) begin : g_hash
    assign write_hash[mask] = apply_write & (frame_select == ADDRESS_HASH0 + 3'(mask));

    vmu_clock_gate u_hash_gate (
      .clock       (clk),
      .enable      (~reset_n | write_hash[mask]),
      .test_enable (test_enable),
      .gated_clock (hash_clock[mask])
    );

    logic [36:0] value;

    always_ff @(posedge hash_clock[mask]) begin
      value <= write_hash[mask] ? frame_data : 37'(1 << mask);
    end

    assign hash_mask[mask] = value;
  end

  // Raise the commit until a fetch takes a snapshot. A commit written in the
  // snapshot's cycle stays raised and causes one more fetch.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
    end else if (apply_write && frame_select == ADDRESS_COMMIT) begin
      commit_pending <= 1'b1;
    end else if (take_snapshot) begin
      commit_pending <= 1'b0;
    end
  end

  // Answer a fetch from a snapshot held while acknowledging
  vmu_sync u_fetch_request_sync (
    .clk      (clk),
    .data_in  (fetch_request),
    .data_out (fetch_request_synchronized)
  );

  // Keep taking snapshots during a ring reset, so that the first acknowledge
  // after it carries the reset values
  assign take_snapshot = fetch_request_synchronized & ~fetch_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_acknowledge <= 1'b0;
    end else begin
      fetch_acknowledge <= fetch_request_synchronized;
    end
  end

  vmu_clock_gate u_snapshot_gate (
    .clock       (clk),
    .enable      (take_snapshot),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    fetch_busy_time <= busy_time;
    fetch_credits <= credits;
    fetch_hash_mask <= hash_mask;
  end

  // Copy the error counts on each new toggle from the core
  vmu_sync u_status_request_sync (
    .clk      (clk),
    .data_in  (status_request),
    .data_out (status_request_synchronized)
  );

  assign take_status = status_request_synchronized ^ status_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synchronized;
    end
  end

  vmu_clock_gate u_status_gate (
    .clock       (clk),
    .enable      (~reset_n | take_status),
    .test_enable (test_enable),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status <= take_status ? {status_uncorrectable, status_corrected} : 32'd0;
  end

endmodule
