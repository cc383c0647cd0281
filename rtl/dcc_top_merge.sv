// Result merge of one tile group with the bypass gate of its input bus.
module dcc_top_merge #(
  parameter int TILES = 4
) (
  input  logic [TILES-1:0][515:0] tile_result,  // clamped {data, count, valid}
  input  logic                   bypass,
  input  logic [511:0]           input_bus,
  output logic                   result_valid,
  output logic [2:0]             result_count,
  output logic [511:0]           result_data
);

  logic [515:0] tile_any;

  // TILE OR
  always_comb begin
    tile_any = '0;
    for (int t = 0; t < TILES; t++) begin
      tile_any = tile_any | tile_result[t];
    end
  end

  // BYPASS GATE
  assign result_valid = tile_any[0];
  assign result_count = tile_any[3:1];
  assign result_data = tile_any[515:4] | (input_bus & {512{bypass}});

endmodule
