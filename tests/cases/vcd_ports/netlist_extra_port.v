// Test input of scripts/vcd_ports.py (make lp-power-test-vcd-bad): a top
// module with a port that the dump lacks
module top (clk, a, y, z);
  input clk;
  input [1:0] a;
  output y;
  output z;
endmodule
