// Two-flop level synchronizer into the destination clock domain.
module dcc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,        // synchronous, destination domain
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta     <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      meta     <= data_in;
      data_out <= meta;
    end
  end

endmodule
