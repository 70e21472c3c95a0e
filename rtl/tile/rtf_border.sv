// Border sum registers exchanged with the four neighbouring tiles.
module rtf_border
  import rtf_pkg::*;
(
  input  logic                                        clk,
  input  logic [1:0]                                  tile_col,
  input  logic                                        tile_row,
  input  logic [NS_W-1:0]                             n_bdr_i,
  output logic [NS_W-1:0]                             n_bdr_o,
  input  logic [NS_W-1:0]                             s_bdr_i,
  output logic [NS_W-1:0]                             s_bdr_o,
  input  logic [EW_W-1:0]                             e_bdr_i,
  output logic [EW_W-1:0]                             e_bdr_o,
  input  logic [EW_W-1:0]                             w_bdr_i,
  output logic [EW_W-1:0]                             w_bdr_o,
  input  logic [TILE_ROWS-1:0][TILE_COLS-1:0][SUM_W-1:0] search_sum,
  input  logic                                        search_bank,
  output logic [TILE_COLS+1:0][SUM_W-1:0]             north_sums,
  output logic [TILE_COLS+1:0][SUM_W-1:0]             south_sums,
  output logic [TILE_ROWS-1:0][SUM_W-1:0]             west_sums,
  output logic [TILE_ROWS-1:0][SUM_W-1:0]             east_sums,
  output logic                                        neighbours_ready
);

  logic [NS_W-1:0] north_in;
  logic [NS_W-1:0] south_in;
  logic [EW_W-1:0] east_in;
  logic [EW_W-1:0] west_in;
  logic            has_north;
  logic            has_south;
  logic            has_west;
  logic            has_east;
  logic            corner_bank;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    north_in <= n_bdr_i;
    south_in <= s_bdr_i;
    east_in  <= e_bdr_i;
    west_in  <= w_bdr_i;
  end

  // GRID EDGES
  assign has_north = tile_row != 1'b0;
  assign has_south = tile_row != 1'b1;
  assign has_west  = tile_col != 2'd0;
  assign has_east  = tile_col != 2'd3;

  assign north_sums[0]           = has_north ? north_in[NS_WEST_CORNER +: SUM_W] : '0;
  assign north_sums[TILE_COLS+1] = has_north ? north_in[NS_EAST_CORNER +: SUM_W] : '0;
  assign south_sums[0]           = has_south ? south_in[NS_WEST_CORNER +: SUM_W] : '0;
  assign south_sums[TILE_COLS+1] = has_south ? south_in[NS_EAST_CORNER +: SUM_W] : '0;

  for (genvar column = 0; column < TILE_COLS; column++) begin : g_north_south
    assign north_sums[column+1] = has_north ? north_in[SUM_W*column +: SUM_W] : '0;
    assign south_sums[column+1] = has_south ? south_in[SUM_W*column +: SUM_W] : '0;
  end

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_east_west
    assign west_sums[row] = has_west ? west_in[SUM_W*row +: SUM_W] : '0;
    assign east_sums[row] = has_east ? east_in[SUM_W*row +: SUM_W] : '0;
  end

  // SEARCH START
  assign neighbours_ready = (!has_north || (north_in[NS_EDGE_BANK] == search_bank && north_in[NS_CORNER_BANK] == search_bank))
                         && (!has_south || (south_in[NS_EDGE_BANK] == search_bank && south_in[NS_CORNER_BANK] == search_bank))
                         && (!has_west || west_in[EW_BANK] == search_bank)
                         && (!has_east || east_in[EW_BANK] == search_bank);

  // OUTPUT REGISTERS
  logic [TILE_COLS-1:0][SUM_W-1:0] north_edge;
  logic [TILE_COLS-1:0][SUM_W-1:0] south_edge;
  logic [TILE_ROWS-1:0][SUM_W-1:0] west_edge;
  logic [TILE_ROWS-1:0][SUM_W-1:0] east_edge;

  assign north_edge  = search_sum[0];
  assign south_edge  = search_sum[TILE_ROWS-1];
  assign corner_bank = has_west ? west_in[EW_BANK] : east_in[EW_BANK];

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_edge
    assign west_edge[row] = search_sum[row][0];
    assign east_edge[row] = search_sum[row][TILE_COLS-1];
  end

  // The bank bits of the four edges share one value. They are kept as separate flops so that every
  // output pin has its own register at its own edge.
  (* keep *)
  always_ff @(posedge clk) begin
    n_bdr_o <= {corner_bank, search_bank, east_sums[0], west_sums[0], north_edge};
    s_bdr_o <= {corner_bank, search_bank, east_sums[TILE_ROWS-1], west_sums[TILE_ROWS-1], south_edge};
    w_bdr_o <= {search_bank, west_edge};
    e_bdr_o <= {search_bank, east_edge};
  end

endmodule
