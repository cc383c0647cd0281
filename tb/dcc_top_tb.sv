// Self-checking testbench of the encoder top level, with its own reference encoder and ring node model.
module dcc_top_tb;
  import dcc_bench_pkg::*;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  block_t      in_data = '0;
  logic        in_ready;
  logic        out_valid;
  block_t      out_data;
  logic [3:0]  out_sector_en;
  logic [2:0]  out_sector_count;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;
  logic        pwr_cmp_good = 1'b1;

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
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pwr_cmp_good     (pwr_cmp_good)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.943;
  realtime     clk_high;
  realtime     clk_low;
  int          period_ps;
  logic        configured = 1'b0;

  localparam realtime RING_HALF_PERIOD = 2.5;
  localparam realtime RING_PHASE = 1.37;
  localparam realtime WATCHDOG = 60000.0;
  localparam realtime SETTLE = 40.0;            // status crossing and node, with margin
  localparam realtime STATUS_BYPASS_BOUND = 150.0;
  localparam realtime STATUS_COMPRESS_BOUND = 250.0;
  localparam int      ERROR_LIMIT = 20;

  // CLOCKS
  // Edge k of clk (from 1) comes at first_edge_ps + (k - 1) * period_ps, and the core process counts
  // it as cycle k.
  realtime rise_time = -1.0;
  longint  first_edge_ps = -1;

  // The simulator rounds $realtime to the time unit inside a larger expression, so it is read into a
  // variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin : core_clock
    wait (configured);
    forever begin
      #(clk_low);
      rise_time = $realtime;
      if (first_edge_ps < 0) begin
        first_edge_ps = now_ps();
      end
      clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE);
    forever begin
      #(RING_HALF_PERIOD) ring_clk = 1'b1;
      #(RING_HALF_PERIOD) ring_clk = 1'b0;
    end
  end

  // VERDICT
  longint cycle = 0;
  int     error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG);
    fail("watchdog: the test did not finish");
    finish_bench();
  end

  // MODE TRACKING
  // The bench holds the node's MODE bit, the power good it drives and the resets it applies. A STATUS answer
  // locks the expected handling of blocks only once none of these has changed for SETTLE.
  logic    mode_request = 1'b1;
  logic    compress_locked = 1'b0;
  logic    bypass_locked = 1'b0;
  logic    sticky_allowed = 1'b0;
  longint  blocked_from = 0;
  realtime last_change = 0.0;
  longint  earliest_compress = 0;
  longint  power_rise_cycle = 0;
  longint  loss_last = -1;
  logic [7:0] last_status = '0;
  int      status_reads = 0;

  // Cycle r in which the controller sees an event, counted from the last clk edge before it: two
  // synchronizer edges, and two more for the reset synchronizer after a core reset. A MODE write ends on a
  // ring_clk edge, which may coincide with a clk edge, and then r is one cycle later.
  localparam int SEEN_MODE = 3;
  localparam int SEEN_POWER = 3;
  localparam int SEEN_RELEASE = 5;
  localparam int ENTRY_IDLE = 74;               // r to the first cycle of COMPRESS
  localparam int ENTRY_FULL = 76;               // the same with a block offered in every cycle
  localparam int EXIT_FULL = 20;                // r to the first cycle of BYPASS after a full drain
  localparam int LOST_BEFORE = 17;              // blocks accepted in r - 17 to r are lost
  localparam int SCAN_LOST_BEFORE = 16;         // the same in scan mode, counted from the fall at the port
  localparam int DRAIN_GAP = 20;                // last compressed or lost acceptance to the next bypassed one
  localparam int ENTRY_GAP = 3 + 1 + TILE_RESET_CYCLES;  // last bypassed acceptance to the first compressed one

  // EVENTS
  longint event_cycle = 0;
  longint first_compressed_since = -1;
  longint first_bypassed_since = -1;
  longint last_compressed_since = -1;

  // POLLING WINDOW
  // A MODE write that changes the request of a settled controller opens a window in which every read
  // entering five or more ring cycles after the write's entry cycle and showing bit 2 at 0 must show the
  // written mode. The next event of any kind closes it.
  logic   polling_active = 1'b0;
  logic   polling_bypass = 1'b0;
  longint polling_from_ps = 0;
  int     polling_writes = 0;
  int     polling_reads = 0;

  function automatic void note_change();
    last_change = $realtime;
    polling_active = 1'b0;
  endfunction

  function automatic void mark_event();
    note_change();
    event_cycle = cycle;
    first_compressed_since = -1;
    first_bypassed_since = -1;
    last_compressed_since = -1;
  endfunction

  function automatic void hold_compression_back(int seen);
    if (cycle + seen + ENTRY_IDLE > earliest_compress) begin
      earliest_compress = cycle + seen + ENTRY_IDLE;
    end
  endfunction

  // A bypass request or a power loss seen in r still lets a block in during r, so blocks accepted after r
  // must not be compressed.
  function automatic void block_compression(int seen);
    if (!mode_request && pwr_cmp_good) begin
      blocked_from = cycle + seen + 1;
    end
  endfunction

  // Compression stays blocked after the event until the sequence back to it can have ended.
  function automatic logic compression_blocked();
    return cycle >= blocked_from && (mode_request || !pwr_cmp_good || cycle < earliest_compress);
  endfunction

  function automatic void set_mode_request(logic bypass);
    if (bypass == mode_request) begin
      return;
    end
    mark_event();
    if (bypass) begin
      block_compression(SEEN_MODE + 1);
      compress_locked = 1'b0;
    end else begin
      hold_compression_back(SEEN_MODE);
      if (pwr_cmp_good) begin
        bypass_locked = 1'b0;
      end
    end
    mode_request = bypass;
  endfunction

  // IN-FLIGHT BLOCKS
  typedef enum int {KIND_NONE, KIND_BYPASS, KIND_COMPRESSED, KIND_LOST} kind_t;

  typedef struct packed {
    block_t  block;
    result_t compressed;
    result_t vector;
    longint  accept_cycle;
    int      number;
    logic    must_compress;
    logic    must_bypass;
    logic    blocked;
    logic    lost;
    int      ready_low_before;
    longint  earliest;
  } flight_t;

  flight_t flights [$];
  kind_t   last_kind = KIND_NONE;
  longint  last_accept = 0;
  int      accepted_count = 0;
  int      left_count [4];
  int      sector_histogram [5];
  int      latency_max [4];
  int      ready_low_run = 0;
  int      ready_low_last = 0;
  int      ready_low_total = 0;
  logic    entry_pending = 1'b0;
  longint  entry_accept_cycle = -1;              // first acceptance after in_ready was low through a tile reset
  logic    checking = 1'b0;

  // CORE RESET TRACKING
  // The core takes its reset at the third edge from the fall of rst_n, counting an edge at the same
  // instant as the first, and releases it at the second edge from the rise. An edge at the same instant
  // may also miss the change, as a late first stage would, and every later step then comes one edge
  // later. The power-up reset counts as taken long before the first edge.
  longint  reset_fall_ps = 0;
  longint  fall_edge = -2;            // first edge at or after the fall
  logic    fall_on_edge = 1'b0;
  longint  reset_edge = -1;           // edge at which the core takes its reset, 0 while undecided
  longint  rise_edge = -1;            // first edge at or after the rise, -1 while rst_n is low
  logic    rise_on_edge = 1'b0;
  logic    release_late = 1'b0;
  int      reset_count = 0;
  int      resets_on_edge = 0;
  int      resets_late = 0;
  int      results_at_reset = 0;
  int      dropped_count = 0;
  int      dropped_after_fall = 0;

  function automatic longint edge_ps(longint number);
    return first_edge_ps + (number - 1) * period_ps;
  endfunction

  function automatic longint edge_from(longint time_ps, output logic on_edge);
    longint offset;
    offset = time_ps - first_edge_ps;
    if (offset <= 0) begin
      on_edge = offset == 0;
      return 1;
    end
    on_edge = offset % period_ps == 0;
    return 1 + (offset + period_ps - 1) / period_ps;
  endfunction

  function automatic void drop_flights();
    foreach (flights[i]) begin
      if (flights[i].accept_cycle >= fall_edge) begin
        dropped_after_fall++;
      end
    end
    dropped_count += flights.size();
    flights.delete();
    last_kind = KIND_NONE;
  endfunction

  function automatic string describe(result_t value);
    return $sformatf("valid %0b count %0d enables %4b", value.valid, value.count, value.sector_en);
  endfunction

  function automatic int first_difference(block_t left, block_t right);
    for (int i = 0; i < 1024; i++) begin
      if (left[i] !== right[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic must_lose(flight_t head);
    return head.lost;
  endfunction

  function automatic void report_mismatch(flight_t head, result_t observed, int latency);
    result_t expected;
    if (latency == BYPASS_LATENCY) begin
      expected = bypass_result(head.block);
    end else if (latency == COMPRESS_LATENCY) begin
      expected = must_lose(head) ? lost_result() : head.compressed;
    end else begin
      fail($sformatf("block %0d left after %0d cycles (expected %0d compressed or %0d bypassed): %s", head.number,
                     latency, COMPRESS_LATENCY, BYPASS_LATENCY, describe(observed)));
      return;
    end
    fail($sformatf("block %0d, accepted in cycle %0d, after %0d cycles: expected %s%s, got %s, first differing data bit %0d",
                   head.number, head.accept_cycle, latency, must_lose(head) && latency == COMPRESS_LATENCY ? "lost " : "",
                   describe(expected), describe(observed), first_difference(expected.data, observed.data)));
  endfunction

  function automatic void judge_output(flight_t head, kind_t kind, int latency);
    if (kind == KIND_BYPASS) begin
      if (head.must_compress) begin
        fail($sformatf("block %0d was bypassed while compression was applied", head.number));
      end
      if ((last_kind == KIND_COMPRESSED || last_kind == KIND_LOST) && head.accept_cycle - last_accept < DRAIN_GAP) begin
        fail($sformatf("block %0d was bypassed %0d cycles after the last compressed block was accepted, not %0d",
                       head.number, head.accept_cycle - last_accept, DRAIN_GAP));
      end
      if (head.accept_cycle > event_cycle && first_bypassed_since < 0) begin
        first_bypassed_since = head.accept_cycle;
      end
    end
    if (kind == KIND_COMPRESSED || kind == KIND_LOST) begin
      if (head.must_bypass) begin
        fail($sformatf("block %0d was compressed while bypass was applied", head.number));
      end
      if (head.blocked) begin
        fail($sformatf("block %0d was compressed although it was accepted after a bypass request, a power loss or a reset reached the controller, and %0d cycles before the sequence to compression can end",
                       head.number, head.earliest - head.accept_cycle));
      end
      if (last_kind != KIND_COMPRESSED && last_kind != KIND_LOST) begin
        compress_marks.push_back(edge_ps(head.accept_cycle - 1));
        if (head.ready_low_before < TILE_RESET_CYCLES + 1) begin
          fail($sformatf("block %0d is the first compressed one, but in_ready was low for only %0d cycles before it",
                         head.number, head.ready_low_before));
        end
        if (last_kind == KIND_BYPASS && head.accept_cycle - last_accept < ENTRY_GAP) begin
          fail($sformatf("block %0d is the first compressed one, accepted %0d cycles after the last bypassed one", head.number,
                         head.accept_cycle - last_accept));
        end
      end
      if (head.accept_cycle > event_cycle) begin
        if (first_compressed_since < 0) begin
          first_compressed_since = head.accept_cycle;
        end
        last_compressed_since = head.accept_cycle;
      end
    end
    if (kind == KIND_COMPRESSED) begin
      if (head.vector.valid && head.compressed !== head.vector) begin
        fail($sformatf("block %0d: the reference encoder gives %s, the vector file %s", head.number,
                       describe(head.compressed), describe(head.vector)));
      end
      sector_histogram[head.compressed.count]++;
    end
    left_count[kind]++;
    if (latency > latency_max[kind]) begin
      latency_max[kind] = latency;
    end
    last_kind = kind;
    last_accept = head.accept_cycle;
  endfunction

  function automatic void check_outputs();
    result_t observed;
    flight_t head;
    int      latency;
    observed = {out_valid, out_sector_count, out_sector_en, out_data};
    if (out_valid !== 1'b1) begin
      if (observed !== '0) begin
        fail($sformatf("outputs not zero without out_valid: %s, data bit %0d set", describe(observed),
                       first_difference(observed.data, '0)));
      end
      if (flights.size() > 0 && cycle - flights[0].accept_cycle >= COMPRESS_LATENCY) begin
        head = flights.pop_front();
        fail($sformatf("block %0d, accepted in cycle %0d, never left", head.number, head.accept_cycle));
      end
      return;
    end
    if (flights.size() == 0) begin
      fail($sformatf("out_valid with no block in flight: %s", describe(observed)));
      return;
    end
    head = flights.pop_front();
    latency = int'(cycle - head.accept_cycle);
    if (latency == BYPASS_LATENCY && observed === bypass_result(head.block)) begin
      judge_output(head, KIND_BYPASS, latency);
    end else if (latency == COMPRESS_LATENCY && !must_lose(head) && observed === head.compressed) begin
      judge_output(head, KIND_COMPRESSED, latency);
    end else if (latency == COMPRESS_LATENCY && must_lose(head) && observed === lost_result()) begin
      judge_output(head, KIND_LOST, latency);
    end else begin
      report_mismatch(head, observed, latency);
    end
  endfunction

  // OUTPUT INSTANTS
  // Every core output comes from a clk register, so in a zero-delay simulation it changes only at the
  // instant of a rising edge.
  int output_changes = 0;

  always @(in_ready, out_valid, out_data, out_sector_en, out_sector_count) begin
    if (checking) begin
      output_changes++;
      if ($realtime != rise_time) begin
        fail($sformatf("core outputs changed %0d ps after the last rising edge of clk (in_ready %b, out_valid %b)",
                       now_ps() - first_edge_ps - (cycle - 1) * period_ps, in_ready, out_valid));
      end
    end
  end

  // TRAFFIC
  typedef enum int {TRAFFIC_UNIQUE, TRAFFIC_SMOOTH, TRAFFIC_MIXED, TRAFFIC_SPARSE} traffic_t;

  int       traffic_rate = 0;
  traffic_t traffic_kind = TRAFFIC_UNIQUE;
  block_t   offer_blocks [$];
  result_t  offer_vectors [$];
  result_t  current_vector = '0;
  longint   first_ready_cycle = -1;
  longint   first_accept_cycle = -1;

  // SUSTAINED WINDOW
  int      window_target = 0;
  int      window_accepted = 0;
  longint  window_start_cycle = 0;
  longint  window_end_cycle = 0;
  realtime window_start_time = 0.0;
  realtime window_end_time = 0.0;
  logic    window_done = 1'b0;

  function automatic block_t traffic_block();
    int choice;
    case (traffic_kind)
      TRAFFIC_UNIQUE: return unique_block();
      TRAFFIC_SMOOTH: return smooth_block(1 + random_below(20), 0);
      TRAFFIC_SPARSE: return sparse_block();
      default: begin
        choice = random_below(10);
        if (choice < 2) begin
          return unique_block();
        end else if (choice < 3) begin
          return flat_block(random_word());
        end else if (choice < 5) begin
          return sparse_block();
        end else if (choice < 6) begin
          return smooth_block(1 + random_below(4), 1 + random_below(SAMPLES));
        end else begin
          return smooth_block(1 + random_below(60), 0);
        end
      end
    endcase
  endfunction

  // CORE SIDE
  // Every output is sampled at the rising edge, before the edge updates it, and inputs change after the edge.
  always @(posedge clk) begin
    logic    accepted;
    logic    dropped;
    flight_t entry;
    block_t  next_block;

    cycle++;
    accepted = in_valid && in_ready === 1'b1;

    // RESET EDGE
    // Where a fall at an edge instant leaves the reset edge open, in_ready high at the third edge or a
    // result at the fourth shows that the reset came at the fourth.
    dropped = 1'b0;
    if (reset_edge == 0 && fall_edge > 0) begin
      if (cycle == fall_edge + 2) begin
        if (!fall_on_edge) begin
          reset_edge = cycle;
        end else if (in_ready === 1'b1) begin
          reset_edge = cycle + 1;
        end
      end else if (cycle == fall_edge + 3) begin
        reset_edge = out_valid === 1'b1 ? cycle : cycle - 1;
        if (reset_edge == cycle - 1) begin
          drop_flights();
          dropped = 1'b1;
        end
      end
      if (reset_edge == fall_edge + 3) begin
        resets_late++;
      end
      if (reset_edge > 0) begin
        reset_edges.push_back(edge_ps(reset_edge));
      end
    end

    // OUTPUTS
    if (checking) begin
      check_outputs();
      if (reset_edge > 0 && cycle == reset_edge) begin
        if (out_valid === 1'b1) begin
          results_at_reset++;
        end
        if (!dropped) begin
          drop_flights();
        end
      end

      // in_ready is low from the reset edge up to the release and high in the first cycle after it.
      if (rise_edge > 0 && cycle == rise_edge + 2) begin
        if (in_ready === 1'b1) begin
          reset_edge = 0;
          fall_edge = -2;
          rise_edge = -1;
        end else if (rise_on_edge) begin
          release_late = 1'b1;
        end else begin
          fail("in_ready is low in the first cycle after the core reset releases");
        end
      end else if (rise_edge > 0 && cycle == rise_edge + 3 && release_late) begin
        if (in_ready !== 1'b1) begin
          fail("in_ready is low in the first cycle after a late core reset release");
        end
        reset_edge = 0;
        fall_edge = -2;
        rise_edge = -1;
      end else if (reset_edge != 0 && cycle >= reset_edge && in_ready !== 1'b0) begin
        fail($sformatf("in_ready is %b in cycle %0d of the core reset, which began at edge %0d (%0d after the fall of rst_n)",
                       in_ready, cycle - reset_edge, reset_edge, reset_edge - fall_edge + 1));
      end
      if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
        fail("in_ready is unknown");
      end
    end

    // READY HISTORY
    if (checking && cycle > 1 && (in_ready === 1'b1) != (ready_low_run == 0)) begin
      if (in_ready === 1'b1) begin
        ready_rises.push_back(edge_ps(cycle - 1));
      end else begin
        ready_falls.push_back(edge_ps(cycle - 1));
      end
    end
    if (in_ready === 1'b1) begin
      if (first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
      end
      if (ready_low_run > 0) begin
        ready_low_last = ready_low_run;
      end
      if (ready_low_run > TILE_RESET_CYCLES) begin
        entry_pending = 1'b1;
      end
      ready_low_run = 0;
    end else begin
      ready_low_run++;
      ready_low_total++;
    end

    // ACCEPTANCE
    if (checking && accepted) begin
      entry.block = in_data;
      entry.compressed = encode_block(in_data);
      entry.vector = current_vector;
      entry.accept_cycle = cycle;
      entry.number = accepted_count;
      entry.must_compress = compress_locked;
      entry.must_bypass = bypass_locked;
      entry.blocked = compression_blocked();
      entry.lost = cycle <= loss_last;
      entry.ready_low_before = ready_low_last;
      entry.earliest = earliest_compress;
      flights.push_back(entry);
      accepted_count++;
      if (entry_pending) begin
        entry_accept_cycle = cycle;
        entry_pending = 1'b0;
      end
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      if (window_target > 0 && !window_done) begin
        if (window_accepted == 0) begin
          window_start_cycle = cycle;
          window_start_time = $realtime;
        end
        window_accepted++;
        if (window_accepted == window_target) begin
          window_end_cycle = cycle;
          window_end_time = $realtime;
          window_done = 1'b1;
        end
      end
    end

    // NEXT OFFER
    if (!in_valid || accepted) begin
      if (traffic_rate > 0 && random_below(100) < traffic_rate) begin
        if (offer_blocks.size() > 0) begin
          next_block = offer_blocks.pop_front();
          current_vector = offer_vectors.pop_front();
        end else begin
          next_block = traffic_block();
          current_vector = '0;
        end
        in_valid <= 1'b1;
        in_data <= next_block;
      end else begin
        in_valid <= 1'b0;
        in_data <= random_bits();
        current_vector = '0;
      end
    end

    if (error_count >= ERROR_LIMIT) begin
      finish_bench();
    end
  end

  // RING SIDE
  logic [15:0] ring_queue [$];
  int          ring_queued = 0;
  int          ring_sent = 0;
  int          ring_current_id = -1;
  int          ring_expect_id = -1;
  int          ring_reset_left = 3;
  logic        ring_checking = 1'b0;
  logic        ring_expect_valid = 1'b0;
  logic [15:0] ring_expect_data = '0;
  logic        ring_expect_status = 1'b0;
  logic [16:0] ring_results [int];
  int          ring_done = -1;
  logic        status_polling = 1'b0;
  int          ring_since_reset = 0;      // ring cycles since the last one with ring_rst_n low
  int          ring_expect_since = 0;
  longint      ring_expect_entry_ps = 0;

  localparam int RING_PERIOD_PS = 5000;
  localparam int RING_EDGE_PS = 3870;      // first rising edge of ring_clk
  localparam int POLL_WAIT = 5;           // ring cycles from a MODE write to a read that reflects it
  localparam int SETTLE_RESET = 3;        // ring cycles after a ring reset with bit 2 held at 1

  // STATUS HISTORY
  // Reads are kept with their entry cycle and judged at the end of the run against the applied mode as
  // the ports show it. A read entering at t reflects the controller no earlier than two ring cycles and
  // one core cycle before t, which is three ring cycles before the response leaves with the wire allowance.
  typedef struct {
    longint     entry_ps;
    logic [7:0] value;
  } status_read_t;

  status_read_t status_log [$];
  logic [7:0]   status_at [longint];
  longint       ready_rises [$];
  longint       ready_falls [$];
  longint       reset_edges [$];
  longint       compress_marks [$];
  longint       ring_resets [$];
  int           applied_reads = 0;
  int           settle_reads = 0;
  int           ring_reset_reads = 0;

  function automatic void take_status(logic [7:0] status, longint entry_ps, int since_reset);
    realtime quiet;
    logic    locked_before;
    string   written;
    quiet = $realtime - last_change;
    locked_before = compress_locked;
    last_status = status;
    status_reads++;
    status_log.push_back('{entry_ps, status});
    status_at[entry_ps] = status;

    // The synchronizers reset to 0x01, and bit 2 is held at 1 for three cycles after a ring reset.
    if (since_reset >= 1 && since_reset <= SETTLE_RESET) begin
      ring_reset_reads++;
      if (!status[2]) begin
        fail($sformatf("STATUS %h in ring cycle %0d after a ring reset has bit 2 at 0", status, since_reset));
      end
      if (since_reset <= 2 && status != 8'h05) begin
        fail($sformatf("STATUS %h in ring cycle %0d after a ring reset, expected 05", status, since_reset));
      end
    end
    if (polling_active && entry_ps >= polling_from_ps && !status[2]) begin
      polling_reads++;
      if (status[0] != polling_bypass) begin
        written = polling_bypass ? "bypass" : "compression";
        fail($sformatf("STATUS %h with bit 2 at 0, %0d ring cycles after a MODE write of %s, does not show it", status,
                       (entry_ps - polling_from_ps) / RING_PERIOD_PS + POLL_WAIT, written));
      end
    end
    if (!rst_n || quiet < SETTLE) begin
      return;
    end
    if (status[3] !== pwr_cmp_good) begin
      fail($sformatf("STATUS power good bit is %b, pwr_cmp_good has been %b for %0.1f ns", status[3], pwr_cmp_good, quiet));
    end
    if (status[1] && !sticky_allowed) begin
      fail("STATUS power-loss bit is set with no power loss since reset or since compression resumed");
    end
    if (status[1] && locked_before) begin
      fail("STATUS power-loss bit is still set while compressing");
    end
    // The bits cross one by one and may mix old and new values for a ring cycle, so only an answer
    // without a sequence in progress locks the expected handling.
    if (!status[0] && !status[2] && !mode_request && pwr_cmp_good) begin
      compress_locked = 1'b1;
      sticky_allowed = 1'b0;
    end
    if (status[0] && !status[2] && (mode_request || !pwr_cmp_good)) begin
      bypass_locked = 1'b1;
    end
    // PG_WAIT holds with compression requested for as long as power good stays low.
    if (status[2] && quiet >= STATUS_COMPRESS_BOUND && (mode_request || pwr_cmp_good)) begin
      fail($sformatf("STATUS shows a sequence in progress %0.1f ns after the last change", quiet));
    end
    if (!status[0] && (mode_request || !pwr_cmp_good) && quiet >= STATUS_BYPASS_BOUND) begin
      fail($sformatf("STATUS shows compression %0.1f ns after a bypass request or a power loss", quiet));
    end
    if (status[0] && !mode_request && pwr_cmp_good && quiet >= STATUS_COMPRESS_BOUND) begin
      fail($sformatf("STATUS shows bypass %0.1f ns after a compress request with power good", quiet));
    end
  endfunction

  always @(posedge ring_clk) begin
    logic [3:0]  hops;
    logic [1:0]  op;
    logic [1:0]  register;
    logic [7:0]  data;
    logic [15:0] packet;
    logic        settled;

    // OUTPUT
    if (ring_checking) begin
      if (ring_expect_status) begin
        if (ring_out_valid !== 1'b1 || ring_out_data[15:8] !== ring_expect_data[15:8] || ring_out_data[7:4] !== 4'd0) begin
          fail($sformatf("ring: STATUS read answered with valid %b data %h, expected %h with bits 7:4 zero", ring_out_valid,
                         ring_out_data, ring_expect_data));
        end else begin
          take_status(ring_out_data[7:0], ring_expect_entry_ps, ring_expect_since);
        end
      end else if (ring_out_valid !== ring_expect_valid || ring_out_data !== ring_expect_data) begin
        fail($sformatf("ring: output valid %b data %h, expected valid %b data %h", ring_out_valid, ring_out_data,
                       ring_expect_valid, ring_expect_data));
      end
      if (ring_expect_id >= 0) begin
        ring_results[ring_expect_id] = {ring_out_valid, ring_out_data};
        ring_done = ring_expect_id;
      end
    end

    // NODE MODEL
    {hops, op, register, data} = ring_in_data;
    ring_expect_status = 1'b0;
    ring_expect_id = ring_current_id;
    ring_since_reset = !ring_rst_n ? 0 : ring_since_reset + 1;
    ring_expect_since = ring_since_reset;
    ring_expect_entry_ps = now_ps() - RING_PERIOD_PS;
    if (!ring_rst_n) begin
      ring_resets.push_back(ring_expect_entry_ps);
      ring_expect_valid = 1'b0;
      ring_expect_data = '0;
      ring_checking = 1'b1;
      compress_locked = 1'b0;
      note_change();
      set_mode_request(1'b1);
    end else if (!ring_in_valid) begin
      ring_expect_valid = 1'b0;
      ring_expect_data = '0;
    end else if (op == OP_READ_RESPONSE || op == OP_WRITE_ACK) begin
      ring_expect_valid = 1'b1;
      ring_expect_data = ring_in_data;
    end else if (hops != 4'd0) begin
      ring_expect_valid = 1'b1;
      ring_expect_data = make_packet(hops - 4'd1, op, register, data);
    end else if (op == OP_WRITE) begin
      ring_expect_valid = 1'b1;
      ring_expect_data = make_packet(4'd0, OP_WRITE_ACK, register, data);
      if (register == REGISTER_MODE) begin
        settled = data[0] != mode_request && pwr_cmp_good && fall_edge == -2 && $realtime - last_change >= SETTLE
                  && (data[0] ? compress_locked : bypass_locked);
        set_mode_request(data[0]);
        if (settled) begin
          polling_active = 1'b1;
          polling_bypass = data[0];
          polling_from_ps = ring_expect_entry_ps + POLL_WAIT * RING_PERIOD_PS;
          polling_writes++;
        end
      end
    end else begin
      ring_expect_valid = 1'b1;
      ring_expect_data = make_packet(4'd0, OP_READ_RESPONSE, register, 8'd0);
      if (register == REGISTER_MODE) begin
        ring_expect_data[0] = mode_request;
      end
      ring_expect_status = register == REGISTER_STATUS;
    end

    // DRIVER
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      ring_rst_n <= 1'b0;
      ring_in_valid <= 1'b1;
      ring_in_data <= 16'(random_word());
      ring_current_id = -1;
    end else begin
      if (!ring_rst_n) begin
        note_change();
      end
      ring_rst_n <= 1'b1;
      if (ring_queue.size() > 0) begin
        packet = ring_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= packet;
        ring_current_id = ring_sent;
        ring_sent++;
      end else if (status_polling) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= make_packet(4'd0, OP_READ, REGISTER_STATUS, 8'(random_word()));
        ring_current_id = -1;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'(random_word());
        ring_current_id = -1;
      end
    end
  end

  // RING TASKS
  task automatic ring_transfer(logic [15:0] packet, output logic valid, output logic [15:0] response);
    int id;
    id = ring_queued;
    ring_queued++;
    ring_queue.push_back(packet);
    wait (ring_done >= id);
    {valid, response} = ring_results[id];
  endtask

  task automatic ring_post(logic [15:0] packet);
    ring_queued++;
    ring_queue.push_back(packet);
  endtask

  task automatic ring_wait_idle();
    wait (ring_done >= ring_queued - 1);
  endtask

  task automatic ring_read(logic [1:0] register, output logic [7:0] value);
    logic        valid;
    logic [15:0] response;
    ring_transfer(make_packet(4'd0, OP_READ, register, 8'(random_word())), valid, response);
    value = response[7:0];
  endtask

  task automatic ring_write(logic [1:0] register, logic [7:0] value);
    logic        valid;
    logic [15:0] response;
    ring_transfer(make_packet(4'd0, OP_WRITE, register, value), valid, response);
  endtask

  task automatic request_mode(logic bypass);
    ring_write(REGISTER_MODE, {7'd0, bypass});
  endtask

  task automatic wait_applied(logic bypass, realtime timeout);
    logic [7:0] status;
    realtime    start;
    start = $realtime;
    while (bypass ? !bypass_locked : !compress_locked) begin
      if ($realtime - start > timeout) begin
        fail($sformatf("%s was not applied within %0.1f ns (last STATUS %h)", bypass ? "bypass" : "compression",
                       timeout, last_status));
        return;
      end
      ring_read(REGISTER_STATUS, status);
      repeat (2) @(posedge ring_clk);
    end
  endtask

  // CORE TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_blocks(int count);
    int target;
    target = accepted_count + count;
    wait (accepted_count >= target);
  endtask

  task automatic drain();
    longint start;
    traffic_rate = 0;
    start = cycle;
    while (in_valid || flights.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%0d blocks still in flight after 2000 cycles", flights.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic mid_cycle();
    @(posedge clk);
    #(clk_high / 2.0);
  endtask

  // CORE RESET
  // Phases in ps after a rising edge of clk: on it, just after and just before it, on and around the
  // falling edge, or anywhere in the cycle.
  function automatic int reset_phase();
    case (random_below(8))
      0: return 0;
      1: return 1;
      2: return period_ps - 1;
      3: return period_ps / 2;
      4: return period_ps / 2 - 1;
      5: return period_ps / 2 + 1;
      default: return random_below(period_ps);
    endcase
  endfunction

  task automatic at_phase(int phase);
    @(posedge clk);
    if (phase > 0) begin
      #(real'(phase) / 1000.0);
    end
  endtask

  task automatic assert_core_reset_at(int phase);
    at_phase(phase);
    rst_n = 1'b0;
    reset_fall_ps = now_ps();
    fall_edge = edge_from(reset_fall_ps, fall_on_edge);
    reset_edge = 0;
    rise_edge = -1;
    release_late = 1'b0;
    reset_count++;
    if (fall_on_edge) begin
      resets_on_edge++;
    end
    note_change();
    blocked_from = cycle;
    compress_locked = 1'b0;
    sticky_allowed = 1'b0;
  endtask

  task automatic assert_core_reset();
    assert_core_reset_at(reset_phase());
  endtask

  // rst_n is held low for two clk periods at least, the shortest pulse that the interface guarantees.
  task automatic release_core_reset();
    int phase;
    phase = reset_phase();
    do begin
      at_phase(phase);
    end while (now_ps() - reset_fall_ps < 2 * period_ps);
    rst_n = 1'b1;
    rise_edge = edge_from(now_ps(), rise_on_edge);
    mark_event();
    event_cycle = rise_edge - 1;
    if (rise_edge - 1 + SEEN_RELEASE + ENTRY_IDLE > earliest_compress) begin
      earliest_compress = rise_edge - 1 + SEEN_RELEASE + ENTRY_IDLE;
    end
  endtask

  // Blocks accepted from 17 cycles before the controller sees a power loss up to that cycle are lost,
  // whatever the state, since only compressed ones can be in a tile then. In scan mode the clamps follow
  // the port and close three cycles earlier. Beat 0 of the blocks accepted 16 and 15 cycles before the
  // fall is then zeroed, so they leave as lost blocks, and the block accepted 17 cycles before loses
  // beat 1 alone.
  task automatic set_power_good(logic value);
    longint first_lost;
    if (value == pwr_cmp_good) begin
      return;
    end
    mid_cycle();
    mark_event();
    if (!value) begin
      block_compression(SEEN_POWER);
      compress_locked = 1'b0;
      if (cycle - power_rise_cycle >= STABLE_CYCLES) begin
        sticky_allowed = 1'b1;
      end
      loss_last = cycle + SEEN_POWER;
      first_lost = scan_mode ? cycle - SCAN_LOST_BEFORE : loss_last - LOST_BEFORE;
      foreach (flights[i]) begin
        if (flights[i].accept_cycle >= first_lost) begin
          flights[i].lost = 1'b1;
        end else if (scan_mode && flights[i].accept_cycle == first_lost - 1) begin
          flights[i].compressed.data[1023:512] = '0;
          flights[i].vector = '0;
        end
      end
    end else begin
      power_rise_cycle = cycle;
      // A rise that restarts the count in PG_WAIT may count the cycle in which it is seen.
      hold_compression_back(SEEN_POWER - 1);
      if (!mode_request) begin
        bypass_locked = 1'b0;
      end
    end
    pwr_cmp_good = value;
  endtask

  // COMMON SEQUENCES
  task automatic start_bench(logic power_good);
    pwr_cmp_good = power_good;
    power_rise_cycle = 0;
    wait_cycles(8);
    wait (ring_reset_left == 0 && ring_rst_n);
    status_polling = 1'b1;
    checking = 1'b1;
    release_core_reset();
    wait_cycles(4);
  endtask

  task automatic enter_compression();
    request_mode(1'b0);
    wait_applied(1'b0, 3000.0);
  endtask

  task automatic enter_bypass();
    request_mode(1'b1);
    wait_applied(1'b1, 3000.0);
  endtask

  task automatic require(logic condition, string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // TIMING OF SEQUENCES
  // Offsets from the bench's event, for a block offered in every cycle, as the interface specification
  // gives them from the cycle in which the controller sees the event.
  task automatic expect_first(kind_t kind, string what, int low, int high);
    longint start;
    longint delay;
    start = cycle;
    while ((kind == KIND_COMPRESSED ? first_compressed_since : first_bypassed_since) < 0) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: no block within 3000 cycles", what));
        return;
      end
    end
    delay = (kind == KIND_COMPRESSED ? first_compressed_since : first_bypassed_since) - event_cycle;
    $display("%s: %0d cycles", what, delay);
    require(delay >= low && delay <= high, $sformatf("%s after %0d cycles, expected %0d to %0d", what, delay, low, high));
  endtask

  task automatic expect_entry(string what, int seen, int spread);
    expect_first(KIND_COMPRESSED, {what, ", first compressed block"}, seen + ENTRY_FULL, seen + ENTRY_FULL + spread);
  endtask

  task automatic expect_exit(string what, int seen, int spread);
    longint delay;
    expect_first(KIND_BYPASS, {what, ", first bypassed block"}, seen + EXIT_FULL, seen + EXIT_FULL + spread);
    delay = last_compressed_since - event_cycle;
    $display("%s, last compressed block: %0d cycles", what, delay);
    require(delay >= seen && delay <= seen + spread,
            $sformatf("%s: last compressed block accepted after %0d cycles, expected %0d to %0d", what, delay, seen, seen + spread));
  endtask

  // STATUS AGAINST THE PORTS
  // COMPRESS is entered from TILE_RESET with a rise of in_ready, and left with a fall of in_ready into
  // CMP_DRAIN or LOSS, or at a core reset edge. The rise before a compressed block's acceptance therefore
  // starts a compress period, which ends at the next rise (BYPASS after the drain) or at a reset edge.
  // In that period every state but COMPRESS has bit 2 at 1, and the states before it held bit 2 at 1 for
  // 73 cycles at least, so a read with bit 2 at 0 must show 00 in bits 1 and 0. From three ring cycles
  // after the period to the next one, a read with bit 2 at 0 must show bypass.
  function automatic longint ring_edge_after(longint time_ps);
    if (time_ps <= RING_EDGE_PS) begin
      return RING_EDGE_PS;
    end
    return RING_EDGE_PS + (time_ps - RING_EDGE_PS + RING_PERIOD_PS - 1) / RING_PERIOD_PS * RING_PERIOD_PS;
  endfunction

  function automatic longint first_after(longint times [$], longint after);
    foreach (times[i]) begin
      if (times[i] > after) begin
        return times[i];
      end
    end
    return longint'(64'h7fff_ffff_ffff_ffff);
  endfunction

  // A change of bit 0 at time change, held to time hold, reaches the first synchronizer stage at the first
  // ring edge after it when that edge is more than one core cycle later, or at the edge after that when the
  // stage resolves late. The read entering two ring cycles after that first edge therefore falls on the
  // change at the synchronizer output or on the cycle after it, and must have bit 2 at 1.
  function automatic void check_settling(longint change, longint hold, string what);
    longint sample;
    longint entry;
    sample = ring_edge_after(change);
    entry = sample + 2 * RING_PERIOD_PS;
    if (sample - change <= period_ps || hold <= entry || !status_at.exists(entry)) begin
      return;
    end
    if (first_after(ring_resets, change - 2 * RING_PERIOD_PS) <= entry + RING_PERIOD_PS) begin
      return;
    end
    settle_reads++;
    if (!status_at[entry][2]) begin
      fail($sformatf("STATUS %h entering at %0.3f ns has bit 2 at 0, two ring cycles after the first sample of the %s at %0.3f ns",
                     status_at[entry], real'(entry) / 1000.0, what, real'(change) / 1000.0));
    end
  endfunction

  function automatic void check_status_history();
    longint starts [$];
    longint start;
    longint stop;
    longint next_start;
    longint bypass_from;
    longint never;
    never = longint'(64'h7fff_ffff_ffff_ffff);
    foreach (compress_marks[m]) begin
      start = -1;
      foreach (ready_rises[i]) begin
        if (ready_rises[i] <= compress_marks[m]) begin
          start = ready_rises[i];
        end
      end
      if (start >= 0 && (starts.size() == 0 || starts[$] != start)) begin
        starts.push_back(start);
      end
    end
    bypass_from = 0;
    for (int i = 0; i <= starts.size(); i++) begin
      next_start = i < starts.size() ? starts[i] : never;
      foreach (status_log[r]) begin
        if (status_log[r].entry_ps >= bypass_from && status_log[r].entry_ps < next_start && !status_log[r].value[2]) begin
          applied_reads++;
          if (!status_log[r].value[0]) begin
            fail($sformatf("STATUS %h entering at %0.3f ns shows compression with bit 2 at 0, while the ports show bypass",
                           status_log[r].value, real'(status_log[r].entry_ps) / 1000.0));
          end
        end
      end
      if (i == starts.size()) begin
        break;
      end
      start = starts[i];
      stop = first_after(ready_rises, first_after(ready_falls, start));
      if (first_after(reset_edges, start) < stop) begin
        stop = first_after(reset_edges, start);
      end
      foreach (status_log[r]) begin
        if (status_log[r].entry_ps >= start && status_log[r].entry_ps < stop && !status_log[r].value[2]) begin
          applied_reads++;
          if (status_log[r].value[1:0] != 2'b00) begin
            fail($sformatf("STATUS %h entering at %0.3f ns has bit 2 at 0 but not 00 in bits 1 and 0, in the compress period from %0.3f ns",
                           status_log[r].value, real'(status_log[r].entry_ps) / 1000.0, real'(start) / 1000.0));
          end
        end
      end
      check_settling(start, stop, "entry into COMPRESS");
      if (stop != never) begin
        check_settling(stop, i + 1 < starts.size() ? starts[i + 1] : never, "return to BYPASS");
      end
      bypass_from = stop == never ? never : stop + 2 * RING_PERIOD_PS + period_ps;
    end
  endfunction

  function automatic void print_summary();
    $display("blocks accepted %0d: compressed %0d, bypassed %0d, lost %0d; ring packets %0d, STATUS reads %0d",
             accepted_count, left_count[KIND_COMPRESSED], left_count[KIND_BYPASS], left_count[KIND_LOST], ring_sent,
             status_reads);
    $display("compressed blocks by sector count 1 to 4: %0d %0d %0d %0d", sector_histogram[1], sector_histogram[2],
             sector_histogram[3], sector_histogram[4]);
    $display("STATUS reads with bit 2 at 0 checked against the ports %0d, after MODE writes %0d (%0d writes); settling reads %0d, reads after a ring reset %0d",
             applied_reads, polling_reads, polling_writes, settle_reads, ring_reset_reads);
    $display("core output changes %0d, each at a rising edge of clk unless reported above", output_changes);
    $display("core resets %0d, %0d with rst_n falling at an edge instant and %0d of these taken an edge late; %0d results presented at the reset edge, %0d blocks dropped (%0d accepted after the fall)",
             reset_count, resets_on_edge, resets_late, results_at_reset, dropped_count, dropped_after_fall);
  endfunction

  // RING PROTOCOL
  task automatic exercise_ring();
    logic [7:0]  value;
    logic        valid;
    logic [15:0] response;
    logic [15:0] packet;
    logic        saved;

    // forwarded requests are not performed
    saved = mode_request;
    for (int hops = 1; hops < 16; hops++) begin
      ring_post(make_packet(4'(hops), 2'(random_below(2)), 2'(random_below(4)), 8'(random_word())));
    end
    ring_post(make_packet(4'd1, OP_WRITE, REGISTER_MODE, {7'd0, !saved}));
    ring_post(make_packet(4'd15, OP_WRITE, REGISTER_MODE, {7'd0, !saved}));
    ring_wait_idle();
    ring_read(REGISTER_MODE, value);
    require(value == {7'd0, saved}, $sformatf("ring: MODE reads %h after forwarded writes", value));

    // responses pass unchanged
    for (int i = 0; i < 12; i++) begin
      ring_post(make_packet(4'(random_below(16)), 2'(2 + random_below(2)), 2'(random_below(4)), 8'(random_word())));
    end
    ring_wait_idle();

    // registers without storage
    ring_write(2'd2, 8'hA5);
    ring_write(2'd3, 8'h5A);
    ring_write(REGISTER_STATUS, 8'hFF);
    ring_read(2'd2, value);
    ring_read(2'd3, value);
    ring_read(REGISTER_MODE, value);
    require(value == {7'd0, saved}, $sformatf("ring: MODE reads %h after writes to other registers", value));

    // upper MODE bits read zero, also right after the write
    ring_post(make_packet(4'd0, OP_WRITE, REGISTER_MODE, {7'b1010_010, saved}));
    ring_post(make_packet(4'd0, OP_READ, REGISTER_MODE, 8'hFF));
    ring_wait_idle();

    // burst of mixed packets
    for (int i = 0; i < 24; i++) begin
      packet = make_packet(4'(random_below(3)), 2'(random_below(4)), 2'(random_below(4)), 8'(random_word()));
      if (packet[15:12] == 4'd0 && packet[11:10] == OP_WRITE && packet[9:8] == REGISTER_MODE) begin
        packet[7:0] = {7'd0, saved};
      end
      ring_post(packet);
    end
    ring_wait_idle();
    ring_transfer(make_packet(4'd0, OP_READ, REGISTER_STATUS, 8'd0), valid, response);
    require(valid && response[11:10] == OP_READ_RESPONSE, "ring: STATUS read not answered");
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    start_bench(1'b1);
    traffic_kind = TRAFFIC_UNIQUE;
    traffic_rate = 100;
    enter_compression();
    expect_entry("compress request", SEEN_MODE, 1);
    window_target = 640;
    wait (window_done);
    drain();
    rate = real'(window_accepted) / real'(window_end_cycle - window_start_cycle + 1);
    require(left_count[KIND_COMPRESSED] >= window_target, "fewer compressed blocks than the sustained window");
    $display("sustained window: %0d blocks in %0d cycles", window_accepted, window_end_cycle - window_start_cycle + 1);
    $display("FIGURE blocks_per_cycle %0.6f", rate);
    $display("FIGURE latency_cycles %0d", latency_max[KIND_COMPRESSED]);
    $display("FIGURE sustained_start_ns %0.3f", window_start_time);
    $display("FIGURE sustained_end_ns %0.3f", window_end_time);
  endtask

  task automatic test_mixed();
    start_bench(1'b1);
    enter_compression();
    offer_blocks.push_back(flat_block(32'h8040_2010));
    offer_blocks.push_back(worst_block());
    offer_blocks.push_back(width_block(5, 5, 5, 5, 1));      // 256 bits
    offer_blocks.push_back(width_block(6, 6, 6, 5, 0));      // 257 bits
    offer_blocks.push_back(width_block(8, 8, 8, 8, 6));      // 512 bits
    offer_blocks.push_back(width_block(6, 6, 5, 5, 12));     // 514 bits
    offer_blocks.push_back(width_block(8, 8, 8, 8, 14));     // 768 bits
    offer_blocks.push_back(width_block(6, 6, 6, 6, 21));     // 768 bits
    // No block packs to 769 or 770 bits, so 771 is the first length over the limit.
    offer_blocks.push_back(width_block(7, 7, 7, 6, 18));     // 771 bits
    offer_blocks.push_back(width_block(7, 6, 6, 6, 20));     // 771 bits
    offer_blocks.push_back(width_block(0, 0, 0, 0, 0));      // flat by construction
    offer_blocks.push_back(width_block(8, 0, 0, 0, 3));
    offer_blocks.push_back(width_block(1, 1, 1, 1, 24));
    for (int i = 0; i < 13; i++) begin
      offer_vectors.push_back('0);
    end
    check_lengths();
    traffic_kind = TRAFFIC_MIXED;
    traffic_rate = 70;
    wait_blocks(400);
    traffic_kind = TRAFFIC_SPARSE;
    wait_blocks(400);
    traffic_kind = TRAFFIC_MIXED;
    traffic_rate = 100;
    for (int i = 0; i < 16; i++) begin
      offer_blocks.push_back(i % 2 == 0 ? flat_block(random_word()) : worst_block());
      offer_vectors.push_back('0);
    end
    wait_blocks(100);
    drain();
    require(left_count[KIND_COMPRESSED] >= 900, "fewer than 900 compressed blocks");
  endtask

  task automatic check_lengths();
    int expected [13] = '{96, 1088, 256, 257, 512, 514, 768, 768, 771, 771, 96, 96 + 8 * 10, 96 + 4 * 31};
    int length;
    foreach (offer_blocks[i]) begin
      length = int'(analyze_block(offer_blocks[i]).length);
      require(length == expected[i], $sformatf("bench block builder: block %0d packs to %0d bits, not %0d", i, length, expected[i]));
    end
  endtask

  task automatic test_vectors();
    block_t        blocks [256];
    logic [1027:0] expected [256];
    int            count;
    result_t       vector;
    start_bench(1'b1);
    for (int i = 0; i < 256; i++) begin
      blocks[i] = '0;
      expected[i] = '0;
    end
    $readmemh("tests/cases/encoder_blocks.hex", blocks);
    $readmemh("tests/cases/encoder_expected.hex", expected);
    count = 0;
    for (int i = 0; i < 256; i++) begin
      if (expected[i][1026:1024] != 3'd0) begin
        vector.valid = 1'b1;
        vector.count = expected[i][1026:1024];
        vector.sector_en = enables_of(vector.count);
        vector.data = expected[i][1023:0];
        offer_blocks.push_back(blocks[i]);
        offer_vectors.push_back(vector);
        count++;
      end
    end
    require(count > 0, "no vectors read from tests/cases");
    enter_compression();
    traffic_kind = TRAFFIC_MIXED;
    traffic_rate = 80;
    wait (offer_blocks.size() == 0);
    drain();
    require(left_count[KIND_COMPRESSED] >= count, "fewer compressed blocks than vectors");
    $display("vectors checked: %0d", count);
  endtask

  // Resets of the core under full traffic, each with the fall of rst_n at another phase of clk. Ring
  // reads run through each reset, and a block is offered in the first cycle after every release.
  task automatic test_core_reset();
    localparam int ROUNDS = 8;
    int         phases [ROUNDS];
    logic [7:0] value;
    phases = '{0, 1, period_ps - 1, period_ps / 2, period_ps / 2 - 1, period_ps / 2 + 1, random_below(period_ps),
               random_below(period_ps)};
    start_bench(1'b1);
    traffic_kind = TRAFFIC_SMOOTH;
    traffic_rate = 100;
    enter_compression();
    for (int round = 0; round < ROUNDS; round++) begin
      // the last two rounds reset the core in bypass
      if (round == ROUNDS - 2) begin
        enter_bypass();
      end
      wait_blocks(30 + random_below(40));
      if (round % 2 == 1) begin
        traffic_kind = TRAFFIC_UNIQUE;
      end else begin
        traffic_kind = TRAFFIC_SMOOTH;
      end

      // reset in mid-traffic, ring used throughout
      assert_core_reset_at(phases[round]);
      fork
        begin
          ring_read(REGISTER_MODE, value);
          require(value == {7'd0, mode_request}, $sformatf("ring: MODE reads %h during core reset", value));
          ring_read(REGISTER_STATUS, value);
        end
        wait_cycles(4 + random_below(10));
      join
      first_ready_cycle = -1;
      first_accept_cycle = -1;
      release_core_reset();
      ring_read(REGISTER_MODE, value);
      require(value == {7'd0, mode_request}, $sformatf("ring: MODE reads %h right after core reset", value));

      // first transfer, then the sequence back to compression
      expect_first(KIND_BYPASS, "core reset release, first bypassed block", SEEN_RELEASE - 2,
                   SEEN_RELEASE - 2 + int'(rise_on_edge));
      require(first_accept_cycle == first_ready_cycle,
              $sformatf("block offered since reset accepted in cycle %0d, in_ready returned in cycle %0d", first_accept_cycle,
                        first_ready_cycle));
      if (!mode_request) begin
        expect_entry("core reset release", SEEN_RELEASE, int'(rise_on_edge));
        wait_applied(1'b0, 3000.0);
      end
    end
    enter_compression();
    wait_blocks(100);
    traffic_kind = TRAFFIC_UNIQUE;
    wait_blocks(50);
    drain();
    require(dropped_after_fall > 0 && results_at_reset > 0,
            $sformatf("core resets dropped %0d blocks accepted after the fall and presented %0d results at the reset edge",
                      dropped_after_fall, results_at_reset));
  endtask

  task automatic test_ring_reset();
    logic        valid;
    logic [15:0] response;
    start_bench(1'b1);
    traffic_kind = TRAFFIC_SMOOTH;
    traffic_rate = 100;
    enter_compression();
    wait_blocks(100);

    // reset with packets offered, then two packets at once
    ring_reset_left = 3;
    ring_post(make_packet(4'd0, OP_READ, REGISTER_MODE, 8'h00));
    ring_transfer(make_packet(4'd0, OP_READ, REGISTER_STATUS, 8'h00), valid, response);
    require(valid && response == make_packet(4'd0, OP_READ_RESPONSE, REGISTER_STATUS, 8'h05),
            $sformatf("ring: STATUS in the second cycle after ring reset answered with valid %b data %h", valid, response));
    {valid, response} = ring_results[ring_queued - 2];
    require(valid && response == make_packet(4'd0, OP_READ_RESPONSE, REGISTER_MODE, 8'h01),
            $sformatf("ring: first packet after ring reset answered with valid %b data %h", valid, response));

    // drain into bypass without loss
    expect_exit("ring reset", SEEN_MODE, 1);
    wait_applied(1'b1, 3000.0);
    wait_blocks(100);
    require(left_count[KIND_LOST] == 0, "blocks lost after a ring reset");

    enter_compression();
    expect_entry("compress request after ring reset", SEEN_MODE, 1);
    wait_blocks(100);
    drain();
  endtask

  task automatic test_mode_switch();
    int ready_low_mark;
    start_bench(1'b1);
    traffic_kind = TRAFFIC_UNIQUE;
    traffic_rate = 100;
    enter_compression();
    expect_entry("compress request", SEEN_MODE, 1);
    wait_blocks(100);

    enter_bypass();
    expect_exit("bypass request", SEEN_MODE, 1);
    wait_blocks(100);
    enter_compression();
    expect_entry("compress request", SEEN_MODE, 1);
    wait_blocks(100);

    // a second compress write changes nothing
    ready_low_mark = ready_low_total;
    request_mode(1'b0);
    wait_blocks(200);
    require(ready_low_total == ready_low_mark,
            $sformatf("in_ready fell for %0d cycles after a second compress write", ready_low_total - ready_low_mark));
    require(compress_locked, "a second compress write dropped the applied mode");
    drain();
    require(left_count[KIND_LOST] == 0, "blocks lost in a mode switch");
  endtask

  task automatic test_power();
    logic [7:0] status;
    start_bench(1'b0);
    traffic_kind = TRAFFIC_MIXED;
    traffic_rate = 80;
    wait_applied(1'b1, 3000.0);
    request_mode(1'b0);
    wait_blocks(100);

    // bounce while entering compression
    set_power_good(1'b1);
    wait_cycles(30);
    set_power_good(1'b0);
    wait_cycles(5);
    set_power_good(1'b1);
    wait_applied(1'b0, 3000.0);
    require(left_count[KIND_LOST] == 0, "blocks lost in a power-good bounce");
    ring_read(REGISTER_STATUS, status);

    // fall under full traffic
    traffic_kind = TRAFFIC_UNIQUE;
    traffic_rate = 100;
    wait_blocks(150);
    set_power_good(1'b0);
    expect_first(KIND_BYPASS, "power loss, first bypassed block", SEEN_POWER + EXIT_FULL, SEEN_POWER + EXIT_FULL);
    wait_applied(1'b1, 3000.0);
    ring_read(REGISTER_STATUS, status);
    require(status[1] == 1'b1, $sformatf("STATUS %h: power-loss bit not set after a power loss", status));
    require(left_count[KIND_LOST] == LOST_BEFORE + 1,
            $sformatf("%0d blocks lost in a power loss under full traffic, not %0d", left_count[KIND_LOST], LOST_BEFORE + 1));
    traffic_kind = TRAFFIC_MIXED;
    traffic_rate = 60;
    wait_blocks(100);

    // restore under full traffic
    traffic_rate = 100;
    set_power_good(1'b1);
    expect_entry("power good restored", SEEN_POWER, 0);
    wait_applied(1'b0, 3000.0);
    ring_read(REGISTER_STATUS, status);
    require(status[1] == 1'b0, $sformatf("STATUS %h: power-loss bit still set after compression resumed", status));
    wait_blocks(100);

    scan_clamp_falls();
    wait_blocks(100);
    drain();
  endtask

  // Falls with scan_mode high and scan_en low. Block n of a compression goes to tile n mod 8, and the
  // input takes a block in every cycle, so the fall is timed from the first compressed block to put
  // both result beats of a chosen tile, and of the tile after it, under the clamps alone. Each tile is
  // chosen twice with raw blocks and once with packed ones.
  task automatic scan_clamp_falls();
    localparam int ROUNDS = 3 * 8;
    longint fall_cycle;
    int     lost_mark;
    lost_mark = left_count[KIND_LOST];
    scan_mode = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      traffic_kind = round < 16 ? TRAFFIC_UNIQUE : TRAFFIC_SMOOTH;
      traffic_rate = 100;
      set_power_good(1'b1);
      wait_applied(1'b0, 3000.0);
      fall_cycle = entry_accept_cycle + SCAN_LOST_BEFORE + round % 8;
      while (fall_cycle <= cycle + 1) begin
        fall_cycle += 8;
      end
      wait (cycle == fall_cycle - 1);
      set_power_good(1'b0);
      wait_applied(1'b1, 3000.0);
    end
    drain();
    require(left_count[KIND_LOST] - lost_mark == ROUNDS * (SCAN_LOST_BEFORE + SEEN_POWER + 1),
            $sformatf("%0d blocks lost in %0d power losses in scan mode, not %0d", left_count[KIND_LOST] - lost_mark,
                      ROUNDS, ROUNDS * (SCAN_LOST_BEFORE + SEEN_POWER + 1)));
    scan_mode = 1'b0;
    traffic_kind = TRAFFIC_MIXED;
    traffic_rate = 100;
    set_power_good(1'b1);
    wait_applied(1'b0, 3000.0);
  endtask

  task automatic test_bypass();
    int ready_low_mark;
    start_bench(1'b1);
    wait_applied(1'b1, 3000.0);
    ready_low_mark = ready_low_total;
    traffic_kind = TRAFFIC_MIXED;
    traffic_rate = 60;
    exercise_ring();
    wait_blocks(300);
    traffic_rate = 100;
    wait_blocks(100);
    require(ready_low_total == ready_low_mark,
            $sformatf("in_ready fell for %0d cycles in steady bypass", ready_low_total - ready_low_mark));
    drain();
    require(left_count[KIND_BYPASS] >= 400 && left_count[KIND_COMPRESSED] == 0, "not every block was bypassed");
    $display("bypass latency %0d cycles", latency_max[KIND_BYPASS]);
    $display("FIGURE bypass_latency_cycles %0d", latency_max[KIND_BYPASS]);
  endtask

  // Requests and power-good changes that meet the controller in each sequence, with a block offered in
  // every cycle, timed from a power-good rise so that the state at each event is known.
  task automatic test_meetings();
    logic [7:0] value;
    int         ready_low_mark;
    longint     request_cycle;
    start_bench(1'b0);
    traffic_kind = TRAFFIC_SMOOTH;
    traffic_rate = 100;
    request_mode(1'b0);
    wait_applied(1'b1, 3000.0);

    // bypass request in PG_WAIT
    ready_low_mark = ready_low_total;
    set_power_good(1'b1);
    wait_cycles(20);
    request_mode(1'b1);
    wait_applied(1'b1, 3000.0);
    wait_cycles(100);
    require(ready_low_total == ready_low_mark, "in_ready fell after a bypass request in PG_WAIT");
    set_power_good(1'b0);
    wait_cycles(20);
    request_mode(1'b0);
    wait_cycles(20);

    // power loss seen in the first cycle of BYP_DRAIN, 65 cycles after the rise is seen, so in_ready is
    // low for that cycle alone
    ready_low_mark = ready_low_total;
    set_power_good(1'b1);
    wait_cycles(STABLE_CYCLES);
    set_power_good(1'b0);
    wait_cycles(100);
    $display("power loss in BYP_DRAIN: in_ready low for %0d cycles", ready_low_total - ready_low_mark);
    require(ready_low_total - ready_low_mark == 1,
            $sformatf("a power loss in BYP_DRAIN held in_ready low for %0d cycles, not 1", ready_low_total - ready_low_mark));

    // bypass request in TILE_RESET, written within 5 to 11 cycles so that it is seen 71 to 77 cycles after
    // the rise, while TILE_RESET runs from 71 to 78
    set_power_good(1'b1);
    wait_cycles(STABLE_CYCLES - 1);
    request_mode(1'b1);
    expect_first(KIND_BYPASS, "bypass request in TILE_RESET, first bypassed block", SEEN_MODE + 1, SEEN_MODE + 2);
    wait_applied(1'b1, 3000.0);
    require(left_count[KIND_COMPRESSED] == 0 && left_count[KIND_LOST] == 0, "a block was compressed or lost before COMPRESS");

    // power loss in CMP_DRAIN
    enter_compression();
    wait_blocks(60);
    request_mode(1'b1);
    request_cycle = event_cycle;
    set_power_good(1'b0);
    expect_first(KIND_BYPASS, "power loss in CMP_DRAIN, first bypassed block", 1, 3000);
    $display("power loss in CMP_DRAIN: first bypassed block %0d cycles after the bypass request",
             first_bypassed_since - request_cycle);
    require(first_bypassed_since - request_cycle >= SEEN_MODE + EXIT_FULL && first_bypassed_since - request_cycle <= SEEN_MODE + EXIT_FULL + 1,
            "the drain cut by a power loss did not end when its last block left");
    require(left_count[KIND_LOST] > 0, "no block was lost in a power loss during CMP_DRAIN");
    wait_applied(1'b1, 3000.0);
    ring_read(REGISTER_STATUS, value);
    require(value[1], $sformatf("STATUS %h: power-loss bit not set after a power loss in CMP_DRAIN", value));

    // compress request in CMP_DRAIN
    set_power_good(1'b1);
    enter_compression();
    wait_blocks(60);
    request_mode(1'b1);
    request_cycle = event_cycle;
    request_mode(1'b0);
    wait_applied(1'b0, 3000.0);
    $display("compress request in CMP_DRAIN: first bypassed block %0d, first compressed block %0d cycles after the bypass request",
             first_bypassed_since - request_cycle, first_compressed_since - request_cycle);
    require(first_bypassed_since - request_cycle >= SEEN_MODE + EXIT_FULL && first_bypassed_since - request_cycle <= SEEN_MODE + EXIT_FULL + 1,
            "a compress request during CMP_DRAIN changed the drain");
    require(first_compressed_since - request_cycle >= SEEN_MODE + EXIT_FULL + ENTRY_FULL
            && first_compressed_since - request_cycle <= SEEN_MODE + EXIT_FULL + ENTRY_FULL + 1,
            "a compress request during CMP_DRAIN did not run the full sequence after it");

    // core reset in LOSS
    wait_blocks(60);
    set_power_good(1'b0);
    wait_cycles(8);
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    wait_cycles(60);
    ring_read(REGISTER_STATUS, value);
    require(value == 8'h01, $sformatf("STATUS %h after a core reset in LOSS, expected 01", value));

    // both resets together
    set_power_good(1'b1);
    enter_compression();
    wait_blocks(60);
    assert_core_reset();
    ring_reset_left = 3;
    wait_cycles(20);
    release_core_reset();
    ring_read(REGISTER_MODE, value);
    require(value == 8'h01, $sformatf("MODE reads %h after both resets", value));
    wait_applied(1'b1, 3000.0);
    wait_blocks(60);

    enter_compression();
    wait_blocks(100);
    drain();
  endtask

  // Random mode writes, power-good bounces and falls, and resets of either domain under random traffic.
  // The scoreboard and the STATUS checks judge every step, and the run ends compressing.
  task automatic test_stress();
    logic [7:0] status;
    start_bench(1'b1);
    traffic_kind = TRAFFIC_MIXED;
    traffic_rate = 90;
    for (int round = 0; round < 40; round++) begin
      case (random_below(13))
        0, 1, 2: request_mode(1'b0);
        3, 4: request_mode(1'b1);
        5: begin
          request_mode(1'b1);
          request_mode(1'b0);
        end
        6: begin
          set_power_good(1'b0);
          wait_cycles(1 + random_below(40));
          set_power_good(1'b1);
        end
        7: begin
          set_power_good(1'b0);
          wait_cycles(1 + random_below(3));
          set_power_good(1'b1);
        end
        8: begin
          assert_core_reset();
          wait_cycles(1 + random_below(8));
          release_core_reset();
        end
        9: begin
          ring_reset_left = 1 + random_below(4);
          wait (ring_reset_left == 0);
        end
        10: begin
          assert_core_reset();
          ring_reset_left = 2;
          wait_cycles(12);
          release_core_reset();
        end
        11: begin
          traffic_rate = 30 + random_below(71);
          traffic_kind = traffic_t'(random_below(4));
        end
        default: ring_read(REGISTER_STATUS, status);
      endcase
      wait_cycles(random_below(250));
      if (random_below(2) == 0) begin
        ring_read(REGISTER_STATUS, status);
      end
    end
    set_power_good(1'b1);
    traffic_rate = 100;
    enter_compression();
    wait_blocks(200);
    drain();
    require(left_count[KIND_COMPRESSED] > 0 && left_count[KIND_BYPASS] > 0, "the stress run did not use both modes");
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);
    period_ps = int'(period_ns * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    configured = 1'b1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_high + clk_low);

    case (test_name)
      "workload":    test_workload();
      "mixed":       test_mixed();
      "vectors":     test_vectors();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "mode_switch": test_mode_switch();
      "power":       test_power();
      "bypass":      test_bypass();
      "stress":      test_stress();
      "meetings":    test_meetings();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    check_status_history();
    print_summary();
    finish_bench();
  end

endmodule
