// Layer and row stages, column offsets and the per-row control pipeline of the tile.
module rtf_row_stage
  import rtf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [1:0]                             tile_col,
  input  logic                                   tile_row,
  input  logic                                   stub_valid,
  input  logic [PHI_W-1:0]                       stub_phi,
  input  logic [LAYER_W-1:0]                     stub_layer,
  input  logic                                   swap_token,
  input  logic [LAYERS-1:0][A_W-1:0]             a_shadow,
  input  logic [LAYERS-1:0][S_W-1:0]             s_shadow,
  input  logic [LAYERS-1:0][SCALE_W-1:0]         scale_shadow,
  input  logic [P_W-1:0]                         p_shadow,
  output logic [TILE_ROWS-1:0][ROW_VALUE_W-1:0]  row_value,
  output logic [TILE_COLS-1:0][OFFSET_W-1:0]     column_offset,
  output logic [TILE_ROWS-1:0][SCALE_W-1:0]      distance_scale,
  output logic [TILE_ROWS-1:0]                   bin_valid,
  output logic [TILE_ROWS-1:0]                   bin_swap,
  output logic                                   search_bank,
  output logic                                   bank_swap
);

  logic signed [A_W-1:0]                   a_layer;
  logic signed [S_W-1:0]                   s_layer;
  logic        [SCALE_W-1:0]               scale_layer;
  logic signed [ROW_VALUE_W-1:0]           tile_slope;
  logic signed [ROW_VALUE_W-1:0]           base;            // layer stage
  logic [TILE_ROWS-1:0][ROW_VALUE_W-1:0]   slope_multiple;
  logic        [SCALE_W-1:0]               layer_scale;
  logic                                    layer_valid;
  logic                                    layer_swap;
  logic [TILE_ROWS-1:0]                    row_valid;       // row broadcast stage
  logic [TILE_ROWS-1:0]                    row_swap;
  logic [TILE_ROWS-1:0][SCALE_W-1:0]       row_scale;
  logic [TILE_ROWS-1:0]                    distance_valid;  // distance stage
  logic [TILE_ROWS-1:0]                    distance_swap;
  logic                                    central_swap;

  // LAYER STAGE
  // phi - A[L] - R*S[L] takes two cycles. The first forms phi - A[L] less the tile's share of R*S[L]
  // and every row's multiple of S[L], so the row stage is a single subtraction.
  assign a_layer     = a_shadow[stub_layer];
  assign s_layer     = s_shadow[stub_layer];
  assign scale_layer = scale_shadow[stub_layer];
  assign tile_slope  = tile_row ? ROW_VALUE_W'(s_layer) * ROW_VALUE_W'(TILE_ROWS) : '0;

  logic layer_clk;

  rtf_clock_gate u_layer_gate (
    .clk        (clk),
    .enable     (stub_valid),
    .test_enable(scan_en),
    .gclk       (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    base        <= $signed({{(ROW_VALUE_W-PHI_W){1'b0}}, stub_phi}) - ROW_VALUE_W'(a_layer) - tile_slope;
    layer_scale <= scale_layer;
  end

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_multiple
    logic [ROW_VALUE_W-1:0] multiple;

    always_ff @(posedge layer_clk) begin
      multiple <= ROW_VALUE_W'(s_layer) * ROW_VALUE_W'(row);
    end

    assign slope_multiple[row] = multiple;
  end

  // ROW STAGE
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    logic [ROW_VALUE_W-1:0] value;
    logic [SCALE_W-1:0]     scale;
    logic                   row_clk;

    rtf_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (layer_valid),
      .test_enable(scan_en),
      .gclk       (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= base - slope_multiple[row];
      scale <= layer_scale;
    end

    assign row_value[row] = value;
    assign row_scale[row] = scale;
  end

  // COLUMN OFFSETS
  // C*P is registered in two steps, first the tile part 4*tile_col*P and then the column part.
  // The first stub behind an apply marker is subtracted two cycles after the shadows change,
  // when both steps already hold the new pitch.
  logic [OFFSET_W-1:0] tile_offset;

  always_ff @(posedge clk) begin
    tile_offset <= OFFSET_W'({tile_col, 2'b00} * p_shadow);
  end

  for (genvar column = 0; column < TILE_COLS; column++) begin : g_column
    logic [OFFSET_W-1:0] offset;

    always_ff @(posedge clk) begin
      offset <= tile_offset + OFFSET_W'(column * p_shadow);
    end

    assign column_offset[column] = offset;
  end

  // ROW CONTROL PIPELINE
  // Every row has its own copy of the control bits to keep the fanout of each flop to one row.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_valid    <= 1'b0;
      layer_swap     <= 1'b0;
      row_valid      <= '0;
      row_swap       <= '0;
      distance_valid <= '0;
      distance_swap  <= '0;
      bin_valid      <= '0;
      bin_swap       <= '0;
      central_swap   <= 1'b0;
      search_bank    <= 1'b1;
    end else begin
      layer_valid    <= stub_valid;
      layer_swap     <= swap_token;
      row_valid      <= {TILE_ROWS{layer_valid}};
      row_swap       <= {TILE_ROWS{layer_swap}};
      distance_valid <= row_valid;
      distance_swap  <= row_swap;
      bin_valid      <= distance_valid;
      bin_swap       <= distance_swap;
      central_swap   <= distance_swap[0];
      search_bank    <= search_bank ^ central_swap;
    end
  end

  always_ff @(posedge clk) begin
    distance_scale <= row_scale;
  end

  assign bank_swap = central_swap;

endmodule
