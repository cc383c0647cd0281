// Two-flop synchronizer of both edges of the core reset.
module dcc_reset_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous
  output logic sync_rst_n
);

  logic meta;

  always_ff @(posedge clk) begin
    meta       <= rst_n;
    sync_rst_n <= meta;
  end

endmodule
