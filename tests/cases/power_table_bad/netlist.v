module vmu (clk,
    enable,
    scan_en,
    scan_in,
    data_in,
    data_out);
 input clk;
 input enable;
 input scan_en;
 input scan_in;
 input [1:0] data_in;
 output data_out;

 wire clknet_0_clk;
 wire gated_clk;
 wire data_0;
 wire net1;

 BUFx4f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_core.u_data_gate.u_gate  (.ENA(enable),
    .SE(scan_en),
    .CLK(clknet_0_clk),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_core.data[0]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(data_0),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \u_core.data[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(data_out),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(data_0));
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in),
    .Y(net1));
endmodule
