// Store data queue

module vmu_sdq (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             store_enable,
  input  logic             st_valid,
  output logic             st_ready,
  input  logic [127:0]     st_data,
  input  logic [1:0]       st_mask,
  input  logic [1:0]       pop,
  input  logic [1:0]       store_sent,
  output logic [1:0]       head_valid,
  output logic [1:0][63:0] head_data,
  output logic [1:0][7:0]  head_check,
  output logic [1:0]       rf_write_enable,
  output logic [1:0][5:0]  rf_write_address,
  output logic [1:0][63:0] rf_write_data,
  output logic [1:0]       rf_read_enable,
  output logic [1:0][5:0]  rf_read_address,
  input  logic [1:0][63:0] rf_read_data
);

  logic [7:0] count;
  logic [7:0] count_next;
  logic       room;
  logic [6:0] write_pointer;
  logic [5:0] second_address;
  logic       accept;
  logic       pair;

  // Accept while two entries are free
  assign st_ready = store_enable & room;
  assign accept = st_valid & st_ready;
  assign pair = &st_mask;
  assign second_address = write_pointer[6:1] + 6'(write_pointer[0]);
  // Free an entry in the cycle after its element is on the ports
  assign count_next = count + (accept ? 8'(1 + 32'(pair)) : 8'd0) - 8'(store_sent);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      room <= 1'b0;
      write_pointer <= '0;
    end else begin
      count <= count_next;
      room <= (count_next <= 8'd126);
      write_pointer <= write_pointer + (accept ? 7'(1 + 32'(pair)) : 7'd0);
    end
  end

  // Keep even elements in register file 0 and odd ones in register file 1
  for (genvar file = 0; file < 2; file++) begin : g_file
    logic        first_here;
    logic [6:0]  stored_count;
    logic [5:0]  read_pointer;
    logic        output_valid;
    logic        next_valid;
    logic [63:0] next_data;
    logic [7:0]  next_check;
    logic [63:0] first_data;
    logic [7:0]  first_check;
    logic [7:0]  read_check;
    logic        move;
    logic        head_load;
    logic        next_load;
    logic        head_clock;
    logic        next_clock;

    // Write the older element of a transfer to the file its number selects
    assign first_here = (write_pointer[0] == 1'(file));
    assign rf_write_enable[file] = accept & (first_here | pair);
    assign rf_write_address[file] = first_here ? write_pointer[6:1] : second_address;
    assign rf_write_data[file] = first_here ? st_data[63:0] : st_data[127:64];

    // Read ahead while the output is free or is about to move up
    assign rf_read_enable[file] = (stored_count != 7'd0) & (~output_valid | ~next_valid);
    assign rf_read_address[file] = read_pointer;
    assign move = output_valid & (~next_valid | pop[file]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stored_count <= '0;
        read_pointer <= '0;
        output_valid <= 1'b0;
        head_valid[file] <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        stored_count <= stored_count + 7'(rf_write_enable[file]) - 7'(rf_read_enable[file]);
        read_pointer <= read_pointer + 6'(rf_read_enable[file]);
        output_valid <= rf_read_enable[file] | (output_valid & ~move);
        head_valid[file] <= (head_valid[file] & ~pop[file]) | next_valid | move;
        next_valid <= (next_valid & ~pop[file]) | (move & head_valid[file] & ~(pop[file] & ~next_valid));
      end
    end

    // Generate the check bits as the element leaves the register file
    vmu_ecc_encode u_encode (
      .data  (rf_read_data[file]),
      .check (read_check)
    );

    assign head_load = pop[file] | ~head_valid[file];
    assign next_load = move & head_valid[file] & (next_valid ? pop[file] : ~pop[file]);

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
      first_data <= next_valid ? next_data : rf_read_data[file];
      first_check <= next_valid ? next_check : read_check;
    end

    assign head_data[file] = first_data;
    assign head_check[file] = first_check;

    always_ff @(posedge next_clock) begin
      next_data <= rf_read_data[file];
      next_check <= read_check;
    end
  end

endmodule
