// Adhafera-VMU top-level testbench

`timescale 1ns / 1ps

module vmu_tb;
  import vmu_model_pkg::*;
  import vmu_memory_pkg::*;
  import vmu_tb_pkg::*;

  // Run selection
  string test;
  int seed;
  real period;
  int cycle_limit;

  // Clocks and resets
  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic trst_n = 0;

  // The ring master may also reset the node alone
  logic ring_node_rst_n;
  logic ring_reset_port_n;

  assign ring_reset_port_n = ring_rst_n & ring_node_rst_n;

  // Core-side inputs
  drive_t drive;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;

  // Outputs
  logic disp_ready;
  logic st_ready;
  logic vrf_valid;
  logic [255:0] vrf_data;
  logic [3:0] vrf_mask;
  logic [3:0] vrf_error;
  logic [7:0] vrf_tag;
  logic [5:0] vrf_index;
  logic vrf_last;
  logic [7:0] mreq_valid;
  logic [7:0] mreq_write;
  logic [295:0] mreq_addr;
  logic [63:0] mreq_tag;
  logic [511:0] mreq_wdata;
  logic [63:0] mreq_wcheck;
  logic [3:0] mrsp_credit;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic tms;
  logic tdi;
  logic tdo;
  logic [23:0] scan_out;

  vmu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .disp_valid    (drive.disp_valid),
    .disp_ready    (disp_ready),
    .disp_store    (drive.disp_store),
    .disp_base     (drive.disp_base),
    .disp_stride   (drive.disp_stride),
    .disp_vl       (drive.disp_vl),
    .disp_tag      (drive.disp_tag),
    .st_valid      (drive.st_valid),
    .st_ready      (st_ready),
    .st_data       (drive.st_data),
    .st_mask       (drive.st_mask),
    .vrf_valid     (vrf_valid),
    .vrf_ready     (drive.vrf_ready),
    .vrf_data      (vrf_data),
    .vrf_mask      (vrf_mask),
    .vrf_error     (vrf_error),
    .vrf_tag       (vrf_tag),
    .vrf_index     (vrf_index),
    .vrf_last      (vrf_last),
    .mreq_valid    (mreq_valid),
    .mreq_write    (mreq_write),
    .mreq_addr     (mreq_addr),
    .mreq_tag      (mreq_tag),
    .mreq_wdata    (mreq_wdata),
    .mreq_wcheck   (mreq_wcheck),
    .mreq_credit   (drive.mreq_credit),
    .mrsp_valid    (drive.mrsp_valid),
    .mrsp_tag      (drive.mrsp_tag),
    .mrsp_data     (drive.mrsp_data),
    .mrsp_check    (drive.mrsp_check),
    .mrsp_credit   (mrsp_credit),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_port_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  vmu_ring_master ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .node_rst_n    (ring_node_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  vmu_tap_driver tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // Read the run's arguments
  function automatic void arguments();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.25;
    env = new(seed);
    env.verbose = $test$plusargs("verbose");
  endfunction

  // Ring and TAP clock periods
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;

  // Generate the clocks; the ring and TAP clocks start off the core's phase
  task automatic clocks();
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #7.1;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
      end
    join_none
  endtask

  // Apply this cycle's inputs and sample its outputs at the falling edge; the
  // outputs all come from rising-edge registers, and no ready depends on a valid
  task automatic cycle_loop();
    sample_t s;
    drive = env.idle_drive();
    forever begin
      @(negedge clk);
      drive = env.current;
      s.rst_n = rst_n;
      s.disp_ready = disp_ready;
      s.st_ready = st_ready;
      s.vrf_valid = vrf_valid;
      s.vrf_data = vrf_data;
      s.vrf_mask = vrf_mask;
      s.vrf_error = vrf_error;
      s.vrf_tag = vrf_tag;
      s.vrf_index = vrf_index;
      s.vrf_last = vrf_last;
      s.mreq_valid = mreq_valid;
      s.mreq_write = mreq_write;
      s.mreq_addr = mreq_addr;
      s.mreq_tag = mreq_tag;
      s.mreq_wdata = mreq_wdata;
      s.mreq_wcheck = mreq_wcheck;
      s.mrsp_credit = mrsp_credit;
      void'(env.step(s));
    end
  endtask

  // Watchdog: a cycle limit for the run, and no hang while work is queued
  task automatic watchdog();
    cycle_limit = 400000;
    forever begin
      @(posedge clk);
      if (env.cycle > cycle_limit) begin
        env.fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        $finish;
      end
      // Count a stall only from the time work is queued
      if (env.idle()) env.last_progress = env.cycle;
      if (!env.hold && rst_n && !env.idle() && env.cycle - env.last_progress > 4000) begin
        env.fail("watchdog: no transfer for 4000 cycles with work queued");
        report_state();
        $finish;
      end
    end
  endtask

  function automatic void report_state();
    $display("  dispatch queue %0d, elements unsent %0d, loads undrained %0d, store data %0d of %0d",
             env.dispatch.size(), env.pending_elements, env.loads.size(), env.st_next, env.st_planned);
    for (int k = 0; k < BANKS; k++)
      $display("  bank %0d: %0d queued, %0d outstanding", k, env.bank_queue[k].size(), env.outstanding[k]);
    if (env.loads.size() > 0) $display("  drain head: %s element %0d", env.loads[0].describe(), env.loads[0].drained);
  endfunction

  // Common steps

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit = 20000);
    int start;
    start = env.cycle;
    while (!env.idle() || env.st_next < env.st_planned) begin
      @(posedge clk);
      if (env.cycle - start > limit) begin
        env.fail($sformatf("work not finished after %0d cycles", limit));
        report_state();
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit = 2000);
    int start;
    start = env.cycle;
    while (!disp_ready) begin
      @(posedge clk);
      if (env.cycle - start > limit) begin
        env.fail("disp_ready did not rise");
        return;
      end
    end
  endtask

  // Assert the core reset between clock edges and check that the readies fall at once
  task automatic core_reset(input int length = 6, input bit offered = 0);
    @(posedge clk);
    #(period * 0.3);
    rst_n = 0;

    // Look a tenth of a period later, after the reset cells' own output delay
    #(period * 0.1);
    if (disp_ready !== 1'b0 || st_ready !== 1'b0)
      env.fail($sformatf("readies %b %b after rst_n fell", disp_ready, st_ready));
    @(negedge clk);
    #0.01;
    if (offered && (!drive.disp_valid || !drive.st_valid))
      env.fail("core reset asserted without transfers offered on disp_ and st_");
    cycles(length);
    #(period * 0.3);
    rst_n = 1;
    @(negedge clk);
    #0.01;
    if (offered && !drive.disp_valid) env.fail("no dispatch offered in the first cycle after the core reset");
  endtask

  // Window for disp_ready after rst_n rises
  // Two clk edges leave reset and one raises the fetch request. The request waits
  // up to one ring_clk cycle for its synchronizer's first edge, and two whole
  // ring_clk cycles later the ring raises the acknowledge. Two edges of the
  // acknowledge synchronizer and one to load the copy follow. With E clk periods in
  // a ring_clk cycle, disp_ready is seen after 6 + floor(2E) to 5 + ceil(3E) edges.
  // The small tolerance keeps a whole ratio such as 8 from rounding the wrong way.
  function automatic real ring_ratio();
    return RING_PERIOD / period;
  endfunction

  function automatic int ready_edges_min();
    return 6 + int'($floor(2.0 * ring_ratio() + 1.0e-6));
  endfunction

  function automatic int ready_edges_max();
    return 5 + int'($ceil(3.0 * ring_ratio() - 1.0e-6));
  endfunction

  // One reset phase per clk edge of a ring_clk cycle
  function automatic int ring_phases();
    return int'($ceil(ring_ratio() - 1.0e-6));
  endfunction

  // Release the core reset the given number of clk edges after a ring_clk edge, and
  // count the clk edges from the release until disp_ready is seen high
  task automatic reset_to_ready(input int phase, output int edges);
    cycles(40);
    @(posedge clk);
    #(period * 0.3);
    rst_n = 0;
    cycles(6);
    @(posedge ring_clk);
    cycles(phase);
    #(period * 0.3);
    rst_n = 1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      #0.01;
    end while (!disp_ready && edges < 200);
  endtask

  task automatic ring_reset(input int length = 5);
    @(posedge ring_clk);
    #3;
    ring_rst_n = 0;
    env.ring_reset(1);
    repeat (length) @(posedge ring_clk);
    #3;
    ring_rst_n = 1;
    env.ring_reset(0);

    // The node takes bytes from the third ring cycle after the release
    repeat (2) @(posedge ring_clk);
  endtask

  // Read back every configuration register and compare it with the bench's copy
  task automatic expect_ring_registers();
    logic [63:0] value;
    logic [63:0] expected;
    logic [6:0] address;
    for (int n = 0; n < 5; n++) begin
      address = 7'(REG_BUSY + n);
      expected = config_register(env.ring, address);
      ring.read(address, value);
      if (value != expected)
        env.fail($sformatf("ring register %h%s reads %h, expected %h", address, ring.label, value, expected));
    end
  endtask

  // A frame to a node further on whose bytes from position on read as a
  // write frame for this node: 0x00, then a write header for target
  function automatic void decoy_frame(ref ring_byte_t stream[$], input int position, input logic [6:0] target);
    logic [7:0] bytes[10];
    bytes[0] = 8'h03;
    bytes[1] = 8'h82;
    for (int b = 2; b < 10; b++) bytes[b] = 8'h3C;
    if (position > 0) bytes[position] = 8'h00;
    if (position > 0 && position < 9) bytes[position + 1] = {1'b1, target};
    foreach (bytes[b]) stream.push_back({1'b1, bytes[b]});
  endfunction

  // Reset the ring node alone while frames to other nodes pass without a gap.
  // The first byte it samples out of reset is byte position of the decoy,
  // so it must drop the decoy and the frame behind it whole, then take the
  // frame for itself that follows the next low cycle.
  task automatic ring_release_in_frame(input int position);
    ring_byte_t stream[$];
    logic [6:0] target;
    target = 7'(REG_BUSY + (position + 3) % 5);

    // Two frames forwarded, then one for this node that arrives in reset
    ring.request_bytes(stream, 7'd2, 1'b0, REG_BUSY, 64'd0);
    ring.request_bytes(stream, 7'd5, 1'b1, REG_HASH0, 64'h0000_0012_3456_789A);
    ring.request_bytes(stream, 7'd0, 1'b1, REG_BUSY, 64'd15);

    // The decoy and a frame right behind it
    decoy_frame(stream, position, target);
    ring.request_bytes(stream, 7'd1, 1'b0, REG_BUSY, 64'h3C3C_3C3C_3C3C_3C3C);

    // One low cycle, the frame for this node, and one more passing frame
    stream.push_back({1'b0, 8'h00});
    if (position % 2 == 0) ring.request_bytes(stream, 7'd0, 1'b1, 7'(REG_HASH0 + position % 3), 64'h0A50_0000 + 64'(position));
    else ring.request_bytes(stream, 7'd0, 1'b0, target, 64'd0);
    ring.request_bytes(stream, 7'd4, 1'b0, REG_ID, 64'd0);

    // Hold the reset from byte 0 of the cut frame, so that it ends after byte 29 + position
    ring.label = $sformatf(" (reset ended at byte %0d of a passing frame)", position);
    ring.send(stream, 20, 27 + position);
    expect_ring_registers();
    ring.label = "";
  endtask

  // A low cycle in the node's last reset cycle lets the next frames through,
  // and one a cycle earlier does not
  task automatic ring_release_after_gap(input bit in_last_cycle);
    ring_byte_t stream[$];
    ring.request_bytes(stream, 7'd2, 1'b0, REG_BUSY, 64'd0);
    ring.request_bytes(stream, 7'd5, 1'b0, REG_CREDITS, 64'd0);
    ring.request_bytes(stream, 7'd0, 1'b1, REG_BUSY, 64'd15);
    stream.push_back({1'b0, 8'h00});
    decoy_frame(stream, 1, REG_BUSY);
    ring.request_bytes(stream, 7'd0, 1'b1, REG_CREDITS, 64'h1234_5678);
    stream.push_back({1'b0, 8'h00});
    ring.request_bytes(stream, 7'd0, 1'b0, REG_BUSY, 64'd0);

    // The low cycle is byte 30, and the last reset cycle samples byte 30 or 31
    ring.label = in_last_cycle ? " (low cycle in the last reset cycle)" : " (low cycle before the last reset cycle)";
    ring.send(stream, 20, in_last_cycle ? 28 : 29);
    expect_ring_registers();
    ring.label = "";
  endtask

  // Bring every domain out of reset
  task automatic start_up();
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    repeat (6) @(posedge ring_clk);
    #2;
    ring_rst_n = 1;
    env.ring_reset(0);
    trst_n = 1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    #(period * 0.3);
    rst_n = 1;
    ring.checking = 1;
    wait_ready();
    $display("  out of reset at cycle %0d", env.cycle);
  endtask

  // Write the configuration over the ring
  task automatic write_configuration(input int busy, input logic [31:0] credits, input logic [36:0] hash0,
                                     input logic [36:0] hash1, input logic [36:0] hash2);
    ring.write(REG_BUSY, 64'(busy));
    ring.write(REG_CREDITS, {32'd0, credits});
    ring.write(REG_HASH0 + 0, {27'd0, hash0});
    ring.write(REG_HASH0 + 1, {27'd0, hash1});
    ring.write(REG_HASH0 + 2, {27'd0, hash2});
  endtask

  // Commit, and wait until the core has fetched the new copy
  task automatic commit(input bit wait_applied = 1);
    int start;
    ring.write(REG_COMMIT, 64'd1);
    if (!wait_applied) return;
    start = env.cycle;
    while (env.commit_applied_cycle < env.commit_cycle || !disp_ready) begin
      @(posedge clk);
      if (env.cycle - start > 20000) begin
        env.fail("commit was not fetched");
        return;
      end
    end
  endtask

  task automatic configure(input int busy, input logic [31:0] credits, input logic [36:0] hash0,
                           input logic [36:0] hash1, input logic [36:0] hash2);
    write_configuration(busy, credits, hash0, hash1, hash2);
    commit();
  endtask

  // Compare STATUS with the bench's counts, which saturate like the register
  task automatic check_status();
    logic [63:0] value;
    logic [15:0] corrected;
    logic [15:0] uncorrectable;
    repeat (12) @(posedge ring_clk);
    ring.read(REG_STATUS, value);
    corrected = (env.corrected > 16'hFFFF) ? 16'hFFFF : 16'(env.corrected);
    uncorrectable = (env.uncorrectable > 16'hFFFF) ? 16'hFFFF : 16'(env.uncorrectable);
    $display("  STATUS corrected %0d uncorrectable %0d, bench counted %0d and %0d", value[15:0], value[31:16],
             env.corrected, env.uncorrectable);
    if (value[15:0] != corrected || value[31:16] != uncorrectable || value[63:32] != 0)
      env.fail($sformatf("STATUS %h, expected corrected %0d uncorrectable %0d", value, corrected, uncorrectable));
  endtask

  // Throughput of the drain over a window of cycles
  task automatic measure_drain(input int window, output real rate);
    int first;
    int start;
    first = env.drained_elements;
    start = env.cycle;
    cycles(window);
    rate = real'(env.drained_elements - first) / real'(env.cycle - start);
  endtask

  function automatic logic [36:0] random_stride();
    int kind;
    kind = env.pick(0, 99);
    if (kind < 40) return 37'd1;
    if (kind < 55) return -37'sd1;
    if (kind < 70) return 37'(env.pick(2, 9) * (env.chance(50) ? 1 : -1));
    if (kind < 78) return 37'(8 * env.pick(1, 3));
    if (kind < 86) return 37'(env.rand32()) ^ {env.rand32(), 5'd0};
    if (kind < 93) return 37'd0;
    return 37'h10_0000_0000;
  endfunction

  function automatic logic [39:0] random_base();
    if (env.chance(75)) return 40'h12_0000 + 40'(env.pick(0, 4095) * 8);
    return {env.rand32(), 8'(env.rand32())};
  endfunction

  function automatic int random_length();
    int kind;
    kind = env.pick(0, 99);
    if (kind < 35) return env.pick(1, 8);
    if (kind < 75) return env.pick(9, 64);
    return env.pick(65, 256);
  endfunction

  task automatic random_traffic(input int count, input int store_pct);
    for (int n = 0; n < count; n++) begin
      if (env.chance(store_pct)) env.push_store(random_base(), random_stride(), random_length(), 8'(env.rand32()));
      else env.push_load(random_base(), random_stride(), random_length(), 8'(env.rand32()));
    end
  endtask

  // Tests

  task automatic test_workload();
    real rate;
    int start_ns;
    $display("workload: unit-stride loads at bank-busy time 2");
    env.memory.latency_min = 4;
    env.memory.latency_max = 4;
    for (int n = 0; n < 24; n++) env.push_load(40'h100_0000 + 40'(n * 2048), 37'd1, 256, 8'(n));
    while (env.drained_elements < 768) @(posedge clk);
    measure_drain(1024, rate);
    $display("FIGURE load_elems_per_cycle %0.2f", rate);
    if (rate < 3.995) env.fail($sformatf("unit-stride loads drain %0.3f elements per cycle, need 4.00", rate));
    wait_idle();

    $display("workload: load and store stream with all banks busy");
    for (int n = 0; n < 16; n++) begin
      env.push_load(40'h200_0000 + 40'(n * 2048), 37'd1, 256, 8'(n));
      env.push_store(40'h300_0000 + 40'(n * 2048), 37'd1, 256, 8'(n));
    end
    while (env.accepted < 24 + 4) @(posedge clk);
    start_ns = int'($realtime);
    $display("FIGURE power_window_start_ns %0d", start_ns);
    while (env.accepted < 24 + 30) @(posedge clk);
    $display("FIGURE power_window_end_ns %0d", int'($realtime));
    wait_idle();
  endtask

  // One range-check case: the store's data is held while loads that miss its
  // range must finish and a load inside it must wait
  task automatic hazard(input string name, input logic [39:0] base, input logic [36:0] stride, input int vl,
                        input logic [39:0] free_bases[$], input logic [39:0] held_base, input int keep = 0);
    vmu_instr s;
    vmu_instr free_loads[$];
    vmu_instr held;
    int start;
    $display("hazards: %s", name);
    env.st_limit = env.st_planned + keep;
    s = env.store(base, stride, vl, 8'h5E);
    foreach (free_bases[n]) free_loads.push_back(env.load(free_bases[n], 37'd1, 1, 8'(n)));
    start = env.cycle;
    foreach (free_loads[n]) begin
      while (free_loads[n].drained < free_loads[n].vl && env.cycle - start < 400) @(posedge clk);
      if (free_loads[n].drained < free_loads[n].vl)
        env.fail($sformatf("%s: %s outside the store's range was held", name, free_loads[n].describe()));
    end
    held = env.load(held_base, 37'd1, 1, 8'hAA);
    cycles(200);
    if (held.sent != 0) env.fail($sformatf("%s: %s inside the store's range was not held", name, held.describe()));
    if (s.sent == s.vl) env.fail($sformatf("%s: store completed without its data", name));
    env.st_limit = -1;
    wait_idle();
  endtask

  // Byte range of the model against values worked out by hand
  function automatic void check_range(input logic [39:0] base, input logic [36:0] stride, input int vl,
                                      input longint lo, input longint hi);
    longint model_lo;
    longint model_hi;
    byte_range(base, stride, vl, model_lo, model_hi);
    if (model_lo != lo || model_hi != hi)
      env.fail($sformatf("model range of base %h stride %h vl %0d is [%h, %h), expected [%h, %h)", base, stride, vl,
                         model_lo, model_hi, lo, hi));
  endfunction

  task automatic test_hazards();
    logic [39:0] free[$];
    vmu_instr a;
    vmu_instr b;
    int start;

    // Check the model's range function on the cases below
    check_range(40'h1000, -37'sd1, 4, 64'hFE8, 64'h1008);
    check_range(40'h1000, -37'sd2, 4, 64'hFD0, 64'h1008);
    check_range(40'h2_0000, 37'd1, 256, 64'h2_0000, 64'h2_0800);
    check_range(40'hFF_FFFF_FFF8, 37'd1, 2, 0, 64'h100_0000_0000);
    check_range(40'h80_0000_0000, 37'h10_0000_0000, 2, 0, 64'h80_0000_0008);
    check_range(40'h8, 37'h10_0000_0000, 2, 0, 64'h100_0000_0000);
    check_range(40'h1007, 37'd0, 1, 64'h1000, 64'h1008);

    // R1: negative stride, loads of its first and last element
    free = '{40'h1008, 40'hFE0};
    hazard("negative stride, first element", 40'h1000, -37'sd1, 4, free, 40'h1000);
    free = '{};
    hazard("negative stride, last element", 40'h1000, -37'sd1, 4, free, 40'hFE8);

    // R1: negative stride, a word between its elements on a bank that no
    // element uses, so that only the range check can hold the load
    free = '{40'h1008, 40'hFC8};
    hazard("negative stride, word between elements", 40'h1000, -37'sd2, 4, free, 40'hFF8);

    // R1: unit stride, load of its last word; all data but the last element is sent
    free = '{40'h2_0800};
    hazard("unit stride, last word", 40'h2_0000, 37'd1, 256, free, 40'h2_07F8, 255);

    // R1: a store that wraps at the top of the space covers all of it
    free = '{};
    hazard("wrapping store", 40'hFF_FFFF_FFF8, 37'd1, 2, free, 40'h5_0000_0008);

    // R1: stride of 2^36 words, inside and outside the space
    free = '{40'h80_0000_0008};
    hazard("stride 2^36, range from zero", 40'h80_0000_0000, 37'h10_0000_0000, 2, free, 40'h40_0000_0008);
    free = '{};
    hazard("stride 2^36, range below zero", 40'h8, 37'h10_0000_0000, 2, free, 40'hFF_0000_0010);

    // R2: store, load, store to one array with the store data held back
    $display("hazards: store, load, store with data held");
    env.st_limit = env.st_planned;
    env.push_store(40'h3_0000, 37'd1, 256, 8'h01);
    a = env.load(40'h3_0000, 37'd1, 256, 8'h02);
    env.push_store(40'h3_0000, 37'd1, 256, 8'h03);
    cycles(300);
    if (a.sent != 0) env.fail("R2: load sent before the older store");
    env.st_limit = -1;
    start = env.cycle;
    while (a.drained < a.vl && env.cycle - start < 2000) @(posedge clk);
    if (a.drained < a.vl) env.fail("R2: load between two stores to one array did not finish once the older store had its data");
    wait_idle();
    env.push_load(40'h3_0000, 37'd1, 256, 8'h04);
    wait_idle();

    // Store after a load to one word, two stores, two loads
    $display("hazards: outcomes where requests meet");
    env.push_load(40'h4_0000, 37'd1, 8, 8'h10);
    env.push_store(40'h4_0000, 37'd1, 8, 8'h11);
    env.push_load(40'h4_0000, 37'd1, 8, 8'h12);
    env.push_store(40'h4_0100, 37'd0, 4, 8'h13);
    env.push_store(40'h4_0100, 37'd1, 1, 8'h14);
    env.push_load(40'h4_0100, 37'd0, 3, 8'h15);
    env.push_load(40'h4_0200, 37'd1, 16, 8'h16);
    env.push_load(40'h4_0200, 37'd1, 16, 8'h17);
    wait_idle();

    // Every element of one instruction in one bank, loads and stores
    env.push_store(40'h5_0000, 37'd8, 32, 8'h20);
    env.push_load(40'h5_0000, 37'd8, 32, 8'h21);
    env.push_load(40'h5_0000, 37'd16, 64, 8'h22);
    env.push_store(40'h5_4000, -37'sd8, 17, 8'h23);
    env.push_load(40'h5_4000, -37'sd8, 17, 8'h24);
    wait_idle();

    // Slots: a second full load waits for the first to drain
    $display("hazards: slot reuse with the drain stalled");
    env.vrf_low_until = env.cycle + 400;
    a = env.load(40'h6_0000, 37'd1, 256, 8'h30);
    b = env.load(40'h6_1000, 37'd1, 256, 8'h31);
    start = env.cycle;
    while (a.drained == 0 && env.cycle - start < 1000) @(posedge clk);
    if (b.sent != 0 && a.drained < a.vl)
      env.fail($sformatf("second load had %0d elements sent before the first drained", b.sent));
    wait_idle();

    // Two store elements a cycle, many responses to one destination
    env.memory.order = ORDER_RANDOM;
    for (int n = 0; n < 8; n++) env.push_store(40'h7_0000 + 40'(n * 512), 37'd1, 64, 8'(n));
    for (int n = 0; n < 8; n++) env.push_load(40'h7_0000 + 40'(n * 512), 37'd1, 64, 8'(n));
    for (int n = 0; n < 24; n++) env.push_load(40'h7_8000 + 40'(n * 64), 37'd1, 1, 8'(n));
    wait_idle();
    env.memory.order = ORDER_OLDEST;
    $display("  %0d cycles with two store requests, %0d with responses sharing a destination",
             env.paired_store_cycles, env.shared_destination_cycles);
    if (env.paired_store_cycles == 0 || env.shared_destination_cycles == 0)
      env.fail("no paired store requests or shared-destination responses seen");

    // Start a pair at every table position with twelve pairs, a lone store and twelve more pairs
    $display("hazards: two stores leave the range table in one cycle");
    for (int pair = 0; pair < 24; pair++) begin
      if (pair == 12) begin
        env.push_store(40'hA_F000, 37'd1, 1, 8'h50);
        wait_idle();
      end
      paired_stores(40'hA_0000 + 40'(pair * 256));
    end
  endtask

  // Two one-element stores on two banks take their data in one transfer, so both
  // leave the table in one cycle. A load behind each waits for it and then goes.
  task automatic paired_stores(input logic [39:0] base);
    vmu_instr first;
    vmu_instr second;
    vmu_instr loads[2];
    int start;
    env.st_limit = env.st_planned;
    first = env.store(base, 37'd1, 1, 8'h51);
    second = env.store(base + 40'h8, 37'd1, 1, 8'h52);
    loads[0] = env.load(base + 40'h8, 37'd1, 1, 8'h53);
    loads[1] = env.load(base, 37'd1, 1, 8'h54);
    start = env.cycle;
    while (env.dispatch.size() > 0 && env.cycle - start < 200) @(posedge clk);
    cycles(12);
    if (loads[0].sent != 0 || loads[1].sent != 0) env.fail($sformatf("load at %h passed a store without data", base));
    env.st_limit = -1;
    start = env.cycle;
    while ((loads[0].drained < 1 || loads[1].drained < 1) && env.cycle - start < 300) @(posedge clk);
    if (loads[0].drained < 1 || loads[1].drained < 1)
      env.fail($sformatf("loads behind the stores at %h and %h did not finish", base, base + 40'h8));
    else if (first.last_sent_cycle != second.last_sent_cycle)
      env.fail($sformatf("stores at %h and %h with data on one transfer were sent in cycles %0d and %0d", base,
                         base + 40'h8, first.last_sent_cycle, second.last_sent_cycle));
    wait_idle();
  endtask

  task automatic test_ecc();
    vmu_instr held;
    vmu_instr clean;
    int start;
    $display("ecc: single and double errors");
    env.memory.single_permille = 150;
    env.memory.double_permille = 60;
    env.memory.order = ORDER_RANDOM;
    for (int n = 0; n < 12; n++) env.push_load(40'h8_0000 + 40'(n * 2048), 37'd1, 256, 8'(n));
    for (int n = 0; n < 4; n++) env.push_store(40'h8_0000 + 40'(n * 2048), 37'd1, 64, 8'(n));
    for (int n = 0; n < 4; n++) env.push_load(40'h8_0000 + 40'(n * 2048), 37'd1, 64, 8'(n));
    wait_idle();
    env.memory.single_permille = 0;
    env.memory.double_permille = 0;

    // Uncorrectable elements wait undrained while clean responses reach the same lanes
    $display("ecc: uncorrectable elements held while their lanes take clean responses");
    env.memory.order = ORDER_OLDEST;
    env.vrf_low_until = env.cycle + 100000;
    held = env.load(40'h9_8000, 37'd1, 8, 8'h70);
    for (int n = 4; n < 8; n++) env.memory.forced_errors[element_address(40'h9_8000, 37'd1, n)] = 2;
    clean = env.load(40'h9_9000, 37'd1, 8, 8'h71);
    cycles(80);
    if (env.memory.forced_errors.size() != 0 || clean.sent < clean.vl || clean.response_cycle[7] < 0)
      env.fail("responses of the held loads did not all arrive");
    env.vrf_low_until = env.cycle;
    wait_idle();

    // Hold an uncorrectable element in every slot while the drain is stalled. The
    // second round starts one group later, so the first round's head slot is held too.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        env.push_load(40'h9_A000, 37'd1, 1, 8'h72);
        wait_idle();
      end
      env.vrf_low_until = env.cycle + 100000;
      held = env.load(40'h9_C000 + 40'(round * 4096), 37'd1, 256, 8'h73);
      for (int n = 0; n < 256; n++) env.memory.forced_errors[element_address(held.base, 37'd1, n)] = 2;
      start = env.cycle;
      while (env.memory.forced_errors.size() != 0 && env.cycle - start < 2000) @(posedge clk);
      if (env.memory.forced_errors.size() != 0) env.fail("responses of the stalled load did not all arrive");
      cycles(10);
      env.vrf_low_until = env.cycle;
      wait_idle();
    end

    check_status();
    if (env.corrected == 0 || env.uncorrectable == 0) env.fail("no errors were injected");

    // The counts are cleared by a core reset
    core_reset();
    wait_ready();
    check_status();

    // Both counts saturate
    $display("ecc: counts saturate");
    env.memory.order = ORDER_OLDEST;
    env.memory.single_permille = 1000;
    env.memory.double_permille = 500;
    for (int n = 0; n < 516; n++) env.push_load(40'h20_0000 + 40'(n * 2048), 37'd1, 256, 8'(n));
    wait_idle(80000);
    env.memory.single_permille = 0;
    env.memory.double_permille = 0;
    check_status();
  endtask

  task automatic test_backpressure();
    $display("backpressure: register file");
    env.vrf_ready_pct = 30;
    random_traffic(40, 30);
    wait_idle(60000);

    $display("backpressure: request credits");
    env.vrf_ready_pct = 100;
    configure(1, 32'h1213_2131, 37'd1, 37'd2, 37'd4);
    env.memory.latency_min = 2;
    env.memory.latency_max = 30;
    env.memory.credit_delay_max = 25;
    random_traffic(40, 40);
    wait_idle(60000);

    $display("backpressure: response credits");
    env.memory.latency_min = 1;
    env.memory.latency_max = 4;
    env.memory.credit_delay_max = 0;
    env.memory.order = ORDER_RANDOM;
    env.memory.response_hold_pct = 40;
    env.vrf_ready_pct = 60;
    configure(2, 32'h8888_8888, 37'd1, 37'd2, 37'd4);
    for (int n = 0; n < 64; n++) env.push_load(40'h9_0000 + 40'(n * 32), 37'd4, 1 + n % 5, 8'(n));
    random_traffic(30, 20);
    wait_idle(60000);

    $display("backpressure: store data and dispatch gaps");
    env.memory.response_hold_pct = 0;
    env.st_pct = 20;
    env.st_single_pct = 30;
    env.dispatch_pct = 30;
    env.junk = 1;
    random_traffic(40, 60);
    wait_idle(60000);
  endtask

  task automatic ring_registers();
    ring_byte_t stream[$];
    logic [63:0] value;
    $display("ring: registers and frames");
    ring.expect_register(REG_ID);
    ring.expect_register(REG_BUSY);
    ring.expect_register(REG_CREDITS);
    ring.expect_register(REG_HASH0 + 0);
    ring.expect_register(REG_HASH0 + 1);
    ring.expect_register(REG_HASH0 + 2);
    ring.read(REG_STATUS, value);
    if (value != 0) env.fail($sformatf("STATUS %h after reset", value));
    ring.expect_register(7'h08);
    ring.expect_register(7'h7F);

    // Writes to read-only and unused addresses, zero and oversize fields
    ring.write(REG_ID, 64'hFFFF_FFFF_FFFF_FFFF);
    ring.write(7'h08, 64'h1234);
    ring.write(REG_BUSY, 64'hFFFF_FFF0);
    ring.write(REG_CREDITS, 64'hFFFF_FFFF_0F0F_0F0F);
    ring.write(REG_HASH0 + 1, 64'hFFFF_FFFF_FFFF_FFFF);
    ring.expect_register(REG_ID);
    ring.expect_register(7'h08);
    ring.expect_register(REG_BUSY);
    ring.expect_register(REG_CREDITS);
    ring.expect_register(REG_HASH0 + 1);

    // Forwarded request, forwarded response, back-to-back frames, a partial frame
    ring.request_bytes(stream, 7'd3, 1'b1, REG_BUSY, 64'd9);
    ring.request_bytes(stream, 7'd0, 1'b1, REG_BUSY, 64'd7);
    ring.request_bytes(stream, 7'd0, 1'b0, REG_BUSY, 64'd0);
    stream.push_back({1'b1, 8'h80});
    stream.push_back({1'b1, 8'h02});
    for (int b = 0; b < 8; b++) stream.push_back({1'b1, 8'(b)});
    stream.push_back({1'b0, 8'h00});
    stream.push_back({1'b1, 8'h00});
    stream.push_back({1'b1, 8'h81});
    stream.push_back({1'b1, 8'h05});
    stream.push_back({1'b0, 8'h00});
    stream.push_back({1'b0, 8'h00});
    ring.request_bytes(stream, 7'd0, 1'b0, REG_BUSY, 64'd0);
    ring.request_bytes(stream, 7'd1, 1'b0, REG_CREDITS, 64'd0);
    ring.send(stream);
  endtask

  task automatic test_ring();
    int first;
    int start;
    int resumed;
    real rate;
    vmu_instr held;
    vmu_instr waiting;

    ring_registers();

    $display("ring: non-default busy time, credits and hash");
    configure(3, 32'h2F13_5A71, 37'h0_0000_0091, 37'h1_0000_0122, 37'h0_0400_0044);
    random_traffic(40, 40);
    wait_idle(40000);

    // A bank sends as soon as its busy time has passed, so one busy bank sends every busy_time cycles
    $display("ring: one bank kept busy at bank-busy times 1 and 3");
    for (int busy = 1; busy <= 3; busy += 2) begin
      configure(busy, 32'hFFFF_FFFF, 37'd1, 37'd2, 37'd4);
      env.push_load(40'h1D_0000, 37'd8, 256, 8'(busy));
      first = env.requests;
      while (env.requests < first + 32) @(posedge clk);
      first = env.requests;
      start = env.cycle;
      cycles(192);
      rate = real'(env.requests - first) / real'(env.cycle - start);
      $display("  busy time %0d: %0.3f requests per cycle on port 0", busy, rate);
      if (rate * busy < 0.98)
        env.fail($sformatf("port 0 sends %0.3f requests per cycle at busy time %0d, need %0.3f", rate, busy,
                           1.0 / busy));
      wait_idle();
    end

    // Commit under sustained dispatch: dispatch stops, the fetch waits for idle, then dispatch resumes
    $display("ring: commit under sustained dispatch");
    for (int n = 0; n < 120; n++) env.push_load(40'hA_0000 + 40'(n * 512), 37'd1, 64, 8'(n));
    first = env.accepted;
    while (env.accepted < first + 10) @(posedge clk);
    write_configuration(5, 32'h3333_3333, 37'h0_0000_0007, 37'h0_0000_0038, 37'h0_0000_01C0);
    start = env.epoch;
    if (env.dispatch.size() == 0) env.fail("dispatch queue ran empty before the commit");
    commit();
    resumed = env.accepted;
    if (env.dispatch.size() == 0) env.fail("dispatch queue ran empty during the commit");
    cycles(200);
    if (env.accepted <= resumed) env.fail("dispatch did not resume after the commit");
    if (env.epoch == start || env.epochs[env.epoch].busy != 5) env.fail("instructions after the commit did not take the new copy");
    wait_idle(40000);

    // R5: commit while store credits are still out
    $display("ring: commit with store credits outstanding");
    env.memory.latency_min = 20;
    env.memory.latency_max = 40;
    env.memory.credit_delay_max = 60;
    for (int n = 0; n < 8; n++) env.push_store(40'hB_0000 + 40'(n * 1024), 37'd1, 128, 8'(n));
    while (env.store_requests < 200) @(posedge clk);
    write_configuration(1, 32'h2121_2121, 37'd1, 37'd2, 37'd4);
    if (env.requests_idle()) env.fail("no store credits out at the commit");
    commit(0);
    for (int n = 0; n < 8; n++) env.push_load(40'hB_0000 + 40'(n * 1024), 37'd1, 128, 8'(n));
    wait_idle(40000);
    if (env.commit_applied_cycle < env.commit_cycle) env.fail("commit with credits out was not fetched");
    if (env.epochs[env.epoch].busy != 1) env.fail("loads after the commit did not take the new copy");
    env.memory.latency_min = 3;
    env.memory.latency_max = 3;
    env.memory.credit_delay_max = 0;

    // Unaligned unit-stride loads with a hash across bits 0 to 5
    $display("ring: unaligned unit-stride loads, hash {0,3} {1,4} {2,5}");
    configure(2, 32'h8888_8888, 37'h09, 37'h12, 37'h24);
    for (int n = 0; n < 24; n++) env.push_load(40'hC_0008 + 40'(n * 2048), 37'd1, 256, 8'(n));
    start = env.drained_elements;
    while (env.drained_elements < start + 768) @(posedge clk);
    measure_drain(1024, rate);
    $display("FIGURE unaligned_load_elems_per_cycle %0.2f", rate);
    if (rate < 3.995) env.fail($sformatf("unaligned loads drain %0.3f elements per cycle, need 4.00", rate));
    wait_idle();

    // Instructions taken before a commit keep the old hash while they wait at the range check
    $display("ring: commit while a load waits at the range check behind a store");
    write_configuration(2, 32'h8888_8888, 37'h02, 37'h04, 37'h01);
    env.st_limit = env.st_planned;
    held = env.store(40'h1A_0010, 37'd1, 4, 8'h60);
    waiting = env.load(40'h1A_0000, 37'd1, 256, 8'h61);
    env.push_load(40'h1A_1000, 37'd1, 64, 8'h62);
    start = env.cycle;
    while (env.dispatch.size() > 0 && env.cycle - start < 200) @(posedge clk);
    commit(0);
    cycles(60);
    if (waiting.sent != 0) env.fail("load sent before the overlapping store had its data");
    env.st_limit = -1;
    wait_idle(40000);
    if (env.commit_applied_cycle < env.commit_cycle) env.fail("commit behind a held store was not fetched");

    // The same while a load waits in the generator for a load data queue group
    $display("ring: commit while a load waits for a load data queue group");
    write_configuration(2, 32'h8888_8888, 37'd1, 37'd2, 37'd4);
    env.vrf_low_until = env.cycle + 100000;
    held = env.load(40'h1B_0000, 37'd1, 256, 8'h63);
    waiting = env.load(40'h1B_1000, 37'd1, 256, 8'h64);
    env.push_load(40'h1B_2000, 37'd1, 64, 8'h65);
    env.push_load(40'h1B_3000, 37'd1, 64, 8'h66);
    start = env.cycle;
    while ((env.dispatch.size() > 0 || held.sent < held.vl || !env.credits_home()) && env.cycle - start < 2000)
      @(posedge clk);
    commit(0);
    cycles(100);
    if (waiting.sent != 0) env.fail("load sent while all load data queue groups were taken");
    env.vrf_low_until = env.cycle;
    wait_idle(40000);
    if (env.commit_applied_cycle < env.commit_cycle) env.fail("commit behind a waiting load was not fetched");
  endtask

  task automatic test_head_latency();
    $display("head latency: four responses to one register file in one cycle, head last");
    env.memory.order = ORDER_GATHER;
    env.memory.gather_count = 4;
    env.memory.gather_wait = 80;
    for (int round = 0; round < 40; round++) begin
      for (int n = 0; n < 4; n++) env.push_load(40'hD_0000 + 40'(round * 64 + n * 8), 37'd1, 1, 8'(n));
      wait_idle();
    end
    $display("head latency: mixed lengths");
    for (int round = 0; round < 20; round++) begin
      for (int n = 0; n < 4; n++) env.push_load(40'hE_0000 + 40'(round * 512 + n * 64), 37'd1, 1 + 4 * (n % 2), 8'(n));
      wait_idle();
    end
    env.memory.order = ORDER_RANDOM;
    for (int n = 0; n < 32; n++) env.push_load(40'hF_0000 + 40'(n * 256), 37'd4, 9, 8'(n));
    wait_idle();
    if (env.head_samples == 0) env.fail("no head element was measured");
    $display("  %0d head elements measured, %0d cycles with responses sharing a destination", env.head_samples,
             env.shared_destination_cycles);
  endtask

  task automatic test_stores();
    int first;
    int start;
    real rate;
    $display("stores: back-to-back unit-stride stores");
    for (int n = 0; n < 16; n++) env.push_store(40'h10_0000 + 40'(n * 2048), 37'd1, 256, 8'(n));
    while (env.st_next < 1024) @(posedge clk);
    first = env.st_next;
    start = env.cycle;
    cycles(512);
    rate = real'(env.st_next - first) / real'(env.cycle - start);
    $display("FIGURE store_elems_per_cycle %0.2f", rate);
    if (rate < 1.995) env.fail($sformatf("st_ takes %0.3f elements per cycle, need 2.00", rate));
    wait_idle();
    for (int n = 0; n < 16; n += 5) env.push_load(40'h10_0000 + 40'(n * 2048), 37'd1, 256, 8'(n));
    env.push_store(40'h11_0000, 37'd1, 3, 8'h40);
    env.push_store(40'h11_0100, -37'sd1, 5, 8'h41);
    env.push_load(40'h11_0000, 37'd1, 3, 8'h42);
    env.push_load(40'h11_00E0, 37'd1, 5, 8'h43);
    wait_idle();
  endtask

  task automatic test_resets();
    logic [63:0] value;
    int first;
    ring_byte_t stream[$];
    logic out;

    // Release the core reset at each clk edge of a ring cycle
    $display("resets: readies after a core reset released at each phase of ring_clk");
    $display("  window %0d to %0d clk edges at %0.3f ns, ring_clk %0.0f ns, %0d phases", ready_edges_min(),
             ready_edges_max(), period, RING_PERIOD, ring_phases());
    for (int phase = 0; phase < ring_phases(); phase++) begin
      int edges;
      reset_to_ready(phase, edges);
      $display("  phase %0d: disp_ready high after clk edge %0d", phase, edges);
      if (edges < ready_edges_min() || edges > ready_edges_max())
        env.fail($sformatf("disp_ready rose %0d clk edges after rst_n, expected %0d to %0d", edges, ready_edges_min(),
                           ready_edges_max()));
    end

    $display("resets: core reset alone in mid-traffic, non-default configuration");
    configure(3, 32'h5A5A_5A5A, 37'h0_0000_0013, 37'h0_0000_0026, 37'h0_0000_004C);
    env.dispatch_pct = 100;
    random_traffic(60, 40);
    first = env.accepted;
    while (env.accepted < first + 12) @(posedge clk);
    while (!drive.disp_valid || !drive.st_valid) @(posedge clk);
    core_reset(6, 1);
    wait_idle(40000);
    if (env.epochs[env.epoch].busy != 3) env.fail("bench lost the ring configuration");

    $display("resets: ring reset alone in mid-traffic");
    random_traffic(60, 40);
    first = env.accepted;
    while (env.accepted < first + 12) @(posedge clk);
    fork
      begin
        stream.delete();
        ring.request_bytes(stream, 7'd0, 1'b1, REG_BUSY, 64'd9);
        ring.send(stream);
      end
      begin
        repeat (6) @(posedge ring_clk);
        ring_reset();
      end
    join
    ring.read(REG_BUSY, value);
    if (value != 2) env.fail($sformatf("BUSY %h after the ring reset", value));
    ring.expect_register(REG_CREDITS);
    ring.expect_register(REG_HASH0 + 0);
    wait_idle(40000);
    random_traffic(20, 40);
    wait_idle(40000);
    configure(2, 32'h8888_8888, 37'd1, 37'd2, 37'd4);
    random_traffic(20, 40);
    wait_idle(40000);

    // A core reset released while the ring is still in reset fetches the ring's reset values
    $display("resets: core reset released inside a ring reset");
    write_configuration(7, 32'h3636_3636, 37'h0_0000_0015, 37'h0_0000_002A, 37'h0_0000_0054);
    random_traffic(20, 40);
    first = env.accepted;
    while (env.accepted < first + 4) @(posedge clk);
    @(posedge ring_clk);
    #3;
    ring_rst_n = 0;
    env.ring_reset(1);
    core_reset(8);
    cycles(60);
    if (disp_ready) env.fail("disp_ready rose before the ring reset ended");
    @(posedge ring_clk);
    #3;
    ring_rst_n = 1;
    env.ring_reset(0);
    wait_ready();
    if (env.epochs[env.epoch].busy != 2) env.fail("bench did not take the reset configuration");
    wait_idle(40000);

    // Ring access in the first cycle after the ring reset ends
    $display("resets: ring access right after the ring reset");
    ring_reset();
    ring.read(REG_BUSY, value);

    // Ring reset alone, released inside frames that pass to other nodes
    $display("resets: ring reset released at each byte of a passing frame");
    for (int position = 0; position < 10; position++) ring_release_in_frame(position);
    $display("resets: ring reset released after a low cycle in the last reset cycle, and one cycle earlier");
    ring_release_after_gap(1);
    ring_release_after_gap(0);

    $display("resets: TAP reset alone in mid-traffic");
    random_traffic(60, 40);
    first = env.accepted;
    while (env.accepted < first + 12) @(posedge clk);
    tap.reset_by_tms();
    tap.step(1'b1, 1'b0, out);
    tap.step(1'b1, 1'b0, out);
    tap.step(1'b0, 1'b0, out);
    tap.step(1'b0, 1'b0, out);
    tap.step(1'b0, 1'b1, out);
    tap.step(1'b0, 1'b1, out);
    @(negedge tck);
    #3;
    trst_n = 0;
    repeat (4) @(posedge tck);
    @(negedge tck);
    #1;
    trst_n = 1;
    tap.step(1'b0, 1'b0, out);
    tap.shift_data(64'd0, 32, value);
    if (value[31:0] != IDCODE_VALUE) env.fail($sformatf("IDCODE %h after trst_n", value[31:0]));
    wait_idle(40000);
  endtask

  // BIST loaded over six loads to one destination whose responses the memory
  // holds back, then left by trst_n alone and BYPASS. Only a core reset may
  // raise a ready again, and the unit must work after it.
  task automatic bist_left_by_tap_reset();
    vmu_instr loads[6];
    logic [3:0] captured;
    bit done;
    int start;
    $display("tap: BIST over six outstanding loads to one destination, left by trst_n and BYPASS");
    env.memory.hold_responses = 1;
    for (int n = 0; n < 6; n++) loads[n] = env.load(40'h1C_0000 + 40'(n * 256), 37'd1, 1, 8'(8'h80 + n));
    start = env.cycle;
    while (env.memory.pool.size() < 6 && env.cycle - start < 400) @(posedge clk);
    foreach (loads[n])
      if (loads[n].sent != 1 || loads[n].drained != 0 || env.memory.pool.size() != 6)
        env.fail($sformatf("%s not outstanding before BIST", loads[n].describe()));

    done = 0;
    fork
      begin
        // Offer more work once the hold is on, so that a ready would take it
        tap.load_instruction(IR_BIST, captured);
        while (!env.hold) @(posedge clk);
        env.push_load(40'h1C_1000, 37'd1, 16, 8'h90);
        env.push_store(40'h1C_2000, 37'd1, 8, 8'h91);
        tap.idle(2);

        // Reset the TAP alone, then load BYPASS from Run-Test/Idle
        @(negedge tck);
        #3;
        trst_n = 0;
        repeat (4) @(posedge tck);
        @(negedge tck);
        #1;
        trst_n = 1;
        tap.idle(1);
        tap.load_instruction(IR_BYPASS, captured);
        cycles(300);
        done = 1;
      end
      begin
        // Watch both readies from the cycle the hold must be on
        while (!env.hold) @(posedge clk);
        while (!done) begin
          @(negedge clk);
          #0.01;
          if (disp_ready || st_ready) begin
            env.fail($sformatf("disp_ready %b st_ready %b after BIST was left without a core reset", disp_ready,
                               st_ready));
            break;
          end
        end
      end
    join
    if (!env.hold) env.fail("bench hold not active after BIST was left by trst_n");

    // A core reset with the memory's own clears the hold
    core_reset();
    env.memory.hold_responses = 0;
    wait_ready();
    wait_idle(40000);
    random_traffic(20, 40);
    wait_idle(40000);
  endtask

  // BIST run length and scan timing
  localparam int BIST_RUN_CYCLES = 647;
  localparam int BIST_WAIT_TCK = 60;
  localparam int BIST_MARGIN_TCK = 3;
  localparam int BIST_SYNC_TCK = 2;
  localparam int BIST_SCAN_TCK = 3 + 16 + 2;
  localparam int CAPTURE_TCK = 3;

  function automatic real bist_run_tck();
    return BIST_RUN_CYCLES * period / TCK_PERIOD;
  endfunction

  // BIST capture points after Update-DR
  // The first capture comes a margin of whole tck cycles before the last tck cycle
  // that ends inside the run, so done cannot have crossed yet. The second waits the
  // procedure's 60 tck cycles, or longer if the run's end, the two synchronizer
  // edges and the margin need more.
  function automatic int bist_first_capture();
    return int'($floor(bist_run_tck())) - BIST_MARGIN_TCK;
  endfunction

  function automatic int bist_second_capture();
    int least;
    least = int'($ceil(bist_run_tck())) + BIST_SYNC_TCK + BIST_MARGIN_TCK;
    return least > BIST_WAIT_TCK ? least : BIST_WAIT_TCK;
  endfunction

  task automatic test_tap();
    logic [63:0] value;
    logic [3:0] captured;
    int first;
    int start;

    $display("tap: IDCODE and BYPASS");
    tap.reset_by_tms();
    tap.shift_data(64'd0, 32, value);
    if (value[31:0] != IDCODE_VALUE) env.fail($sformatf("IDCODE %h", value[31:0]));
    tap.load_instruction(IR_IDCODE, captured);
    tap.shift_data(64'hFFFF_FFFF, 32, value);
    if (value[31:0] != IDCODE_VALUE) env.fail($sformatf("IDCODE %h after loading it", value[31:0]));
    tap.load_instruction(IR_BYPASS, captured);
    tap.shift_data(64'h0000_0000_B5A3_96C7, 33, value);
    if (value[32:0] != {32'hB5A3_96C7, 1'b0}) env.fail($sformatf("BYPASS shifted out %h", value[32:0]));
    tap.load_instruction(4'b0110, captured);
    tap.shift_data(64'h0000_0000_0000_00D3, 9, value);
    if (value[8:0] != {8'hD3, 1'b0}) env.fail($sformatf("unused code shifted out %h", value[8:0]));

    // R6: BIST loaded in mid-traffic; nothing is accepted until a core reset
    $display("tap: BIST loaded in mid-traffic");
    configure(4, 32'h7777_7777, 37'h0_0000_0025, 37'h0_0000_004A, 37'h0_0000_0094);
    random_traffic(80, 40);
    first = env.accepted;
    while (env.accepted < first + 15) @(posedge clk);
    tap.load_instruction(IR_BIST, captured);
    tap.shift_data(64'd1, 16, value);
    start = env.cycle;
    tap.shift_data(64'd0, 16, value);
    if (value[0]) env.fail($sformatf("BIST reports done %0d cycles after its start", env.cycle - start));

    // Capture once before the run ends and once after done has crossed
    tap.idle(bist_first_capture() - BIST_SCAN_TCK - CAPTURE_TCK);
    tap.shift_data(64'd0, 16, value);
    $display("  BIST register %h captured %0d cycles after Update-DR", value[15:0], tap.capture_cycle - start);
    if (value[0] || tap.capture_cycle - start >= BIST_RUN_CYCLES)
      env.fail($sformatf("BIST reports done %b at capture %0d cycles after Update-DR, the run takes %0d", value[0],
                         tap.capture_cycle - start, BIST_RUN_CYCLES));
    tap.idle(bist_second_capture() - bist_first_capture() - BIST_SCAN_TCK);
    tap.shift_data(64'd0, 16, value);
    $display("  BIST register %h captured %0d cycles after Update-DR", value[15:0], tap.capture_cycle - start);
    if (!value[0]) env.fail($sformatf("BIST did not finish within %0d tck cycles", bist_second_capture()));
    if (value[15:1] != 0) env.fail($sformatf("BIST failed: register %h", value[15:0]));

    // Leaving the TAP does not release the hold
    tap.load_instruction(IR_BYPASS, captured);
    trst_n = 0;
    #40;
    trst_n = 1;
    cycles(200);
    if (!env.hold) env.fail("bench hold not active");
    core_reset();
    wait_idle(40000);
    bist_left_by_tap_reset();

    // Scan mode, left with a ring and core reset that fetches the ring's reset values
    $display("tap: scan mode entered and left");
    configure(6, 32'h4444_4444, 37'h0_0000_0111, 37'h0_0000_0222, 37'h0_0000_0444);
    random_traffic(20, 40);
    first = env.accepted;
    while (env.accepted < first + 5) @(posedge clk);
    tap.load_instruction(IR_SCAN, captured);
    env.scan_mode = 1;
    ring.checking = 0;
    cycles(20);
    for (int n = 0; n < 200; n++) begin
      @(posedge clk);
      #(period * 0.2);
      scan_en = (n < 180);
      scan_in = 24'(env.rand32());
    end
    @(posedge clk);
    #(period * 0.2);
    scan_en = 0;
    scan_in = '0;
    tap.load_instruction(IR_BYPASS, captured);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 0;
    rst_n = 0;
    env.ring_reset(1);
    repeat (5) @(posedge ring_clk);
    #2;
    ring_rst_n = 1;
    env.ring_reset(0);
    repeat (3) @(posedge ring_clk);
    ring.checking = 1;
    @(posedge clk);
    #(period * 0.3);
    rst_n = 1;
    wait_ready();
    ring.expect_register(REG_BUSY);
    ring.expect_register(REG_CREDITS);
    ring.expect_register(REG_HASH0 + 0);
    ring.expect_register(REG_HASH0 + 1);
    ring.expect_register(REG_HASH0 + 2);
    if (env.epochs[env.epoch].busy != 2) env.fail("bench did not take the reset configuration");
    random_traffic(30, 40);
    wait_idle(40000);
  endtask

  task automatic test_random();
    $display("random: seed %0d", seed);
    env.junk = 1;
    env.memory.order = ORDER_RANDOM;
    env.memory.latency_min = 1;
    env.memory.latency_max = 12;
    env.memory.credit_delay_max = 6;
    env.memory.response_hold_pct = 20;
    env.memory.single_permille = 20;
    env.memory.double_permille = 10;
    env.vrf_ready_pct = 70;
    env.dispatch_pct = 80;
    env.st_pct = 70;
    env.st_single_pct = 10;
    random_traffic(120, 40);
    wait_idle(80000);
    configure(env.pick(1, 4), {env.rand32()} | 32'h1111_1111, 37'(env.rand32()), 37'(env.rand32()) << 3,
              {env.rand32(), 5'd0});
    random_traffic(120, 40);
    wait_idle(80000);
    check_status();
  endtask

  initial begin
    arguments();
    $display("run: test=%s seed=%0d period %0.3f ns", test, seed, period);
    clocks();
    fork
      cycle_loop();
      watchdog();
    join_none
    start_up();
    case (test)
      "workload": test_workload();
      "hazards": test_hazards();
      "ecc": test_ecc();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "head_latency": test_head_latency();
      "stores": test_stores();
      "resets": test_resets();
      "tap": test_tap();
      "random": test_random();
      default: env.fail($sformatf("unknown test %s", test));
    endcase
    wait_idle();
    cycles(20);
    $display("  %0d instructions, %0d requests (%0d store), %0d responses (%0d and %0d with one and two bits inverted), %0d beats",
             env.accepted, env.requests, env.store_requests, env.responses, env.injected_single,
             env.injected_double, env.drained_beats);
    $display("FIGURE head_latency_cycles %0d", env.head_latency);
    $display("FIGURE cycles %0d", env.cycle);
    if (env.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", env.errors);
    $finish;
  end

endmodule
