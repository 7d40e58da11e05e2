// Mode buffers fed from the instruction decode, which the check must refuse

module vmu (tck, trst_n, scan_mode, bist_mode);
  input tck;
  input trst_n;
  output scan_mode;
  output bist_mode;
  wire \u_tap.instruction_0 ;
  wire \u_tap.instruction_1 ;
  wire \u_tap._001_ ;
  wire \u_tap._002_ ;
  wire \u_tap._003_ ;
  DFFASRHQNx1_ASAP7_75t_R \u_tap.instruction_0_reg  (.CLK(tck),
    .D(\u_tap.instruction_1 ),
    .QN(\u_tap.instruction_0 ),
    .RESETN(trst_n),
    .SETN(trst_n));
  DFFASRHQNx1_ASAP7_75t_R \u_tap.instruction_1_reg  (.CLK(tck),
    .D(\u_tap.instruction_0 ),
    .QN(\u_tap.instruction_1 ),
    .RESETN(trst_n),
    .SETN(trst_n));
  NOR2xp33_ASAP7_75t_R \u_tap._010_  (.A(\u_tap.instruction_0 ),
    .B(\u_tap.instruction_1 ),
    .Y(\u_tap._001_ ));
  INVx1_ASAP7_75t_R \u_tap._011_  (.A(\u_tap.instruction_0 ),
    .Y(\u_tap._002_ ));
  BUFx2_ASAP7_75t_R \u_tap.u_scan_mode_buffer  (.A(\u_tap._001_ ),
    .Y(scan_mode));
  BUFx2_ASAP7_75t_R \u_tap.u_bist_mode_buffer  (.A(\u_tap._002_ ),
    .Y(bist_mode));
endmodule
