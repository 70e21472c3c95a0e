// Peak interpolation: launch, 3x3 sums, two pipelined dividers and the track word.
module rtf_interpolator
  import rtf_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            peak_valid,
  input  logic [1:0][SUM_W-1:0]      centre,
  input  logic [1:0][GRID_ROW_W-1:0] row,
  input  logic [1:0][GRID_COL_W-1:0] column,
  input  logic [1:0][7:0][SUM_W-1:0] neighbour,
  output logic [1:0]            take,
  input  logic [1:0]            row_end,
  output logic                  end_taken,
  input  logic                  slot_freed,
  output logic                  out_valid,
  output logic                  out_end,
  output logic [60:0]           out_word
);

  localparam int DIVIDER_STAGES = 7;
  localparam int DELAY_W        = SUM_W + GRID_ROW_W + GRID_COL_W + 2;

  logic [$clog2(SLOTS+1)-1:0] used;
  logic                       launch_ok;
  logic                       end_ready;
  logic                       prefer;       // row 1 has priority next
  logic [1:0]                 take_peak;

  // LAUNCH
  // Every launched peak or end token owns an output buffer slot until the output stage takes it,
  // so the pipeline never stalls.
  assign launch_ok = used != $bits(used)'(SLOTS);
  assign end_ready = &row_end && peak_valid == 2'b00;

  always_comb begin
    take_peak = 2'b00;
    if (launch_ok && !end_ready) begin
      if (peak_valid[1] && (prefer || !peak_valid[0])) begin
        take_peak[1] = 1'b1;
      end else if (peak_valid[0]) begin
        take_peak[0] = 1'b1;
      end
    end
  end

  assign take      = take_peak;
  assign end_taken = launch_ok && end_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used   <= '0;
      prefer <= 1'b0;
    end else begin
      if ((|take_peak || end_taken) && !slot_freed) begin
        used <= used + 1'b1;
      end else if (!(|take_peak || end_taken) && slot_freed) begin
        used <= used - 1'b1;
      end
      if (|take_peak) begin
        prefer <= take_peak[0];
      end
    end
  end

  // SELECTED PEAK
  // A collector keeps its peak until the edge that takes it, so the sums are formed straight from it.
  logic [SUM_W-1:0]      centre_0;
  logic [GRID_ROW_W-1:0] row_0;
  logic [GRID_COL_W-1:0] column_0;
  logic [7:0][SUM_W-1:0] cell_0;

  assign centre_0 = centre[take_peak[1]];
  assign row_0    = row[take_peak[1]];
  assign column_0 = column[take_peak[1]];
  assign cell_0   = neighbour[take_peak[1]];

  // ROW AND COLUMN SUMS
  logic                  valid_1;
  logic                  end_1;
  logic [SUM_W-1:0]      centre_1;
  logic [GRID_ROW_W-1:0] row_1;
  logic [GRID_COL_W-1:0] column_1;
  logic [SUM_W+1:0]      north_1;
  logic [SUM_W+1:0]      middle_1;
  logic [SUM_W+1:0]      south_1;
  logic [SUM_W+1:0]      west_1;
  logic [SUM_W+1:0]      east_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      end_1   <= 1'b0;
    end else begin
      valid_1 <= |take_peak || end_taken;
      end_1   <= end_taken;
    end
  end

  always_ff @(posedge clk) begin
    centre_1 <= centre_0;
    row_1    <= row_0;
    column_1 <= column_0;
    north_1  <= 18'(cell_0[0]) + 18'(cell_0[1]) + 18'(cell_0[2]);
    middle_1 <= 18'(cell_0[3]) + 18'(centre_0) + 18'(cell_0[4]);
    south_1  <= 18'(cell_0[5]) + 18'(cell_0[6]) + 18'(cell_0[7]);
    west_1   <= 18'(cell_0[0]) + 18'(cell_0[3]) + 18'(cell_0[5]);
    east_1   <= 18'(cell_0[2]) + 18'(cell_0[4]) + 18'(cell_0[7]);
  end

  // TOTAL AND DIFFERENCES
  logic                     valid_2;
  logic                     end_2;
  logic [SUM_W-1:0]         centre_2;
  logic [GRID_ROW_W-1:0]    row_2;
  logic [GRID_COL_W-1:0]    column_2;
  logic [19:0]              total_2;
  logic signed [18:0]       delta_x_2;
  logic signed [18:0]       delta_y_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      end_2   <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      end_2   <= end_1;
    end
  end

  always_ff @(posedge clk) begin
    centre_2  <= centre_1;
    row_2     <= row_1;
    column_2  <= column_1;
    total_2   <= 20'(north_1) + 20'(middle_1) + 20'(south_1);
    delta_x_2 <= $signed({1'b0, east_1}) - $signed({1'b0, west_1});
    delta_y_2 <= $signed({1'b0, south_1}) - $signed({1'b0, north_1});
  end

  // NUMERATORS
  // 128 * |D| + T is formed in one adder: for a negative D the scaled value is inverted and the
  // missing one enters as the carry.
  logic                  valid_3;
  logic                  end_3;
  logic [SUM_W-1:0]      centre_3;
  logic [GRID_ROW_W-1:0] row_3;
  logic [GRID_COL_W-1:0] column_3;
  logic                  negative_x_3;
  logic                  negative_y_3;
  logic [25:0]           numerator_x_3;
  logic [25:0]           numerator_y_3;
  logic [20:0]           divisor_3;
  logic [25:0]           scaled_x;
  logic [25:0]           scaled_y;

  assign scaled_x = {delta_x_2, 7'd0} ^ {26{delta_x_2[18]}};
  assign scaled_y = {delta_y_2, 7'd0} ^ {26{delta_y_2[18]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      end_3   <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      end_3   <= end_2;
    end
  end

  always_ff @(posedge clk) begin
    centre_3      <= centre_2;
    row_3         <= row_2;
    column_3      <= column_2;
    negative_x_3  <= delta_x_2[18];
    negative_y_3  <= delta_y_2[18];
    numerator_x_3 <= 26'(total_2) + scaled_x + 26'(delta_x_2[18]);
    numerator_y_3 <= 26'(total_2) + scaled_y + 26'(delta_y_2[18]);
    divisor_3     <= {total_2, 1'b0};
  end

  // DIVIDERS
  logic [6:0]  quotient_x;
  logic [6:0]  quotient_y;
  logic [20:0] divisor_out;

  rtf_offset_divider #(
    .NUMERATOR_W(26),
    .DIVISOR_W  (21),
    .QUOTIENT_W (DIVIDER_STAGES)
  ) u_divider (
    .clk        (clk),
    .numerator_x(numerator_x_3),
    .numerator_y(numerator_y_3),
    .divisor    (divisor_3),
    .quotient_x (quotient_x),
    .quotient_y (quotient_y),
    .divisor_out(divisor_out)
  );

  logic               valid_d [DIVIDER_STAGES];
  logic               end_d [DIVIDER_STAGES];
  logic [DELAY_W-1:0] payload_d [DIVIDER_STAGES];

  for (genvar s = 0; s < DIVIDER_STAGES; s++) begin : gen_delay
    logic               in_valid;
    logic               in_end;
    logic [DELAY_W-1:0] in_payload;

    if (s == 0) begin : gen_first
      assign in_valid   = valid_3;
      assign in_end     = end_3;
      assign in_payload = {negative_y_3, negative_x_3, column_3, row_3, centre_3};
    end else begin : gen_next
      assign in_valid   = valid_d[s-1];
      assign in_end     = end_d[s-1];
      assign in_payload = payload_d[s-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_d[s] <= 1'b0;
        end_d[s]   <= 1'b0;
      end else begin
        valid_d[s] <= in_valid;
        end_d[s]   <= in_end;
      end
    end

    always_ff @(posedge clk) begin
      payload_d[s] <= in_payload;
    end
  end

  // TRACK WORD
  logic [SUM_W-1:0]      centre_out;
  logic [GRID_ROW_W-1:0] row_out;
  logic [GRID_COL_W-1:0] column_out;
  logic                  negative_x_out;
  logic                  negative_y_out;
  logic [7:0]            offset_x;
  logic [7:0]            offset_y;

  assign {negative_y_out, negative_x_out, column_out, row_out, centre_out} = payload_d[DIVIDER_STAGES-1];
  assign offset_x = negative_x_out ? -{1'b0, quotient_x} : {1'b0, quotient_x};
  assign offset_y = negative_y_out ? -{1'b0, quotient_y} : {1'b0, quotient_y};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end   <= 1'b0;
    end else begin
      out_valid <= valid_d[DIVIDER_STAGES-1];
      out_end   <= end_d[DIVIDER_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    out_word <= {row_out, column_out, offset_y, offset_x, divisor_out[20:1], centre_out};
  end

endmodule
