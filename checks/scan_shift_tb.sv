// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "check_dut.svh"
  `include "check_tap.svh"
  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int COMPARED_CYCLES = 96;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + COMPARED_CYCLES;

  int errors = 0;

  // Draw a different bit sequence for each chain
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] value;
    value = (cycle + 1) * 32'h9E37_79B9 ^ (chain + 1) * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value[17];
  endfunction

  // Clock the core once, inputs changed while clk is low
  task automatic shift_cycle();
    #(SHIFT_PERIOD / 2);
    clk = 1'b1;
    #(SHIFT_PERIOD / 2);
    clk = 1'b0;
  endtask

  initial begin
    logic [3:0] captured;
    int mismatches [CHAIN_COUNT];
    int unknowns [CHAIN_COUNT];

    quiet_inputs();
    clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Reset the TAP and enter scan mode
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    tap_reset();
    tap_instruction(IR_SCAN, captured);
    if (captured !== IR_CAPTURE) begin
      $display("scan: Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE);
      errors++;
    end
    $display("scan: SCAN instruction loaded, shifting %0d cycles through %0d chains of %0d flops at most",
             SHIFT_CYCLES, CHAIN_COUNT, LONGEST_CHAIN);

    // Shift and compare each output with the bit sent one chain length before
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      shift_cycle();
      if (cycle % 100 == 99) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int compared;
      compared = SHIFT_CYCLES - CHAIN_LENGTH[chain];
      if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
        $display("scan: chain %0d (%0d flops, %s) FAILED: %0d of %0d bits wrong, %0d unknown",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "true",
                 mismatches[chain], compared, unknowns[chain]);
        errors++;
      end else begin
        $display("scan: chain %0d (%0d flops, %s) passed %0d bits",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "true", compared);
      end
    end

    if (errors != 0) begin
      $error("scan: FAIL, %0d chains or steps wrong", errors);
    end else begin
      $display("scan: PASS, %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

  // Stop a hung run, once the tck period is known
  initial begin
    #1ns;
    #(SHIFT_CYCLES * SHIFT_PERIOD + 100 * tck_period);
    $error("scan: FAIL, time-out");
    $finish;
  end

endmodule
