// Memory request registers

module vmu_mem_req (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [7:0]          issue,
  input  logic [7:0][45:0]    bank_head_data,
  input  logic [1:0][63:0]    store_data,
  input  logic [1:0][7:0]     store_check,
  output logic [7:0]          mreq_valid,
  output logic [7:0]          mreq_write,
  output logic [295:0]        mreq_addr,
  output logic [63:0]         mreq_tag,
  output logic [511:0]        mreq_wdata,
  output logic [63:0]         mreq_wcheck,
  output logic [1:0]          store_sent
);

  // Register each port, zero while it sends nothing
  for (genvar port = 0; port < 8; port++) begin : g_port
    logic       send;
    logic       write;
    logic       file;

    assign send = issue[port] & reset_n;
    assign write = send & bank_head_data[port][45];
    assign file = bank_head_data[port][37];

    always_ff @(posedge clk) begin
      mreq_valid[port] <= send;
      mreq_write[port] <= write;
      mreq_addr[37 * port +: 37] <= send ? bank_head_data[port][36:0] : '0;
      mreq_tag[8 * port +: 8] <= send ? bank_head_data[port][44:37] : '0;
      mreq_wdata[64 * port +: 64] <= write ? store_data[file] : '0;
      mreq_wcheck[8 * port +: 8] <= write ? store_check[file] : '0;
    end
  end

  // Count the store elements on the ports in this cycle
  assign store_sent = 2'(mreq_write[0]) + 2'(mreq_write[1]) + 2'(mreq_write[2]) + 2'(mreq_write[3])
                    + 2'(mreq_write[4]) + 2'(mreq_write[5]) + 2'(mreq_write[6]) + 2'(mreq_write[7]);

endmodule
