// Lane reader that keeps the bank's stubs in one list per phi bin and drains the bins in turn.
module rtf_lane_reader
  import rtf_pkg::*;
#(
  parameter int LANE       = 0,
  parameter int LIST_BIN_W = 4                // bins of 1,024 phi
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [1:0]           closed,
  input  logic [1:0][8:0]      count,
  input  logic [1:0]           truncated,
  input  logic                 link_write,
  input  logic                 link_index,
  input  logic [LIST_BIN_W-1:0]     link_bin,
  input  logic [7:0]           link_address,
  output logic [8:0]           link,            // first flag and previous address of the stub stored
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
  localparam int BINS          = 1 << LIST_BIN_W;
  localparam int LINK_PREVIOUS = WORD_W;          // stored word: phi, layer, previous address, first flag
  localparam int LINK_FIRST    = WORD_W + 8;

  logic                        active;
  logic [8:0]                  remaining;
  logic [8:0]                  start_count;
  logic [1:0][BINS-1:0][7:0]   list_tail;      // last stub stored in each bin
  logic [1:0][BINS-1:0]        list_live;      // bin still holds stubs
  logic [BINS-1:0]             ready_bins;
  logic [BINS-1:0]             upper_bins;
  logic [LIST_BIN_W-1:0]            next_bin;       // round-robin start
  logic [LIST_BIN_W-1:0]            chosen;
  logic                        chosen_valid;
  logic [LIST_BIN_W-1:0]            pending_bin;
  logic                        issue;
  logic                        pending;        // read issued last cycle
  logic                        pending_index;
  logic                        pending_tag;
  logic                        data_valid;     // read data register
  logic [WORD_W-1:0]           data_word;
  logic                        data_tag;
  logic                        skid_valid;
  logic [WORD_W-1:0]           skid_word;
  logic                        skid_tag;
  logic [31:0]                 sram_read;
  logic [WORD_W-1:0]           sram_word;
  logic [2:0]                  occupancy;
  logic                        head_free;
  logic                        move;
  logic [3:0]                  want;
  logic                        head_valid;

  assign start_count = count[read_index];
  assign event_ready = closed[read_index] && !active;

  // BIN LISTS
  // Each stored stub carries the address of the previous stub of its bin and a flag for the first one,
  // so a bin is read from its last stub back to its first. The column load then follows the bins and
  // not the order in which the link sent the stubs.
  assign link = {!list_live[link_index][link_bin], list_tail[link_index][link_bin]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_live <= '0;
    end else begin
      if (link_write) begin
        list_live[link_index][link_bin] <= 1'b1;
      end
      if (pending) begin
        list_live[pending_index][pending_bin] <= !sram_read[LINK_FIRST];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_write) begin
      list_tail[link_index][link_bin] <= link_address;
    end
    if (pending) begin
      list_tail[pending_index][pending_bin] <= sram_read[LINK_PREVIOUS +: 8];
    end
  end

  // BIN CHOICE
  // A bin read in the last cycle waits for its next address. The lanes start their turns a quarter of
  // the bins apart, so that they begin on different columns.
  always_comb begin
    for (int k = 0; k < BINS; k++) begin
      ready_bins[k] = list_live[read_index][k] && !(pending && pending_bin == LIST_BIN_W'(k));
      upper_bins[k] = ready_bins[k] && LIST_BIN_W'(k) >= next_bin;
    end
  end

  always_comb begin
    chosen       = '0;
    chosen_valid = 1'b0;
    for (int k = BINS - 1; k >= 0; k--) begin
      if (ready_bins[k]) begin
        chosen       = LIST_BIN_W'(k);
        chosen_valid = 1'b1;
      end
    end
    for (int k = BINS - 1; k >= 0; k--) begin
      if (upper_bins[k]) begin
        chosen = LIST_BIN_W'(k);
      end
    end
  end

  assign read_address = list_tail[read_index][chosen];

  // READ ISSUE
  assign occupancy   = 3'(pending) + 3'(data_valid) + 3'(skid_valid) + 3'(head_valid);
  assign issue       = active && chosen_valid && (occupancy <= 3'd2 || (occupancy == 3'd3 && head_leaves));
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
      remaining <= start_count;
      next_bin  <= LIST_BIN_W'(LANE * BINS / 4);
    end else if (issue) begin
      remaining <= remaining - 9'd1;
      next_bin  <= chosen + LIST_BIN_W'(1);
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
    pending_bin   <= chosen;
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
