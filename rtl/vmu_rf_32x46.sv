// Bank queue register file

module vmu_rf_32x46 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,

  // BIST collar
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        collar_enable;
  logic        collar_write;
  logic        collar_read;
  logic [4:0]  collar_address;
  logic        collar_data;
  logic        collar_clear;
  logic        compare_valid;
  logic        compare_expected;
  logic        mismatch;
  logic        macro_write_enable;
  logic [4:0]  macro_write_address;
  logic [45:0] macro_write_data;
  logic        macro_read_enable;
  logic [4:0]  macro_read_address;

  // Register the broadcast commands. The engine walks 64 addresses, so drop
  // the upper half here: each March element still visits every word once,
  // in the same order.
  always_ff @(posedge clk) begin
    collar_enable <= bist_enable;
    collar_write <= bist_write & ~bist_address[5];
    collar_read <= bist_read & ~bist_address[5];
    collar_address <= bist_address[4:0];
    collar_data <= bist_data;
    collar_clear <= bist_clear;
  end

  // Steer the macro pins in BIST
  always_comb begin
    if (collar_enable) begin
      macro_write_enable = collar_write;
      macro_write_address = collar_address;
      macro_write_data = {46{collar_data}};
      macro_read_enable = collar_read;
      macro_read_address = collar_address;
    end else begin
      macro_write_enable = write_enable;
      macro_write_address = write_address;
      macro_write_data = write_data;
      macro_read_enable = read_enable;
      macro_read_address = read_address;
    end
  end

  // Tie the write mask high: every write is a whole word
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (macro_read_address),
    .ren_in    (macro_read_enable),
    .wdata_in  (macro_write_data),
    .waddr_in  (macro_write_address),
    .wen_in    (macro_write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // Compare the read data with the background
  always_ff @(posedge clk) begin
    compare_valid <= collar_enable & collar_read;
    compare_expected <= collar_data;
  end

  assign mismatch = compare_expected ? ~&read_data : |read_data;

  // Keep the first failure until the next run
  always_ff @(posedge clk) begin
    if (collar_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_valid & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
