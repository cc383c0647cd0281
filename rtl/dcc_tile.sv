// Encoder tile that codes one 4x2 MSAA block every eight cycles with a fixed latency of 16.
module dcc_tile #(
  // The raw window is W = 15 cycles, from the beat-0 write at the end of cycle 1 to the last raw
  // read (result beat 1) in cycle 16, so RAW_BUFFERS = ceil(W/8) = 2. Values up to 4 are supported.
  parameter int RAW_BUFFERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         blk_valid,
  input  logic [511:0] blk_data,
  output logic         res_valid,
  output logic [2:0]   res_count,
  output logic [511:0] res_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int SLOT_BITS = (RAW_BUFFERS > 2) ? 2 : 1;

  // RESET REGISTER
  // The tile reset is registered at the pin like the block beats, so that its fan-out starts a cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // BLOCK CONTROL
  // Cycle k of a block counts from its blk_valid cycle. Blocks arrive at least eight cycles apart,
  // so a stage that spans eight cycles holds at most one block.
  logic [17:1]                  cycle_valid;
  logic [SLOT_BITS-1:0]         next_slot;
  logic [RAW_BUFFERS-1:0][16:1] raw_owner;   // block in cycle k uses raw copy i

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_valid <= '0;
      next_slot <= '0;
    end else begin
      cycle_valid <= {cycle_valid[16:1], blk_valid};
      if (blk_valid) begin
        next_slot <= (next_slot == SLOT_BITS'(RAW_BUFFERS - 1)) ? '0 : next_slot + 1'b1;
      end
    end
  end

  // The copy selects are kept one-hot in flops because each one fans out to a whole raw read port.
  for (genvar i = 0; i < RAW_BUFFERS; i++) begin : g_owner
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        raw_owner[i] <= '0;
      end else begin
        raw_owner[i] <= {raw_owner[i][15:1], blk_valid & (next_slot == SLOT_BITS'(i))};
      end
    end
  end

  // BEAT REGISTER
  logic         beat_clk;
  logic [511:0] beat_data;

  dcc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (blk_valid | cycle_valid[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= blk_data;
  end

  // RAW BUFFERS
  logic [RAW_BUFFERS-1:0]      raw_low_write;
  logic [RAW_BUFFERS-1:0]      raw_high_write;
  logic [RAW_BUFFERS-1:0][7:0] pixel_select;
  logic [RAW_BUFFERS-1:0]      anchor_select;
  logic [RAW_BUFFERS-1:0]      result_low_select;
  logic [RAW_BUFFERS-1:0]      result_high_select;
  logic [127:0]                pixel_samples;
  logic [31:0]                 anchor;
  logic [511:0]                result_raw;

  for (genvar i = 0; i < RAW_BUFFERS; i++) begin : g_raw_port
    assign raw_low_write[i] = raw_owner[i][1];
    assign raw_high_write[i] = raw_owner[i][2];
    assign pixel_select[i] = raw_owner[i][9:2];
    assign anchor_select[i] = raw_owner[i][6];
    assign result_low_select[i] = raw_owner[i][15];
    assign result_high_select[i] = raw_owner[i][16];
  end

  dcc_tile_raw #(
    .RAW_BUFFERS (RAW_BUFFERS)
  ) u_raw (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .beat_data          (beat_data),
    .low_write          (raw_low_write),
    .high_write         (raw_high_write),
    .pixel_select       (pixel_select),
    .anchor_select      (anchor_select),
    .result_low_select  (result_low_select),
    .result_high_select (result_high_select),
    .pixel_samples      (pixel_samples),
    .anchor             (anchor),
    .result_raw         (result_raw)
  );

  // ROW UNIT
  logic [7:0][5:0]  pixel_pointers;
  logic [7:0][2:0]  pixel_distinct;
  logic [7:1][31:0] residual;
  logic [31:0]      difference_significance;

  dcc_tile_row u_row (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .row_samples     (beat_data),
    .row0_write      (cycle_valid[1]),
    .row1_write      (cycle_valid[2]),
    .pixel_pointers  (pixel_pointers),
    .pixel_distinct  (pixel_distinct),
    .residual        (residual),
    .difference_significance (difference_significance)
  );

  // WIDTH SELECT
  logic [31:0]     channel_mask;
  logic [15:0]     header;
  logic [3:0]      green_shift;
  logic [4:0]      blue_shift;
  logic [4:0]      alpha_shift;
  logic [5:0]      fragment_width;
  logic [8:1][4:0] fragment_prefix;

  dcc_tile_width u_width (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .write           (cycle_valid[3]),
    .difference_significance (difference_significance),
    .residual        (residual),
    .pixel_distinct  (pixel_distinct),
    .channel_mask    (channel_mask),
    .header          (header),
    .green_shift     (green_shift),
    .blue_shift      (blue_shift),
    .alpha_shift     (alpha_shift),
    .fragment_width  (fragment_width),
    .fragment_prefix (fragment_prefix)
  );

  // OFFSETS
  logic [5:0]      shift_one;
  logic [6:0]      shift_two;
  logic [6:0]      shift_three;
  logic [7:1][9:0] pixel_offset;
  logic [2:0]      sector_count;

  dcc_tile_offset u_offset (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .product_write   (cycle_valid[4]),
    .offset_write    (cycle_valid[5]),
    .fragment_width  (fragment_width),
    .fragment_prefix (fragment_prefix),
    .shift_one       (shift_one),
    .shift_two       (shift_two),
    .shift_three     (shift_three),
    .pixel_offset    (pixel_offset),
    .sector_count    (sector_count)
  );

  // FETCH
  // Pixel p is read from its raw buffer in cycle 2 + p and split into fragments in cycle 3 + p.
  logic [3:0][31:0] fragment;
  logic [5:0]       pointers;

  dcc_tile_fetch u_fetch (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_valid     (|cycle_valid[9:2]),
    .fetch_pixel    (cycle_valid[10:3]),
    .pixel_samples  (pixel_samples),
    .pixel_pointers (pixel_pointers),
    .pixel_distinct (pixel_distinct),
    .residual       (residual),
    .fragment       (fragment),
    .pointers       (pointers)
  );

  // PACKER
  logic [767:0] pack;

  dcc_tile_packer u_packer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .compress_valid (|cycle_valid[11:4]),
    .place_pixel    (cycle_valid[12:5]),
    .align_valid    (|cycle_valid[13:6]),
    .align_first    (cycle_valid[6]),
    .fragment       (fragment),
    .pointers       (pointers),
    .channel_mask   (channel_mask),
    .green_shift    (green_shift),
    .blue_shift     (blue_shift),
    .alpha_shift    (alpha_shift),
    .header         (header),
    .anchor         (anchor),
    .shift_one      (shift_one),
    .shift_two      (shift_two),
    .shift_three    (shift_three),
    .pixel_offset   (pixel_offset),
    .pack           (pack)
  );

  // RESULT
  dcc_tile_result u_result (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .capture      (cycle_valid[13]),
    .beat0        (cycle_valid[15]),
    .beat1        (cycle_valid[16]),
    .clear        (cycle_valid[17]),
    .sector_count (sector_count),
    .pack         (pack),
    .result_raw   (result_raw),
    .res_valid    (res_valid),
    .res_count    (res_count),
    .res_data     (res_data)
  );

  // SCAN
  // The chains are stitched in synthesis, so the RTL leaves scan_in open and scan_out low.
  assign scan_out = 2'b00;

  // STORE LIFETIMES
  // A store copy is busy while a block that wrote it earlier still has a read in a later cycle.
  // Writing it then would hand that block the data of the next one.
  // In simulation the checks start with the tile's first reset, because the stores and their owners
  // disagree in any state before it. Synthesis reads them unguarded, as any new name in the tile
  // moves its netlist.
`ifdef SYNTHESIS
  block_spacing: assert property (@(posedge clk) disable iff (!reset_n) !(blk_valid & (|cycle_valid[7:1])));

  beat_store: assert property (@(posedge clk) disable iff (!reset_n) !(blk_valid & cycle_valid[1]));
  row0_store: assert property (@(posedge clk) disable iff (!reset_n) !(cycle_valid[1] & (|cycle_valid[5:2])));
  row1_store: assert property (@(posedge clk) disable iff (!reset_n) !(cycle_valid[2] & (|cycle_valid[9:3])));
  difference_store: assert property (@(posedge clk) disable iff (!reset_n) !(cycle_valid[1] & cycle_valid[2]));
  width_store: assert property (@(posedge clk) disable iff (!reset_n) !(cycle_valid[3] & (|cycle_valid[10:4])));
  product_store: assert property (@(posedge clk) disable iff (!reset_n) !(cycle_valid[4] & (|cycle_valid[11:5])));
  offset_store: assert property (@(posedge clk) disable iff (!reset_n) !(cycle_valid[5] & (|cycle_valid[12:6])));
  pack_store: assert property (@(posedge clk) disable iff (!reset_n) !(cycle_valid[7] & (|cycle_valid[14:8])));
  count_store: assert property (@(posedge clk) disable iff (!reset_n) !(cycle_valid[13] & (|cycle_valid[15:14])));

  for (genvar i = 0; i < RAW_BUFFERS; i++) begin : g_raw_check
    raw_low_store: assert property (@(posedge clk) disable iff (!reset_n) !(raw_low_write[i] & (|raw_owner[i][14:2])));
    raw_high_store: assert property (@(posedge clk) disable iff (!reset_n) !(raw_high_write[i] & (|raw_owner[i][15:3])));
  end
`else
  // The flag takes its start value from its declaration, which a random or all-ones start state
  // does not override.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  logic unchecked;
  assign unchecked = !reset_n || !checks_on;

  block_spacing: assert property (@(posedge clk) disable iff (unchecked) !(blk_valid & (|cycle_valid[7:1])));

  beat_store: assert property (@(posedge clk) disable iff (unchecked) !(blk_valid & cycle_valid[1]));
  row0_store: assert property (@(posedge clk) disable iff (unchecked) !(cycle_valid[1] & (|cycle_valid[5:2])));
  row1_store: assert property (@(posedge clk) disable iff (unchecked) !(cycle_valid[2] & (|cycle_valid[9:3])));
  difference_store: assert property (@(posedge clk) disable iff (unchecked) !(cycle_valid[1] & cycle_valid[2]));
  width_store: assert property (@(posedge clk) disable iff (unchecked) !(cycle_valid[3] & (|cycle_valid[10:4])));
  product_store: assert property (@(posedge clk) disable iff (unchecked) !(cycle_valid[4] & (|cycle_valid[11:5])));
  offset_store: assert property (@(posedge clk) disable iff (unchecked) !(cycle_valid[5] & (|cycle_valid[12:6])));
  pack_store: assert property (@(posedge clk) disable iff (unchecked) !(cycle_valid[7] & (|cycle_valid[14:8])));
  count_store: assert property (@(posedge clk) disable iff (unchecked) !(cycle_valid[13] & (|cycle_valid[15:14])));

  for (genvar i = 0; i < RAW_BUFFERS; i++) begin : g_raw_check
    raw_low_store: assert property (@(posedge clk) disable iff (unchecked) !(raw_low_write[i] & (|raw_owner[i][14:2])));
    raw_high_store: assert property (@(posedge clk) disable iff (unchecked) !(raw_high_write[i] & (|raw_owner[i][15:3])));
  end
`endif

endmodule
