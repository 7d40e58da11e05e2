// Saturating error counter

module vmu_error_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  events,
  output logic [15:0] count
);

  logic [2:0]  increment;
  logic [16:0] sum;

  assign increment = 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  assign sum = {1'b0, count} + 17'(increment);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
