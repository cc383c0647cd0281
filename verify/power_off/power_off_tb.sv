// Four-state testbench that turns PD_CMP off and on under traffic and checks every result.
`timescale 1ns/1ps

module power_off_tb;

  `include "power_off.svh"

  localparam real PERIOD = 0.943;
  localparam real RING_PERIOD = 5.0;
  localparam real SETTLE = 0.1;            // inputs change this long after a clock edge
  localparam int BYPASS_LATENCY = 3;
  localparam int COMPRESS_LATENCY = 19;
  localparam int POWER_GOOD_HOLD = 4;      // cycles of VDD_CMP after pwr_cmp_good falls
  localparam int OFF_CYCLES = 48;
  localparam int RAMP_CYCLES = 8;          // VDD_CMP up before pwr_cmp_good rises
  localparam int COMPRESSED_BEFORE_REQUEST = 8;
  localparam int POLLS = 40;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int QUEUE = 64;

  // RING PACKETS
  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ_RESPONSE = 2'd2;
  localparam logic [1:0] WRITE_ACK = 2'd3;
  localparam logic [1:0] MODE = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;

  // PHASES
  localparam int RESET = 0;
  localparam int COMPRESSING = 1;
  localparam int DRAINING = 2;
  localparam int POWER_OFF = 3;
  localparam int RESTORING = 4;
  localparam int PEAK = 5;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          in_valid = 1'b0;
  logic [1023:0] in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          pwr_cmp_good = 1'b1;
  wire           in_ready;
  wire           out_valid;
  wire [1023:0]  out_data;
  wire [3:0]     out_sector_en;
  wire [2:0]     out_sector_count;
  wire           ring_out_valid;
  wire [15:0]    ring_out_data;
  wire [20:0]    scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // DEVICE UNDER TEST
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
    .scan_in          (21'd0),
    .scan_out         (scan_out),
    .pwr_cmp_good     (pwr_cmp_good)
  );

  // EXPECTED DATA
  logic [1023:0] stream_blocks [STREAM_BLOCKS];
  logic [1027:0] stream_expected [STREAM_BLOCKS];
  logic [1023:0] peak_blocks [PEAK_BLOCKS];
  logic [1027:0] peak_expected [PEAK_BLOCKS];

  initial begin
    $readmemh("stream_blocks.hex", stream_blocks);
    $readmemh("stream_expected.hex", stream_expected);
    $readmemh("peak_blocks.hex", peak_blocks);
    $readmemh("peak_expected.hex", peak_expected);
  end

  // CHECK RESULTS
  localparam int UNKNOWN = 0;
  localparam int MISMATCH = 1;
  localparam int RING = 2;
  localparam int SEQUENCE = 3;
  localparam int CHECKS = 4;

  int errors [CHECKS] = '{0, 0, 0, 0};
  int phase = RESET;
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  // Icarus can misjudge $isunknown on some selects, so the reduction XOR is used.
  function automatic bit unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void error(input int check, input string message);
    if (errors[check] < 5) begin
      $display("cycle %0d, phase %0d: %s", cycle, phase, message);
    end
    errors[check]++;
  endfunction

  function automatic void report(input bit good, input string message);
    $display("%s: %s", message, good ? "PASS" : "FAIL");
    if (good) begin
      passed++;
    end else begin
      failed++;
    end
  endfunction

  // BLOCK SOURCE
  // The source offers the stream until the restore, then the flat block and the peak workload.
  // It switches lists only while in_ready is low, when the port ignores its data.
  bit offering = 1'b0;
  bit switch_to_peak = 1'b0;
  int source = 0;                          // 0 stream, 1 peak
  int source_index = 0;
  int peak_accepted = 0;

  // Accepted blocks in order: list, index, cycle of acceptance.
  int queue_list [QUEUE];
  int queue_index [QUEUE];
  int queue_cycle [QUEUE];
  int queue_head = 0;
  int queue_tail = 0;

  // Results by the phase in which they leave.
  int compressed [6] = '{0, 0, 0, 0, 0, 0};
  int bypassed [6] = '{0, 0, 0, 0, 0, 0};
  int peak_compressed = 0;
  int first_peak_count = -1;

  always @(posedge clk) begin
    cycle++;
    #(SETTLE);
    if (cycle > WATCHDOG_CYCLES) begin
      error(SEQUENCE, "watchdog expired");
      $display("POWER OFF FAIL");
      $display("power_off: %0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
    if (switch_to_peak && in_ready === 1'b0) begin
      source = 1;
      source_index = 0;
      switch_to_peak = 1'b0;
    end
    in_valid = offering && !(source == 1 && source_index >= PEAK_BLOCKS);
    in_data = !in_valid ? '0 : source == 0 ? stream_blocks[source_index % STREAM_BLOCKS] : peak_blocks[source_index];
  end

  always @(negedge clk) begin : monitor
    logic [1027:0] expected;
    int            latency;
    int            list;
    int            index;

    // OUTPUTS KNOWN
    if (phase != RESET) begin
      if (unknown({in_ready, out_valid, out_sector_en, out_sector_count, scan_out}) || unknown(out_data)) begin
        error(UNKNOWN, $sformatf("unknown output: in_ready %b out_valid %b sector_en %b count %b scan_out %b, out_data %s",
                                 in_ready, out_valid, out_sector_en, out_sector_count, scan_out,
                                 unknown(out_data) ? "unknown" : "known"));
      end
    end

    // RESULT
    if (out_valid === 1'b1) begin
      if (queue_head == queue_tail) begin
        error(MISMATCH, "result without an accepted block");
      end else begin
        list = queue_list[queue_head % QUEUE];
        index = queue_index[queue_head % QUEUE];
        latency = cycle - queue_cycle[queue_head % QUEUE];
        queue_head++;
        if (latency == BYPASS_LATENCY) begin
          expected = {4'd4, list == 0 ? stream_blocks[index % STREAM_BLOCKS] : peak_blocks[index]};
          bypassed[phase]++;
        end else begin
          expected = list == 0 ? stream_expected[index % STREAM_BLOCKS] : peak_expected[index];
          compressed[phase]++;
          if (latency != COMPRESS_LATENCY) begin
            error(MISMATCH, $sformatf("block %0d of list %0d left after %0d cycles", index, list, latency));
          end
        end
        if (list == 1 && index == 0) begin
          first_peak_count = latency == COMPRESS_LATENCY ? out_sector_count : -1;
        end
        if (list == 1 && latency != COMPRESS_LATENCY) begin
          error(SEQUENCE, $sformatf("peak block %0d was not compressed", index));
        end
        peak_compressed += list == 1 && latency == COMPRESS_LATENCY;
        if (out_sector_count !== expected[1026:1024] || out_data !== expected[1023:0]
            || out_sector_en !== {expected[1026:1024] >= 4, expected[1026:1024] >= 3,
                                  expected[1026:1024] >= 2, expected[1026:1024] >= 1}) begin
          error(MISMATCH, $sformatf("block %0d of list %0d: count %0d, expected %0d, data %s",
                                    index, list, out_sector_count, expected[1026:1024],
                                    out_data === expected[1023:0] ? "equal" : "different"));
        end
      end
    end else if (out_valid === 1'b0) begin
      if (out_data !== '0 || out_sector_en !== '0 || out_sector_count !== '0) begin
        error(MISMATCH, "data, enables or count not zero without out_valid");
      end
    end
    if (queue_head != queue_tail && cycle - queue_cycle[queue_head % QUEUE] > COMPRESS_LATENCY) begin
      error(MISMATCH, $sformatf("block %0d of list %0d never left", queue_index[queue_head % QUEUE],
                                queue_list[queue_head % QUEUE]));
      queue_head++;
    end

    // ACCEPTANCE
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (queue_tail - queue_head >= QUEUE) begin
        error(SEQUENCE, "more blocks in flight than the queue holds");
      end
      queue_list[queue_tail % QUEUE] = source;
      queue_index[queue_tail % QUEUE] = source_index;
      queue_cycle[queue_tail % QUEUE] = cycle;
      queue_tail++;
      source_index++;
      peak_accepted += source == 1;
    end
  end

  // RING
  always @(negedge ring_clk) begin
    if (phase != RESET && (unknown({ring_out_valid, ring_out_data}) || (!ring_out_valid && ring_out_data !== '0))) begin
      error(RING, $sformatf("ring output valid %b data %h", ring_out_valid, ring_out_data));
    end
  end

  task automatic ring_transfer(input logic [15:0] request, output logic [15:0] response);
    @(posedge ring_clk);
    #(SETTLE);
    ring_in_valid = 1'b1;
    ring_in_data = request;
    @(posedge ring_clk);
    #(SETTLE);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1) begin
      error(RING, $sformatf("no response to packet %h", request));
    end
    response = ring_out_data;
  endtask

  task automatic write_mode(input logic bypass);
    logic [15:0] response;
    ring_transfer({4'd0, WRITE, MODE, 7'd0, bypass}, response);
    if (response !== {4'd0, WRITE_ACK, MODE, 7'd0, bypass}) begin
      error(RING, $sformatf("MODE write answered with %h", response));
    end
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [15:0] response;
    ring_transfer({4'd0, READ, STATUS, 8'd0}, response);
    if (response[15:8] !== {4'd0, READ_RESPONSE, STATUS} || response[7:4] !== 4'd0) begin
      error(RING, $sformatf("STATUS read answered with %h", response));
    end
    status = response[7:0];
  endtask

  // Polls STATUS until no sequence is in progress and bit 0 shows the applied mode.
  task automatic wait_applied(input logic bypass);
    logic [7:0] status;
    for (int poll = 0; poll < POLLS; poll++) begin
      read_status(status);
      if (status[2] === 1'b0 && status[0] === bypass) begin
        return;
      end
    end
    error(SEQUENCE, $sformatf("STATUS never showed %s applied", bypass ? "bypass" : "compression"));
  endtask

  // SEQUENCE
  initial begin : sequence_run
    logic [7:0] status;
    int         requested;
    int         drained;
    int         unknown_tiles;

    // Reset both domains with clocks running and PD_CMP on.
    repeat (4) @(posedge ring_clk);
    #(SETTLE);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(SETTLE);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // COMPRESSION UNDER TRAFFIC
    // Traffic flows from here on. Blocks taken before compression starts are bypassed.
    phase = COMPRESSING;
    offering = 1'b1;
    write_mode(1'b0);
    wait_applied(1'b0);
    wait (compressed[COMPRESSING] >= COMPRESSED_BEFORE_REQUEST);

    // DRAIN TO BYPASS
    // The bypass request meets blocks in flight, which the controller drains before BYPASS.
    phase = DRAINING;
    requested = compressed[COMPRESSING];
    write_mode(1'b1);
    wait_applied(1'b1);
    drained = compressed[DRAINING];

    // POWER OFF
    // PD_CMP keeps its supply for a few cycles after the power-good fall. Then every tile
    // output is driven unknown and every tile flop loses its state.
    @(posedge clk);
    #(SETTLE);
    pwr_cmp_good = 1'b0;
    repeat (POWER_GOOD_HOLD) @(posedge clk);
    #(SETTLE);
    phase = POWER_OFF;
    tile_outputs_unknown();
    tile_state_unknown(1'b0);
    repeat (OFF_CYCLES) @(posedge clk);
    read_status(status);
    if (status[3] !== 1'b0 || status[0] !== 1'b1) begin
      error(SEQUENCE, $sformatf("STATUS %h with PD_CMP off", status));
    end

    // RESTORE
    // The tiles come back with unknown state and outputs until the controller resets them.
    @(posedge clk);
    #(SETTLE);
    phase = RESTORING;
    tile_state_unknown(1'b1);
    tile_outputs_released();
    #(SETTLE);
    unknown_tiles = tiles_unknown();
    repeat (RAMP_CYCLES) @(posedge clk);
    #(SETTLE);
    pwr_cmp_good = 1'b1;
    switch_to_peak = 1'b1;
    write_mode(1'b0);
    wait_applied(1'b0);

    // FLAT BLOCK AND PEAK WORKLOAD
    phase = PEAK;
    wait (peak_accepted == PEAK_BLOCKS);
    offering = 1'b0;
    wait (queue_head == queue_tail);
    repeat (4) @(posedge clk);

    // RESULT
    report(errors[UNKNOWN] == 0, $sformatf("outputs known in every cycle after reset, %0d cycles with unknowns",
                                           errors[UNKNOWN]));
    report(errors[MISMATCH] == 0, $sformatf("%0d results against the reference model, %0d mismatches",
                                            queue_tail, errors[MISMATCH]));
    report(errors[RING] == 0, "ring answers");
    report(drained > 0 && errors[SEQUENCE] == 0, $sformatf(
           "compression drained mid-stream, %0d blocks compressed before the request and %0d after it",
           requested, drained));
    report(bypassed[POWER_OFF] >= OFF_CYCLES / 2, $sformatf("%0d blocks bypassed with PD_CMP off",
                                                            bypassed[POWER_OFF]));
    report(unknown_tiles == TILES, $sformatf("result data unknown at %0d of %0d tiles after the restore",
                                             unknown_tiles, TILES));
    report(first_peak_count == 1, $sformatf("flat block first after the restore, count %0d",
                                            first_peak_count));
    report(peak_compressed == PEAK_BLOCKS, $sformatf("%0d of %0d blocks compressed after the restore",
                                                     peak_compressed, PEAK_BLOCKS));
    $display("tile flops set unknown: %0d in each of %0d tiles", TILE_FLOPS, TILES);
    $display("POWER OFF %s", failed ? "FAIL" : "PASS");
    $display("power_off: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
