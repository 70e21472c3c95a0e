// Row-by-row peak search of the search bank and three-beat peak readout.
module rtf_peak_readout
  import rtf_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [1:0]                                     tile_col,
  input  logic                                           tile_row,
  input  logic [TILE_ROWS-1:0][TILE_COLS-1:0][SUM_W-1:0] search_sum,
  input  logic [TILE_COLS+1:0][SUM_W-1:0]                north_sums,
  input  logic [TILE_COLS+1:0][SUM_W-1:0]                south_sums,
  input  logic [TILE_ROWS-1:0][SUM_W-1:0]                west_sums,
  input  logic [TILE_ROWS-1:0][SUM_W-1:0]                east_sums,
  input  logic [SUM_W-1:0]                               threshold,
  input  logic                                           bank_swap,
  input  logic                                           neighbours_ready,
  output logic                                           beat_valid,
  output logic                                           beat_first,
  output logic [RESULT_W-1:0]                            beat_data,
  input  logic                                           beat_ready,
  output logic                                           readout_finished,
  input  logic                                           done_sent
);

  localparam int GRID_LINES = TILE_ROWS + 2;
  localparam int SCAN_W     = $clog2(TILE_ROWS);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    LOAD,
    COMPARE,
    DECIDE,
    EMIT,
    FINISHED
  } state_t;

  state_t                          state;
  logic                            search_pending;
  logic [SCAN_W-1:0]               scan_row;       // tile row in the window centre
  logic [GRID_LINES-1:0]           load_select;    // next grid line to shift in, one-hot
  logic [TILE_COLS+1:0][SUM_W-1:0] next_line;
  logic [TILE_COLS-1:0]            peaks;          // peaks of scan_row still to send
  logic [1:0]                      beat;
  logic [TILE_COLS+1:0][SUM_W-1:0] grid_line [GRID_LINES];
  logic [TILE_COLS+1:0][SUM_W-1:0] north;          // window registers
  logic [TILE_COLS+1:0][SUM_W-1:0] centre;
  logic [TILE_COLS+1:0][SUM_W-1:0] south;
  logic [TILE_COLS-1:0]            row_peaks;
  logic [TILE_COLS-1:0]            selected;
  logic [TILE_COLS-1:0]            remaining;
  logic                            last_row;
  logic                            peak_sent;
  logic                            shift;

  // GRID LINES
  // Lines 0 and GRID_LINES-1 hold the north and south neighbours, and the first and last sum of
  // every line the west and east ones, so every cell of the tile has its eight neighbours here.
  assign grid_line[0]            = north_sums;
  assign grid_line[GRID_LINES-1] = south_sums;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_line
    assign grid_line[row+1] = {east_sums[row], search_sum[row], west_sums[row]};
  end

  // SEARCH WINDOW
  // Three lines are held in registers and shifted north by one line per tile row, so the comparisons
  // and the beats start from registers and only one line is selected at a time.
  logic window_clk;

  assign shift = state == FILL || state == LOAD;

  rtf_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(scan_en),
    .gclk       (window_clk)
  );

  always_comb begin
    next_line = '0;
    for (int line = 0; line < GRID_LINES; line++) begin
      next_line = next_line | (load_select[line] ? grid_line[line] : '0);
    end
  end

  always_ff @(posedge window_clk) begin
    north  <= centre;
    centre <= south;
    south  <= next_line;
  end

  rtf_local_max u_local_max (
    .clk      (clk),
    .north    (north),
    .centre   (centre),
    .south    (south),
    .threshold(threshold),
    .peak     (row_peaks)
  );

  // PEAK SELECTION
  assign selected  = peaks & (~peaks + 1'b1);
  assign remaining = peaks & ~selected;
  assign last_row  = scan_row == SCAN_W'(TILE_ROWS - 1);
  assign peak_sent = state == EMIT && beat_ready && beat == 2'd2;

  // SEARCH CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      search_pending <= 1'b0;
      scan_row       <= '0;
      load_select    <= '0;
      peaks          <= '0;
      beat           <= '0;
    end else begin
      if (bank_swap) begin
        search_pending <= 1'b1;
      end

      if (shift) begin
        load_select <= load_select << 1;
      end

      case (state)
        IDLE: begin
          if (search_pending && neighbours_ready) begin
            search_pending <= 1'b0;
            scan_row       <= '0;
            load_select    <= GRID_LINES'(1);
            state          <= FILL;
          end
        end

        FILL: begin
          if (load_select[2]) begin
            state <= COMPARE;
          end
        end

        LOAD: begin
          state <= COMPARE;
        end

        COMPARE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (row_peaks != '0) begin
            peaks <= row_peaks;
            beat  <= '0;
            state <= EMIT;
          end else if (last_row) begin
            state <= FINISHED;
          end else begin
            scan_row <= scan_row + 1'b1;
            state    <= LOAD;
          end
        end

        EMIT: begin
          if (beat_ready) begin
            beat <= (beat == 2'd2) ? 2'd0 : beat + 1'b1;
          end
          if (peak_sent) begin
            peaks <= remaining;
            if (remaining == '0) begin
              if (last_row) begin
                state <= FINISHED;
              end else begin
                scan_row <= scan_row + 1'b1;
                state    <= LOAD;
              end
            end
          end
        end

        FINISHED: begin
          if (done_sent) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BEAT DATA
  logic [SUM_W-1:0]      centre_sum;
  logic [SUM_W-1:0]      north_west;
  logic [SUM_W-1:0]      north_sum;
  logic [SUM_W-1:0]      north_east;
  logic [SUM_W-1:0]      west_sum;
  logic [SUM_W-1:0]      east_sum;
  logic [SUM_W-1:0]      south_west;
  logic [SUM_W-1:0]      south_sum;
  logic [SUM_W-1:0]      south_east;
  logic [1:0]            local_column;
  logic [GRID_ROW_W-1:0] grid_row;
  logic [GRID_COL_W-1:0] grid_column;

  always_comb begin
    centre_sum   = '0;
    north_west   = '0;
    north_sum    = '0;
    north_east   = '0;
    west_sum     = '0;
    east_sum     = '0;
    south_west   = '0;
    south_sum    = '0;
    south_east   = '0;
    local_column = '0;
    for (int column = 0; column < TILE_COLS; column++) begin
      if (selected[column]) begin
        centre_sum   = centre[column+1];
        north_west   = north[column];
        north_sum    = north[column+1];
        north_east   = north[column+2];
        west_sum     = centre[column];
        east_sum     = centre[column+2];
        south_west   = south[column];
        south_sum    = south[column+1];
        south_east   = south[column+2];
        local_column = 2'(column);
      end
    end
  end

  assign grid_row    = tile_row ? GRID_ROW_W'(TILE_ROWS + scan_row) : GRID_ROW_W'(scan_row);
  assign grid_column = {tile_col, local_column};

  always_comb begin
    case (beat)
      2'd0:    beat_data = RESULT_W'({grid_column, grid_row, centre_sum});
      2'd1:    beat_data = {west_sum, north_east, north_sum, north_west};
      default: beat_data = {south_east, south_sum, south_west, east_sum};
    endcase
  end

  assign beat_valid       = state == EMIT;
  assign beat_first       = beat == 2'd0;
  assign readout_finished = state == FINISHED;

endmodule
