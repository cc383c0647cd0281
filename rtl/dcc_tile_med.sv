// Median edge residual of one 8-bit channel.
module dcc_tile_med (
  input  logic [7:0] current,
  input  logic [7:0] left,
  input  logic [7:0] upper,
  input  logic [7:0] corner,      // upper-left
  input  logic       left_only,   // first pixel row, predicted from the left alone
  output logic [7:0] residual
);

  logic [7:0] from_left;
  logic [7:0] from_upper;
  logic [7:0] from_gradient;
  logic       left_lower;
  logic       corner_high;
  logic       corner_low;
  logic       use_left;
  logic       use_upper;
  logic       use_gradient;

  // CANDIDATE RESIDUALS
  // Each candidate is formed in parallel with the compares to keep the select last.
  assign from_left = current - left;
  assign from_upper = current - upper;
  assign from_gradient = (current + corner) - (left + upper);

  // COMPARES
  assign left_lower = left < upper;
  assign corner_high = (corner >= left) & (corner >= upper);
  assign corner_low = (corner <= left) & (corner <= upper);

  // SELECT
  assign use_left = left_only | (corner_high & left_lower) | (~corner_high & corner_low & ~left_lower);
  assign use_upper = ~left_only & ((corner_high & ~left_lower) | (~corner_high & corner_low & left_lower));
  assign use_gradient = ~left_only & ~corner_high & ~corner_low;

  assign residual = ({8{use_left}} & from_left)
                  | ({8{use_upper}} & from_upper)
                  | ({8{use_gradient}} & from_gradient);

endmodule
