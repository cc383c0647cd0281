// Pixel bit offsets and sector count, products in cycle 4 and sums in cycle 5.
module dcc_tile_offset (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 product_write,
  input  logic                 offset_write,
  input  logic [5:0]           fragment_width,
  input  logic [8:1][4:0]      fragment_prefix,
  output logic [5:0]           shift_one,        // W
  output logic [6:0]           shift_two,        // 2W
  output logic [6:0]           shift_three,      // 3W
  output logic [7:1][9:0]      pixel_offset,
  output logic [2:0]           sector_count
);

  // PRODUCTS
  logic             product_clk;
  logic [8:1][9:0]  product;

  dcc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int p = 1; p <= 8; p++) begin
      product[p] <= {4'd0, fragment_width} * {5'd0, fragment_prefix[p]};
    end
    shift_one <= fragment_width;
    shift_two <= {fragment_width, 1'b0};
    shift_three <= {1'b0, fragment_width} + {fragment_width, 1'b0};
  end

  // OFFSETS
  // Pixel p starts after the 48-bit header and anchor and p pointer groups of 6 bits.
  logic [10:0] total_length;
  logic [2:0]  count;
  logic        offset_clk;

  assign total_length = {1'b0, product[8]} + 11'd96;

  always_comb begin
    if (total_length > 11'd768) begin
      count = 3'd4;
    end else if (total_length > 11'd512) begin
      count = 3'd3;
    end else if (total_length > 11'd256) begin
      count = 3'd2;
    end else begin
      count = 3'd1;
    end
  end

  dcc_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    for (int p = 1; p < 8; p++) begin
      pixel_offset[p] <= product[p] + 10'(48 + 6 * p);
    end
    sector_count <= count;
  end

endmodule
