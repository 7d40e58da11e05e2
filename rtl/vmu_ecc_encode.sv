// SEC-DED check bits

module vmu_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // List weight-three columns first, then the first eight of weight five
  function automatic logic [63:0][7:0] columns();
    logic [63:0][7:0] result;
    int found;
    int weight;
    result = '0;
    found = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target && found < 64) begin
          result[found] = 8'(value);
          found++;
        end
      end
    end
    return result;
  endfunction

  // Gather the data bits of each check bit
  function automatic logic [7:0][63:0] check_masks();
    logic [7:0][63:0] masks;
    logic [63:0][7:0] all_columns;
    all_columns = columns();
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      for (int check_index = 0; check_index < 8; check_index++) begin
        masks[check_index][bit_index] = all_columns[bit_index][check_index];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] CHECK_MASKS = check_masks();

  always_comb begin
    for (int check_index = 0; check_index < 8; check_index++) begin
      check[check_index] = ^(data & CHECK_MASKS[check_index]);
    end
  end

endmodule
