// Always-on top level of the color delta encoder with eight encoder tiles.
module dcc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic [1023:0] in_data,
  output logic          in_ready,
  output logic          out_valid,
  output logic [1023:0] out_data,
  output logic [3:0]    out_sector_en,
  output logic [2:0]    out_sector_count,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out,
  input  logic          pwr_cmp_good
);

  logic                core_rst_n;
  logic                in_ready_register;
  logic                accept;
  logic                bypass;
  logic                clamp;
  logic                tile_rst_n;
  logic                clear_count;
  logic                power_loss;
  logic                sequence_active;
  logic                power_good;
  logic                mode_bypass;
  logic                busy;
  logic                block_group;
  logic [7:0]          tile_valid;
  logic [1:0][511:0]   group_bus;
  logic                clamp_pass;
  logic [7:0]          tile_res_valid;
  logic [7:0][2:0]     tile_res_count;
  logic [7:0][511:0]   tile_res_data;
  logic [7:0][1:0]     tile_scan_out;
  logic [7:0][515:0]   tile_result;   // clamped {data, count, valid}
  logic [515:0]        pair_result;   // tiles 5 and 7, ORed in spine C
  logic [2:0][515:0]   column_result; // the two tiles of columns 0 to 2, ORed in spine A
  logic [1:0]          result_valid;
  logic [1:0][2:0]     result_count;
  logic [1:0][511:0]   result_data;

  // CORE RESET
  dcc_reset_sync u_sync_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  // MODE CONTROLLER
  dcc_top_control u_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mode_bypass     (mode_bypass),
    .pwr_cmp_good    (pwr_cmp_good),
    .busy            (busy),
    .in_ready        (in_ready_register),
    .bypass          (bypass),
    .clamp           (clamp),
    .tile_rst_n      (tile_rst_n),
    .clear_count     (clear_count),
    .power_loss      (power_loss),
    .sequence_active (sequence_active),
    .power_good      (power_good)
  );

  // The port is low in every cycle at whose end the core takes its reset. Both terms are clk
  // registers, so it changes only after clk edges.
  assign in_ready = in_ready_register & core_rst_n;
  assign accept = in_valid & in_ready;

  // RING NODE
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

  // INPUT STAGE
  dcc_top_input u_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .accept      (accept),
    .in_data     (in_data),
    .bypass      (bypass),
    .clear_count (clear_count),
    .block_group (block_group),
    .tile_valid  (tile_valid),
    .group_bus   (group_bus)
  );

  // CLAMP ENABLE
  // In scan mode the clamps follow the power-good port instead of the controller, whose
  // flops are then shifting, so the tile chains can be read while PD_CMP is on.
  assign clamp_pass = scan_mode ? pwr_cmp_good : ~clamp;

  // TILE 0
  dcc_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .blk_valid (tile_valid[0]),
    .blk_data  (group_bus[0]),
    .res_valid (tile_res_valid[0]),
    .res_count (tile_res_count[0]),
    .res_data  (tile_res_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[6:5]),
    .scan_out  (tile_scan_out[0])
  );

  dcc_clamp #(
    .WIDTH (518)
  ) u_clamp_0 (
    .data_in  ({tile_scan_out[0], tile_res_data[0], tile_res_count[0], tile_res_valid[0]}),
    .pass     (clamp_pass),
    .data_out ({scan_out[6:5], tile_result[0]})
  );

  // TILE 1
  dcc_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .blk_valid (tile_valid[1]),
    .blk_data  (group_bus[1]),
    .res_valid (tile_res_valid[1]),
    .res_count (tile_res_count[1]),
    .res_data  (tile_res_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[8:7]),
    .scan_out  (tile_scan_out[1])
  );

  dcc_clamp #(
    .WIDTH (518)
  ) u_clamp_1 (
    .data_in  ({tile_scan_out[1], tile_res_data[1], tile_res_count[1], tile_res_valid[1]}),
    .pass     (clamp_pass),
    .data_out ({scan_out[8:7], tile_result[1]})
  );

  // TILE 2
  dcc_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .blk_valid (tile_valid[2]),
    .blk_data  (group_bus[0]),
    .res_valid (tile_res_valid[2]),
    .res_count (tile_res_count[2]),
    .res_data  (tile_res_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[10:9]),
    .scan_out  (tile_scan_out[2])
  );

  dcc_clamp #(
    .WIDTH (518)
  ) u_clamp_2 (
    .data_in  ({tile_scan_out[2], tile_res_data[2], tile_res_count[2], tile_res_valid[2]}),
    .pass     (clamp_pass),
    .data_out ({scan_out[10:9], tile_result[2]})
  );

  // TILE 3
  dcc_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .blk_valid (tile_valid[3]),
    .blk_data  (group_bus[1]),
    .res_valid (tile_res_valid[3]),
    .res_count (tile_res_count[3]),
    .res_data  (tile_res_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[12:11]),
    .scan_out  (tile_scan_out[3])
  );

  dcc_clamp #(
    .WIDTH (518)
  ) u_clamp_3 (
    .data_in  ({tile_scan_out[3], tile_res_data[3], tile_res_count[3], tile_res_valid[3]}),
    .pass     (clamp_pass),
    .data_out ({scan_out[12:11], tile_result[3]})
  );

  // TILE 4
  dcc_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .blk_valid (tile_valid[4]),
    .blk_data  (group_bus[0]),
    .res_valid (tile_res_valid[4]),
    .res_count (tile_res_count[4]),
    .res_data  (tile_res_data[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[14:13]),
    .scan_out  (tile_scan_out[4])
  );

  dcc_clamp #(
    .WIDTH (518)
  ) u_clamp_4 (
    .data_in  ({tile_scan_out[4], tile_res_data[4], tile_res_count[4], tile_res_valid[4]}),
    .pass     (clamp_pass),
    .data_out ({scan_out[14:13], tile_result[4]})
  );

  // TILE 5
  dcc_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .blk_valid (tile_valid[5]),
    .blk_data  (group_bus[1]),
    .res_valid (tile_res_valid[5]),
    .res_count (tile_res_count[5]),
    .res_data  (tile_res_data[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[16:15]),
    .scan_out  (tile_scan_out[5])
  );

  dcc_clamp #(
    .WIDTH (518)
  ) u_clamp_5 (
    .data_in  ({tile_scan_out[5], tile_res_data[5], tile_res_count[5], tile_res_valid[5]}),
    .pass     (clamp_pass),
    .data_out ({scan_out[16:15], tile_result[5]})
  );

  // TILE 6
  dcc_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .blk_valid (tile_valid[6]),
    .blk_data  (group_bus[0]),
    .res_valid (tile_res_valid[6]),
    .res_count (tile_res_count[6]),
    .res_data  (tile_res_data[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[18:17]),
    .scan_out  (tile_scan_out[6])
  );

  dcc_clamp #(
    .WIDTH (518)
  ) u_clamp_6 (
    .data_in  ({tile_scan_out[6], tile_res_data[6], tile_res_count[6], tile_res_valid[6]}),
    .pass     (clamp_pass),
    .data_out ({scan_out[18:17], tile_result[6]})
  );

  // TILE 7
  dcc_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .blk_valid (tile_valid[7]),
    .blk_data  (group_bus[1]),
    .res_valid (tile_res_valid[7]),
    .res_count (tile_res_count[7]),
    .res_data  (tile_res_data[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[20:19]),
    .scan_out  (tile_scan_out[7])
  );

  dcc_clamp #(
    .WIDTH (518)
  ) u_clamp_7 (
    .data_in  ({tile_scan_out[7], tile_res_data[7], tile_res_count[7], tile_res_valid[7]}),
    .pass     (clamp_pass),
    .data_out ({scan_out[20:19], tile_result[7]})
  );

  // COLUMN PAIRS
  // Tiles 5 and 7 face spine C, so their results are ORed there and only one 516-bit bus, not
  // two, crosses to spine A.
  dcc_top_pair u_pair_odd (
    .tile_result ({tile_result[7], tile_result[5]}),
    .pair_result (pair_result)
  );

  // The two tiles of a column face each other across spine A with their pins at the same x, so
  // each column's pair is ORed there and one result per bit, not two, runs along the spine.
  dcc_top_pair u_pair_column_0 (
    .tile_result ({tile_result[3], tile_result[1]}),
    .pair_result (column_result[0])
  );

  dcc_top_pair u_pair_column_1 (
    .tile_result ({tile_result[4], tile_result[0]}),
    .pair_result (column_result[1])
  );

  dcc_top_pair u_pair_column_2 (
    .tile_result ({tile_result[6], tile_result[2]}),
    .pair_result (column_result[2])
  );

  // RESULT MERGE
  dcc_top_merge #(
    .TILES (2)
  ) u_merge_even (
    .tile_result  ({column_result[2], column_result[1]}),
    .bypass       (bypass),
    .input_bus    (group_bus[0]),
    .result_valid (result_valid[0]),
    .result_count (result_count[0]),
    .result_data  (result_data[0])
  );

  dcc_top_merge #(
    .TILES (2)
  ) u_merge_odd (
    .tile_result  ({pair_result, column_result[0]}),
    .bypass       (bypass),
    .input_bus    (group_bus[1]),
    .result_valid (result_valid[1]),
    .result_count (result_count[1]),
    .result_data  (result_data[1])
  );

  // OUTPUT STAGE
  dcc_top_output u_output (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .accept           (accept),
    .accept_group     (block_group),
    .bypass           (bypass),
    .clamp            (clamp),
    .scan_mode        (scan_mode),
    .result_valid     (result_valid),
    .result_count     (result_count),
    .result_data      (result_data),
    .busy             (busy),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_sector_en    (out_sector_en),
    .out_sector_count (out_sector_count)
  );

  // TOP SCAN CHAINS
  // Chains 0 to 3 (core clock) and 4 (ring clock) are stitched in the flow.
  assign scan_out[4:0] = 5'd0;

  // CLAMP ENABLE CHECK
  // The constraints give the clamp enable two core cycles, so the first capture after the clamp
  // register changes must not depend on it. The tiles then drive zeros, or the clamps close on
  // compressed blocks that the output stage takes as lost while no bypassed beat is on the buses.
  clamp_change: assert property (@(posedge clk) disable iff (!core_rst_n || scan_mode)
    (clamp != $past(clamp)) |->
      (~|{tile_res_valid, tile_res_count, tile_res_data} ||
       (clamp && !$past(accept & bypass) && !$past(accept & bypass, 2))));

endmodule
