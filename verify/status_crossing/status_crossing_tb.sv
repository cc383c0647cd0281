// STATUS crossing testbench of the ring node and the mode controller, with late first stages.
`timescale 1ns/1ps

module status_crossing_tb;

  localparam int     CORE_PS = 943;
  localparam int     RING_PS = 5000;
  localparam int     ROUNDS = 15;
  localparam longint WATCHDOG_PS = 60_000_000;

  typedef enum int {BYPASS, PG_WAIT, BYP_DRAIN, TILE_RESET, COMPRESS, CMP_DRAIN, LOSS} state_t;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;   // the synchronized core reset, a clk register in the top
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic        pwr_cmp_good = 1'b0;
  logic        in_valid = 1'b0;
  logic [17:0] compressed_flight = '0;
  logic [1:0]  bypassed_flight = '0;
  wire         busy;
  wire         mode_bypass;
  wire         in_ready;
  wire         bypass;
  wire         clamp;
  wire         tile_rst_n;
  wire         clear_count;
  wire         power_loss;
  wire         sequence_active;
  wire         power_good;

  // DESIGN
  // The controller and the node are wired as in dcc_top. busy stands for the blocks in flight.
  dcc_top_control u_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mode_bypass     (mode_bypass),
    .pwr_cmp_good    (pwr_cmp_good),
    .busy            (busy),
    .in_ready        (in_ready),
    .bypass          (bypass),
    .clamp           (clamp),
    .tile_rst_n      (tile_rst_n),
    .clear_count     (clear_count),
    .power_loss      (power_loss),
    .sequence_active (sequence_active),
    .power_good      (power_good)
  );

  dcc_top_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .mode_bypass     (mode_bypass),
    .applied_bypass  (clamp),
    .power_loss      (power_loss),
    .sequence_active (sequence_active),
    .power_good      (power_good)
  );

  // RUN SETTINGS
  int unsigned seed = 1;
  int unsigned random_state;
  int          late_percent;
  int          late_within_ps = 0;   // 0 lets a stage resolve late on any change
  int          traffic_percent;
  int          core_phase_ps;
  int          ring_phase_ps;
  int          error_count = 0;
  logic        configured = 1'b0;

  function automatic int random_below(int limit);
    return $unsigned($random(random_state)) % limit;
  endfunction

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // CLOCKS
  initial begin : core_clock
    wait (configured);
    #(real'(core_phase_ps) / 1000.0);
    forever begin
      clk = 1'b1;
      #(real'(CORE_PS / 2) / 1000.0);
      clk = 1'b0;
      #(real'(CORE_PS - CORE_PS / 2) / 1000.0);
    end
  end

  initial begin : ring_clock
    wait (configured);
    #(real'(ring_phase_ps) / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(real'(RING_PS / 2) / 1000.0);
      ring_clk = 1'b0;
      #(real'(RING_PS / 2) / 1000.0);
    end
  end

  // BLOCKS IN FLIGHT
  // A compressed block is in flight for 18 cycles after its acceptance and a bypassed one for 2.
  assign busy = |compressed_flight || |bypassed_flight;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      compressed_flight <= '0;
      bypassed_flight <= '0;
    end else begin
      compressed_flight <= {compressed_flight[16:0], in_valid && in_ready && !bypass};
      bypassed_flight <= {bypassed_flight[0], in_valid && in_ready && bypass};
    end
    in_valid <= random_below(100) < traffic_percent;
  end

  // CONTROLLER HISTORY
  // Bits 0 to 2 of STATUS at the controller, each value with the time from which it holds.
  longint     history_ps [$];
  logic [2:0] history_bits [$];

  always @(clamp, power_loss, sequence_active) begin
    history_ps.push_back(now_ps());
    history_bits.push_back({sequence_active, power_loss, clamp});
  end

  // LATE FIRST STAGES
  // Just after a ring edge at which a first stage took a new value, the old value is put back into it
  // at random, so that it takes the new one an edge later, as a stage that resolves late would. A stage
  // held back at one edge takes its input at the next. With +late_within_ps only a change that came
  // that close before the edge can be late.
  int         late_count = 0;
  logic [3:0] held = '0;
  longint     bit_change_ps [4] = '{0, 0, 0, 0};

  always @(clamp) bit_change_ps[0] = now_ps();
  always @(power_loss) bit_change_ps[1] = now_ps();
  always @(sequence_active) bit_change_ps[2] = now_ps();
  always @(power_good) bit_change_ps[3] = now_ps();

  task automatic hold_back(int bit_index, logic old_value);
    case (bit_index)
      0: u_ring.u_sync_applied_bypass.meta = old_value;
      1: u_ring.u_sync_power_loss.meta = old_value;
      2: u_ring.u_sync_sequence.meta = old_value;
      default: u_ring.u_sync_power_good.meta = old_value;
    endcase
    late_count++;
  endtask

  always @(posedge ring_clk) begin
    logic [3:0] old_stages;
    logic [3:0] new_stages;
    logic       running;
    running = ring_rst_n;
    old_stages = {u_ring.u_sync_power_good.meta, u_ring.u_sync_sequence.meta, u_ring.u_sync_power_loss.meta,
                  u_ring.u_sync_applied_bypass.meta};
    #0.001;
    new_stages = {u_ring.u_sync_power_good.meta, u_ring.u_sync_sequence.meta, u_ring.u_sync_power_loss.meta,
                  u_ring.u_sync_applied_bypass.meta};
    for (int i = 0; i < 4; i++) begin
      if (running && !held[i] && new_stages[i] != old_stages[i] && random_below(100) < late_percent
          && (late_within_ps == 0 || now_ps() - 1 - bit_change_ps[i] <= late_within_ps)) begin
        hold_back(i, old_stages[i]);
        held[i] = 1'b1;
      end else begin
        held[i] = 1'b0;
      end
    end
  end

  // RING DRIVER
  // One packet per ring cycle: a pending MODE write, else a STATUS read, while no ring reset is asked.
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ_RESPONSE = 2'd2;

  int     write_pending = -1;
  int     reset_pending = 0;
  longint read_entries [$];       // entry cycle of each read, -1 for any other packet
  int     read_count = 0;
  int     qualified_count = 0;
  int     across_count = 0;
  int     ring_resets = 0;

  always @(posedge ring_clk) begin
    longint entry;
    logic   read;

    // RESPONSE
    // The answer to the packet that entered two edges ago is on the port now.
    if (read_entries.size() > 1) begin
      entry = read_entries.pop_front();
      if (entry >= 0) begin
        if (ring_out_valid !== 1'b1 || ring_out_data[11:8] !== {OP_READ_RESPONSE, 2'd1}) begin
          fail($sformatf("STATUS read not answered: valid %b data %h", ring_out_valid, ring_out_data));
        end else begin
          check_read(entry, ring_out_data[7:0]);
        end
      end
    end

    // NEXT PACKET
    read = 1'b0;
    if (reset_pending > 0) begin
      reset_pending--;
      ring_rst_n <= 1'b0;
      ring_in_valid <= 1'b0;
    end else begin
      ring_rst_n <= 1'b1;
      ring_in_valid <= 1'b1;
      if (write_pending >= 0) begin
        ring_in_data <= {4'd0, OP_WRITE, 2'd0, 8'(write_pending)};
        write_pending = -1;
      end else begin
        ring_in_data <= {4'd0, OP_READ, 2'd1, 8'(random_below(256))};
        read = 1'b1;
      end
    end
    read_entries.push_back(read && reset_pending == 0 ? now_ps() : -1);
  end

  // READ CHECK
  // The node reads STATUS in the entry cycle from the second stages, which took the first stages at the
  // edge that starts it. A first stage took its input one ring cycle before that, or two when it resolved
  // late, and the wire into it is bounded to one core cycle. So a read that enters at time t shows each bit
  // as the controller held it at some instant from t - 2 ring cycles - 1 core cycle to t - 1 ring cycle.
  // A read with bit 2 at 0 must show bits 0 and 1 of one controller value with bit 2 at 0 within it.
  function automatic void check_read(longint entry, logic [7:0] value);
    longint from_ps;
    longint to_ps;
    longint stop;
    logic   found;
    int     changes;
    read_count++;
    if (value[2]) begin
      return;
    end
    qualified_count++;
    from_ps = entry - 2 * RING_PS - CORE_PS;
    to_ps = entry - RING_PS;
    found = 1'b0;
    changes = 0;
    for (int i = history_ps.size() - 1; i >= 0; i--) begin
      stop = i + 1 < history_ps.size() ? history_ps[i + 1] : now_ps();
      if (stop <= from_ps) begin
        break;
      end
      if (history_ps[i] <= to_ps) begin
        if (history_bits[i] == {1'b0, value[1:0]}) begin
          found = 1'b1;
        end
        if (history_ps[i] > from_ps) begin
          changes++;
        end
      end
    end
    if (changes > 0) begin
      across_count++;
    end
    if (!found) begin
      fail($sformatf("STATUS %h entering at %0.3f ns has bit 2 at 0, but the controller held no value %03b from %0.3f to %0.3f ns",
                     value, real'(entry) / 1000.0, {1'b0, value[1:0]}, real'(from_ps) / 1000.0, real'(to_ps) / 1000.0));
    end
  endfunction

  // SEQUENCES
  int   tile_reset_entries = 0;
  int   drain_exits = 0;
  int   loss_entries = 0;
  int   loss_returns = 0;
  int   core_resets = 0;
  logic loss_before = 1'b0;

  function automatic state_t state();
    return state_t'(u_control.state);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_state(state_t target);
    longint start;
    start = now_ps();
    while (state() != target) begin
      @(posedge clk);
      if (now_ps() - start > 2_000_000) begin
        fail($sformatf("state %0d not reached within 2 us (state %0d)", target, state()));
        $display("STATUS CROSSING FAIL: %0d errors", error_count);
        $finish;
      end
    end
  endtask

  task automatic write_mode(logic bypass_request);
    write_pending = bypass_request;
    wait (write_pending < 0);
  endtask

  task automatic reset_ring(int cycles);
    reset_pending = cycles;
    ring_resets++;
    wait (reset_pending == 0);
    @(posedge ring_clk);
  endtask

  // A change of pwr_cmp_good at any instant of the clk cycle.
  task automatic set_power_good(logic value);
    #(real'(random_below(CORE_PS)) / 1000.0);
    pwr_cmp_good = value;
  endtask

  task automatic reset_core(int cycles);
    @(posedge clk);
    core_rst_n <= 1'b0;
    wait_cycles(cycles);
    core_rst_n <= 1'b1;
    core_resets++;
  endtask

  task automatic to_compression(logic ring_reset_on_entry);
    if (!pwr_cmp_good) begin
      wait_cycles(random_below(20));
      set_power_good(1'b1);
    end
    write_mode(1'b0);
    if (ring_reset_on_entry) begin
      // A ring reset late in the entry turns the request back to bypass, and the controller leaves
      // TILE_RESET or CMP_DRAIN for BYPASS. The request is then written again.
      wait_state(TILE_RESET);
      wait_cycles(random_below(8));
      reset_ring(1 + random_below(3));
      wait_state(BYPASS);
      wait_cycles(random_below(30));
      write_mode(1'b0);
    end
    wait_state(TILE_RESET);
    wait_state(COMPRESS);
    tile_reset_entries++;
    if (loss_before) begin
      loss_returns++;
      loss_before = 1'b0;
    end
  endtask

  task automatic leave_compression(int kind);
    case (kind)
      0: begin
        write_mode(1'b1);
        wait_state(CMP_DRAIN);
        wait_state(BYPASS);
        drain_exits++;
      end
      1: begin
        set_power_good(1'b0);
        wait_state(LOSS);
        loss_entries++;
        loss_before = 1'b1;
        wait_state(BYPASS);
      end
      2: begin
        reset_ring(1 + random_below(4));
        wait_state(BYPASS);
      end
      default: begin
        reset_core(2 + random_below(4));
      end
    endcase
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late_within_ps=%d", late_within_ps));
    random_state = seed;
    late_percent = 25 + random_below(51);
    traffic_percent = random_below(101);
    core_phase_ps = random_below(CORE_PS);
    ring_phase_ps = random_below(RING_PS);
    configured = 1'b1;
    $display("seed %0d: late first stages %0d%%, traffic %0d%%, clk phase %0d ps, ring_clk phase %0d ps", seed,
             late_percent, traffic_percent, core_phase_ps, ring_phase_ps);
    reset_pending = 3;
    wait_cycles(4);
    core_rst_n <= 1'b1;
    pwr_cmp_good = 1'b1;
    wait (reset_pending == 0);

    for (int round = 0; round < ROUNDS; round++) begin
      to_compression(round % 5 == 4);
      wait_cycles(random_below(60));
      leave_compression(round % 4);
      wait_cycles(random_below(40));
    end
    wait_cycles(20);

    $display("reads %0d, with bit 2 at 0 %0d (%0d of them with a controller change in the window), late first stages %0d",
             read_count, qualified_count, across_count, late_count);
    $display("entries into COMPRESS %0d (%0d after a loss), drains into BYPASS %0d, losses %0d, ring resets %0d, core resets %0d",
             tile_reset_entries, loss_returns, drain_exits, loss_entries, ring_resets, core_resets);
    if (error_count == 0 && qualified_count > 0) begin
      $display("STATUS CROSSING PASS");
    end else begin
      $display("STATUS CROSSING FAIL: %0d errors", error_count);
    end
    $finish;
  end

  initial begin : watchdog
    #(real'(WATCHDOG_PS) / 1000.0);
    fail("watchdog");
    $display("STATUS CROSSING FAIL: watchdog");
    $finish;
  end

endmodule
