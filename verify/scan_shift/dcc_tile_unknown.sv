// Powered-down encoder tile, which drives every output unknown.
module dcc_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         blk_valid,
  input  logic [511:0] blk_data,
  output logic         res_valid,
  output logic [2:0]   res_count,
  output logic [511:0] res_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  assign res_valid = 1'bx;
  assign res_count = 'x;
  assign res_data = 'x;
  assign scan_out = 'x;

endmodule
