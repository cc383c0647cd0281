// Sample pointers and new-fragment flags of one pixel.
module dcc_tile_dedup (
  input  logic [127:0] samples,
  output logic [5:0]   pointers,   // ptr_1 at [1:0], ptr_2 at [3:2], ptr_3 at [5:4]
  output logic [2:0]   distinct    // bit s-1 set when sample s starts a new fragment
);

  logic [31:0] sample [4];
  logic        equal_01;
  logic        equal_02;
  logic        equal_03;
  logic        equal_12;
  logic        equal_13;
  logic        equal_23;
  logic [1:0]  pointer_2;
  logic [1:0]  count_before_3;

  for (genvar s = 0; s < 4; s++) begin : g_sample
    assign sample[s] = samples[32*s +: 32];
  end

  assign equal_01 = sample[0] == sample[1];
  assign equal_02 = sample[0] == sample[2];
  assign equal_03 = sample[0] == sample[3];
  assign equal_12 = sample[1] == sample[2];
  assign equal_13 = sample[1] == sample[3];
  assign equal_23 = sample[2] == sample[3];

  // NEW FRAGMENTS
  assign distinct[0] = ~equal_01;
  assign distinct[1] = ~equal_02 & ~equal_12;
  assign distinct[2] = ~equal_03 & ~equal_13 & ~equal_23;

  // POINTERS
  // A sample equal to sample 1 but not to sample 0 can only point at fragment 1.
  assign pointer_2 = equal_02 ? 2'd0 : equal_12 ? 2'd1 : {1'b0, distinct[0]} + 2'd1;
  assign count_before_3 = 2'd1 + {1'b0, distinct[0]} + {1'b0, distinct[1]};

  assign pointers[1:0] = {1'b0, distinct[0]};
  assign pointers[3:2] = pointer_2;
  assign pointers[5:4] = equal_03 ? 2'd0 : equal_13 ? 2'd1 : equal_23 ? pointer_2 : count_before_3;

endmodule
