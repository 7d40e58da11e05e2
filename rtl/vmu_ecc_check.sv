// SEC-DED check and correction

module vmu_ecc_check (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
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

  localparam logic [63:0][7:0] COLUMNS = columns();

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic [7:0]  single_check_bit;

  vmu_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check ^ expected;

  // Match the syndrome against every column
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      flip[bit_index] = syndrome == COLUMNS[bit_index];
    end
    for (int check_index = 0; check_index < 8; check_index++) begin
      single_check_bit[check_index] = syndrome == 8'(1 << check_index);
    end
  end

  assign corrected_data = data ^ flip;
  assign corrected = (|flip) | (|single_check_bit);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
