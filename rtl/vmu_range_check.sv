// Range arithmetic and check stage

module vmu_range_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_store,
  input  logic [36:0] in_base,
  input  logic [36:0] in_stride,
  input  logic [8:0]  in_vl,
  input  logic [7:0]  in_tag,
  output logic [36:0] check_low,
  output logic [36:0] check_last,
  input  logic        table_overlap,
  input  logic        table_full,
  input  logic        generator_ready,
  output logic        pass,
  output logic        table_write,
  output logic [7:0]  table_last_sequence,
  output logic        pass_store,
  output logic [36:0] pass_base,
  output logic [36:0] pass_stride,
  output logic [8:0]  pass_vl,
  output logic [7:0]  pass_tag,
  output logic [7:0]  pass_sequence,
  output logic        empty
);

  logic        product_valid;
  logic        product_ready;
  logic        product_load;
  logic        product_clock;
  logic        product_store;
  logic [36:0] product_base;
  logic [36:0] product_stride;
  logic [8:0]  product_vl;
  logic [7:0]  product_tag;
  logic [40:0] product_low;
  logic [40:0] product_high;
  logic [40:0] multiply_low;
  logic [40:0] multiply_high;
  logic [7:0]  element_span;

  logic        negative;
  logic [46:0] far_end;
  logic        whole_space;

  logic        check_valid;
  logic        check_load;
  logic        check_clock;
  logic        check_store;
  logic [36:0] check_base;
  logic [36:0] check_stride;
  logic [8:0]  check_vl;
  logic [7:0]  check_tag;
  logic [7:0]  store_sequence;

  // Split the multiply by vl - 1 into two four-bit halves
  assign element_span = 8'(in_vl - 9'd1);

  assign multiply_low = 41'($signed(in_stride) * $signed({1'b0, element_span[3:0]}));
  assign multiply_high = 41'($signed(in_stride) * $signed({1'b0, element_span[7:4]}));

  // Advance the product stage
  assign check_load = product_valid & (~check_valid | pass);
  assign product_ready = ~product_valid | check_load;
  assign product_load = in_valid & product_ready;
  assign in_ready = product_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= product_load | (product_valid & ~check_load);
    end
  end

  vmu_clock_gate u_product_gate (
    .clock       (clk),
    .enable      (product_load),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_store <= in_store;
    product_base <= in_base;
    product_stride <= in_stride;
    product_vl <= in_vl;
    product_tag <= in_tag;
    product_low <= multiply_low;
    product_high <= multiply_high;
  end

  // Add the span to the base, giving the low end for a negative stride
  assign negative = product_stride[36];
  assign far_end = {10'b0, product_base}
                 + {{6{product_low[40]}}, product_low}
                 + {{2{product_high[40]}}, product_high, 4'b0};

  // Widen a range that leaves the address space to all of it
  assign whole_space = (far_end[46:37] != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= check_load | (check_valid & ~pass);
    end
  end

  vmu_clock_gate u_check_gate (
    .clock       (clk),
    .enable      (check_load),
    .test_enable (test_enable),
    .gated_clock (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_store <= product_store;
    check_base <= product_base;
    check_stride <= product_stride;
    check_vl <= product_vl;
    check_tag <= product_tag;
    check_low <= whole_space ? '0 : (negative ? far_end[36:0] : product_base);
    check_last <= whole_space ? '1 : (negative ? product_base : far_end[36:0]);
  end

  // Pass a load clear of every entry, or a store with an entry to take
  assign pass = check_valid & (check_store ? ~table_full : ~table_overlap) & generator_ready;
  assign table_write = pass & check_store;

  // Number store elements in program order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_sequence <= '0;
    end else if (table_write) begin
      store_sequence <= store_sequence + check_vl[7:0];
    end
  end

  assign table_last_sequence = store_sequence + check_vl[7:0] - 8'd1;
  assign pass_store = check_store;
  assign pass_base = check_base;
  assign pass_stride = check_stride;
  assign pass_vl = check_vl;
  assign pass_tag = check_tag;
  assign pass_sequence = store_sequence;
  assign empty = ~product_valid & ~check_valid;

endmodule
