// Bank queue

module vmu_bank_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [45:0] push_data,
  output logic        full,
  output logic        head_valid,
  output logic [45:0] head_data,
  input  logic        pop,
  output logic        rf_write_enable,
  output logic [4:0]  rf_write_address,
  output logic [45:0] rf_write_data,
  output logic        rf_read_enable,
  output logic [4:0]  rf_read_address,
  input  logic [45:0] rf_read_data,
  output logic        empty
);

  // Order of age: head, next, register file output, register file
  logic        next_valid;
  logic [45:0] next_data;
  logic        output_valid;
  logic [5:0]  stored_count;
  logic [5:0]  total_count;
  logic [5:0]  total_next;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        bypass;
  logic        move;
  logic        fill_valid;
  logic [45:0] fill_data;
  logic        head_load;
  logic        next_load;
  logic        head_clock;
  logic        next_clock;

  // Count all queued elements against the 32 the queue holds
  assign total_next = total_count + 6'(push) - 6'(pop);
  assign empty = (total_count == 6'd0);

  // Bypass the register file while it and its output are empty
  assign bypass = push & (stored_count == 6'd0) & ~output_valid & ~next_valid;
  assign rf_write_enable = push & ~bypass;
  assign rf_write_address = write_pointer;
  assign rf_write_data = push_data;

  // Read ahead while the output is free or is about to move up
  assign rf_read_enable = (stored_count != 6'd0) & (~output_valid | ~next_valid);
  assign rf_read_address = read_pointer;

  // Move the register file output up once the flops have room
  assign move = output_valid & (~next_valid | pop);
  assign fill_valid = move | bypass;
  assign fill_data = move ? rf_read_data : push_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      output_valid <= 1'b0;
      stored_count <= '0;
      total_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_valid <= (head_valid & ~pop) | next_valid | fill_valid;
      next_valid <= (next_valid & ~pop) | (fill_valid & head_valid & ~(pop & ~next_valid));
      output_valid <= rf_read_enable | (output_valid & ~move);
      stored_count <= stored_count + 6'(rf_write_enable) - 6'(rf_read_enable);
      total_count <= total_next;
      full <= (total_next == 6'd32);
      write_pointer <= write_pointer + 5'(rf_write_enable);
      read_pointer <= read_pointer + 5'(rf_read_enable);
    end
  end

  // Load the prefetched entries
  assign head_load = pop | ~head_valid;
  assign next_load = fill_valid & head_valid & (next_valid ? pop : ~pop);

  vmu_clock_gate u_head_gate (
    .clock       (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clock (head_clock)
  );

  vmu_clock_gate u_next_gate (
    .clock       (clk),
    .enable      (next_load),
    .test_enable (test_enable),
    .gated_clock (next_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= next_valid ? next_data : fill_data;
  end

  always_ff @(posedge next_clock) begin
    next_data <= fill_data;
  end

endmodule
