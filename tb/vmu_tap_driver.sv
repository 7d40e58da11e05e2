// Test access port driver

`timescale 1ns / 1ps

module vmu_tap_driver
  import vmu_model_pkg::*;
  import vmu_tb_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // Core cycle of the last Capture-DR
  int capture_cycle = 0;

  initial begin
    tms = 1;
    tdi = 0;
  end

  // One TCK cycle: inputs change on the falling edge, tdo is read just before the rising edge
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #8;
    out = tdo;
    @(posedge tck);
  endtask

  task automatic idle(input int cycles);
    logic out;
    repeat (cycles) step(1'b0, 1'b0, out);
  endtask

  // Reach Run-Test/Idle from any state
  task automatic reset_by_tms();
    logic out;
    repeat (5) step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // Shift an instruction from Run-Test/Idle and return there
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    if (code == IR_BIST || code == IR_SCAN) env.hold_expect();

    // Walk to Shift-IR
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);

    // Shift the code in, least significant bit first
    for (int b = 0; b < 4; b++) begin
      step(b == 3, code[b], out);
      captured[b] = out;
    end

    // Update and return to Run-Test/Idle
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    if (captured != IR_CAPTURE)
      env.fail($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
    if (code == IR_BIST || code == IR_SCAN) env.hold_begin();
  endtask

  // Shift a data register of up to 64 bits from Run-Test/Idle and return there
  task automatic shift_data(input logic [63:0] value, input int length, output logic [63:0] captured);
    logic out;
    captured = '0;

    // Walk to Shift-DR, capturing on the edge that leaves Capture-DR
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    capture_cycle = env.cycle;

    // Shift, bit 0 first
    for (int b = 0; b < length; b++) begin
      step(b == length - 1, value[b], out);
      captured[b] = out;
    end

    // Update and return to Run-Test/Idle
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

endmodule
