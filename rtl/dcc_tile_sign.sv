// Per-channel sign-change bits of one signed 32-bit fragment.
module dcc_tile_sign (
  input  logic [31:0] fragment,
  output logic [31:0] significance   // per channel: bit i (0..6) differs from the sign, bit 7 is the sign
);

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0] value;

    assign value = fragment[8*c +: 8];
    assign significance[8*c +: 8] = {value[7], value[6:0] ^ {7{value[7]}}};
  end

endmodule
