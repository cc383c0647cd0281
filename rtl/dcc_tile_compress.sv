// Code of one fragment with the block's per-channel widths, R in the low bits.
module dcc_tile_compress (
  input  logic [31:0] fragment,
  input  logic [31:0] channel_mask,
  input  logic [3:0]  green_shift,   // W_R
  input  logic [4:0]  blue_shift,    // W_R + W_G
  input  logic [4:0]  alpha_shift,   // W_R + W_G + W_B
  output logic [31:0] code
);

  logic [31:0] masked;
  logic [31:0] green;
  logic [31:0] blue;
  logic [31:0] alpha;

  assign masked = fragment & channel_mask;

  assign green = {24'd0, masked[15:8]} << green_shift;
  assign blue = {24'd0, masked[23:16]} << blue_shift;
  assign alpha = {24'd0, masked[31:24]} << alpha_shift;

  assign code = {24'd0, masked[7:0]} | green | blue | alpha;

endmodule
