// Scan shift testbench that flushes a pattern through every chain of a stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 21;
  localparam string LEVEL = "dcc_top";
`else
  localparam int PORTS = 2;
  localparam string LEVEL = "dcc_tile";
`endif
  localparam int PATTERN = 96;
  localparam real PERIOD = 10.0;   // 100 MHz shift clock

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // DEVICE UNDER TEST
  // Every functional input is unknown, so a shift path that leans on one shows X.
`ifdef SCAN_TOP
  dcc_top dut (
    .clk              (clk),
    .rst_n            (1'bx),
    .in_valid         (1'bx),
    .in_data          ({1024{1'bx}}),
    .in_ready         (),
    .out_valid        (),
    .out_data         (),
    .out_sector_en    (),
    .out_sector_count (),
    .ring_clk         (clk),
    .ring_rst_n       (1'bx),
    .ring_in_valid    (1'bx),
    .ring_in_data     ({16{1'bx}}),
    .ring_out_valid   (),
    .ring_out_data    (),
    .scan_en          (scan_en),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pwr_cmp_good     (1'b0)
  );
`else
  dcc_tile dut (
    .clk       (clk),
    .rst_n     (1'bx),
    .blk_valid (1'bx),
    .blk_data  ({512{1'bx}}),
    .res_valid (),
    .res_count (),
    .res_data  (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERN
  // Each chain gets the flush sequence 0011 twice, then a pseudo-random stream of its own.
  function automatic logic pattern_bit(input int port, input int cycle);
    logic [31:0] mix;
    if (cycle < 8) begin
      return cycle % 4 >= 2;
    end
    mix = cycle * 32'h9e37_79b1 ^ port * 32'h85eb_ca6b;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b_3c6d;
    mix = mix ^ (mix >> 12);
    return mix[9];
  endfunction

  // CHAIN TABLE
  // A length of 0 marks a port whose chain lies behind a clamp and must read low.
  int length [PORTS];
  int polarity [PORTS];
  int errors [PORTS];
  int cycles;
  int passed;
  int failed;

  initial begin
    cycles = 0;
    for (int port = 0; port < PORTS; port++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", port), value)) begin
        $fatal(1, "scan_shift: no chain length for scan_out[%0d]", port);
      end
      length[port] = value;
      if (!$value$plusargs($sformatf("polarity%0d=%%d", port), value)) begin
        $fatal(1, "scan_shift: no chain polarity for scan_out[%0d]", port);
      end
      polarity[port] = value;
      errors[port] = 0;
      cycles = length[port] > cycles ? length[port] : cycles;
    end
    cycles = cycles + PATTERN;

    // SHIFT
    // Bit t enters on edge t, and after edge t the last flop of a chain of length L
    // holds bit t - L + 1, inverted once per flop.
    for (int t = 0; t < cycles; t++) begin
      for (int port = 0; port < PORTS; port++) begin
        scan_in[port] = pattern_bit(port, t);
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2);
      for (int port = 0; port < PORTS; port++) begin
        logic expected;
        if (length[port] == 0) begin
          expected = 1'b0;
        end else if (t >= length[port] - 1) begin
          expected = pattern_bit(port, t - length[port] + 1) ^ polarity[port][0];
        end else begin
          continue;
        end
        if (scan_out[port] !== expected) begin
          if (errors[port] < 4) begin
            $display("scan_out[%0d] after edge %0d: %b, expected %b", port, t, scan_out[port], expected);
          end
          errors[port]++;
        end
      end
      clk = 1'b0;
      #(PERIOD / 4);
    end

    // RESULT
    passed = 0;
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (length[port] == 0) begin
        $display("chain %2d clamped low for %0d cycles: %s", port, cycles, errors[port] ? "FAIL" : "PASS");
      end else begin
        string output_polarity;
        output_polarity = polarity[port] ? "inverted" : "true";
        $display("chain %2d of %0d flops, %s, %0d bits flushed: %s", port, length[port],
                 output_polarity, PATTERN + 1, errors[port] ? "FAIL" : "PASS");
      end
      if (errors[port]) begin
        failed++;
      end else begin
        passed++;
      end
    end
    $display("SCAN SHIFT %s %s", LEVEL, failed ? "FAIL" : "PASS");
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
