// Pending-store range table

module vmu_range_table #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [36:0] write_low,
  input  logic [36:0] write_last,
  input  logic [7:0]  write_last_sequence,
  input  logic [36:0] query_low,
  input  logic [36:0] query_last,
  output logic        overlap,
  output logic        full,
  input  logic [1:0]  store_sent
);

  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]            valid;
  logic [ENTRIES-1:0]            hit;
  logic [ENTRIES-1:0][7:0]       last_sequence;
  logic [POINTER_WIDTH-1:0]      head;
  logic [POINTER_WIDTH-1:0]      second;
  logic [POINTER_WIDTH-1:0]      tail;
  logic [COUNT_WIDTH-1:0]        count;
  logic [7:0]                    sent_sequence;
  logic [7:0]                    sent_following;
  logic                          free_head;
  logic                          free_second;
  logic                          head_ends_first;
  logic                          head_valid;
  logic                          second_valid;
  logic [7:0]                    head_last_sequence;
  logic [7:0]                    second_last_sequence;

  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Hold each store's word range and the number of its last element
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clock;
    logic [36:0] low;
    logic [36:0] last;
    logic [7:0]  sequence_number;

    assign entry_write = write & (tail == POINTER_WIDTH'(entry));

    vmu_clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      low <= write_low;
      last <= write_last;
      sequence_number <= write_last_sequence;
    end

    // Compare the half-open byte ranges as inclusive word ranges
    assign hit[entry] = valid[entry] & (low <= query_last) & (query_low <= last);
    assign last_sequence[entry] = sequence_number;
  end

  assign overlap = |hit;
  assign full = (count == COUNT_WIDTH'(ENTRIES));

  // Free stores in program order once their last element is on the ports
  // Stores are sent in sequence order, so the elements of this cycle are
  // sent_sequence and, with two, sent_following.
  assign second = step(head);

  // Select the head and second entries by comparison, so that a pointer
  // value past the last entry reads an empty entry rather than the array's end
  always_comb begin
    head_valid = 1'b0;
    second_valid = 1'b0;
    head_last_sequence = '0;
    second_last_sequence = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (head == POINTER_WIDTH'(entry)) begin
        head_valid = valid[entry];
        head_last_sequence = last_sequence[entry];
      end
      if (second == POINTER_WIDTH'(entry)) begin
        second_valid = valid[entry];
        second_last_sequence = last_sequence[entry];
      end
    end
  end

  assign head_ends_first = (head_last_sequence == sent_sequence);
  assign free_head = head_valid & (store_sent != 2'd0)
                   & (head_ends_first | (store_sent == 2'd2 & head_last_sequence == sent_following));
  assign free_second = free_head & head_ends_first & (store_sent == 2'd2)
                     & second_valid & (second_last_sequence == sent_following);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      sent_sequence <= '0;
      sent_following <= 8'd1;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if ((free_head && head == POINTER_WIDTH'(entry)) || (free_second && second == POINTER_WIDTH'(entry))) begin
          valid[entry] <= 1'b0;
        end
        if (write && tail == POINTER_WIDTH'(entry)) begin
          valid[entry] <= 1'b1;
        end
      end
      if (free_second) begin
        head <= step(second);
      end else if (free_head) begin
        head <= second;
      end
      if (write) begin
        tail <= step(tail);
      end
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(free_head) - COUNT_WIDTH'(free_second);
      sent_sequence <= sent_sequence + 8'(store_sent);
      sent_following <= sent_following + 8'(store_sent);
    end
  end

endmodule
