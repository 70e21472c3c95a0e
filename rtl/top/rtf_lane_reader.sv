// Lane reader that drains one bank by bin, in bit-reversed order of the bin-sorted stubs, and decodes the column windows.
module rtf_lane_reader
  import rtf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [1:0]           closed,
  input  logic [1:0][8:0]      count,
  input  logic [1:0]           truncated,
  input  logic                 closing,         // the fill closes its bank in this cycle
  input  logic                 link_write,
  input  logic [3:0]           link_bin,
  input  logic [7:0]           link_address,
  output logic [7:0]           link_previous,
  output logic                 event_ready,
  output logic                 event_truncated,
  output logic                 idle,
  output logic                 release_bank,
  output logic                 release_index,
  output logic                 read_enable,
  output logic [7:0]           read_address,
  output logic                 read_index,
  input  logic [1:0][31:0]     read_data,
  input  logic [3:0][PHI_W-1:0] window_low,
  input  logic [3:0][PHI_W-1:0] window_high,
  input  logic [3:0]           room,
  input  logic                 tag_enable,
  output logic                 tag_issued,
  output logic                 tag_dropped,
  output logic [PHI_W-1:0]     head_phi,
  output logic [LAYER_W-1:0]   head_layer,
  output logic [3:0]           head_want,
  output logic                 head_tag,
  output logic                 head_leaves,
  output logic                 unmatched
);

  localparam int WORD_W        = PHI_W + LAYER_W;
  localparam int BINS          = 16;              // bins of 1,024 phi
  localparam int LINK_PREVIOUS = WORD_W;          // stored word: phi, layer, previous address of the bin

  logic [BINS-1:0][7:0]  fill_tail;               // last stub stored in each bin of the bank being filled
  logic [BINS-1:1][8:0]  fill_start;              // stubs stored in the bins below each bin
  logic [BINS-1:0][7:0]  drain_tail;              // the same two for the bank to be drained
  logic [BINS-1:1][8:0]  drain_start;
  logic                  fill_closed;             // a closed bank's lists wait for the drain side
  logic                  drain_held;              // the drain side holds a bank not yet fully read
  logic                  hand_over;
  logic [BINS:0]         below;                   // position at or above the bin's first
  logic [BINS-1:0]       bin;                     // one-hot
  logic [BINS-1:0]       pending_bin;
  logic                  bin_busy;
  logic                  pending_last;            // the bank's last read, whose link is not followed

  logic              active;
  logic [8:0]        remaining;
  logic [8:0]        size;             // stubs in the bank
  logic [9:0]        step;             // 256 >> log2 of the read span
  logic [9:0]        index;            // next candidate, scaled by step
  logic [8:0]        start_count;
  logic [8:0]        span_mask;
  logic [3:0]        span_bits;
  logic [9:0]        start_step;
  logic [7:0]        candidate;
  logic [7:0]        candidate_next;
  logic [7:0]        position;         // next position in the bin-sorted order
  logic [9:0]        index_plus;
  logic              candidate_valid;
  logic              issue;
  logic              pending;          // read issued last cycle
  logic              pending_index;
  logic              pending_tag;
  logic              data_valid;       // read data register
  logic [WORD_W-1:0] data_word;
  logic              data_tag;
  logic              skid_valid;
  logic [WORD_W-1:0] skid_word;
  logic              skid_tag;
  logic [31:0]       sram_read;
  logic [WORD_W-1:0] sram_word;
  logic [2:0]        occupancy;
  logic              head_free;
  logic              move;
  logic [3:0]        want;
  logic              head_valid;

  // READ SPAN
  // The step is 256 over the smallest power of two that holds the bank, found from count - 1.
  assign start_count = count[read_index];

  always_comb begin
    span_mask = start_count - 9'd1;
    for (int i = 1; i < 9; i++) begin
      span_mask = span_mask | (span_mask >> i);
    end
    span_bits = 4'd0;
    for (int i = 0; i < 8; i++) begin
      span_bits = span_bits + 4'(span_mask[i]);
    end
    start_step = 10'd256 >> span_bits;
  end

  assign event_ready = closed[read_index] && !active;

  // BIN LISTS
  // Each stored stub carries the address of the previous stub of its bin, so a bin is read from its last
  // stub back to its first. The fill side keeps each bin's last address and the count of stubs below it.
  // They move to the drain side when the bank closes and the drain side is free, or when the drain side
  // frees, which is always before the fill can write its next bank.
  assign link_previous = fill_tail[link_bin];
  assign hand_over     = (closing || fill_closed) && (!drain_held || release_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_closed <= 1'b0;
      drain_held  <= 1'b0;
    end else begin
      fill_closed <= (closing || fill_closed) && !hand_over;
      drain_held  <= hand_over || (drain_held && !release_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start <= '0;
    end else begin
      for (int k = 1; k < BINS; k++) begin
        if (hand_over) begin
          fill_start[k] <= 9'd0;
        end else if (link_write && link_bin < 4'(k)) begin
          fill_start[k] <= fill_start[k] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BINS; k++) begin
      if (link_write && link_bin == 4'(k)) begin
        fill_tail[k] <= link_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BINS; k++) begin
      if (hand_over) begin
        drain_tail[k] <= link_write && link_bin == 4'(k) ? link_address : fill_tail[k];
      end else if (pending && !pending_last && pending_bin[k]) begin
        drain_tail[k] <= sram_read[LINK_PREVIOUS +: 8];
      end
    end
    for (int k = 1; k < BINS; k++) begin
      if (hand_over) begin
        drain_start[k] <= fill_start[k] + 9'(link_write && link_bin < 4'(k));
      end
    end
  end

  // BIN CHOICE
  // The drain visits the positions of the bin-sorted bank in bit-reversed order, so every bin is read
  // in proportion to its size through the drain, whatever the arrival order. A bin read in the last
  // cycle waits one cycle for its next address.
  always_comb begin
    below[0]    = 1'b1;
    below[BINS] = 1'b0;
    for (int k = 1; k < BINS; k++) begin
      below[k] = {1'b0, position} >= drain_start[k];
    end
    read_address = '0;
    for (int k = 0; k < BINS; k++) begin
      bin[k]       = below[k] && !below[k+1];
      read_address = read_address | (bin[k] ? drain_tail[k] : 8'd0);
    end
  end

  assign bin_busy = pending && (bin & pending_bin) != '0;

  // ADDRESS SEQUENCE
  // Positions at or above the bank size are skipped without a lost cycle. Such a position has its
  // top bit set, so the index after it is even and its position is always inside the bank.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      candidate[i] = index[7-i];
    end
  end

  assign index_plus = index + step;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      candidate_next[i] = index_plus[7-i];
    end
  end

  assign candidate_valid = {1'b0, candidate} < size;

  // READ ISSUE
  assign occupancy   = 3'(pending) + 3'(data_valid) + 3'(skid_valid) + 3'(head_valid);
  assign issue       = active && !bin_busy && (occupancy <= 3'd2 || (occupancy == 3'd3 && head_leaves));
  assign read_enable = issue;
  assign tag_issued  = issue && tag_enable;

  assign release_index = read_index;

  always_comb begin
    release_bank = 1'b0;
    if (start && start_count == 9'd0) begin
      release_bank = 1'b1;
    end
    if (issue && remaining == 9'd1) begin
      release_bank = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      read_index      <= 1'b0;
      event_truncated <= 1'b0;
    end else begin
      if (start) begin
        active          <= start_count != 9'd0;
        event_truncated <= truncated[read_index];
      end else if (issue && remaining == 9'd1) begin
        active <= 1'b0;
      end
      if (release_bank) begin
        read_index <= !read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      size         <= start_count;
      remaining    <= start_count;
      step         <= start_step;
      position     <= 8'd0;
      index        <= start_step;
    end else if (issue) begin
      remaining <= remaining - 9'd1;
      if (candidate_valid) begin
        position <= candidate;
        index    <= index_plus;
      end else begin
        position <= candidate_next;
        index    <= index_plus + step;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= read_index;
    pending_bin   <= bin;
    pending_last  <= remaining == 9'd1;
    pending_tag   <= tag_issued;
  end

  assign sram_read = read_data[pending_index];
  assign sram_word = sram_read[WORD_W-1:0];

  // The head, the read data register and the skid register hold the stubs in order. A read is issued
  // only when they can take it even if the head stalls, because the macro's output lasts one cycle.
  assign head_free = !head_valid || head_leaves;
  assign move      = head_free && data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (move) begin
        data_valid <= skid_valid || pending;
        skid_valid <= skid_valid && pending;
      end else if (!data_valid) begin
        data_valid <= pending;
      end else if (pending) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move && skid_valid) begin
      data_word <= skid_word;
      data_tag  <= skid_tag;
    end else if (pending && (move || !data_valid)) begin
      data_word <= sram_word;
      data_tag  <= pending_tag;
    end
    if (pending && ((move && skid_valid) || (!move && data_valid))) begin
      skid_word <= sram_word;
      skid_tag  <= pending_tag;
    end
  end

  // WINDOW DECODE
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      want[c] = data_word[PHI_W-1:0] >= window_low[c] && data_word[PHI_W-1:0] <= window_high[c];
    end
  end

  // LANE HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      head_phi   <= data_word[PHI_W-1:0];
      head_layer <= data_word[WORD_W-1:PHI_W];
      head_want  <= want;
      head_tag   <= data_tag;
    end
  end

  assign head_leaves = head_valid && (head_want & ~room) == 4'd0;
  assign unmatched   = head_leaves && head_want == 4'd0;
  assign tag_dropped = unmatched && head_tag;
  assign idle        = !active && !pending && !data_valid && !skid_valid && !head_valid;

endmodule
