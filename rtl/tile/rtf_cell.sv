// Grid cell with its distance pipeline and two saturating accumulator banks.
module rtf_cell
  import rtf_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [ROW_VALUE_W-1:0] row_value,
  input  logic [OFFSET_W-1:0]    column_offset,
  input  logic [SCALE_W-1:0]     distance_scale,
  input  logic                   bin_valid,
  input  logic                   swap,
  input  logic                   clear,
  output logic [SUM_W-1:0]       search_sum
);

  logic signed [DIST_W-1:0]   distance;
  logic                       negative;
  logic [MAGNITUDE_W-1:0]     ones;
  logic [MAGNITUDE_W-1:0]     shifted;
  logic [2**SCALE_W-1:0]      ones_below;      // ones[i-1:0] all set
  logic                       round_up;
  logic [BIN_W-1:0]           bin;
  logic [WEIGHT_W-1:0]        weight;
  logic [SUM_W-1:0]           build_sum;
  logic [WEIGHT_W:0]          low_sum;
  logic [SUM_W-WEIGHT_W-1:0]  high_next;
  logic                       high_full;
  logic                       carry;
  logic [SUM_W-WEIGHT_W-1:0]  high_sum;
  logic [SUM_W-1:0]           saturated;

  // DISTANCE
  always_ff @(posedge clk) begin
    distance <= DIST_W'($signed(row_value)) - $signed(DIST_W'(column_offset));
  end

  // MAGNITUDE, SHIFT AND CLIP
  // A negative distance is taken as its one's complement. The missing +1 is applied after the shift,
  // where it only rounds the bin up when every bit shifted out is one.
  assign negative = distance[DIST_W-1];
  assign ones     = distance[MAGNITUDE_W-1:0] ^ {MAGNITUDE_W{negative}};
  assign shifted  = ones >> distance_scale;

  assign ones_below[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < 2**SCALE_W; bit_index++) begin : g_ones_below
    assign ones_below[bit_index] = &ones[bit_index-1:0];
  end

  assign round_up = negative && ones_below[distance_scale];

  always_ff @(posedge clk) begin
    if (shifted >= MAGNITUDE_W'(31)) begin
      bin <= 5'd31;
    end else begin
      bin <= shifted[BIN_W-1:0] + BIN_W'(round_up);
    end
  end

  // PROFILE LOOKUP AND SATURATING ADD
  // The weight is added to the low byte only. The high byte is incremented on a carry and the sum
  // saturates when that byte is already full, which keeps the carry chain to eight bits.
  assign weight    = bin_valid ? profile_weight(bin) : '0;
  assign low_sum   = {1'b0, build_sum[WEIGHT_W-1:0]} + {1'b0, weight};
  assign carry     = low_sum[WEIGHT_W];
  assign high_next = build_sum[SUM_W-1:WEIGHT_W] + 1'b1;
  assign high_full = &build_sum[SUM_W-1:WEIGHT_W];
  assign high_sum  = carry ? high_next : build_sum[SUM_W-1:WEIGHT_W];
  assign saturated = (carry && high_full) ? '1 : {high_sum, low_sum[WEIGHT_W-1:0]};

  // BANKS
  // At a swap the finished sums move to the search bank and the build bank restarts from zero,
  // which gives the same result as exchanging the two banks without a multiplexer on either side.
  logic build_enable;
  logic search_enable;
  logic build_clk;
  logic search_clk;

  assign build_enable  = clear || swap || weight != '0;
  assign search_enable = clear || swap;

  rtf_clock_gate u_build_gate (
    .clk        (clk),
    .enable     (build_enable),
    .test_enable(scan_en),
    .gclk       (build_clk)
  );

  rtf_clock_gate u_search_gate (
    .clk        (clk),
    .enable     (search_enable),
    .test_enable(scan_en),
    .gclk       (search_clk)
  );

  always_ff @(posedge build_clk) begin
    build_sum <= (clear || swap) ? '0 : saturated;
  end

  always_ff @(posedge search_clk) begin
    search_sum <= clear ? '0 : build_sum;
  end

endmodule
