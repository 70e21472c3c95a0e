// Result chain hop with a four-entry east buffer and credit flow control toward the west.
module rtf_result_hop
  import rtf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          tile_col,
  input  logic                e_res_valid,
  input  logic                e_res_done,
  input  logic [RESULT_W-1:0] e_res_data,
  output logic                e_res_credit,
  output logic                w_res_valid,
  output logic                w_res_done,
  output logic [RESULT_W-1:0] w_res_data,
  input  logic                w_res_credit,
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic [RESULT_W-1:0] beat_data,
  output logic                beat_ready,
  input  logic                readout_finished,
  output logic                done_sent
);

  localparam int DEPTH = HOP_CREDITS;

  logic                         east_valid;      // input registers
  logic                         east_done;
  logic [RESULT_W-1:0]          east_data;
  logic                         credit_in;
  logic [RESULT_W:0]            entry [DEPTH];   // {done, data}
  logic [1:0]                   write_pointer;
  logic [1:0]                   read_pointer;
  logic [2:0]                   fill;
  logic [2:0]                   credits;
  logic [1:0]                   east_beat;       // beats of the east peak forwarded so far
  logic                         prefer_east;
  logic                         east_done_seen;
  logic                         has_east;
  logic                         head_valid;
  logic                         head_done;
  logic [RESULT_W-1:0]          head_data;
  logic                         fifo_write;
  logic                         consume_done;
  logic                         east_candidate;
  logic                         east_locked;
  logic                         own_locked;
  logic                         credit_ok;
  logic                         send_east;
  logic                         send_own;
  logic                         send_done;
  logic                         send;
  logic                         dequeue;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      credit_in  <= 1'b0;
    end else begin
      east_valid <= e_res_valid;
      credit_in  <= w_res_credit;
    end
  end

  always_ff @(posedge clk) begin
    east_done <= e_res_done;
    east_data <= e_res_data;
  end

  // EAST BUFFER
  // No fullness check is needed, because the east sender holds one credit for every free entry.
  assign has_east   = tile_col != 2'd3;
  assign fifo_write = east_valid && has_east;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                entry_clk;
    logic [RESULT_W:0]   word;

    rtf_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (fifo_write && write_pointer == 2'(index)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {east_done, east_data};
    end

    assign entry[index] = word;
  end

  assign head_valid = fill != '0;
  assign head_done  = entry[read_pointer][RESULT_W];
  assign head_data  = entry[read_pointer][RESULT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + 3'(fifo_write) - 3'(dequeue);
    end
  end

  // ARBITRATION
  // A peak keeps the hop until its third beat, even while its source waits for credits or data.
  assign consume_done   = head_valid && head_done;
  assign east_candidate = head_valid && !head_done;
  assign east_locked    = east_beat != 2'd0;
  assign own_locked     = beat_valid && !beat_first;
  assign credit_ok      = credits != '0 || credit_in;

  always_comb begin
    send_east = 1'b0;
    send_own  = 1'b0;
    send_done = 1'b0;
    if (credit_ok) begin
      if (east_locked) begin
        send_east = east_candidate;
      end else if (own_locked) begin
        send_own = 1'b1;
      end else if (east_candidate && (prefer_east || !beat_valid)) begin
        send_east = 1'b1;
      end else if (beat_valid) begin
        send_own = 1'b1;
      end else if (readout_finished && (east_done_seen || !has_east)) begin
        send_done = 1'b1;
      end
    end
  end

  assign send       = send_east || send_own || send_done;
  assign dequeue    = send_east || consume_done;
  assign beat_ready = send_own;
  assign done_sent  = send_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits        <= 3'(HOP_CREDITS);
      east_beat      <= '0;
      prefer_east    <= 1'b0;
      east_done_seen <= 1'b0;
    end else begin
      credits <= credits - 3'(send) + 3'(credit_in);

      if (send_east) begin
        east_beat <= (east_beat == 2'd2) ? 2'd0 : east_beat + 1'b1;
      end

      if (send_east && !east_locked) begin
        prefer_east <= 1'b0;
      end else if (send_own && beat_first) begin
        prefer_east <= 1'b1;
      end

      if (send_done) begin
        east_done_seen <= 1'b0;
      end else if (consume_done) begin
        east_done_seen <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTERS
  logic output_clk;

  rtf_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk) begin
    w_res_data <= send_east ? head_data : (send_own ? beat_data : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_res_valid  <= 1'b0;
      w_res_done   <= 1'b0;
      e_res_credit <= 1'b0;
    end else begin
      w_res_valid  <= send;
      w_res_done   <= send_done;
      e_res_credit <= dequeue;
    end
  end

endmodule
