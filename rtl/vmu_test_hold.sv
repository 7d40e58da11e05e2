// BIST and scan hold

module vmu_test_hold (
  input  logic clk,
  input  logic core_reset_n,
  input  logic bist_mode,
  input  logic scan_mode,
  output logic hold
);

  logic bist_mode_synchronized;

  vmu_sync u_bist_mode_sync (
    .clk      (clk),
    .data_in  (bist_mode),
    .data_out (bist_mode_synchronized)
  );

  // Set while either mode is seen, even during a core reset, so that the
  // functional logic never leaves reset for a cycle while a mode is still on
  always_ff @(posedge clk) begin
    hold <= bist_mode_synchronized | scan_mode | (hold & core_reset_n);
  end

endmodule
