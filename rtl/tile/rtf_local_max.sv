// Local-maximum test for the four cells of one tile row, with the comparisons registered.
module rtf_local_max
  import rtf_pkg::*;
(
  input  logic                            clk,
  input  logic [TILE_COLS+1:0][SUM_W-1:0] north,
  input  logic [TILE_COLS+1:0][SUM_W-1:0] centre,
  input  logic [TILE_COLS+1:0][SUM_W-1:0] south,
  input  logic [SUM_W-1:0]                threshold,
  output logic [TILE_COLS-1:0]            peak
);

  logic [TILE_COLS:0]   not_below_east;    // centre[j] >= centre[j+1]
  logic [TILE_COLS-1:0] above_threshold;
  logic [TILE_COLS-1:0] above_north;
  logic [TILE_COLS-1:0] not_below_south;

  // COMPARISONS
  // Each comparison between row neighbours is made once. A cell is above its west neighbour
  // when that neighbour is not at least equal to it.
  always_ff @(posedge clk) begin
    for (int column = 0; column <= TILE_COLS; column++) begin
      not_below_east[column] <= centre[column] >= centre[column+1];
    end
    for (int column = 1; column <= TILE_COLS; column++) begin
      above_threshold[column-1] <= centre[column] > threshold;
      above_north[column-1]     <= centre[column] > north[column-1]
                                && centre[column] > north[column]
                                && centre[column] > north[column+1];
      not_below_south[column-1] <= centre[column] >= south[column-1]
                                && centre[column] >= south[column]
                                && centre[column] >= south[column+1];
    end
  end

  // PEAK FLAGS
  for (genvar column = 0; column < TILE_COLS; column++) begin : g_peak
    assign peak[column] = above_threshold[column]
                       && above_north[column]
                       && !not_below_east[column]
                       && not_below_east[column+1]
                       && not_below_south[column];
  end

endmodule
