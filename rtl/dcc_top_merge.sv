// Result merge of one tile group with the bypass gate of its input bus.
module dcc_top_merge (
  input  logic [3:0][515:0] tile_result,  // clamped {data, count, valid} of the four tiles
  input  logic              bypass,
  input  logic [511:0]      input_bus,
  output logic              result_valid,
  output logic [2:0]        result_count,
  output logic [511:0]      result_data
);

  logic [515:0] tile_any;

  // TILE OR
  assign tile_any = tile_result[0] | tile_result[1] | tile_result[2] | tile_result[3];

  // BYPASS GATE
  assign result_valid = tile_any[0];
  assign result_count = tile_any[3:1];
  assign result_data = tile_any[515:4] | (input_bus & {512{bypass}});

endmodule
