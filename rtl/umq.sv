// Madura-UMQ top level: ports only until the units are joined
module umq
  import umq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Arrivals
  input  logic        arr_valid,
  output logic        arr_ready,
  input  logic [4:0]  arr_ring,
  input  logic [19:0] arr_source,
  input  logic [31:0] arr_tag,
  input  logic [1:0]  arr_flags,
  input  logic [31:0] arr_handle,

  // Receive requests
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [4:0]  req_ring,
  input  logic [19:0] req_source,
  input  logic        req_any_source,
  input  logic [31:0] req_tag,
  input  logic [31:0] req_tag_mask,
  input  logic [7:0]  req_id,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [7:0]  res_id,
  output logic        res_hit,
  output logic [1:0]  res_flags,
  output logic [31:0] res_handle,
  output logic [19:0] res_source,
  output logic [31:0] res_tag,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
