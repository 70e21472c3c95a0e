// Lane queues, round-robin arbiter and output register of one tile column.
module rtf_switch_column
  import rtf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         push,
  input  logic [3:0][PHI_W-1:0]   push_phi,
  input  logic [3:0][LAYER_W-1:0] push_layer,
  input  logic [3:0]         push_tag,
  output logic [3:0]         room,
  output logic               empty,
  input  logic               swap,
  input  logic               apply,
  output logic               tag_popped,
  output logic               tag_waiting,
  output logic               out_valid,
  output logic [PHI_W-1:0]   out_phi,
  output logic [LAYER_W-1:0] out_layer,
  output logic               out_swap,
  output logic               out_apply
);

  localparam int WORD_W = 1 + LAYER_W + PHI_W;

  logic [WORD_W-1:0] head_word [4];
  logic [3:0]        request;
  logic [3:0]        grant;
  logic [3:0]        tag_held;
  logic [3:0]        head_tag;
  logic [1:0]        last;
  logic [1:0]        chosen;
  logic              granted;
  logic [WORD_W-1:0] chosen_word;

  // LANE QUEUES
  for (genvar i = 0; i < 4; i++) begin : gen_queue
    rtf_switch_queue #(
      .WIDTH(WORD_W)
    ) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (push[i]),
      .push_word({push_tag[i], push_layer[i], push_phi[i]}),
      .pop      (grant[i]),
      .head_word(head_word[i]),
      .not_empty(request[i]),
      .not_full (room[i]),
      .tag_held (tag_held[i])
    );
  end

  assign empty = request == 4'd0;

  // ROUND ROBIN
  always_comb begin
    granted = 1'b0;
    chosen  = last;
    for (int i = 1; i <= 4; i++) begin
      if (!granted && request[2'(last + 2'(i))]) begin
        granted = 1'b1;
        chosen  = 2'(last + 2'(i));
      end
    end
    grant = granted ? 4'(1 << chosen) : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (granted) begin
      last <= chosen;
    end
  end

  // A queue holds at most one tagged entry, and it is gone only when the popped head carries it.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_tag[i] = head_word[i][WORD_W-1];
    end
  end

  assign chosen_word = head_word[chosen];
  assign tag_popped  = |(grant & head_tag);
  assign tag_waiting = |(tag_held & ~(grant & head_tag));

  // COLUMN OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_swap  <= 1'b0;
    end else begin
      out_valid <= granted;
      out_swap  <= swap;
    end
  end

  // An apply marker already sent is carried through a core reset, so that every tile takes it.
  always_ff @(posedge clk) begin
    out_apply <= apply;
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      out_phi   <= chosen_word[PHI_W-1:0];
      out_layer <= chosen_word[WORD_W-2:PHI_W];
    end
  end

endmodule
