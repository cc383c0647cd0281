// Mode controller that sequences bypass, tile reset, clamps and compression on the core clock.
module dcc_top_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mode_bypass,       // MODE register bit 0, ring clock domain
  input  logic       pwr_cmp_good,      // asynchronous
  input  logic       busy,
  output logic       in_ready,
  output logic       bypass,
  output logic       clamp,
  output logic       tile_rst_n,
  output logic       clear_count,
  output logic       power_loss,
  output logic       sequence_active,
  output logic       power_good
);

  typedef enum logic [2:0] {
    BYPASS,
    PG_WAIT,
    BYP_DRAIN,
    TILE_RESET,
    COMPRESS,
    CMP_DRAIN,
    LOSS
  } state_t;

  localparam logic [5:0] POWER_WAIT_LAST = 6'd63;
  localparam logic [5:0] TILE_RESET_LAST = 6'd7;

  state_t     state;
  state_t     state_next;
  logic       request_bypass;
  logic [5:0] wait_count;
  logic       in_ready_next;
  logic       bypass_next;
  logic       clamp_next;
  logic       sequence_next;

  // SYNCHRONIZERS
  dcc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_mode (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mode_bypass),
    .data_out (request_bypass)
  );

  dcc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_power (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pwr_cmp_good),
    .data_out (power_good)
  );

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      BYPASS: begin
        if (!request_bypass && power_good) begin
          state_next = PG_WAIT;
        end
      end
      PG_WAIT: begin
        if (request_bypass) begin
          state_next = BYPASS;
        end else if (power_good && wait_count == POWER_WAIT_LAST) begin
          state_next = BYP_DRAIN;
        end
      end
      BYP_DRAIN: begin
        if (request_bypass || !power_good) begin
          state_next = BYPASS;
        end else if (!busy) begin
          state_next = TILE_RESET;
        end
      end
      TILE_RESET: begin
        if (request_bypass || !power_good) begin
          state_next = BYPASS;
        end else if (wait_count == TILE_RESET_LAST) begin
          state_next = COMPRESS;
        end
      end
      COMPRESS: begin
        if (!power_good) begin
          state_next = LOSS;
        end else if (request_bypass) begin
          state_next = CMP_DRAIN;
        end
      end
      CMP_DRAIN: begin
        if (!power_good) begin
          state_next = LOSS;
        end else if (!busy) begin
          state_next = BYPASS;
        end
      end
      LOSS: begin
        if (!busy) begin
          state_next = BYPASS;
        end
      end
      default: begin
        state_next = BYPASS;
      end
    endcase
  end

  // WAIT COUNTER
  // Counts consecutive power-good cycles in PG_WAIT and the reset cycles in TILE_RESET.
  always_ff @(posedge clk) begin
    if (!rst_n || state_next != state || !power_good) begin
      wait_count <= '0;
    end else if (state == PG_WAIT || state == TILE_RESET) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // OUTPUT DECODE
  assign in_ready_next = (state_next == BYPASS) || (state_next == PG_WAIT) || (state_next == COMPRESS);
  assign bypass_next = (state_next == BYPASS) || (state_next == PG_WAIT) || (state_next == BYP_DRAIN) || (state_next == TILE_RESET);
  assign clamp_next = (state_next != COMPRESS) && (state_next != CMP_DRAIN);
  assign sequence_next = (state_next != BYPASS) && (state_next != COMPRESS);

  // STATE AND OUTPUT REGISTERS
  // Every output is registered from the next state, so it changes in the same cycle as the
  // state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BYPASS;
      in_ready <= 1'b1;
      bypass <= 1'b1;
      clamp <= 1'b1;
      tile_rst_n <= 1'b0;
      clear_count <= 1'b0;
      sequence_active <= 1'b0;
    end else begin
      state <= state_next;
      in_ready <= in_ready_next;
      bypass <= bypass_next;
      clamp <= clamp_next;
      tile_rst_n <= ~clamp_next;
      clear_count <= state_next == TILE_RESET;
      sequence_active <= sequence_next;
    end
  end

  // POWER LOSS STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_loss <= 1'b0;
    end else if (state_next == LOSS) begin
      power_loss <= 1'b1;
    end else if (state_next == COMPRESS) begin
      power_loss <= 1'b0;
    end
  end

endmodule
