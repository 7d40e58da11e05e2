// Adhafera-VMU top

module vmu #(
  parameter int RANGE_ENTRIES = 16
) (
  // Core clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // Dispatch
  input  logic          disp_valid,
  output logic          disp_ready,
  input  logic          disp_store,
  input  logic [39:0]   disp_base,
  input  logic [36:0]   disp_stride,
  input  logic [8:0]    disp_vl,
  input  logic [7:0]    disp_tag,

  // Store data
  input  logic          st_valid,
  output logic          st_ready,
  input  logic [127:0]  st_data,
  input  logic [1:0]    st_mask,

  // Register-file drain
  output logic          vrf_valid,
  input  logic          vrf_ready,
  output logic [255:0]  vrf_data,
  output logic [3:0]    vrf_mask,
  output logic [3:0]    vrf_error,
  output logic [7:0]    vrf_tag,
  output logic [5:0]    vrf_index,
  output logic          vrf_last,

  // Memory requests, port k in bits of slice k
  output logic [7:0]    mreq_valid,
  output logic [7:0]    mreq_write,
  output logic [295:0]  mreq_addr,
  output logic [63:0]   mreq_tag,
  output logic [511:0]  mreq_wdata,
  output logic [63:0]   mreq_wcheck,
  input  logic [7:0]    mreq_credit,

  // Memory responses, channel j in bits of slice j
  input  logic [3:0]    mrsp_valid,
  input  logic [31:0]   mrsp_tag,
  input  logic [255:0]  mrsp_data,
  input  logic [31:0]   mrsp_check,
  output logic [3:0]    mrsp_credit,

  // Register ring
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  // Test access port
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  // Scan
  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

endmodule
