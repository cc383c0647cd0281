// Result stage: beat 0 in cycle 16, beat 1 in cycle 17, zeros otherwise.
module dcc_tile_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture,        // cycle 13
  input  logic         beat0,          // cycle 15
  input  logic         beat1,          // cycle 16
  input  logic         clear,          // cycle 17
  input  logic [2:0]   sector_count,
  input  logic [767:0] pack,
  input  logic [511:0] result_raw,
  output logic         res_valid,
  output logic [2:0]   res_count,
  output logic [511:0] res_data
);

  // COUNT STORE
  logic       count_clk;
  logic [2:0] result_count;
  logic       raw_block;

  dcc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    result_count <= sector_count;
  end

  assign raw_block = result_count[2];

  // BEAT 1 HOLD
  // The next block's first pixel write clears the pack buffer in the cycle after beat 0 is read.
  logic         hold_clk;
  logic [255:0] hold;

  dcc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat0 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= pack[767:512];
  end

  // RESULT REGISTER
  logic         data_clk;
  logic         use_raw;
  logic         use_pack;
  logic         use_hold;
  logic [511:0] next_data;

  // The selects carry the reset, so a single reset cycle already clears the register.
  assign use_raw = rst_n & (beat0 | beat1) & raw_block;
  assign use_pack = rst_n & beat0 & ~raw_block;
  assign use_hold = rst_n & beat1 & ~raw_block;

  assign next_data = ({512{use_raw}} & result_raw)
                   | ({512{use_pack}} & pack[511:0])
                   | {256'd0, {256{use_hold}} & hold};

  dcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat0 | beat1 | clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_count <= 3'd0;
    end else begin
      res_valid <= beat0;
      res_count <= {3{beat0}} & result_count;
    end
  end

endmodule
