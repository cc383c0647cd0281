// Raw block buffers and their read ports.
module dcc_tile_raw #(
  parameter int RAW_BUFFERS = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [511:0]                    beat_data,
  input  logic [RAW_BUFFERS-1:0]          low_write,       // beat 0, cycle 1
  input  logic [RAW_BUFFERS-1:0]          high_write,      // beat 1, cycle 2
  input  logic [RAW_BUFFERS-1:0][7:0]     pixel_select,    // pixel p in cycle 2 + p
  input  logic [RAW_BUFFERS-1:0]          anchor_select,   // cycle 6
  input  logic [RAW_BUFFERS-1:0]          result_low_select,
  input  logic [RAW_BUFFERS-1:0]          result_high_select,
  output logic [127:0]                    pixel_samples,
  output logic [31:0]                     anchor,
  output logic [511:0]                    result_raw
);

  logic [RAW_BUFFERS-1:0][1023:0] raw;

  // BUFFERS
  for (genvar i = 0; i < RAW_BUFFERS; i++) begin : g_buffer
    logic         low_clk;
    logic         high_clk;
    logic [511:0] low;
    logic [511:0] high;

    dcc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    dcc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= beat_data;
    end

    always_ff @(posedge high_clk) begin
      high <= beat_data;
    end

    assign raw[i] = {high, low};
  end

  // READ PORTS
  logic [RAW_BUFFERS-1:0][127:0] pixel_part;
  logic [RAW_BUFFERS-1:0][31:0]  anchor_part;
  logic [RAW_BUFFERS-1:0][511:0] result_part;

  for (genvar i = 0; i < RAW_BUFFERS; i++) begin : g_read
    logic [7:0][127:0] pixel_choice;

    for (genvar p = 0; p < 8; p++) begin : g_pixel
      assign pixel_choice[p] = {128{pixel_select[i][p]}} & raw[i][128*p +: 128];
    end

    assign pixel_part[i] = pixel_choice[0] | pixel_choice[1] | pixel_choice[2] | pixel_choice[3]
                         | pixel_choice[4] | pixel_choice[5] | pixel_choice[6] | pixel_choice[7];
    assign anchor_part[i] = {32{anchor_select[i]}} & raw[i][31:0];
    assign result_part[i] = ({512{result_low_select[i]}} & raw[i][511:0]) | ({512{result_high_select[i]}} & raw[i][1023:512]);
  end

  always_comb begin
    pixel_samples = '0;
    anchor = '0;
    result_raw = '0;
    for (int i = 0; i < RAW_BUFFERS; i++) begin
      pixel_samples = pixel_samples | pixel_part[i];
      anchor = anchor | anchor_part[i];
      result_raw = result_raw | result_part[i];
    end
  end

endmodule
