// Top level of the Cobia-RTF retina track-finder engine.
module rtf_top
  import rtf_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic [3:0]  stub_valid,
  input  logic [95:0] stub_data,
  output logic [3:0]  stub_ready,
  output logic        trk_tvalid,
  input  logic        trk_tready,
  output logic [63:0] trk_tdata,
  output logic        trk_tlast,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  localparam int SLOTS = 4;                // track words in flight behind the launch

  // RESETS
  logic port_rst_n;
  logic core_rst_n;
  logic ring_node_rst_n;
  logic tile_ring_rst_n;
  logic cfg_clear_n;

  rtf_reset_tree u_reset (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .port_rst_n     (port_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_node_rst_n(ring_node_rst_n),
    .tile_ring_rst_n(tile_ring_rst_n),
    .cfg_clear_n    (cfg_clear_n)
  );

  // CONFIGURATION
  logic              top_ring_valid;
  logic [RING_W-1:0] top_ring_data;
  logic              commit_returned;
  logic              snapshot_request;
  logic              snapshot_ack;
  logic [6:0][15:0]  snapshot;
  logic              apply;
  logic              commit_ready;
  logic              commit_request;
  logic [3:0][PHI_W-1:0] window_low;
  logic [3:0][PHI_W-1:0] window_high;

  rtf_top_config u_config (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_node_rst_n),
    .cfg_clear_n     (cfg_clear_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (top_ring_valid),
    .ring_out_data   (top_ring_data),
    .commit_returned (commit_returned),
    .snapshot_request(snapshot_request),
    .snapshot_ack    (snapshot_ack),
    .snapshot        (snapshot),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apply           (apply),
    .commit_ready    (commit_ready),
    .commit_request  (commit_request),
    .window_low      (window_low),
    .window_high     (window_high)
  );

  // LANES
  logic [3:0]         lane_ready;
  logic [3:0]         lane_bad;
  logic [3:0]         lane_event_ready;
  logic [3:0]         lane_truncated;
  logic [3:0]         lane_idle;
  logic [3:0]         lane_unmatched;
  logic [3:0]         tag_enable;
  logic [3:0]         tag_issued;
  logic [3:0]         tag_dropped;
  logic [3:0][3:0]    lane_push;
  logic [3:0][PHI_W-1:0]   lane_phi;
  logic [3:0][LAYER_W-1:0] lane_layer;
  logic [3:0]         lane_tag;
  logic [3:0][3:0]    lane_room;
  logic               drain_start;

  for (genvar i = 0; i < 4; i++) begin : gen_lane
    rtf_lane u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .stub_valid     (stub_valid[i]),
      .stub_data      (stub_data[24*i +: 24]),
      .stub_ready     (lane_ready[i]),
      .bad            (lane_bad[i]),
      .start          (drain_start),
      .event_ready    (lane_event_ready[i]),
      .event_truncated(lane_truncated[i]),
      .idle           (lane_idle[i]),
      .window_low     (window_low),
      .window_high    (window_high),
      .room           (lane_room[i]),
      .tag_enable     (tag_enable[i]),
      .tag_issued     (tag_issued[i]),
      .tag_dropped    (tag_dropped[i]),
      .push           (lane_push[i]),
      .push_phi       (lane_phi[i]),
      .push_layer     (lane_layer[i]),
      .push_tag       (lane_tag[i]),
      .unmatched      (lane_unmatched[i])
    );

    // The ready register is forced low from the moment rst_n is asserted.
    assign stub_ready[i] = lane_ready[i] && port_rst_n;
  end

  // SWITCH
  logic [3:0]         column_empty;
  logic [3:0]         tag_popped;
  logic [3:0]         tag_waiting;
  logic               swap;
  logic [3:0]         column_valid;
  logic [PHI_W-1:0]   column_phi [4];
  logic [LAYER_W-1:0] column_layer [4];
  logic [3:0]         column_swap;
  logic [3:0]         column_apply;

  for (genvar c = 0; c < 4; c++) begin : gen_column
    logic [3:0] push;
    logic [3:0] room;

    for (genvar i = 0; i < 4; i++) begin : gen_cross
      assign push[i]         = lane_push[i][c];
      assign lane_room[i][c] = room[i];
    end

    rtf_switch_column u_column (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .push       (push),
      .push_phi   (lane_phi),
      .push_layer (lane_layer),
      .push_tag   (lane_tag),
      .room       (room),
      .empty      (column_empty[c]),
      .swap       (swap),
      .apply      (apply),
      .tag_popped (tag_popped[c]),
      .tag_waiting(tag_waiting[c]),
      .out_valid  (column_valid[c]),
      .out_phi    (column_phi[c]),
      .out_layer  (column_layer[c]),
      .out_swap   (column_swap[c]),
      .out_apply  (column_apply[c])
    );
  end

  // EVENT CONTROL
  logic [1:0] row_done;
  logic       flag_room;
  logic       event_truncated;

  rtf_event_control u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_ready     (lane_event_ready),
    .lane_idle      (lane_idle),
    .lane_truncated (lane_truncated),
    .switch_empty   (&column_empty),
    .row_done       (row_done),
    .flag_room      (flag_room),
    .commit_ready   (commit_ready),
    .commit_request (commit_request),
    .drain_start    (drain_start),
    .swap           (swap),
    .apply          (apply),
    .event_truncated(event_truncated)
  );

  // PROBE AND COUNTERS
  logic        latency_valid;
  logic [15:0] latency;

  rtf_probe_monitor u_probe (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tag_enable   (tag_enable),
    .tag_issued   (tag_issued),
    .tag_dropped  (tag_dropped),
    .tag_popped   (tag_popped),
    .tag_waiting  (tag_waiting),
    .latency_valid(latency_valid),
    .latency      (latency)
  );

  rtf_top_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .swap            (swap),
    .event_truncated (event_truncated),
    .bad             (lane_bad),
    .unmatched       (lane_unmatched),
    .latency_valid   (latency_valid),
    .latency         (latency),
    .snapshot_request(snapshot_request),
    .snapshot_ack    (snapshot_ack),
    .snapshot        (snapshot)
  );

  // TILE ARRAY NETS
  // Arrays are indexed [tile column][tile row].
  logic                  stub_valid_in [4][2];
  logic [PHI_W-1:0]      stub_phi_in [4][2];
  logic [LAYER_W-1:0]    stub_layer_in [4][2];
  logic                  stub_swap_in [4][2];
  logic                  stub_apply_in [4][2];
  logic                  stub_valid_out [4][2];
  logic [PHI_W-1:0]      stub_phi_out [4][2];
  logic [LAYER_W-1:0]    stub_layer_out [4][2];
  logic                  stub_swap_out [4][2];
  logic                  stub_apply_out [4][2];
  logic [NS_W-1:0]       north_in [4][2];
  logic [NS_W-1:0]       north_out [4][2];
  logic [NS_W-1:0]       south_in [4][2];
  logic [NS_W-1:0]       south_out [4][2];
  logic [EW_W-1:0]       east_in [4][2];
  logic [EW_W-1:0]       east_out [4][2];
  logic [EW_W-1:0]       west_in [4][2];
  logic [EW_W-1:0]       west_out [4][2];
  logic                  result_valid_in [4][2];
  logic                  result_done_in [4][2];
  logic [RESULT_W-1:0]   result_data_in [4][2];
  logic                  result_credit_out [4][2];
  logic                  result_valid_out [4][2];
  logic                  result_done_out [4][2];
  logic [RESULT_W-1:0]   result_data_out [4][2];
  logic                  result_credit_in [4][2];
  logic                  ring_valid_in [4][2];
  logic [RING_W-1:0]     ring_data_in [4][2];
  logic                  ring_valid_out [4][2];
  logic [RING_W-1:0]     ring_data_out [4][2];
  logic [3:0]            scan_chain_in [4][2];
  logic [3:0]            scan_chain_out [4][2];
  logic [1:0]            receiver_credit;
  logic                  pass_valid;
  logic [RING_W-1:0]     pass_data;

  // FEEDERS
  // Every column has its feeder register, so all columns reach their tiles with equal latency.
  for (genvar c = 0; c < 4; c++) begin : gen_feeder
    rtf_stub_feeder u_feeder (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_valid (column_valid[c]),
      .in_phi   (column_phi[c]),
      .in_layer (column_layer[c]),
      .in_swap  (column_swap[c]),
      .in_apply (column_apply[c]),
      .out_valid(stub_valid_in[c][0]),
      .out_phi  (stub_phi_in[c][0]),
      .out_layer(stub_layer_in[c][0]),
      .out_swap (stub_swap_in[c][0]),
      .out_apply(stub_apply_in[c][0])
    );
  end

  // TILE ARRAY WIRING
  for (genvar c = 0; c < 4; c++) begin : gen_wiring
    // north to south stub pass
    assign stub_valid_in[c][1] = stub_valid_out[c][0];
    assign stub_phi_in[c][1]   = stub_phi_out[c][0];
    assign stub_layer_in[c][1] = stub_layer_out[c][0];
    assign stub_swap_in[c][1]  = stub_swap_out[c][0];
    assign stub_apply_in[c][1] = stub_apply_out[c][0];

    // north and south borders
    assign north_in[c][0] = '0;
    assign north_in[c][1] = south_out[c][0];
    assign south_in[c][0] = north_out[c][1];
    assign south_in[c][1] = '0;

    for (genvar r = 0; r < 2; r++) begin : gen_row
      // east to west links
      if (c == 3) begin : gen_east_edge
        assign east_in[c][r]         = '0;
        assign result_valid_in[c][r] = 1'b0;
        assign result_done_in[c][r]  = 1'b0;
        assign result_data_in[c][r]  = '0;
      end else begin : gen_east_link
        assign east_in[c][r]         = west_out[c+1][r];
        assign result_valid_in[c][r] = result_valid_out[c+1][r];
        assign result_done_in[c][r]  = result_done_out[c+1][r];
        assign result_data_in[c][r]  = result_data_out[c+1][r];
        assign ring_valid_in[c][r]   = ring_valid_out[c+1][r];
        assign ring_data_in[c][r]    = ring_data_out[c+1][r];
        assign scan_chain_in[c][r]   = scan_chain_out[c+1][r];
      end

      if (c == 0) begin : gen_west_edge
        assign west_in[c][r]          = '0;
        assign result_credit_in[c][r] = receiver_credit[r];
      end else begin : gen_west_link
        assign west_in[c][r]          = east_out[c-1][r];
        assign result_credit_in[c][r] = result_credit_out[c-1][r];
      end
    end
  end

  // RING AND SCAN ENTRY
  assign ring_valid_in[3][0] = top_ring_valid;
  assign ring_data_in[3][0]  = top_ring_data;
  assign ring_valid_in[3][1] = pass_valid;
  assign ring_data_in[3][1]  = pass_data;

  assign scan_chain_in[3][0] = scan_in[3:0];
  assign scan_chain_in[3][1] = scan_in[7:4];
  assign scan_out[3:0]       = scan_chain_out[0][0];
  assign scan_out[7:4]       = scan_chain_out[0][1];
  assign scan_out[9:8]       = 2'b00;

  // TILES
  rtf_tile u_tile_c0_r0 (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (tile_ring_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .scan_en     (scan_en),
    .tile_col    (2'd0),
    .tile_row    (1'b0),
    .n_stub_valid(stub_valid_in[0][0]),
    .n_stub_phi  (stub_phi_in[0][0]),
    .n_stub_layer(stub_layer_in[0][0]),
    .n_stub_swap (stub_swap_in[0][0]),
    .n_stub_apply(stub_apply_in[0][0]),
    .s_stub_valid(stub_valid_out[0][0]),
    .s_stub_phi  (stub_phi_out[0][0]),
    .s_stub_layer(stub_layer_out[0][0]),
    .s_stub_swap (stub_swap_out[0][0]),
    .s_stub_apply(stub_apply_out[0][0]),
    .n_bdr_i     (north_in[0][0]),
    .n_bdr_o     (north_out[0][0]),
    .s_bdr_i     (south_in[0][0]),
    .s_bdr_o     (south_out[0][0]),
    .e_bdr_i     (east_in[0][0]),
    .e_bdr_o     (east_out[0][0]),
    .w_bdr_i     (west_in[0][0]),
    .w_bdr_o     (west_out[0][0]),
    .e_res_valid (result_valid_in[0][0]),
    .e_res_done  (result_done_in[0][0]),
    .e_res_data  (result_data_in[0][0]),
    .e_res_credit(result_credit_out[0][0]),
    .w_res_valid (result_valid_out[0][0]),
    .w_res_done  (result_done_out[0][0]),
    .w_res_data  (result_data_out[0][0]),
    .w_res_credit(result_credit_in[0][0]),
    .e_ring_valid(ring_valid_in[0][0]),
    .e_ring_data (ring_data_in[0][0]),
    .w_ring_valid(ring_valid_out[0][0]),
    .w_ring_data (ring_data_out[0][0]),
    .e_scan_in   (scan_chain_in[0][0]),
    .w_scan_out  (scan_chain_out[0][0])
  );

  rtf_tile u_tile_c1_r0 (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (tile_ring_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .scan_en     (scan_en),
    .tile_col    (2'd1),
    .tile_row    (1'b0),
    .n_stub_valid(stub_valid_in[1][0]),
    .n_stub_phi  (stub_phi_in[1][0]),
    .n_stub_layer(stub_layer_in[1][0]),
    .n_stub_swap (stub_swap_in[1][0]),
    .n_stub_apply(stub_apply_in[1][0]),
    .s_stub_valid(stub_valid_out[1][0]),
    .s_stub_phi  (stub_phi_out[1][0]),
    .s_stub_layer(stub_layer_out[1][0]),
    .s_stub_swap (stub_swap_out[1][0]),
    .s_stub_apply(stub_apply_out[1][0]),
    .n_bdr_i     (north_in[1][0]),
    .n_bdr_o     (north_out[1][0]),
    .s_bdr_i     (south_in[1][0]),
    .s_bdr_o     (south_out[1][0]),
    .e_bdr_i     (east_in[1][0]),
    .e_bdr_o     (east_out[1][0]),
    .w_bdr_i     (west_in[1][0]),
    .w_bdr_o     (west_out[1][0]),
    .e_res_valid (result_valid_in[1][0]),
    .e_res_done  (result_done_in[1][0]),
    .e_res_data  (result_data_in[1][0]),
    .e_res_credit(result_credit_out[1][0]),
    .w_res_valid (result_valid_out[1][0]),
    .w_res_done  (result_done_out[1][0]),
    .w_res_data  (result_data_out[1][0]),
    .w_res_credit(result_credit_in[1][0]),
    .e_ring_valid(ring_valid_in[1][0]),
    .e_ring_data (ring_data_in[1][0]),
    .w_ring_valid(ring_valid_out[1][0]),
    .w_ring_data (ring_data_out[1][0]),
    .e_scan_in   (scan_chain_in[1][0]),
    .w_scan_out  (scan_chain_out[1][0])
  );

  rtf_tile u_tile_c2_r0 (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (tile_ring_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .scan_en     (scan_en),
    .tile_col    (2'd2),
    .tile_row    (1'b0),
    .n_stub_valid(stub_valid_in[2][0]),
    .n_stub_phi  (stub_phi_in[2][0]),
    .n_stub_layer(stub_layer_in[2][0]),
    .n_stub_swap (stub_swap_in[2][0]),
    .n_stub_apply(stub_apply_in[2][0]),
    .s_stub_valid(stub_valid_out[2][0]),
    .s_stub_phi  (stub_phi_out[2][0]),
    .s_stub_layer(stub_layer_out[2][0]),
    .s_stub_swap (stub_swap_out[2][0]),
    .s_stub_apply(stub_apply_out[2][0]),
    .n_bdr_i     (north_in[2][0]),
    .n_bdr_o     (north_out[2][0]),
    .s_bdr_i     (south_in[2][0]),
    .s_bdr_o     (south_out[2][0]),
    .e_bdr_i     (east_in[2][0]),
    .e_bdr_o     (east_out[2][0]),
    .w_bdr_i     (west_in[2][0]),
    .w_bdr_o     (west_out[2][0]),
    .e_res_valid (result_valid_in[2][0]),
    .e_res_done  (result_done_in[2][0]),
    .e_res_data  (result_data_in[2][0]),
    .e_res_credit(result_credit_out[2][0]),
    .w_res_valid (result_valid_out[2][0]),
    .w_res_done  (result_done_out[2][0]),
    .w_res_data  (result_data_out[2][0]),
    .w_res_credit(result_credit_in[2][0]),
    .e_ring_valid(ring_valid_in[2][0]),
    .e_ring_data (ring_data_in[2][0]),
    .w_ring_valid(ring_valid_out[2][0]),
    .w_ring_data (ring_data_out[2][0]),
    .e_scan_in   (scan_chain_in[2][0]),
    .w_scan_out  (scan_chain_out[2][0])
  );

  rtf_tile u_tile_c3_r0 (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (tile_ring_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .scan_en     (scan_en),
    .tile_col    (2'd3),
    .tile_row    (1'b0),
    .n_stub_valid(stub_valid_in[3][0]),
    .n_stub_phi  (stub_phi_in[3][0]),
    .n_stub_layer(stub_layer_in[3][0]),
    .n_stub_swap (stub_swap_in[3][0]),
    .n_stub_apply(stub_apply_in[3][0]),
    .s_stub_valid(stub_valid_out[3][0]),
    .s_stub_phi  (stub_phi_out[3][0]),
    .s_stub_layer(stub_layer_out[3][0]),
    .s_stub_swap (stub_swap_out[3][0]),
    .s_stub_apply(stub_apply_out[3][0]),
    .n_bdr_i     (north_in[3][0]),
    .n_bdr_o     (north_out[3][0]),
    .s_bdr_i     (south_in[3][0]),
    .s_bdr_o     (south_out[3][0]),
    .e_bdr_i     (east_in[3][0]),
    .e_bdr_o     (east_out[3][0]),
    .w_bdr_i     (west_in[3][0]),
    .w_bdr_o     (west_out[3][0]),
    .e_res_valid (result_valid_in[3][0]),
    .e_res_done  (result_done_in[3][0]),
    .e_res_data  (result_data_in[3][0]),
    .e_res_credit(result_credit_out[3][0]),
    .w_res_valid (result_valid_out[3][0]),
    .w_res_done  (result_done_out[3][0]),
    .w_res_data  (result_data_out[3][0]),
    .w_res_credit(result_credit_in[3][0]),
    .e_ring_valid(ring_valid_in[3][0]),
    .e_ring_data (ring_data_in[3][0]),
    .w_ring_valid(ring_valid_out[3][0]),
    .w_ring_data (ring_data_out[3][0]),
    .e_scan_in   (scan_chain_in[3][0]),
    .w_scan_out  (scan_chain_out[3][0])
  );

  rtf_tile u_tile_c0_r1 (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (tile_ring_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .scan_en     (scan_en),
    .tile_col    (2'd0),
    .tile_row    (1'b1),
    .n_stub_valid(stub_valid_in[0][1]),
    .n_stub_phi  (stub_phi_in[0][1]),
    .n_stub_layer(stub_layer_in[0][1]),
    .n_stub_swap (stub_swap_in[0][1]),
    .n_stub_apply(stub_apply_in[0][1]),
    .s_stub_valid(stub_valid_out[0][1]),
    .s_stub_phi  (stub_phi_out[0][1]),
    .s_stub_layer(stub_layer_out[0][1]),
    .s_stub_swap (stub_swap_out[0][1]),
    .s_stub_apply(stub_apply_out[0][1]),
    .n_bdr_i     (north_in[0][1]),
    .n_bdr_o     (north_out[0][1]),
    .s_bdr_i     (south_in[0][1]),
    .s_bdr_o     (south_out[0][1]),
    .e_bdr_i     (east_in[0][1]),
    .e_bdr_o     (east_out[0][1]),
    .w_bdr_i     (west_in[0][1]),
    .w_bdr_o     (west_out[0][1]),
    .e_res_valid (result_valid_in[0][1]),
    .e_res_done  (result_done_in[0][1]),
    .e_res_data  (result_data_in[0][1]),
    .e_res_credit(result_credit_out[0][1]),
    .w_res_valid (result_valid_out[0][1]),
    .w_res_done  (result_done_out[0][1]),
    .w_res_data  (result_data_out[0][1]),
    .w_res_credit(result_credit_in[0][1]),
    .e_ring_valid(ring_valid_in[0][1]),
    .e_ring_data (ring_data_in[0][1]),
    .w_ring_valid(ring_valid_out[0][1]),
    .w_ring_data (ring_data_out[0][1]),
    .e_scan_in   (scan_chain_in[0][1]),
    .w_scan_out  (scan_chain_out[0][1])
  );

  rtf_tile u_tile_c1_r1 (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (tile_ring_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .scan_en     (scan_en),
    .tile_col    (2'd1),
    .tile_row    (1'b1),
    .n_stub_valid(stub_valid_in[1][1]),
    .n_stub_phi  (stub_phi_in[1][1]),
    .n_stub_layer(stub_layer_in[1][1]),
    .n_stub_swap (stub_swap_in[1][1]),
    .n_stub_apply(stub_apply_in[1][1]),
    .s_stub_valid(stub_valid_out[1][1]),
    .s_stub_phi  (stub_phi_out[1][1]),
    .s_stub_layer(stub_layer_out[1][1]),
    .s_stub_swap (stub_swap_out[1][1]),
    .s_stub_apply(stub_apply_out[1][1]),
    .n_bdr_i     (north_in[1][1]),
    .n_bdr_o     (north_out[1][1]),
    .s_bdr_i     (south_in[1][1]),
    .s_bdr_o     (south_out[1][1]),
    .e_bdr_i     (east_in[1][1]),
    .e_bdr_o     (east_out[1][1]),
    .w_bdr_i     (west_in[1][1]),
    .w_bdr_o     (west_out[1][1]),
    .e_res_valid (result_valid_in[1][1]),
    .e_res_done  (result_done_in[1][1]),
    .e_res_data  (result_data_in[1][1]),
    .e_res_credit(result_credit_out[1][1]),
    .w_res_valid (result_valid_out[1][1]),
    .w_res_done  (result_done_out[1][1]),
    .w_res_data  (result_data_out[1][1]),
    .w_res_credit(result_credit_in[1][1]),
    .e_ring_valid(ring_valid_in[1][1]),
    .e_ring_data (ring_data_in[1][1]),
    .w_ring_valid(ring_valid_out[1][1]),
    .w_ring_data (ring_data_out[1][1]),
    .e_scan_in   (scan_chain_in[1][1]),
    .w_scan_out  (scan_chain_out[1][1])
  );

  rtf_tile u_tile_c2_r1 (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (tile_ring_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .scan_en     (scan_en),
    .tile_col    (2'd2),
    .tile_row    (1'b1),
    .n_stub_valid(stub_valid_in[2][1]),
    .n_stub_phi  (stub_phi_in[2][1]),
    .n_stub_layer(stub_layer_in[2][1]),
    .n_stub_swap (stub_swap_in[2][1]),
    .n_stub_apply(stub_apply_in[2][1]),
    .s_stub_valid(stub_valid_out[2][1]),
    .s_stub_phi  (stub_phi_out[2][1]),
    .s_stub_layer(stub_layer_out[2][1]),
    .s_stub_swap (stub_swap_out[2][1]),
    .s_stub_apply(stub_apply_out[2][1]),
    .n_bdr_i     (north_in[2][1]),
    .n_bdr_o     (north_out[2][1]),
    .s_bdr_i     (south_in[2][1]),
    .s_bdr_o     (south_out[2][1]),
    .e_bdr_i     (east_in[2][1]),
    .e_bdr_o     (east_out[2][1]),
    .w_bdr_i     (west_in[2][1]),
    .w_bdr_o     (west_out[2][1]),
    .e_res_valid (result_valid_in[2][1]),
    .e_res_done  (result_done_in[2][1]),
    .e_res_data  (result_data_in[2][1]),
    .e_res_credit(result_credit_out[2][1]),
    .w_res_valid (result_valid_out[2][1]),
    .w_res_done  (result_done_out[2][1]),
    .w_res_data  (result_data_out[2][1]),
    .w_res_credit(result_credit_in[2][1]),
    .e_ring_valid(ring_valid_in[2][1]),
    .e_ring_data (ring_data_in[2][1]),
    .w_ring_valid(ring_valid_out[2][1]),
    .w_ring_data (ring_data_out[2][1]),
    .e_scan_in   (scan_chain_in[2][1]),
    .w_scan_out  (scan_chain_out[2][1])
  );

  rtf_tile u_tile_c3_r1 (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (tile_ring_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .scan_en     (scan_en),
    .tile_col    (2'd3),
    .tile_row    (1'b1),
    .n_stub_valid(stub_valid_in[3][1]),
    .n_stub_phi  (stub_phi_in[3][1]),
    .n_stub_layer(stub_layer_in[3][1]),
    .n_stub_swap (stub_swap_in[3][1]),
    .n_stub_apply(stub_apply_in[3][1]),
    .s_stub_valid(stub_valid_out[3][1]),
    .s_stub_phi  (stub_phi_out[3][1]),
    .s_stub_layer(stub_layer_out[3][1]),
    .s_stub_swap (stub_swap_out[3][1]),
    .s_stub_apply(stub_apply_out[3][1]),
    .n_bdr_i     (north_in[3][1]),
    .n_bdr_o     (north_out[3][1]),
    .s_bdr_i     (south_in[3][1]),
    .s_bdr_o     (south_out[3][1]),
    .e_bdr_i     (east_in[3][1]),
    .e_bdr_o     (east_out[3][1]),
    .w_bdr_i     (west_in[3][1]),
    .w_bdr_o     (west_out[3][1]),
    .e_res_valid (result_valid_in[3][1]),
    .e_res_done  (result_done_in[3][1]),
    .e_res_data  (result_data_in[3][1]),
    .e_res_credit(result_credit_out[3][1]),
    .w_res_valid (result_valid_out[3][1]),
    .w_res_done  (result_done_out[3][1]),
    .w_res_data  (result_data_out[3][1]),
    .w_res_credit(result_credit_in[3][1]),
    .e_ring_valid(ring_valid_in[3][1]),
    .e_ring_data (ring_data_in[3][1]),
    .w_ring_valid(ring_valid_out[3][1]),
    .w_ring_data (ring_data_out[3][1]),
    .e_scan_in   (scan_chain_in[3][1]),
    .w_scan_out  (scan_chain_out[3][1])
  );
  // RING BETWEEN ROWS AND RETURN
  rtf_ring_pass u_ring_pass (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_node_rst_n),
    .in_valid  (ring_valid_out[0][0]),
    .in_data   (ring_data_out[0][0]),
    .out_valid (pass_valid),
    .out_data  (pass_data)
  );

  logic return_valid;

  rtf_ring_return u_ring_return (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .in_valid       (ring_valid_out[0][1]),
    .in_data        (ring_data_out[0][1]),
    .commit_returned(commit_returned),
    .out_valid      (return_valid),
    .out_data       (ring_out_data)
  );

  // The output register resets at the next ring edge, so the valid is forced low from the assertion.
  assign ring_out_valid = return_valid && ring_node_rst_n;

  // RESULT RECEIVERS
  logic [1:0]                  peak_valid;
  logic [1:0][SUM_W-1:0]       peak_centre;
  logic [1:0][GRID_ROW_W-1:0]  peak_row;
  logic [1:0][GRID_COL_W-1:0]  peak_column;
  logic [1:0][7:0][SUM_W-1:0]  peak_neighbour;
  logic [1:0]            peak_take;
  logic [1:0]            row_end;
  logic                  end_taken;

  for (genvar r = 0; r < 2; r++) begin : gen_receiver
    logic                head_valid;
    logic                head_done;
    logic [RESULT_W-1:0] head_data;
    logic                pop;

    rtf_result_receiver u_receiver (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (result_valid_out[0][r]),
      .in_done   (result_done_out[0][r]),
      .in_data   (result_data_out[0][r]),
      .credit    (receiver_credit[r]),
      .pop       (pop),
      .head_valid(head_valid),
      .head_done (head_done),
      .head_data (head_data)
    );

    rtf_peak_collector u_collector (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .head_valid(head_valid),
      .head_done (head_done),
      .head_data (head_data),
      .pop       (pop),
      .row_done  (row_done[r]),
      .row_end   (row_end[r]),
      .end_taken (end_taken),
      .peak_valid(peak_valid[r]),
      .take      (peak_take[r]),
      .centre    (peak_centre[r]),
      .row       (peak_row[r]),
      .column    (peak_column[r]),
      .neighbour (peak_neighbour[r])
    );
  end

  // INTERPOLATION
  logic        word_valid;
  logic        word_end;
  logic [60:0] word;
  logic        slot_freed;

  rtf_interpolator #(
    .SLOTS(SLOTS)
  ) u_interpolator (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .peak_valid(peak_valid),
    .centre    (peak_centre),
    .row       (peak_row),
    .column    (peak_column),
    .neighbour (peak_neighbour),
    .take      (peak_take),
    .row_end   (row_end),
    .end_taken (end_taken),
    .slot_freed(slot_freed),
    .out_valid (word_valid),
    .out_end   (word_end),
    .out_word  (word)
  );

  // TRACK STREAM
  logic track_valid;

  rtf_track_output #(
    .SLOTS(SLOTS)
  ) u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (word_valid),
    .in_end         (word_end),
    .in_word        (word),
    .slot_freed     (slot_freed),
    .swap           (swap),
    .event_truncated(event_truncated),
    .flag_room      (flag_room),
    .tvalid         (track_valid),
    .tready         (trk_tready && port_rst_n),
    .tdata          (trk_tdata),
    .tlast          (trk_tlast)
  );

  assign trk_tvalid = track_valid && port_rst_n;

endmodule
