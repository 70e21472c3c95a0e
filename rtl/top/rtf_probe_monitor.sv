// Latency probe that follows one tagged stub at a time from its SRAM read to the column register.
module rtf_probe_monitor (
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  tag_enable,
  input  logic [3:0]  tag_issued,
  input  logic [3:0]  tag_dropped,
  input  logic [3:0]  tag_popped,
  input  logic [3:0]  tag_waiting,
  output logic        latency_valid,
  output logic [15:0] latency
);

  // Depth from the column output register to the accumulator of the south tile.
  localparam logic [15:0] TILE_DEPTH = 16'd9;

  logic        busy;
  logic [1:0]  lane;
  logic [15:0] elapsed;
  logic        complete;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tag_enable[i] = !busy && lane == 2'(i);
    end
  end

  assign complete = busy && |tag_popped && !(|tag_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      lane          <= 2'd0;
      latency_valid <= 1'b0;
    end else begin
      if (|tag_issued) begin
        busy <= 1'b1;
      end else if (complete || |tag_dropped) begin
        busy <= 1'b0;
      end
      if (!busy) begin
        lane <= lane + 2'd1;
      end
      latency_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (|tag_issued) begin
      elapsed <= 16'd1;
    end else if (elapsed != 16'hFFFF) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      latency <= elapsed > 16'hFFFF - TILE_DEPTH ? 16'hFFFF : elapsed + TILE_DEPTH;
    end
  end

endmodule
