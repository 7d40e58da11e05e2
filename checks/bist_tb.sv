// Memory BIST through the TAP

`timescale 1ns / 1ps

module bist_tb;

  `include "check_dut.svh"
  `include "check_tap.svh"

  localparam realtime CLK_PERIOD = 1.25ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int BIST_LENGTH = 16;
  localparam int POLLS = 40;

  logic [15:0] expected_fails;
  int errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  initial begin
    logic [3:0] captured;
    logic [31:0] status;
    int poll;

    // Take the expected fail bits, zero for a good run
    if (!$value$plusargs("expect_fail=%h", expected_fails)) begin
      expected_fails = '0;
    end

    quiet_inputs();
    clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;

    // Reset every domain
    trst_n = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(8 * RING_PERIOD);
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #(2 * RING_PERIOD);
    rst_n = 1'b1;
    #(4 * RING_PERIOD);
    $display("bist: reset done, disp_ready=%b", disp_ready);

    // Load BIST and start a run
    tap_reset();
    tap_instruction(IR_BIST, captured);
    if (captured !== IR_CAPTURE) begin
      $display("bist: Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE);
      errors++;
    end
    tap_data(32'h0000_0001, BIST_LENGTH, status);
    $display("bist: run started, expecting fail bits %h", expected_fails);

    // Read done low while the run goes
    tap_data(32'h0000_0000, BIST_LENGTH, status);
    $display("bist: at %0t, register %b", $realtime, status[15:0]);
    if (status[0] !== 1'b0) begin
      $display("bist: done read %b during the run, expected 0", status[0]);
      errors++;
    end

    // Poll the BIST register until done, writing bit 0 low. The TAP sees the
    // run only on tck edges, so tck keeps running in Run-Test/Idle meanwhile.
    poll = 0;
    do begin
      tap_idle(50);
      tap_data(32'h0000_0000, BIST_LENGTH, status);
      poll++;
      $display("bist: poll %0d at %0t, register %b", poll, $realtime, status[15:0]);
    end while (status[0] !== 1'b1 && poll < POLLS);

    // Judge done, fail and the per-macro bits
    if (status[0] !== 1'b1) begin
      $display("bist: done never read 1");
      errors++;
    end else if (status[15:1] !== {expected_fails[15:2], |expected_fails[15:2]}) begin
      $display("bist: register %b, expected %b", status[15:0], {expected_fails[15:2], |expected_fails[15:2], 1'b1});
      errors++;
    end
    if (disp_ready !== 1'b0 || st_ready !== 1'b0) begin
      $display("bist: readies not held low in BIST mode (disp_ready=%b st_ready=%b)", disp_ready, st_ready);
      errors++;
    end

    if (errors != 0) begin
      $error("bist: FAIL, %0d errors", errors);
    end else begin
      $display("bist: PASS, register %b after %0d polls", status[15:0], poll);
    end
    $finish;
  end

  // Stop a hung run, once the tck period is known
  initial begin
    #1ns;
    #((POLLS + 10) * 90 * tck_period);
    $error("bist: FAIL, time-out");
    $finish;
  end

endmodule
