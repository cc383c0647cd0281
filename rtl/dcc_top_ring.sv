// Register ring node with the mode request and the status read-back.
module dcc_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        mode_bypass,
  input  logic        applied_bypass,   // core clock domain
  input  logic        power_loss,       // core clock domain
  input  logic        sequence_active,  // core clock domain
  input  logic        power_good        // core clock domain
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ_RESPONSE = 2'd2;
  localparam logic [1:0] OP_WRITE_ACK = 2'd3;
  localparam logic [1:0] REGISTER_MODE = 2'd0;
  localparam logic [1:0] REGISTER_STATUS = 2'd1;

  logic [3:0]  hops;
  logic [1:0]  operation;
  logic [1:0]  address;
  logic [7:0]  payload;
  logic        local_request;
  logic [3:0]  status_sync;
  logic [2:0]  qualified_last;    // status bits 0 to 2 one cycle earlier
  logic        qualified_change;
  logic [1:0]  settle_count;
  logic [3:0]  status;
  logic [7:0]  read_data;
  logic [15:0] packet_next;

  // STATUS SYNCHRONIZERS
  dcc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_applied_bypass (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (applied_bypass),
    .data_out (status_sync[0])
  );

  dcc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_power_loss (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (power_loss),
    .data_out (status_sync[1])
  );

  dcc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_sequence (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (sequence_active),
    .data_out (status_sync[2])
  );

  dcc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_power_good (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (power_good),
    .data_out (status_sync[3])
  );

  // STATUS QUALIFIER
  // Bits 0 to 2 cross one by one, so the bits of one controller change can reach the node up to two
  // ring cycles apart. Bit 2 reads high in a cycle in which one of them changed, in the cycle after it
  // and for three cycles from a ring reset, so a read with bit 2 low never mixes old and new bits.
  assign qualified_change = status_sync[2:0] != qualified_last;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      qualified_last <= 3'b001;
      settle_count <= 2'd3;
    end else begin
      qualified_last <= status_sync[2:0];
      if (qualified_change) begin
        settle_count <= 2'd1;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  assign status[0] = status_sync[0];
  assign status[1] = status_sync[1];
  assign status[2] = status_sync[2] || qualified_change || settle_count != 2'd0;
  assign status[3] = status_sync[3];

  // PACKET FIELDS
  assign hops = ring_in_data[15:12];
  assign operation = ring_in_data[11:10];
  assign address = ring_in_data[9:8];
  assign payload = ring_in_data[7:0];
  assign local_request = !operation[1] && hops == 4'd0;

  // REGISTER READ
  always_comb begin
    case (address)
      REGISTER_MODE: read_data = {7'd0, mode_bypass};
      REGISTER_STATUS: read_data = {4'd0, status};
      default: read_data = 8'd0;
    endcase
  end

  // FORWARD OR ANSWER
  always_comb begin
    if (!ring_in_valid) begin
      packet_next = 16'd0;
    end else if (operation[1]) begin
      packet_next = ring_in_data;
    end else if (!local_request) begin
      packet_next = {hops - 4'd1, operation, address, payload};
    end else if (operation == OP_READ) begin
      packet_next = {4'd0, OP_READ_RESPONSE, address, read_data};
    end else begin
      packet_next = {4'd0, OP_WRITE_ACK, address, payload};
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= packet_next;
    end
  end

  // MODE REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      mode_bypass <= 1'b1;
    end else if (ring_in_valid && local_request && operation == OP_WRITE && address == REGISTER_MODE) begin
      mode_bypass <= payload[0];
    end
  end

endmodule
