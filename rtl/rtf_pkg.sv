// Sizes, field positions and constants shared by the Cobia-RTF engine.
package rtf_pkg;

  // GRID SIZE
  localparam int CELLS_PER_TILE = 28;
  localparam int TILE_COLS      = 4;
  localparam int TILE_ROWS      = CELLS_PER_TILE / TILE_COLS;
  localparam int GRID_COLS      = 16;
  localparam int GRID_ROWS      = 2 * TILE_ROWS;
  localparam int TILE_ROW_W     = $clog2(TILE_ROWS);

  // STUB WORD
  localparam int STUB_W         = 24;
  localparam int PHI_W          = 14;
  localparam int LAYER_W        = 3;
  localparam int LAYERS         = 8;
  localparam int FLAG_LAST      = 23;
  localparam int FLAG_EMPTY     = 22;
  localparam int FLAG_BAD       = 21;

  // ARITHMETIC
  // The worst cases set the widths: |phi - A - R*S| <= 16383 + 32768 + 19*2048 = 88063 fits 18 bits
  // signed, C*P <= 15*4095 = 61425 fits 16 bits unsigned, and so |d| <= 149488 fits 19 bits signed.
  localparam int A_W            = 16;
  localparam int S_W            = 12;
  localparam int SCALE_W        = 4;
  localparam int P_W            = 12;
  localparam int OFFSET_W       = 16;
  localparam int ROW_VALUE_W    = 18;
  localparam int DIST_W         = 19;
  localparam int MAGNITUDE_W    = 18;
  localparam int BIN_W          = 5;
  localparam int WEIGHT_W       = 8;
  localparam int SUM_W          = 16;
  localparam int GRID_ROW_W     = 5;
  localparam int GRID_COL_W     = 4;

  // BORDER BUNDLES
  localparam int NS_W           = TILE_COLS * SUM_W + 2 * SUM_W + 2;
  localparam int EW_W           = TILE_ROWS * SUM_W + 1;
  localparam int NS_WEST_CORNER = TILE_COLS * SUM_W;
  localparam int NS_EAST_CORNER = TILE_COLS * SUM_W + SUM_W;
  localparam int NS_EDGE_BANK   = TILE_COLS * SUM_W + 2 * SUM_W;
  localparam int NS_CORNER_BANK = NS_EDGE_BANK + 1;
  localparam int EW_BANK        = TILE_ROWS * SUM_W;

  // RESULT CHAIN
  localparam int RESULT_W       = 64;
  localparam int HOP_CREDITS    = 4;

  // RING
  localparam int RING_W         = 16;
  localparam int HDR_REFUSED    = 15;
  localparam int HDR_ACCEPTED   = 14;
  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;
  localparam logic [3:0] NODE_TOP       = 4'd8;
  localparam logic [3:0] NODE_ALL_TILES = 4'd15;

  // TILE REGISTER MAP
  localparam logic [7:0] ADDR_STATUS     = 8'h00;
  localparam logic [7:0] ADDR_A          = 8'h10;
  localparam logic [7:0] ADDR_S          = 8'h18;
  localparam logic [7:0] ADDR_SCALE      = 8'h20;
  localparam logic [7:0] ADDR_P          = 8'h28;
  localparam logic [7:0] ADDR_THRESHOLD  = 8'h29;
  localparam logic [SUM_W-1:0] THRESHOLD_RESET = 16'hFFFF;

  // TOP REGISTER MAP
  localparam logic [7:0] ADDR_WIN_LO      = 8'h08;
  localparam logic [7:0] ADDR_WIN_HI      = 8'h0C;
  localparam logic [7:0] ADDR_EVENTS      = 8'h40;
  localparam logic [7:0] ADDR_BAD_STUBS   = 8'h41;
  localparam logic [7:0] ADDR_TRUNCATED   = 8'h42;
  localparam logic [7:0] ADDR_UNMATCHED   = 8'h43;
  localparam logic [7:0] ADDR_INTERVAL    = 8'h44;
  localparam logic [7:0] ADDR_LATENCY_MIN = 8'h45;
  localparam logic [7:0] ADDR_LATENCY_MAX = 8'h46;
  localparam logic [PHI_W-1:0] WIN_HI_RESET = 14'h3FFF;

  // GAUSSIAN PROFILE
  // Entries are round(255 * exp(-k*k/128)), typed in so that synthesis sees a plain table.
  function automatic logic [WEIGHT_W-1:0] profile_weight(input logic [BIN_W-1:0] bin);
    logic [WEIGHT_W-1:0] weight;
    case (bin)
      5'd0:    weight = 8'd255;
      5'd1:    weight = 8'd253;
      5'd2:    weight = 8'd247;
      5'd3:    weight = 8'd238;
      5'd4:    weight = 8'd225;
      5'd5:    weight = 8'd210;
      5'd6:    weight = 8'd192;
      5'd7:    weight = 8'd174;
      5'd8:    weight = 8'd155;
      5'd9:    weight = 8'd135;
      5'd10:   weight = 8'd117;
      5'd11:   weight = 8'd99;
      5'd12:   weight = 8'd83;
      5'd13:   weight = 8'd68;
      5'd14:   weight = 8'd55;
      5'd15:   weight = 8'd44;
      5'd16:   weight = 8'd35;
      5'd17:   weight = 8'd27;
      5'd18:   weight = 8'd20;
      5'd19:   weight = 8'd15;
      5'd20:   weight = 8'd11;
      5'd21:   weight = 8'd8;
      5'd22:   weight = 8'd6;
      5'd23:   weight = 8'd4;
      5'd24:   weight = 8'd3;
      5'd25:   weight = 8'd2;
      5'd26:   weight = 8'd1;
      5'd27:   weight = 8'd1;
      5'd28:   weight = 8'd1;
      default: weight = 8'd0;
    endcase
    return weight;
  endfunction

endpackage
