// Dispatch queue

module vmu_dispatch_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        dispatch_enable,
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic        disp_store,
  input  logic [36:0] disp_base,
  input  logic [36:0] disp_stride,
  input  logic [8:0]  disp_vl,
  input  logic [7:0]  disp_tag,
  output logic        head_valid,
  input  logic        head_ready,
  output logic        head_store,
  output logic [36:0] head_base,
  output logic [36:0] head_stride,
  output logic [8:0]  head_vl,
  output logic [7:0]  head_tag,
  output logic        empty
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             room;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;
  logic [1:0]       entry_write;
  logic [1:0]       entry_clock;
  logic [1:0][91:0] entry_fields;
  logic [91:0]      head_fields;

  // Accept while an entry is free
  assign disp_ready = dispatch_enable & room;
  assign push = disp_valid & disp_ready;
  assign pop = head_valid & head_ready;
  assign head_valid = (count != 2'd0);
  assign empty = (count == 2'd0);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      room <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      room <= (count_next != 2'd2);
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // Store the instruction fields
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_write[entry] = push & (write_pointer == 1'(entry));

    vmu_clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[entry])
    );

    logic [91:0] fields;

    always_ff @(posedge entry_clock[entry]) begin
      fields <= {disp_store, disp_base, disp_stride, disp_vl, disp_tag};
    end

    assign entry_fields[entry] = fields;
  end

  // Present the oldest entry
  assign head_fields = entry_fields[read_pointer];
  assign {head_store, head_base, head_stride, head_vl, head_tag} = head_fields;

endmodule
