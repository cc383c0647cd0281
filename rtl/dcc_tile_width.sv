// Per-channel width select and fragment prefix sums, in cycle 3.
module dcc_tile_width (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [31:0]          difference_significance,
  input  logic [7:1][31:0]     residual,
  input  logic [7:0][2:0]      pixel_distinct,
  output logic [31:0]          channel_mask,
  output logic [15:0]          header,           // W_R, W_G, W_B, W_A from the low nibble
  output logic [3:0]           green_shift,
  output logic [4:0]           blue_shift,
  output logic [4:0]           alpha_shift,
  output logic [5:0]           fragment_width,   // W
  output logic [8:1][4:0]      fragment_prefix   // M_p, W-bit fragments coded before pixel p
);

  logic [7:1][31:0] residual_significance;
  logic [31:0]      significance;
  logic [31:0]      block_mask;
  logic [3:0][3:0]  width;
  logic [8:1][4:0]  prefix;
  logic [4:0]       red_green;
  logic [4:0]       blue_alpha;

  // WIDTH MASKS
  // Channel c needs more than i bits (i > 0) when any value has a bit at or above i - 1 that
  // differs from its sign, and at least one bit when any value is nonzero.
  for (genvar p = 1; p < 8; p++) begin : g_residual
    dcc_tile_sign u_sign (
      .fragment     (residual[p]),
      .significance (residual_significance[p])
    );
  end

  assign significance = difference_significance | residual_significance[1] | residual_significance[2]
                      | residual_significance[3] | residual_significance[4] | residual_significance[5]
                      | residual_significance[6] | residual_significance[7];

  for (genvar c = 0; c < 4; c++) begin : g_mask
    assign block_mask[8*c] = |significance[8*c +: 8];

    for (genvar i = 1; i < 8; i++) begin : g_bit
      assign block_mask[8*c + i] = |significance[8*c + i - 1 +: 8 - i];
    end
  end

  // CHANNEL WIDTHS
  // The masks are thermometer codes, so each width is the index of the highest set bit plus one.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0] level;

    assign level = block_mask[8*c +: 8];
    assign width[c][3] = level[7];
    assign width[c][2] = level[3] & ~level[7];
    assign width[c][1] = (level[1] & ~level[3]) | (level[5] & ~level[7]);
    assign width[c][0] = (level[0] & ~level[1]) | (level[2] & ~level[3]) | (level[4] & ~level[5]) | (level[6] & ~level[7]);
  end

  // FRAGMENT PREFIX
  // Pixel p carries its residual (p > 0) and its difference fragments, each W bits long.
  // The prefix is a tree of pair and quad sums to keep three adders on the path.
  logic [7:0][2:0] fragments;
  logic [3:0][3:0] pair;
  logic [1:0][4:0] quad;
  logic [4:0]      upper_pair;

  for (genvar p = 0; p < 8; p++) begin : g_fragments
    if (p == 0) begin : g_anchor
      assign fragments[p] = {2'd0, pixel_distinct[p][0]} + {2'd0, pixel_distinct[p][1]} + {2'd0, pixel_distinct[p][2]};
    end else begin : g_predicted
      assign fragments[p] = 3'd1 + {2'd0, pixel_distinct[p][0]} + {2'd0, pixel_distinct[p][1]} + {2'd0, pixel_distinct[p][2]};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair[k] = {1'b0, fragments[2*k]} + {1'b0, fragments[2*k+1]};
  end

  assign quad[0] = {1'b0, pair[0]} + {1'b0, pair[1]};
  assign quad[1] = {1'b0, pair[2]} + {1'b0, pair[3]};
  assign upper_pair = {1'b0, pair[2]} + {2'd0, fragments[6]};

  assign prefix[1] = {2'd0, fragments[0]};
  assign prefix[2] = {1'b0, pair[0]};
  assign prefix[3] = {1'b0, pair[0]} + {2'd0, fragments[2]};
  assign prefix[4] = quad[0];
  assign prefix[5] = quad[0] + {2'd0, fragments[4]};
  assign prefix[6] = quad[0] + {1'b0, pair[2]};
  assign prefix[7] = quad[0] + upper_pair;
  assign prefix[8] = quad[0] + quad[1];

  // WIDTH SUMS
  assign red_green = {1'b0, width[0]} + {1'b0, width[1]};
  assign blue_alpha = {1'b0, width[2]} + {1'b0, width[3]};

  // WIDTH STORE
  logic width_clk;

  dcc_clock_gate u_width_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  always_ff @(posedge width_clk) begin
    channel_mask <= block_mask;
    header <= width;
    green_shift <= width[0];
    blue_shift <= red_green;
    alpha_shift <= red_green + {1'b0, width[2]};
    fragment_width <= {1'b0, red_green} + {1'b0, blue_alpha};
    fragment_prefix <= prefix;
  end

endmodule
