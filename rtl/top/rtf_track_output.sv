// Track stream output: word buffer, last-word holding stage and the AXI4-Stream register.
module rtf_track_output #(
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_end,
  input  logic [60:0] in_word,
  output logic        slot_freed,
  input  logic        swap,
  input  logic        event_truncated,
  output logic        flag_room,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic        tlast
);

  localparam int POINTER_W = $clog2(SLOTS);

  logic [61:0]          entry [SLOTS];
  logic [SLOTS-1:0]     entry_valid;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 head_valid;
  logic                 head_end;
  logic [60:0]          head_word;
  logic                 held_valid;
  logic [60:0]          held_word;
  logic [3:0]           flag;
  logic [2:0]           flag_count;
  logic [1:0]           flag_read;
  logic [1:0]           flag_write;
  logic                 truncated;
  logic                 out_free;
  logic                 offer_valid;
  logic                 offer_ready;
  logic                 offer_last;
  logic [63:0]          offer_data;
  logic                 skid_valid;
  logic                 skid_last;
  logic [63:0]          skid_data;
  logic                 pop;
  logic                 send_held;
  logic                 send_empty;
  logic                 send_last;

  // WORD BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (in_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= write_pointer + 1'b1;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= {in_end, in_word};
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_end   = entry[read_pointer][61];
  assign head_word  = entry[read_pointer][60:0];

  // EVENT FLAGS
  // One truncation flag per closed event, taken off when the event's last word is sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_count <= 3'd0;
      flag_read  <= 2'd0;
      flag_write <= 2'd0;
    end else begin
      if (swap) begin
        flag_write <= flag_write + 2'd1;
      end
      if (send_last) begin
        flag_read <= flag_read + 2'd1;
      end
      if (swap && !send_last) begin
        flag_count <= flag_count + 3'd1;
      end else if (!swap && send_last) begin
        flag_count <= flag_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      flag[flag_write] <= event_truncated;
    end
  end

  assign flag_room = flag_count != 3'd4;
  assign truncated = flag[flag_read];

  // HOLDING STAGE
  // A word waits here until the next word or the end token shows whether it is the event's last.
  assign send_held  = head_valid && held_valid && offer_ready;
  assign send_empty = head_valid && head_end && !held_valid && offer_ready;
  assign send_last  = head_valid && head_end && offer_ready;
  assign pop        = head_valid && (head_end ? offer_ready : (!held_valid || offer_ready));
  assign slot_freed = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (pop) begin
      held_valid <= !head_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !head_end) begin
      held_word <= head_word;
    end
  end

  assign offer_valid = send_held || send_empty;
  assign offer_last  = send_last;
  assign offer_data  = send_held ? {2'b00, truncated, held_word} : {2'b01, truncated, 61'd0};

  // SKID REGISTER
  // The offer side sees only the registered skid state, so trk_tready drives the stream register
  // alone. The skid data loads with every offer, which keeps its enable off that path too.
  assign offer_ready = !skid_valid;
  assign out_free    = !tvalid || tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (offer_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      skid_data <= offer_data;
      skid_last <= offer_last;
    end
  end

  // STREAM REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      tlast  <= 1'b0;
    end else if (out_free) begin
      tvalid <= skid_valid || offer_valid;
      tlast  <= skid_valid ? skid_last : offer_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || offer_valid)) begin
      tdata <= skid_valid ? skid_data : offer_data;
    end
  end

endmodule
