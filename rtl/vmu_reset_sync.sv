// Reset synchronizer

module vmu_reset_sync (
  input  logic clock,
  input  logic reset_port_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_stage_n;
  logic second_stage;

  // Clear the first stage and set the second on assertion. Both cells give
  // only an inverted output, so the first stage's QN falls one edge after
  // release and the second stage's QN rises on the edge after that.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clock),
    .D      (1'b1),
    .RESETN (reset_port_n),
    .SETN   (1'b1),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clock),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (reset_port_n),
    .QN     (second_stage)
  );

  // Take the port itself in scan mode
  assign reset_n = scan_mode ? reset_port_n : second_stage;

endmodule
