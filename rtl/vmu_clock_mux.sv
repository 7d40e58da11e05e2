// Scan clock mux

module vmu_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select,
  output logic clock
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // Pick the test clock while select is high
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clock),
    .A2 (select),
    .B1 (functional_clock),
    .B2 (select_n),
    .Y  (clock)
  );

endmodule
