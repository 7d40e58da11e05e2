// Test access port cycles

realtime tck_period = 20ns;

// Take a slower tck from the command line (+tck_ns=N)
initial begin
  real tck_ns;
  if ($value$plusargs("tck_ns=%f", tck_ns)) begin
    tck_period = tck_ns * 1ns;
  end
end

localparam logic [3:0] IR_CAPTURE = 4'b0101;
localparam logic [3:0] IR_SCAN = 4'b0010;
localparam logic [3:0] IR_BIST = 4'b0011;

// Clock the TAP once, reading tdo before the rising edge. tck rests low
// between calls, so the TAP clock is stopped unless a task runs.
task automatic tap_cycle(input logic mode, input logic data, output logic out);
  tms = mode;
  tdi = data;
  #(tck_period / 2);
  out = tdo;
  tck = 1'b1;
  #(tck_period / 2);
  tck = 1'b0;
endtask

// Reach Run-Test/Idle from any state
task automatic tap_reset();
  logic out;
  repeat (5) tap_cycle(1'b1, 1'b0, out);
  tap_cycle(1'b0, 1'b0, out);
endtask

// Clock the TAP in Run-Test/Idle
task automatic tap_idle(input int cycles);
  logic out;
  repeat (cycles) tap_cycle(1'b0, 1'b0, out);
endtask

// Load an instruction from Run-Test/Idle and return there
task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
  logic out;
  tap_cycle(1'b1, 1'b0, out);
  tap_cycle(1'b1, 1'b0, out);
  tap_cycle(1'b0, 1'b0, out);
  tap_cycle(1'b0, 1'b0, out);
  for (int b = 0; b < 4; b++) begin
    tap_cycle(b == 3, code[b], out);
    captured[b] = out;
  end
  tap_cycle(1'b1, 1'b0, out);
  tap_cycle(1'b0, 1'b0, out);
endtask

// Shift a data register from Run-Test/Idle and return there
task automatic tap_data(input logic [31:0] value, input int length, output logic [31:0] captured);
  logic out;
  captured = 'x;
  tap_cycle(1'b1, 1'b0, out);
  tap_cycle(1'b0, 1'b0, out);
  tap_cycle(1'b0, 1'b0, out);
  for (int b = 0; b < length; b++) begin
    tap_cycle(b == length - 1, value[b], out);
    captured[b] = out;
  end
  tap_cycle(1'b1, 1'b0, out);
  tap_cycle(1'b0, 1'b0, out);
endtask
