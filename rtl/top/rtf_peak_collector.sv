// Collects the three beats of each peak from one result chain and tracks its done marker.
module rtf_peak_collector
  import rtf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  head_valid,
  input  logic                  head_done,
  input  logic [RESULT_W-1:0]   head_data,
  output logic                  pop,
  output logic                  row_done,     // done marker consumed
  output logic                  row_end,      // waiting for the end token to leave
  input  logic                  end_taken,
  output logic                  peak_valid,
  input  logic                  take,
  output logic [SUM_W-1:0]      centre,
  output logic [GRID_ROW_W-1:0] row,
  output logic [GRID_COL_W-1:0] column,
  output logic [7:0][SUM_W-1:0] neighbour      // NW N NE W E SW S SE
);

  logic [1:0] beat;
  logic       open;

  // A done marker is taken only while no peak waits, so the end token follows every peak of its row.
  assign open     = (!peak_valid || take) && !row_end;
  assign pop      = head_valid && open;
  assign row_done = pop && head_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat       <= 2'd0;
      peak_valid <= 1'b0;
      row_end    <= 1'b0;
    end else begin
      if (take) begin
        peak_valid <= 1'b0;
      end
      if (pop) begin
        if (head_done) begin
          row_end <= 1'b1;
        end else if (beat == 2'd2) begin
          beat       <= 2'd0;
          peak_valid <= 1'b1;
        end else begin
          beat <= beat + 2'd1;
        end
      end
      if (end_taken) begin
        row_end <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !head_done) begin
      case (beat)
        2'd0: begin
          centre <= head_data[15:0];
          row    <= head_data[20:16];
          column <= head_data[24:21];
        end
        2'd1: begin
          neighbour[0] <= head_data[15:0];
          neighbour[1] <= head_data[31:16];
          neighbour[2] <= head_data[47:32];
          neighbour[3] <= head_data[63:48];
        end
        default: begin
          neighbour[4] <= head_data[15:0];
          neighbour[5] <= head_data[31:16];
          neighbour[6] <= head_data[47:32];
          neighbour[7] <= head_data[63:48];
        end
      endcase
    end
  end

endmodule
