// A lockup latch whose buffered output also reaches a data input
module vmu (clk, scan_in, data_in, data_out);
 input clk;
 input scan_in;
 input data_in;
 output data_out;
 wire scan_lockup_0_1_Q;
 wire net1;
 wire chain_net;
 DLLx1_ASAP7_75t_R scan_lockup_0_1 (.CLK(clk),
    .D(chain_net),
    .Q(scan_lockup_0_1_Q));
 BUFx3_ASAP7_75t_L rebuffer1 (.A(scan_lockup_0_1_Q),
    .Y(net1));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(clk),
    .D(net1),
    .SE(scan_in),
    .SI(scan_in),
    .QN(data_out));
endmodule
