// Pixel packer: code, place, align and merge one pixel per cycle into the pack buffer.
module dcc_tile_packer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 compress_valid,   // some pixel in cycles 4 to 11
  input  logic [7:0]           place_pixel,      // one-hot pixel in cycles 5 to 12
  input  logic                 align_valid,      // some pixel in cycles 6 to 13
  input  logic                 align_first,      // pixel 0 in cycle 6
  input  logic [3:0][31:0]     fragment,
  input  logic [5:0]           pointers,
  input  logic [31:0]          channel_mask,
  input  logic [3:0]           green_shift,
  input  logic [4:0]           blue_shift,
  input  logic [4:0]           alpha_shift,
  input  logic [15:0]          header,
  input  logic [31:0]          anchor,
  input  logic [5:0]           shift_one,
  input  logic [6:0]           shift_two,
  input  logic [6:0]           shift_three,
  input  logic [7:1][9:0]      pixel_offset,
  output logic [767:0]         pack
);

  localparam int WORDS = 12;
  localparam int WINDOW_BITS = 197;   // 134-bit field at an offset of up to 63 within its first word

  // CODE STAGE
  logic [3:0][31:0] code;
  logic [3:0][31:0] code_register;
  logic [5:0]       code_pointers;
  logic             code_clk;

  for (genvar k = 0; k < 4; k++) begin : g_code
    dcc_tile_compress u_compress (
      .fragment     (fragment[k]),
      .channel_mask (channel_mask),
      .green_shift  (green_shift),
      .blue_shift   (blue_shift),
      .alpha_shift  (alpha_shift),
      .code         (code[k])
    );
  end

  dcc_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (compress_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_register <= code;
    code_pointers <= pointers;
  end

  // PLACE STAGE
  // Code k of a pixel starts k*W bits after the first code, which follows the 6 pointer bits.
  logic [127:0] placed;
  logic [9:0]   selected_offset;
  logic [133:0] field;
  logic [9:0]   field_offset;
  logic         place_clk;

  assign placed = {96'd0, code_register[0]}
                | ({96'd0, code_register[1]} << shift_one)
                | ({96'd0, code_register[2]} << shift_two)
                | ({96'd0, code_register[3]} << shift_three);

  always_comb begin
    selected_offset = {10{place_pixel[0]}} & 10'd48;
    for (int p = 1; p < 8; p++) begin
      selected_offset = selected_offset | ({10{place_pixel[p]}} & pixel_offset[p]);
    end
  end

  dcc_clock_gate u_place_gate (
    .clk         (clk),
    .enable      ((|place_pixel) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    field <= {placed, code_pointers};
    field_offset <= selected_offset;
  end

  // ALIGN STAGE
  // Pixel 0 sits at bit 48, so the header and anchor fill the bits below its field.
  logic [WINDOW_BITS-1:0]     shifted;
  logic [WINDOW_BITS-1:0]     window;
  logic [3:0]                 base;
  logic [WORDS-1:0][3:0]      word_select;
  logic [WORDS-1:0]           word_keep;
  logic [WORDS-1:0]           word_enable;
  logic [63:0]                low_mask;
  logic [WORDS-1:0][3:0]      next_select;
  logic [WORDS-1:0]           next_keep;
  logic [WORDS-1:0]           next_enable;
  logic [63:0]                next_low_mask;
  logic                       align_clk;

  assign shifted = {63'd0, field} << field_offset[5:0];
  assign base = field_offset[9:6];

  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    for (genvar k = 0; k < 4; k++) begin : g_part
      assign next_select[w][k] = ({1'b0, base} + 5'(k)) == 5'(w);
    end
    assign next_keep[w] = ~align_first & (base == 4'(w));
    assign next_enable[w] = align_valid & (base <= 4'(w));
  end

  assign next_low_mask = ~({64{1'b1}} << field_offset[5:0]);

  dcc_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (align_first) begin
      window <= {shifted[WINDOW_BITS-1:48], anchor, header};
    end else begin
      window <= shifted;
    end
    word_select <= next_select;
    word_keep <= next_keep;
    low_mask <= next_low_mask;
  end

  // The word enables drive the pack buffer clock gates, so they reset with the block control.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_enable <= '0;
    end else begin
      word_enable <= next_enable;
    end
  end

  // MERGE STAGE
  // A write keeps the bits below its offset in the first word and replaces every bit above.
  logic [3:0][63:0] window_word;

  assign window_word = {{(256 - WINDOW_BITS){1'b0}}, window};

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_clk;
    logic [63:0] incoming;
    logic [63:0] stored;

    assign incoming = ({64{word_select[w][0]}} & window_word[0])
                    | ({64{word_select[w][1]}} & window_word[1])
                    | ({64{word_select[w][2]}} & window_word[2])
                    | ({64{word_select[w][3]}} & window_word[3]);

    dcc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable[w] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= ({64{word_keep[w]}} & low_mask & stored) | incoming;
    end

    assign pack[64*w +: 64] = stored;
  end

endmodule
