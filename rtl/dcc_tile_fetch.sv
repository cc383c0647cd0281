// Fragment fetch of one pixel per cycle, read in cycle 2 + p and split in cycle 3 + p.
module dcc_tile_fetch (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read_valid,       // some pixel in cycles 2 to 9
  input  logic [7:0]           fetch_pixel,      // one-hot pixel in cycles 3 to 10
  input  logic [127:0]         pixel_samples,    // raw read of the pixel one cycle ahead
  input  logic [7:0][5:0]      pixel_pointers,
  input  logic [7:0][2:0]      pixel_distinct,
  input  logic [7:1][31:0]     residual,
  output logic [3:0][31:0]     fragment,         // coded in this order after the pointers
  output logic [5:0]           pointers
);

  logic [127:0] samples;
  logic [95:0]  difference;
  logic [95:0]  compacted;
  logic [5:0]   selected_pointers;
  logic [2:0]   selected_distinct;
  logic [31:0]  selected_residual;
  logic         anchor_pixel;

  // PIXEL REGISTER
  logic read_clk;

  dcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    samples <= pixel_samples;
  end

  // DIFFERENCES
  for (genvar s = 1; s < 4; s++) begin : g_sample
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign difference[32*(s-1) + 8*c +: 8] = samples[32*s + 8*c +: 8] - samples[8*c +: 8];
    end
  end

  // PIXEL SELECT
  always_comb begin
    selected_pointers = '0;
    selected_distinct = '0;
    selected_residual = '0;
    for (int p = 0; p < 8; p++) begin
      selected_pointers = selected_pointers | ({6{fetch_pixel[p]}} & pixel_pointers[p]);
      selected_distinct = selected_distinct | ({3{fetch_pixel[p]}} & pixel_distinct[p]);
    end
    for (int p = 1; p < 8; p++) begin
      selected_residual = selected_residual | ({32{fetch_pixel[p]}} & residual[p]);
    end
  end

  assign anchor_pixel = fetch_pixel[0];

  dcc_tile_compact u_compact (
    .distinct   (selected_distinct),
    .difference (difference),
    .fragment   (compacted)
  );

  // FETCH REGISTER
  // Pixel 0 has no residual, so its difference fragments move down one place.
  logic fetch_clk;

  dcc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      ((|fetch_pixel) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (anchor_pixel) begin
      fragment <= {32'd0, compacted};
    end else begin
      fragment <= {compacted, selected_residual};
    end
    pointers <= selected_pointers;
  end

endmodule
