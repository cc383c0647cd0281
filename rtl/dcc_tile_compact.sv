// Compaction of a pixel's difference fragments in order of first appearance.
module dcc_tile_compact (
  input  logic [2:0]  distinct,
  input  logic [95:0] difference,   // S_s - S_0 per channel, sample s at [32(s-1) +: 32]
  output logic [95:0] fragment      // d_j at [32(j-1) +: 32], zero beyond the fragment count
);

  logic [31:0] from_sample [3];
  logic [2:0]  select_1;
  logic [1:0]  select_2;
  logic        select_3;

  for (genvar s = 0; s < 3; s++) begin : g_sample
    assign from_sample[s] = difference[32*s +: 32];
  end

  // SOURCE SELECTS
  assign select_1[0] = distinct[0];
  assign select_1[1] = ~distinct[0] & distinct[1];
  assign select_1[2] = ~distinct[0] & ~distinct[1] & distinct[2];
  assign select_2[0] = distinct[0] & distinct[1];
  assign select_2[1] = (distinct[0] ^ distinct[1]) & distinct[2];
  assign select_3 = &distinct;

  // ONE-HOT MUXES
  assign fragment[31:0] = ({32{select_1[0]}} & from_sample[0])
                        | ({32{select_1[1]}} & from_sample[1])
                        | ({32{select_1[2]}} & from_sample[2]);
  assign fragment[63:32] = ({32{select_2[0]}} & from_sample[1])
                         | ({32{select_2[1]}} & from_sample[2]);
  assign fragment[95:64] = {32{select_3}} & from_sample[2];

endmodule
