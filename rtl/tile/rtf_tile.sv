// Hardened tile of the track-finder grid.
module rtf_tile
  import rtf_pkg::*;
(
  input  logic                clk,
  input  logic                ring_clk,
  input  logic                rst_n,
  input  logic                ring_rst_n,
  input  logic                cfg_clear_n,
  input  logic                scan_en,
  input  logic [1:0]          tile_col,
  input  logic                tile_row,

  input  logic                n_stub_valid,
  input  logic [PHI_W-1:0]    n_stub_phi,
  input  logic [LAYER_W-1:0]  n_stub_layer,
  input  logic                n_stub_swap,
  input  logic                n_stub_apply,
  output logic                s_stub_valid,
  output logic [PHI_W-1:0]    s_stub_phi,
  output logic [LAYER_W-1:0]  s_stub_layer,
  output logic                s_stub_swap,
  output logic                s_stub_apply,

  input  logic [NS_W-1:0]     n_bdr_i,
  output logic [NS_W-1:0]     n_bdr_o,
  input  logic [NS_W-1:0]     s_bdr_i,
  output logic [NS_W-1:0]     s_bdr_o,
  input  logic [EW_W-1:0]     e_bdr_i,
  output logic [EW_W-1:0]     e_bdr_o,
  input  logic [EW_W-1:0]     w_bdr_i,
  output logic [EW_W-1:0]     w_bdr_o,

  input  logic                e_res_valid,
  input  logic                e_res_done,
  input  logic [RESULT_W-1:0] e_res_data,
  output logic                e_res_credit,
  output logic                w_res_valid,
  output logic                w_res_done,
  output logic [RESULT_W-1:0] w_res_data,
  input  logic                w_res_credit,

  input  logic                e_ring_valid,
  input  logic [RING_W-1:0]   e_ring_data,
  output logic                w_ring_valid,
  output logic [RING_W-1:0]   w_ring_data,

  input  logic [3:0]          e_scan_in,
  output logic [3:0]          w_scan_out
);

  // RESET REGISTERS
  logic core_rst_n;
  logic ring_node_rst_n;
  logic cfg_clear_q_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_node_rst_n <= ring_rst_n;
    cfg_clear_q_n   <= cfg_clear_n;
  end

  // STUB INPUT REGISTER
  logic               stub_valid;
  logic [PHI_W-1:0]   stub_phi;
  logic [LAYER_W-1:0] stub_layer;
  logic               swap_token;
  logic               apply_marker;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stub_valid <= 1'b0;
      swap_token <= 1'b0;
    end else begin
      stub_valid <= n_stub_valid;
      swap_token <= n_stub_swap;
    end
  end

  // The apply marker has no reset. A marker sent before a core reset must still reach every tile,
  // because the top has taken the apply and its request will clear.
  always_ff @(posedge clk) begin
    stub_phi     <= n_stub_phi;
    stub_layer   <= n_stub_layer;
    apply_marker <= n_stub_apply;
  end

  // STUB OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s_stub_valid <= 1'b0;
      s_stub_swap  <= 1'b0;
    end else begin
      s_stub_valid <= stub_valid;
      s_stub_swap  <= swap_token;
    end
  end

  always_ff @(posedge clk) begin
    s_stub_phi   <= stub_phi;
    s_stub_layer <= stub_layer;
    s_stub_apply <= apply_marker;
  end

  // CONFIGURATION
  logic [LAYERS-1:0][A_W-1:0]     a_shadow;
  logic [LAYERS-1:0][S_W-1:0]     s_shadow;
  logic [LAYERS-1:0][SCALE_W-1:0] scale_shadow;
  logic [P_W-1:0]                 p_shadow;
  logic [SUM_W-1:0]               search_threshold;

  rtf_tile_config u_config (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_node_rst_n),
    .cfg_clear_n     (cfg_clear_q_n),
    .node_id         ({1'b0, tile_row, tile_col}),
    .ring_in_valid   (e_ring_valid),
    .ring_in_data    (e_ring_data),
    .ring_out_valid  (w_ring_valid),
    .ring_out_data   (w_ring_data),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .apply_marker    (apply_marker),
    .swap_token      (swap_token),
    .a_shadow        (a_shadow),
    .s_shadow        (s_shadow),
    .scale_shadow    (scale_shadow),
    .p_shadow        (p_shadow),
    .search_threshold(search_threshold)
  );

  // ROW STAGE
  logic [TILE_ROWS-1:0][ROW_VALUE_W-1:0] row_value;
  logic [TILE_COLS-1:0][OFFSET_W-1:0]    column_offset;
  logic [TILE_ROWS-1:0][SCALE_W-1:0]     distance_scale;
  logic [TILE_ROWS-1:0]                  bin_valid;
  logic [TILE_ROWS-1:0]                  bin_swap;
  logic                                  search_bank;
  logic                                  bank_swap;

  rtf_row_stage u_row_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tile_col      (tile_col),
    .tile_row      (tile_row),
    .stub_valid    (stub_valid),
    .stub_phi      (stub_phi),
    .stub_layer    (stub_layer),
    .swap_token    (swap_token),
    .a_shadow      (a_shadow),
    .s_shadow      (s_shadow),
    .scale_shadow  (scale_shadow),
    .p_shadow      (p_shadow),
    .row_value     (row_value),
    .column_offset (column_offset),
    .distance_scale(distance_scale),
    .bin_valid     (bin_valid),
    .bin_swap      (bin_swap),
    .search_bank   (search_bank),
    .bank_swap     (bank_swap)
  );

  // CELL ARRAY
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][SUM_W-1:0] search_sum;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar column = 0; column < TILE_COLS; column++) begin : g_column
      rtf_cell u_cell (
        .clk           (clk),
        .scan_en       (scan_en),
        .row_value     (row_value[row]),
        .column_offset (column_offset[column]),
        .distance_scale(distance_scale[row]),
        .bin_valid     (bin_valid[row]),
        .swap          (bin_swap[row]),
        .clear         (!core_rst_n),
        .search_sum    (search_sum[row][column])
      );
    end
  end

  // BORDER EXCHANGE
  logic [TILE_COLS+1:0][SUM_W-1:0] north_sums;
  logic [TILE_COLS+1:0][SUM_W-1:0] south_sums;
  logic [TILE_ROWS-1:0][SUM_W-1:0] west_sums;
  logic [TILE_ROWS-1:0][SUM_W-1:0] east_sums;
  logic                            neighbours_ready;

  rtf_border u_border (
    .clk             (clk),
    .tile_col        (tile_col),
    .tile_row        (tile_row),
    .n_bdr_i         (n_bdr_i),
    .n_bdr_o         (n_bdr_o),
    .s_bdr_i         (s_bdr_i),
    .s_bdr_o         (s_bdr_o),
    .e_bdr_i         (e_bdr_i),
    .e_bdr_o         (e_bdr_o),
    .w_bdr_i         (w_bdr_i),
    .w_bdr_o         (w_bdr_o),
    .search_sum      (search_sum),
    .search_bank     (search_bank),
    .north_sums      (north_sums),
    .south_sums      (south_sums),
    .west_sums       (west_sums),
    .east_sums       (east_sums),
    .neighbours_ready(neighbours_ready)
  );

  // PEAK SEARCH AND READOUT
  logic                beat_valid;
  logic                beat_first;
  logic [RESULT_W-1:0] beat_data;
  logic                beat_ready;
  logic                readout_finished;
  logic                done_sent;

  rtf_peak_readout u_readout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tile_col        (tile_col),
    .tile_row        (tile_row),
    .search_sum      (search_sum),
    .north_sums      (north_sums),
    .south_sums      (south_sums),
    .west_sums       (west_sums),
    .east_sums       (east_sums),
    .threshold       (search_threshold),
    .bank_swap       (bank_swap),
    .neighbours_ready(neighbours_ready),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_data       (beat_data),
    .beat_ready      (beat_ready),
    .readout_finished(readout_finished),
    .done_sent       (done_sent)
  );

  // RESULT CHAIN
  rtf_result_hop u_result_hop (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tile_col        (tile_col),
    .e_res_valid     (e_res_valid),
    .e_res_done      (e_res_done),
    .e_res_data      (e_res_data),
    .e_res_credit    (e_res_credit),
    .w_res_valid     (w_res_valid),
    .w_res_done      (w_res_done),
    .w_res_data      (w_res_data),
    .w_res_credit    (w_res_credit),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_data       (beat_data),
    .beat_ready      (beat_ready),
    .readout_finished(readout_finished),
    .done_sent       (done_sent)
  );

  // SCAN
  // The chains are stitched on the netlist, so the scan outputs are tied off here.
  assign w_scan_out = '0;

endmodule
