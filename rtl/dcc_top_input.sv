// Block input register and the group buses that carry each block to its tile in two beats.
module dcc_top_input (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept,
  input  logic [1023:0]     in_data,
  input  logic              bypass,
  input  logic              clear_count,
  output logic              block_group,
  output logic [7:0]        tile_valid,
  output logic [1:0][511:0] group_bus
);

  logic [1023:0] in_reg;
  logic [511:0]  beat_hold;
  logic [2:0]    block_number;  // tile of the next block
  logic [1:0]    beat0_select;  // per group, IN_REG low half on the bus
  logic [1:0]    beat1_select;  // per group, hold register on the bus

  // BLOCK REGISTERS
  // IN_REG and the hold register load every cycle without reset. The bus selects below
  // decide whether their contents reach a group bus, so stale data never leaves.
  always_ff @(posedge clk) begin
    in_reg <= in_data;
    beat_hold <= in_reg[1023:512];
  end

  // BLOCK NUMBER
  always_ff @(posedge clk) begin
    if (!rst_n || clear_count) begin
      block_number <= '0;
    end else if (accept) begin
      block_number <= block_number + 3'd1;
    end
  end

  assign block_group = block_number[0];

  // BEAT SELECTS AND TILE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_select <= '0;
      beat1_select <= '0;
      tile_valid <= '0;
    end else begin
      beat0_select[0] <= accept & ~block_number[0];
      beat0_select[1] <= accept & block_number[0];
      beat1_select <= beat0_select;
      tile_valid <= (accept & ~bypass) ? (8'd1 << block_number) : 8'd0;
    end
  end

  // GROUP BUSES
  assign group_bus[0] = ({512{beat0_select[0]}} & in_reg[511:0]) | ({512{beat1_select[0]}} & beat_hold);
  assign group_bus[1] = ({512{beat0_select[1]}} & in_reg[511:0]) | ({512{beat1_select[1]}} & beat_hold);

endmodule
