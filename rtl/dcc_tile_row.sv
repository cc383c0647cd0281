// Dedup, residuals and difference widths of one pixel row, row 0 in cycle 1 and row 1 in cycle 2.
module dcc_tile_row (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [511:0]         row_samples,    // beat register
  input  logic                 row0_write,
  input  logic                 row1_write,
  output logic [7:0][5:0]      pixel_pointers,
  output logic [7:0][2:0]      pixel_distinct,
  output logic [7:1][31:0]     residual,
  output logic [31:0]          difference_significance
);

  logic [3:0][31:0] first;
  logic [3:0][5:0]  pointers;
  logic [3:0][2:0]  distinct;
  logic [3:0][31:0] row_residual;
  logic [3:0][31:0] pixel_significance;
  logic [31:0]      row_significance;
  logic [3:0][31:0] upper_first;

  // DEDUP AND DIFFERENCE SIGNIFICANCE
  for (genvar x = 0; x < 4; x++) begin : g_pixel
    logic [127:0]     samples;
    logic [2:0][31:0] difference;
    logic [2:0][31:0] significance;

    assign samples = row_samples[128*x +: 128];
    assign first[x] = samples[31:0];

    dcc_tile_dedup u_dedup (
      .samples  (samples),
      .pointers (pointers[x]),
      .distinct (distinct[x])
    );

    // A repeated sample has the difference of the fragment it repeats, so every sample can
    // join the width select without waiting for the compaction.
    for (genvar s = 1; s < 4; s++) begin : g_sample
      for (genvar c = 0; c < 4; c++) begin : g_channel
        assign difference[s-1][8*c +: 8] = samples[32*s + 8*c +: 8] - samples[8*c +: 8];
      end

      dcc_tile_sign u_sign (
        .fragment     (difference[s-1]),
        .significance (significance[s-1])
      );
    end

    assign pixel_significance[x] = significance[0] | significance[1] | significance[2];
  end

  // The width thermometer is formed after the OR over all values, in the width select.
  assign row_significance = pixel_significance[0] | pixel_significance[1] | pixel_significance[2] | pixel_significance[3];

  // RESIDUALS
  // Row 0 is predicted from the left. Row 1 uses the upper neighbor at x = 0 and the median elsewhere.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign row_residual[0][8*c +: 8] = first[0][8*c +: 8] - upper_first[0][8*c +: 8];

    for (genvar x = 1; x < 4; x++) begin : g_pixel
      dcc_tile_med u_med (
        .current   (first[x][8*c +: 8]),
        .left      (first[x-1][8*c +: 8]),
        .upper     (upper_first[x][8*c +: 8]),
        .corner    (upper_first[x-1][8*c +: 8]),
        .left_only (row0_write),
        .residual  (row_residual[x][8*c +: 8])
      );
    end
  end

  // ROW 0 STORE
  // Row 0 keeps its first fragments for the median predictor of row 1 in the next cycle.
  logic             row0_clk;
  logic [3:0][5:0]  row0_pointers;
  logic [3:0][2:0]  row0_distinct;
  logic [3:1][31:0] row0_residual;

  dcc_clock_gate u_row0_gate (
    .clk         (clk),
    .enable      (row0_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row0_clk)
  );

  always_ff @(posedge row0_clk) begin
    row0_pointers <= pointers;
    row0_distinct <= distinct;
    row0_residual <= row_residual[3:1];
    upper_first <= first;
  end

  // ROW 1 STORE
  logic             row1_clk;
  logic [3:0][5:0]  row1_pointers;
  logic [3:0][2:0]  row1_distinct;
  logic [3:0][31:0] row1_residual;

  dcc_clock_gate u_row1_gate (
    .clk         (clk),
    .enable      (row1_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row1_clk)
  );

  always_ff @(posedge row1_clk) begin
    row1_pointers <= pointers;
    row1_distinct <= distinct;
    row1_residual <= row_residual;
  end

  assign pixel_pointers = {row1_pointers, row0_pointers};
  assign pixel_distinct = {row1_distinct, row0_distinct};
  assign residual = {row1_residual, row0_residual};

  // DIFFERENCE SIGNIFICANCE ACCUMULATOR
  logic significance_clk;

  dcc_clock_gate u_significance_gate (
    .clk         (clk),
    .enable      (row0_write | row1_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (significance_clk)
  );

  always_ff @(posedge significance_clk) begin
    difference_significance <= row_significance | ({32{row1_write}} & difference_significance);
  end

endmodule
