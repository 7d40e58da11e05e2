// Response check and crossbar

module vmu_resp_xbar (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [3:0]       mrsp_valid,
  input  logic [31:0]      mrsp_tag,
  input  logic [255:0]     mrsp_data,
  input  logic [31:0]      mrsp_check,
  output logic [3:0]       mrsp_credit,
  input  logic [6:0]       head_sequence,
  output logic [3:0]       write_enable,
  output logic [3:0][5:0]  write_address,
  output logic [3:0][63:0] write_data,
  output logic [3:0]       write_error,
  output logic [3:0]       corrected_events,
  output logic [3:0]       uncorrectable_events
);

  // Compare sequence numbers, which lie within 64 groups of each other
  function automatic logic is_older(input logic [6:0] first, input logic [6:0] second);
    if (first[6] == second[6]) begin
      return first[5:0] < second[5:0];
    end
    return first[5:0] > second[5:0];
  endfunction

  logic [3:0]       input_valid;
  logic [3:0][7:0]  input_tag;
  logic [3:0][63:0] input_data;
  logic [3:0][7:0]  input_check;

  logic [3:0][63:0] checked_data;
  logic [3:0]       checked_corrected;
  logic [3:0]       checked_uncorrectable;
  logic [3:0][6:0]  checked_sequence;
  logic [3:0][3:0]  checked_older;

  logic [3:0]       stage_valid;
  logic [3:0][1:0]  stage_destination;
  logic [3:0][6:0]  stage_sequence;
  logic [3:0][64:0] stage_payload;
  logic [3:0]       stage_corrected;
  logic [3:0][3:0]  stage_older;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= '0;
      stage_valid <= '0;
    end else begin
      input_valid <= mrsp_valid;
      stage_valid <= input_valid;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic       input_clock;
    logic       stage_clock;
    logic [7:0] tag_register;
    logic [63:0] data_register;
    logic [7:0] check_register;
    logic [1:0] destination_register;
    logic [6:0] sequence_register;
    logic [64:0] payload_register;
    logic       corrected_register;
    logic [3:0] older_register;

    // Capture the response at the edge
    vmu_clock_gate u_input_gate (
      .clock       (clk),
      .enable      (mrsp_valid[channel]),
      .test_enable (test_enable),
      .gated_clock (input_clock)
    );

    always_ff @(posedge input_clock) begin
      tag_register <= mrsp_tag[8*channel +: 8];
      data_register <= mrsp_data[64*channel +: 64];
      check_register <= mrsp_check[8*channel +: 8];
    end

    assign input_tag[channel] = tag_register;
    assign input_data[channel] = data_register;
    assign input_check[channel] = check_register;

    // Check and correct
    vmu_ecc_check u_check (
      .data           (input_data[channel]),
      .check          (input_check[channel]),
      .corrected_data (checked_data[channel]),
      .corrected      (checked_corrected[channel]),
      .uncorrectable  (checked_uncorrectable[channel])
    );

    // Extend the group by the lap bit of the drain head
    assign checked_sequence[channel][5:0] = input_tag[channel][7:2];
    assign checked_sequence[channel][6] = head_sequence[6] ^ (input_tag[channel][7:2] < head_sequence[5:0]);

    vmu_clock_gate u_stage_gate (
      .clock       (clk),
      .enable      (input_valid[channel]),
      .test_enable (test_enable),
      .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      destination_register <= input_tag[channel][1:0];
      sequence_register <= checked_sequence[channel];
      payload_register <= {checked_uncorrectable[channel], checked_data[channel]};
      corrected_register <= checked_corrected[channel];
      older_register <= checked_older[channel];
    end

    assign stage_destination[channel] = destination_register;
    assign stage_sequence[channel] = sequence_register;
    assign stage_payload[channel] = payload_register;
    assign stage_corrected[channel] = corrected_register;
    assign stage_older[channel] = older_register;
  end

  // Order the channels among themselves a cycle ahead
  always_comb begin
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (first == second) begin
          checked_older[first][second] = 1'b1;
        end else begin
          checked_older[first][second] = is_older(checked_sequence[first], checked_sequence[second]);
        end
      end
    end
  end

  // Count errors of the checked responses
  assign corrected_events = stage_valid & stage_corrected;
  for (genvar channel = 0; channel < 4; channel++) begin : g_error
    assign uncorrectable_events[channel] = stage_valid[channel] & stage_payload[channel][64];
  end

  // Route each response to the buffer of its register file
  for (genvar destination = 0; destination < 4; destination++) begin : g_destination
    logic [3:0] arrival_valid;

    always_comb begin
      for (int channel = 0; channel < 4; channel++) begin
        arrival_valid[channel] = stage_valid[channel] && stage_destination[channel] == 2'(destination);
      end
    end

    vmu_write_buffer u_write_buffer (
      .clk              (clk),
      .reset_n          (reset_n),
      .test_enable      (test_enable),
      .arrival_valid    (arrival_valid),
      .arrival_sequence (stage_sequence),
      .arrival_payload  (stage_payload),
      .arrival_older    (stage_older),
      .write_enable     (write_enable[destination]),
      .write_address    (write_address[destination]),
      .write_data       (write_data[destination]),
      .write_error      (write_error[destination]),
      .credit           (mrsp_credit[destination])
    );
  end

endmodule
