// Record of accepted blocks, beat-0 hold register and the output register.
module dcc_top_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept,
  input  logic              accept_group,
  input  logic              bypass,
  input  logic              clamp,
  input  logic              scan_mode,
  input  logic [1:0]        result_valid,
  input  logic [1:0][2:0]   result_count,
  input  logic [1:0][511:0] result_data,
  output logic              busy,
  output logic              out_valid,
  output logic [1023:0]     out_data,
  output logic [3:0]        out_sector_en,
  output logic [2:0]        out_sector_count
);

  // A compressed block sits in the record for 16 cycles after acceptance, so its beat 0
  // reaches the group result bus in cycle 17. A bypassed block is tapped at acceptance.
  localparam int COMPRESS_TAP = 16;

  logic [COMPRESS_TAP:1] record_valid;
  logic [COMPRESS_TAP:1] record_group;
  logic [1:0]            beat0_select;   // per group, beat 0 on the result bus
  logic                  beat0_bypass;
  logic [2:0]            beat0_count;
  logic [3:0]            beat0_enable;
  logic [511:0]          hold_data;
  logic                  hold_valid;
  logic                  hold_bypass;
  logic                  hold_lost;
  logic [2:0]            hold_count;
  logic [3:0]            hold_enable;
  logic [1:0][1:0]       beat1_select;   // per group, sectors 2 and 3
  logic                  lost;
  logic [1:0]            lower_keep;
  logic [1:0][1:0]       upper_keep;

  // RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[COMPRESS_TAP-1:1], accept & ~bypass};
    end
  end

  always_ff @(posedge clk) begin
    record_group <= {record_group[COMPRESS_TAP-1:1], accept_group};
  end

  // BEAT 0 SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_select <= '0;
      beat0_bypass <= 1'b0;
    end else begin
      beat0_select[0] <= (accept & bypass & ~accept_group) | (record_valid[COMPRESS_TAP] & ~record_group[COMPRESS_TAP]);
      beat0_select[1] <= (accept & bypass & accept_group) | (record_valid[COMPRESS_TAP] & record_group[COMPRESS_TAP]);
      beat0_bypass <= accept & bypass;
    end
  end

  assign beat0_count = beat0_bypass ? 3'd4 : (result_count[0] & {3{beat0_select[0]}}) | (result_count[1] & {3{beat0_select[1]}});
  assign beat0_enable = {beat0_count >= 3'd4, beat0_count >= 3'd3, beat0_count >= 3'd2, beat0_count != 3'd0};

  // BEAT 0 HOLD
  always_ff @(posedge clk) begin
    hold_data <= ({512{beat0_select[0]}} & result_data[0]) | ({512{beat0_select[1]}} & result_data[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_bypass <= 1'b0;
      hold_lost <= 1'b0;
      hold_count <= '0;
      hold_enable <= '0;
      beat1_select <= '0;
    end else begin
      hold_valid <= |beat0_select;
      hold_bypass <= beat0_bypass;
      hold_lost <= (|beat0_select) & ~beat0_bypass & clamp;
      hold_count <= beat0_count;
      hold_enable <= beat0_enable;
      beat1_select[0] <= {2{beat0_select[0]}} & beat0_enable[3:2];
      beat1_select[1] <= {2{beat0_select[1]}} & beat0_enable[3:2];
    end
  end

  // LOST BLOCK
  // A compressed block whose beat 0 or beat 1 meets the clamp register is zeroed here, so
  // a lost block does not depend on what the clamp cells pass in the cycle they close.
  assign lost = hold_lost | (hold_valid & ~hold_bypass & clamp);

  // OUTPUT REGISTER
  // The data masks also take the synchronous reset, so the first reset cycle cannot load
  // a half-merged block while out_valid falls.
  assign lower_keep = hold_enable[1:0] & {2{~lost & rst_n}};
  assign upper_keep[0] = beat1_select[0] & {2{~lost & rst_n}};
  assign upper_keep[1] = beat1_select[1] & {2{~lost & rst_n}};

  always_ff @(posedge clk) begin
    out_data[255:0] <= hold_data[255:0] & {256{lower_keep[0]}};
    out_data[511:256] <= hold_data[511:256] & {256{lower_keep[1]}};
    out_data[767:512] <= (result_data[0][255:0] & {256{upper_keep[0][0]}}) | (result_data[1][255:0] & {256{upper_keep[1][0]}});
    out_data[1023:768] <= (result_data[0][511:256] & {256{upper_keep[0][1]}}) | (result_data[1][511:256] & {256{upper_keep[1][1]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sector_count <= '0;
      out_sector_en <= '0;
    end else begin
      out_valid <= hold_valid;
      out_sector_count <= lost ? 3'd0 : hold_count;
      out_sector_en <= lost ? 4'd0 : hold_enable;
    end
  end

  // BLOCKS IN FLIGHT
  assign busy = (|record_valid) | (|beat0_select) | hold_valid;

  // RESULT VALID CHECK
  // Checked only while the clamps are off, as the clamped bus carries no res_valid.
  result_valid_even: assert property (@(posedge clk) disable iff (!rst_n || clamp || scan_mode) result_valid[0] == (beat0_select[0] & ~beat0_bypass));
  result_valid_odd: assert property (@(posedge clk) disable iff (!rst_n || clamp || scan_mode) result_valid[1] == (beat0_select[1] & ~beat0_bypass));

endmodule
