// Register ring master and node checker

`timescale 1ns / 1ps

module vmu_ring_master
  import vmu_model_pkg::*;
  import vmu_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       node_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  ring_input_t inputs[$];
  ring_expect_t expected[$];
  ring_byte_t observed[$];
  int cycle = 0;
  bit checking = 0;
  bit mismatch = 0;
  string label = "";

  // Drive one byte a cycle and compare the node's output with the expectation.
  // A stream may also reset this node alone, with the bench's copy of its registers.
  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    node_rst_n = 1;
    forever begin
      ring_input_t b;
      ring_expect_t e;
      @(posedge ring_clk);
      #1;
      b.valid = 0;
      b.data = '0;
      b.reset = 0;
      b.apply = 0;
      if (inputs.size() > 0) b = inputs.pop_front();
      ring_in_valid = b.valid;
      ring_in_data = b.data;
      if (b.reset && node_rst_n) env.ring_reset(1);
      node_rst_n = !b.reset;
      #7;
      if (!ring_rst_n) begin
        foreach (expected[n]) expected[n].care = 0;
        foreach (inputs[n]) inputs[n].apply = 0;
      end
      e.care = 1;
      e.valid = 0;
      e.data = '0;
      if (expected.size() > 0) begin
        e = expected.pop_front();
        observed.push_back({ring_out_valid, ring_out_data});
      end
      if (checking && ring_rst_n && node_rst_n) begin
        if (!ring_out_valid && ring_out_data != 0)
          env.fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
        // Report the first cycle of each run of mismatches
        if (e.care && (ring_out_valid != e.valid || (e.valid && ring_out_data != e.data))) begin
          if (!mismatch)
            env.fail_kind({"ring", label}, $sformatf("ring cycle %0d%s: ring_out %b/%h, expected %b/%h", cycle,
                                                     label, ring_out_valid, ring_out_data, e.valid, e.data));
          mismatch = 1;
        end else begin
          mismatch = 0;
        end
      end
      if (b.apply && ring_rst_n) env.ring_write(b.address, b.value);
      cycle++;
    end
  end

  // Plan and send the queued streams one at a time
  ring_byte_t jobs[$][$];
  int job_reset_from[$];
  int job_reset_to[$];
  int issued = 0;
  int finished = 0;
  ring_byte_t result[$];

  initial begin
    ring_input_t in[$];
    ring_expect_t out[$];
    forever begin
      @(posedge ring_clk);
      if (jobs.size() == 0) continue;
      vmu_ring_node::plan(jobs[0], env.ring, in, out, job_reset_from[0], job_reset_to[0]);
      void'(jobs.pop_front());
      void'(job_reset_from.pop_front());
      void'(job_reset_to.pop_front());
      observed.delete();
      foreach (in[t]) inputs.push_back(in[t]);
      foreach (out[t]) expected.push_back(out[t]);
      while (expected.size() > 0) @(posedge ring_clk);
      result = observed;
      finished++;
    end
  end

  // Send a stream, holding this node's reset while bytes reset_from to reset_to are driven
  task automatic send(input ring_byte_t stream[$], input int reset_from = -1, input int reset_to = -1);
    int ticket;
    ticket = ++issued;
    jobs.push_back(stream);
    job_reset_from.push_back(reset_from);
    job_reset_to.push_back(reset_to);
    while (finished < ticket) @(posedge ring_clk);
  endtask

  function automatic void request_bytes(ref ring_byte_t stream[$], input logic [6:0] hop, input bit write,
                                        input logic [6:0] address, input logic [63:0] value);
    vmu_ring_node::request(stream, hop, write, address, value);
  endfunction

  task automatic write(input logic [6:0] address, input logic [63:0] value);
    ring_byte_t stream[$];
    request_bytes(stream, 7'd0, 1'b1, address, value);
    send(stream);
  endtask

  task automatic read(input logic [6:0] address, output logic [63:0] value);
    ring_byte_t stream[$];
    request_bytes(stream, 7'd0, 1'b0, address, 64'd0);
    send(stream);
    value = '0;
    for (int b = 0; b < 8; b++) value[8*b +: 8] = result[3 + b].data;
  endtask

  // Read a register and compare it with the bench's copy
  task automatic expect_register(input logic [6:0] address);
    logic [63:0] value;
    read(address, value);
  endtask

endmodule
