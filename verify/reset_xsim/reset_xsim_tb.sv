// Four-state reset testbench that checks every control output is known after reset.
`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real PERIOD = 0.943;
  localparam real RING_PERIOD = 5.0;
  localparam real SETTLE = 0.1;       // inputs change this long after a clock edge
  localparam int CHECK_CYCLES = 40;   // longer than a compressed block's latency
  localparam int RING_CHECK_CYCLES = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #(PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Icarus can misjudge $isunknown on a part-select, so the reduction XOR is used.
  function automatic bit unknown(input logic [8 * 518 - 1:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void report(string name, int errors, string what);
    $display("%s: %s: %s", name, what, errors ? "FAIL" : "PASS");
    if (errors) begin
      failed++;
    end else begin
      passed++;
    end
  endfunction

`ifdef RESET_TOP
  // CORE RESET CYCLES
  // rst_n is held low for four cycles, two more than the interface asks. Its synchronizer
  // has no clear and starts unknown, so the synchronized reset is asserted at the second
  // edge, and in_ready is judged from then on.
  localparam int CORE_RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 2;
  localparam int RING_RESET_CYCLES = 2;
  localparam int TILES = 8;

  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          in_valid = 1'bx;
  logic [1023:0] in_data = 'x;
  logic          ring_in_valid = 1'bx;
  logic [15:0]   ring_in_data = 'x;
  wire           in_ready;
  wire           out_valid;
  wire [1023:0]  out_data;
  wire [3:0]     out_sector_en;
  wire [2:0]     out_sector_count;
  wire           ring_out_valid;
  wire [15:0]    ring_out_data;
  wire [20:0]    scan_out;

  // DEVICE UNDER TEST
  // Inputs that the interface lets the source leave undefined are unknown during reset.
  dcc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_sector_en    (out_sector_en),
    .out_sector_count (out_sector_count),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ({21{1'bx}}),
    .scan_out         (scan_out),
    .pwr_cmp_good     (1'b1)
  );

  wire [8 * 518 - 1:0] tile_outputs = {
    {dut.u_tile_7.scan_out, dut.u_tile_7.res_data, dut.u_tile_7.res_count, dut.u_tile_7.res_valid},
    {dut.u_tile_6.scan_out, dut.u_tile_6.res_data, dut.u_tile_6.res_count, dut.u_tile_6.res_valid},
    {dut.u_tile_5.scan_out, dut.u_tile_5.res_data, dut.u_tile_5.res_count, dut.u_tile_5.res_valid},
    {dut.u_tile_4.scan_out, dut.u_tile_4.res_data, dut.u_tile_4.res_count, dut.u_tile_4.res_valid},
    {dut.u_tile_3.scan_out, dut.u_tile_3.res_data, dut.u_tile_3.res_count, dut.u_tile_3.res_valid},
    {dut.u_tile_2.scan_out, dut.u_tile_2.res_data, dut.u_tile_2.res_count, dut.u_tile_2.res_valid},
    {dut.u_tile_1.scan_out, dut.u_tile_1.res_data, dut.u_tile_1.res_count, dut.u_tile_1.res_valid},
    {dut.u_tile_0.scan_out, dut.u_tile_0.res_data, dut.u_tile_0.res_count, dut.u_tile_0.res_valid}
  };

  // CHECKED OUTPUTS
  localparam int IN_READY = 0;
  localparam int OUT_VALID = 1;
  localparam int OUT_DATA = 2;
  localparam int OUT_SECTOR_EN = 3;
  localparam int OUT_SECTOR_COUNT = 4;
  localparam int SCAN_OUT = 5;
  localparam int RING_OUT_VALID = 6;
  localparam int RING_OUT_DATA = 7;
  localparam int TILE_OUTPUTS = 8;   // one per tile from here
  localparam int CHECKS = TILE_OUTPUTS + TILES;

  int errors [CHECKS];

  function automatic void note(input int check, input string name, input logic [1023:0] value, input int cycle);
    if (errors[check] < 3) begin
      $display("  %s is %0h in cycle %0d after the release", name, value, cycle);
    end
    errors[check]++;
  endfunction

  // CORE DOMAIN
  initial begin : core
    for (int i = 0; i < CHECKS; i++) begin
      errors[i] = 0;
    end

    for (int edges = 1; edges <= CORE_RESET_CYCLES; edges++) begin
      @(posedge clk);
      if (edges == CORE_RESET_CYCLES) break;
      @(negedge clk);
      if (edges >= SYNC_EDGES && in_ready !== 1'b0) note(IN_READY, "in_ready", in_ready, edges - CORE_RESET_CYCLES);
    end
    #(SETTLE);
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (unknown(in_ready)) note(IN_READY, "in_ready", in_ready, cycle);
      if (out_valid !== 1'b0) note(OUT_VALID, "out_valid", out_valid, cycle);
      if (out_data !== '0) note(OUT_DATA, "out_data", out_data, cycle);
      if (out_sector_en !== '0) note(OUT_SECTOR_EN, "out_sector_en", out_sector_en, cycle);
      if (out_sector_count !== '0) note(OUT_SECTOR_COUNT, "out_sector_count", out_sector_count, cycle);
      if (unknown(scan_out)) note(SCAN_OUT, "scan_out", scan_out, cycle);

      // The tiles are held in reset by the mode controller, which takes a few cycles to
      // reach their output registers.
      if (cycle >= 8) begin
        for (int i = 0; i < TILES; i++) begin
          if (unknown(tile_outputs[518 * i +: 518])) begin
            note(TILE_OUTPUTS + i, $sformatf("u_tile_%0d outputs", i), tile_outputs[518 * i +: 518], cycle);
          end
        end
      end
    end
  end

  // RING DOMAIN
  initial begin : ring
    for (int cycle = 1 - RING_RESET_CYCLES; cycle <= 0; cycle++) begin
      @(posedge ring_clk);
      if (cycle == 0) break;
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) note(RING_OUT_VALID, "ring_out_valid", ring_out_valid, cycle);
      if (ring_out_data !== '0) note(RING_OUT_DATA, "ring_out_data", ring_out_data, cycle);
    end
    #(SETTLE);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int cycle = 0; cycle < RING_CHECK_CYCLES; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) note(RING_OUT_VALID, "ring_out_valid", ring_out_valid, cycle);
      if (ring_out_data !== '0) note(RING_OUT_DATA, "ring_out_data", ring_out_data, cycle);
    end
  end

  // RESULT
  initial begin : result
    #(RING_PERIOD * (RING_RESET_CYCLES + RING_CHECK_CYCLES + 2) + PERIOD * (CORE_RESET_CYCLES + CHECK_CYCLES + 2));
    report("in_ready", errors[IN_READY], "low from the synchronized reset, known after");
    report("out_valid", errors[OUT_VALID], "low after reset");
    report("out_data", errors[OUT_DATA], "zero after reset");
    report("out_sector_en", errors[OUT_SECTOR_EN], "zero after reset");
    report("out_sector_count", errors[OUT_SECTOR_COUNT], "zero after reset");
    report("scan_out", errors[SCAN_OUT], "known after reset");
    report("ring_out_valid", errors[RING_OUT_VALID], "low in and after ring reset");
    report("ring_out_data", errors[RING_OUT_DATA], "zero in and after ring reset");
    for (int i = 0; i < TILES; i++) begin
      report($sformatf("u_tile_%0d", i), errors[TILE_OUTPUTS + i], "outputs known in tile reset");
    end
    $display("RESET XSIM dcc_top %s", failed ? "FAIL" : "PASS");
    $display("reset_xsim: %0d passed, %0d failed", passed, failed);
    $finish;
  end

`else
  // TILE RESET CYCLES
  // The mode controller holds the tile reset for the 8 cycles of TILE_RESET at least.
  localparam int TILE_RESET_CYCLES = 8;

  logic         rst_n = 1'b0;
  logic         blk_valid = 1'bx;
  wire          res_valid;
  wire [2:0]    res_count;
  wire [511:0]  res_data;
  wire [1:0]    scan_out;

  // DEVICE UNDER TEST
  // blk_data is unknown throughout, because the tile must not pass it on without blk_valid.
  dcc_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .blk_valid (blk_valid),
    .blk_data  ({512{1'bx}}),
    .res_valid (res_valid),
    .res_count (res_count),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .scan_in   (2'bxx),
    .scan_out  (scan_out)
  );

  // CHECKED OUTPUTS
  localparam int RES_VALID = 0;
  localparam int RES_COUNT = 1;
  localparam int RES_DATA = 2;

  int errors [3] = '{0, 0, 0};

  function automatic void note(input int check, input string name, input logic [511:0] value, input int cycle);
    if (errors[check] < 3) begin
      $display("  %s is %0h in cycle %0d after the release", name, value, cycle);
    end
    errors[check]++;
  endfunction

  initial begin
    repeat (TILE_RESET_CYCLES) @(posedge clk);
    #(SETTLE);
    rst_n = 1'b1;
    blk_valid = 1'b0;

    // The last reset cycle is checked too, so cycle -1 is the one before the release.
    for (int cycle = -1; cycle < CHECK_CYCLES; cycle++) begin
      if (cycle >= 0) begin
        @(posedge clk);
      end
      @(negedge clk);
      if (res_valid !== 1'b0) note(RES_VALID, "res_valid", res_valid, cycle);
      if (res_count !== '0) note(RES_COUNT, "res_count", res_count, cycle);
      if (res_data !== '0) note(RES_DATA, "res_data", res_data, cycle);
    end

    report("res_valid", errors[RES_VALID], "low at the end of reset and after");
    report("res_count", errors[RES_COUNT], "zero at the end of reset and after");
    report("res_data", errors[RES_DATA], "zero at the end of reset and after");
    $display("RESET XSIM dcc_tile %s", failed ? "FAIL" : "PASS");
    $display("reset_xsim: %0d passed, %0d failed", passed, failed);
    $finish;
  end
`endif

endmodule
