// Load data write buffer

module vmu_write_buffer #(
  parameter int DEPTH = 6
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,
  input  logic [3:0]      arrival_valid,
  input  logic [3:0][6:0] arrival_sequence,
  input  logic [3:0][64:0] arrival_payload,
  input  logic [3:0][3:0] arrival_older,
  output logic            write_enable,
  output logic [5:0]      write_address,
  output logic [63:0]     write_data,
  output logic            write_error,
  output logic            credit
);

  localparam int CANDIDATES = DEPTH + 4;

  // Compare sequence numbers, which lie within 64 groups of each other
  function automatic logic is_older(input logic [6:0] first, input logic [6:0] second);
    if (first[6] == second[6]) begin
      return first[5:0] < second[5:0];
    end
    return first[5:0] > second[5:0];
  endfunction

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][6:0]  entry_sequence;
  logic [DEPTH-1:0][64:0] entry_payload;

  logic [CANDIDATES-1:0]       candidate_valid;
  logic [CANDIDATES-1:0][6:0]  candidate_sequence;
  logic [CANDIDATES-1:0][64:0] candidate_payload;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] older;
  logic [CANDIDATES-1:0]       winner;
  logic [6:0]                  winner_sequence;
  logic [64:0]                 winner_payload;

  logic [DEPTH-1:0]       entry_free;
  logic [DEPTH-1:0][2:0]  free_rank;
  logic [3:0][2:0]        arrival_rank;
  logic [DEPTH-1:0][3:0]  take;
  logic [DEPTH-1:0]       entry_load;
  logic [DEPTH-1:0][6:0]  load_sequence;
  logic [DEPTH-1:0][64:0] load_payload;
  logic [DEPTH-1:0]       entry_valid_next;

  // Line up buffered entries ahead of this cycle's arrivals
  assign candidate_valid = {arrival_valid, entry_valid};
  assign candidate_sequence = {arrival_sequence, entry_sequence};
  assign candidate_payload = {arrival_payload, entry_payload};

  // Order every pair of candidates by distance from the drain head
  always_comb begin
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = 0; second < CANDIDATES; second++) begin
        if (first == second) begin
          older[first][second] = 1'b1;
        end else if (first >= DEPTH && second >= DEPTH) begin
          older[first][second] = arrival_older[first-DEPTH][second-DEPTH];
        end else if (first < second) begin
          older[first][second] = is_older(candidate_sequence[first], candidate_sequence[second]);
        end else begin
          older[first][second] = ~is_older(candidate_sequence[second], candidate_sequence[first]);
        end
      end
    end
  end

  // Pick the oldest valid candidate
  always_comb begin
    for (int first = 0; first < CANDIDATES; first++) begin
      winner[first] = candidate_valid[first];
      for (int second = 0; second < CANDIDATES; second++) begin
        if (candidate_valid[second] && !older[first][second]) begin
          winner[first] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_sequence = '0;
    winner_payload = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      winner_sequence |= candidate_sequence[index] & {7{winner[index]}};
      winner_payload |= candidate_payload[index] & {65{winner[index]}};
    end
  end

  assign write_enable = |candidate_valid;
  assign write_address = winner_sequence[5:0];
  assign write_data = winner_payload[63:0];
  assign write_error = winner_payload[64];

  // Rank the free entries and the arrivals
  assign entry_free = ~entry_valid;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      free_rank[entry] = '0;
      for (int lower = 0; lower < entry; lower++) begin
        free_rank[entry] += 3'(entry_free[lower]);
      end
    end
    for (int arrival = 0; arrival < 4; arrival++) begin
      arrival_rank[arrival] = '0;
      for (int lower = 0; lower < arrival; lower++) begin
        arrival_rank[arrival] += 3'(arrival_valid[lower]);
      end
    end
  end

  // Place the n-th arrival into the n-th free entry
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      load_sequence[entry] = '0;
      load_payload[entry] = '0;
      for (int arrival = 0; arrival < 4; arrival++) begin
        take[entry][arrival] = entry_free[entry] && arrival_valid[arrival] && free_rank[entry] == arrival_rank[arrival];
        load_sequence[entry] |= arrival_sequence[arrival] & {7{take[entry][arrival]}};
        load_payload[entry] |= arrival_payload[arrival] & {65{take[entry][arrival]}};
      end
      entry_load[entry] = |take[entry];
    end
  end

  // Keep an arrival only if it was not written straight through
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry]) begin
        entry_valid_next[entry] = ~winner[entry];
      end else begin
        entry_valid_next[entry] = entry_load[entry] && !(|(take[entry] & winner[CANDIDATES-1:DEPTH]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      credit <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      credit <= write_enable;
    end
  end

  // Load each entry on its own gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [6:0] sequence_register;
    logic [64:0] payload_register;

    vmu_clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (entry_load[entry]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      sequence_register <= load_sequence[entry];
      payload_register <= load_payload[entry];
    end

    assign entry_sequence[entry] = sequence_register;
    assign entry_payload[entry] = payload_register;
  end

endmodule
