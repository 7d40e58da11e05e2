// Register-file model lemma

`timescale 1ns / 1ps

module rf_model_lemma_tb;

  localparam realtime CLK_PERIOD = 1.25ns;
  localparam int WORDS = 32;
  localparam int CYCLES = 4000;
  localparam int BAD_WRITE_INTERVAL = 16;

  logic        clk = 1'b0;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [45:0] write_data;
  logic [45:0] write_mask;
  logic        read_enable;
  logic [4:0]  read_address;
  logic [45:0] narrow_read_data;
  logic [5:0]  wide_write_address;
  logic [63:0] wide_write_data;
  logic [63:0] wide_write_mask;
  logic [63:0] wide_read_data;

  fakeregfile_32x46 u_narrow (
    .rdata_out (narrow_read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_wide (
    .rdata_out (wide_read_data),
    .raddr_in  ({1'b0, read_address}),
    .ren_in    (read_enable),
    .wdata_in  (wide_write_data),
    .waddr_in  (wide_write_address),
    .wen_in    (write_enable),
    .wmask_in  (wide_write_mask),
    .rclk      (clk),
    .wclk      (clk)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Draw from a seeded xorshift generator, the same in every simulator
  logic [63:0] state;

  function automatic logic [63:0] draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Compare what the last edge read, and the data held between reads
  bit compared = 1'b0;
  int reads = 0;
  logic [4:0] last_read_address;

  task automatic compare(input int cycle);
    logic [63:0] expected;
    if (read_enable) begin
      compared = 1'b1;
      reads++;
      last_read_address = read_address;
    end
    expected = {18'b0, narrow_read_data};
    if (compared && ($isunknown(narrow_read_data) || wide_read_data !== expected)) begin
      $display("lemma: FAIL cycle %0d, read address %0d: 64 x 64 %h, expected %h", cycle, last_read_address,
               wide_read_data, expected);
      $finish;
    end
  endtask

  initial begin
    int seed;
    bit bad_top_bits;
    bit bad_upper_half;
    int writes;
    int masked_writes;
    int collisions;
    int bad_writes;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bad_top_bits = $test$plusargs("bad_top_bits");
    bad_upper_half = $test$plusargs("bad_upper_half");
    state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(draw());
    $display("lemma: seed %0d, %0d cycles%s%s", seed, CYCLES,
             bad_top_bits ? ", bad input: top data bits set in the 64 x 64 alone" : "",
             bad_upper_half ? ", bad input: 64 x 64 writes sent to the upper half" : "");

    write_enable = 1'b0;
    read_enable = 1'b0;
    write_address = '0;
    read_address = '0;
    write_data = '0;
    write_mask = '1;
    writes = 0;
    masked_writes = 0;
    collisions = 0;
    bad_writes = 0;

    // Fill every word whole, so that no read returns an unwritten bit
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = 5'(address);
      write_data = 46'(draw());
      write_mask = '1;
      wide_write_address = {1'b0, write_address};
      wide_write_data = {18'b0, write_data};
      wide_write_mask = '1;
    end
    $display("lemma: %0d words filled", WORDS);

    // Write and read at random, half the writes whole and half masked
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      compare(cycle);

      write_enable = draw() % 2 == 0;
      write_address = 5'(draw());
      write_data = 46'(draw());
      write_mask = draw() % 2 == 0 ? '1 : 46'(draw());
      read_enable = draw() % 2 == 0;
      read_address = 5'(draw());
      wide_write_address = {1'b0, write_address};
      wide_write_data = {18'b0, write_data};
      wide_write_mask = {18'(draw()), write_mask};
      if (write_enable) begin
        writes++;
        masked_writes += write_mask != '1;
        collisions += read_enable && read_address == write_address;

        // Plant the bad input in the 64 x 64 alone, on every few writes
        if ((bad_top_bits || bad_upper_half) && writes % BAD_WRITE_INTERVAL == 0) begin
          bad_writes++;
          if (bad_top_bits) begin
            wide_write_data[63:46] = 18'(draw()) | 18'b1;
            wide_write_mask[63:46] = '1;
          end
          if (bad_upper_half) begin
            wide_write_address[5] = 1'b1;
          end
        end
      end
    end

    @(negedge clk);
    compare(CYCLES);
    if (reads == 0) begin
      $display("lemma: FAIL no read compared");
    end else begin
      $display("lemma: %0d writes (%0d masked, %0d on the word read at the same edge), %0d bad writes, %0d reads",
               writes, masked_writes, collisions, bad_writes, reads);
      $display("lemma: PASS %0d reads compared", reads);
    end
    $finish;
  end

endmodule
