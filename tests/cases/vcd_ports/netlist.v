// Test input of scripts/vcd_ports.py (make lp-power-test-vcd-bad): a top
// module with three ports
module top (clk, a, y);
  input clk;
  input [1:0] a;
  output y;
endmodule
