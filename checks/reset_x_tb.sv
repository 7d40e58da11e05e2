// Known control outputs after reset

`timescale 1ns / 1ps

module reset_x_tb;

  `include "check_dut.svh"
  `include "check_tap.svh"

  localparam realtime CLK_PERIOD = 1.25ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int READY_CYCLES = 400;

  logic clk_running = 1'b0;
  logic ring_running = 1'b0;
  logic watching = 1'b0;
  int errors = 0;
  int unknown_samples = 0;

  always #(CLK_PERIOD / 2) if (clk_running) clk = ~clk;
  always #(RING_PERIOD / 2) if (ring_running) ring_clk = ~ring_clk;

  // Name the unknown control outputs
  function automatic string unknown_controls();
    string names;
    names = "";
    if ($isunknown(disp_ready)) names = {names, " disp_ready"};
    if ($isunknown(st_ready)) names = {names, " st_ready"};
    if ($isunknown(vrf_valid)) names = {names, " vrf_valid"};
    if ($isunknown(mreq_valid)) names = {names, $sformatf(" mreq_valid=%b", mreq_valid)};
    if ($isunknown(mrsp_credit)) names = {names, $sformatf(" mrsp_credit=%b", mrsp_credit)};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if ($isunknown(tdo)) names = {names, " tdo"};
    return names;
  endfunction

  // Check every control output at one point
  task automatic expect_known(input string step);
    string names;
    names = unknown_controls();
    if (names != "") begin
      $display("reset: %s: unknown at %0t:%s", step, $realtime, names);
      errors++;
    end else begin
      $display("reset: %s: all known (disp_ready=%b st_ready=%b vrf_valid=%b mreq_valid=%h mrsp_credit=%h ring_out_valid=%b tdo=%b)",
               step, disp_ready, st_ready, vrf_valid, mreq_valid, mrsp_credit, ring_out_valid, tdo);
    end
  endtask

  // Check the readies at once, without a clock edge
  task automatic expect_readies_low(input string step);
    if (disp_ready !== 1'b0 || st_ready !== 1'b0) begin
      $display("reset: %s: disp_ready=%b st_ready=%b, expected both 0", step, disp_ready, st_ready);
      errors++;
    end else begin
      $display("reset: %s: readies low", step);
    end
  endtask

  // Watch the outputs on every core cycle once the first reset has acted
  always @(negedge clk) begin
    if (watching) begin
      string names;
      names = unknown_controls();
      if (names != "") begin
        if (unknown_samples < 5) begin
          $display("reset: unknown at %0t:%s", $realtime, names);
        end
        unknown_samples++;
      end
    end
  end

  task automatic core_cycles(input int cycles);
    #(cycles * CLK_PERIOD);
  endtask

  task automatic stop_core_clock();
    @(negedge clk);
    clk_running = 1'b0;
  endtask

  // Wait for disp_ready after a core reset
  task automatic expect_ready_rises(input string step);
    int cycles;
    cycles = 0;
    while (disp_ready !== 1'b1 && cycles < READY_CYCLES) begin
      core_cycles(1);
      cycles++;
    end
    if (disp_ready !== 1'b1) begin
      $display("reset: %s: disp_ready not high %0d cycles after reset", step, READY_CYCLES);
      errors++;
    end else begin
      $display("reset: %s: disp_ready high after %0d cycles", step, cycles);
    end
  endtask

  initial begin
    logic [3:0] captured;

    // Power up with every reset asserted and every clock stopped
    quiet_inputs();
    clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #1ns;
    expect_readies_low("power-up, clocks stopped");
    if ($isunknown(tdo)) begin
      $display("reset: power-up, tck stopped, trst_n asserted: tdo unknown");
      errors++;
    end

    // Run the core and ring clocks in reset, tck still stopped
    clk_running = 1'b1;
    ring_running = 1'b1;
    #(8 * RING_PERIOD);
    expect_known("power-up, core and ring in reset, tck stopped");

    // Release the ring, then the core
    ring_rst_n = 1'b1;
    #(2 * RING_PERIOD);
    rst_n = 1'b1;
    watching = 1'b1;
    expect_ready_rises("after the first core reset, tck stopped");
    expect_known("after the first core reset, trst_n still asserted");

    // Release the TAP
    trst_n = 1'b1;
    tap_reset();
    expect_known("after the TAP reset");

    // Assert the core reset between clock edges
    core_cycles(10);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    #(CLK_PERIOD / 8);
    expect_readies_low("core reset asserted, same cycle");
    core_cycles(8);
    expect_known("core reset alone, held");
    rst_n = 1'b1;
    expect_ready_rises("after the core reset alone");

    // Assert the core reset with the core clock stopped
    stop_core_clock();
    rst_n = 1'b0;
    #1ns;
    expect_readies_low("core reset asserted, clk stopped");
    clk_running = 1'b1;
    core_cycles(8);
    rst_n = 1'b1;
    expect_ready_rises("after the core reset with clk stopped");

    // Reset the ring alone
    ring_rst_n = 1'b0;
    #(8 * RING_PERIOD);
    expect_known("ring reset alone, held");
    ring_rst_n = 1'b1;
    #(8 * RING_PERIOD);
    expect_known("after the ring reset alone");

    // Reset the TAP alone with tck stopped
    trst_n = 1'b0;
    #1ns;
    expect_known("TAP reset alone, tck stopped");
    trst_n = 1'b1;
    core_cycles(8);

    // Leave BIST mode through trst_n without tck, then a core reset
    tap_reset();
    tap_instruction(IR_BIST, captured);
    core_cycles(8);
    expect_readies_low("BIST instruction loaded");
    trst_n = 1'b0;
    #1ns;
    expect_known("TAP reset in BIST mode, tck stopped");
    rst_n = 1'b0;
    core_cycles(8);
    rst_n = 1'b1;
    trst_n = 1'b1;
    expect_ready_rises("after the core reset that ends BIST mode");
    core_cycles(20);
    expect_known("end");

    if (unknown_samples != 0) begin
      $display("reset: %0d core cycles with an unknown control output", unknown_samples);
      errors++;
    end
    if (errors != 0) begin
      $error("reset: FAIL, %0d errors", errors);
    end else begin
      $display("reset: PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20us;
    $error("reset: FAIL, time-out");
    $finish;
  end

endmodule
