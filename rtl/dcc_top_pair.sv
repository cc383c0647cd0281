// OR of the clamped results of two tiles that share a spine.
module dcc_top_pair (
  input  logic [1:0][515:0] tile_result,  // clamped {data, count, valid} of the two tiles
  output logic [515:0]      pair_result
);

  assign pair_result = tile_result[0] | tile_result[1];

endmodule
