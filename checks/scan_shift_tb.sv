// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "check_dut.svh"
  `include "check_tap.svh"
  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int COMPARED_CYCLES = 96;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + COMPARED_CYCLES;

  // Scan exit at the functional periods
  localparam realtime CLK_PERIOD = 1.25ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int EXIT_HELD_CYCLES = 400;
  localparam int EXIT_READY_LIMIT = 100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  int errors = 0;
  bit scan_exit;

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

  // Ports that must stay closed from scan mode until the core reset
  localparam int CLOSED_PORTS = 5;
  localparam string CLOSED_NAMES [CLOSED_PORTS] = '{"disp_ready", "st_ready", "mreq_valid", "vrf_valid", "mrsp_credit"};

  // Phases of the exit: the load in scan mode, then BYPASS with rst_n high
  localparam int EXIT_PHASES = 2;
  localparam string PHASE_NAMES [EXIT_PHASES] = '{"in the exit load", "after BYPASS"};

  bit exit_watch = 0;
  bit exit_clocks = 0;
  int exit_phase = 0;
  int closed_edges [EXIT_PHASES];
  int open_edges [CLOSED_PORTS][EXIT_PHASES];
  realtime first_open [CLOSED_PORTS][EXIT_PHASES];
  logic [7:0] first_value [CLOSED_PORTS][EXIT_PHASES];

  function automatic logic [7:0] closed_port(input int port);
    case (port)
      0: return {7'd0, disp_ready};
      1: return {7'd0, st_ready};
      2: return mreq_valid;
      3: return {7'd0, vrf_valid};
      default: return {4'd0, mrsp_credit};
    endcase
  endfunction

  // Count the clk edges at which each port is high or unknown while watched
  always @(posedge clk or negedge clk) begin
    if (exit_watch) begin
      closed_edges[exit_phase]++;
      for (int port = 0; port < CLOSED_PORTS; port++) begin
        if (closed_port(port) !== 8'd0) begin
          if (open_edges[port][exit_phase] == 0) begin
            first_open[port][exit_phase] = $realtime;
            first_value[port][exit_phase] = closed_port(port);
          end
          open_edges[port][exit_phase]++;
        end
      end
    end
  end

  // Run clk and ring_clk at their functional periods, ring_clk off the core's phase
  initial begin
    wait (exit_clocks);
    fork
      while (exit_clocks) begin
        #(CLK_PERIOD / 2);
        clk = ~clk;
      end
      begin
        #(RING_PERIOD / 3);
        while (exit_clocks) begin
          #(RING_PERIOD / 2);
          ring_clk = ~ring_clk;
        end
      end
    join
  end

  // Leave scan mode from a load of ones with the test hold at 0. Load
  // BYPASS with clk stopped, so that no capture edge sets the hold, then
  // run the clocks with rst_n high. Every ready, valid and response credit
  // must stay low until the exit procedure's ring and core resets.
  task automatic exit_check();
    logic [3:0] captured;
    int ready_cycles;
    int failed;

    $display("scan: exit, loading ones into every flop and 0 into %0d test-hold flops", HOLD_FLOPS);
    for (int phase = 0; phase < EXIT_PHASES; phase++) begin
      closed_edges[phase] = 0;
      for (int port = 0; port < CLOSED_PORTS; port++) open_edges[port][phase] = 0;
    end
    exit_phase = 0;
    exit_watch = 1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < LONGEST_CHAIN; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = EXIT_LOAD[chain][cycle];
      shift_cycle();
    end
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b0;
    scan_in = '0;
    failed = 0;
    check_hold_flops(failed);
    errors += failed;

    // Load BYPASS with rst_n and ring_rst_n high
    exit_phase = 1;
    tap_instruction(IR_BYPASS, captured);
    $display("scan: exit, BYPASS loaded, clk at %0.2f ns and ring_clk at %0.0f ns for %0d cycles with rst_n high",
             CLK_PERIOD / 1ns, RING_PERIOD / 1ns, EXIT_HELD_CYCLES);
    exit_clocks = 1;
    repeat (EXIT_HELD_CYCLES) @(posedge clk);

    // Assert both resets, and release ring_rst_n first
    @(negedge clk);
    exit_watch = 0;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    rst_n = 1'b1;

    // Report each port in each phase
    for (int phase = 0; phase < EXIT_PHASES; phase++) begin
      for (int port = 0; port < CLOSED_PORTS; port++) begin
        if (open_edges[port][phase] != 0) begin
          $display("scan: exit FAILED, %s high or unknown %s at %0d of %0d clk edges, first %b at %0.3f ns",
                   CLOSED_NAMES[port], PHASE_NAMES[phase], open_edges[port][phase], closed_edges[phase],
                   first_value[port][phase], first_open[port][phase] / 1ns);
          errors++;
        end
      end
      $display("scan: exit, %0d clk edges %s checked", closed_edges[phase], PHASE_NAMES[phase]);
    end

    // Come back from the resets with known outputs and the readies up
    ready_cycles = 0;
    while (disp_ready !== 1'b1 && ready_cycles < EXIT_READY_LIMIT) begin
      @(posedge clk);
      ready_cycles++;
    end
    if (disp_ready !== 1'b1 || st_ready !== 1'b1 || $isunknown({mreq_valid, vrf_valid, mrsp_credit})) begin
      $display("scan: exit FAILED, after the core reset disp_ready %b st_ready %b mreq_valid %b vrf_valid %b mrsp_credit %b",
               disp_ready, st_ready, mreq_valid, vrf_valid, mrsp_credit);
      errors++;
    end else begin
      $display("scan: exit, readies high %0d clk cycles after rst_n rose", ready_cycles);
    end
    exit_clocks = 0;
  endtask

  initial begin
    logic [3:0] captured;
    int mismatches [CHAIN_COUNT];
    int unknowns [CHAIN_COUNT];

    scan_exit = $test$plusargs("scan_exit");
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

    if (scan_exit) exit_check();

    if (errors != 0) begin
      $error("scan: FAIL, %0d chains or steps wrong", errors);
    end else if (scan_exit) begin
      $display("scan: PASS, %0d chains, ports closed from scan mode until the core reset", CHAIN_COUNT);
    end else begin
      $display("scan: PASS, %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

  // Stop a hung run, once the tck period is known
  initial begin
    #1ns;
    #(SHIFT_CYCLES * SHIFT_PERIOD + 100 * tck_period);
    if ($test$plusargs("scan_exit")) begin
      #(LONGEST_CHAIN * SHIFT_PERIOD + 100 * tck_period + (EXIT_HELD_CYCLES + EXIT_READY_LIMIT) * CLK_PERIOD +
        20 * RING_PERIOD);
    end
    $error("scan: FAIL, time-out");
    $finish;
  end

endmodule
