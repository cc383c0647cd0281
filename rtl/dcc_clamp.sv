// Isolation clamp that forces a bus from the switched domain to zero.
module dcc_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  // ONE AND2 PER BIT
  // The cells are instantiated rather than inferred so that synthesis keeps every clamp
  // as a separate AND2 and the netlist check can find it by instance name.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule
