// Stub lane fill into the two SRAM banks of one lane.
module rtf_lane_fill
  import rtf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stub_valid,
  input  logic [STUB_W-1:0] stub_data,
  output logic              ready,           // registered, gated at the port
  input  logic              release_bank,    // last read of the drained bank issued
  input  logic              release_index,
  output logic [1:0]        write_enable,
  output logic [1:0][7:0]   write_address,
  output logic [31:0]       write_data,
  output logic              closing,
  output logic              link_write,
  output logic [3:0]        link_bin,
  output logic [7:0]        link_address,
  input  logic [7:0]        link_previous,
  output logic [1:0]        closed,
  output logic [1:0][8:0]   count,
  output logic [1:0]        truncated,
  output logic              bad
);

  logic              accept;
  logic              accept_last;
  logic              fill_index;
  logic              fill_index_next;
  logic [1:0]        held;               // bank owes a drain
  logic [1:0]        held_next;
  logic              word_valid;         // capture register
  logic [STUB_W-1:0] word;
  logic              word_index;
  logic              word_is_stub;
  logic [1:0]        bank_full;          // 256 stubs stored

  // PORT HANDSHAKE
  assign accept          = stub_valid && ready;
  assign accept_last     = accept && stub_data[FLAG_LAST];
  assign fill_index_next = fill_index ^ accept_last;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      held_next[b] = held[b];
      if (accept_last && fill_index == 1'(b)) begin
        held_next[b] = 1'b1;
      end
      if (release_bank && release_index == 1'(b)) begin
        held_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_index <= 1'b0;
      held       <= 2'b00;
      ready      <= 1'b0;
    end else begin
      fill_index <= fill_index_next;
      held       <= held_next;
      ready      <= !held_next[fill_index_next];
    end
  end

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word       <= stub_data;
    word_index <= fill_index;
  end

  // BANK WRITE
  assign word_is_stub = !word[FLAG_EMPTY] && !word[FLAG_BAD];

  for (genvar b = 0; b < 2; b++) begin : gen_write
    assign bank_full[b]     = count[b][8];
    assign write_enable[b]  = word_valid && word_is_stub && word_index == 1'(b) && !bank_full[b];
    assign write_address[b] = count[b][7:0];
  end

  assign write_data = {7'd0, link_previous, word[LAYER_W+PHI_W-1:0]};

  // BIN LIST LINK
  assign closing      = word_valid && word[FLAG_LAST];
  assign link_write   = |write_enable;
  assign link_bin     = word[PHI_W-1 -: 4];
  assign link_address = count[word_index][7:0];

  // BANK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed    <= 2'b00;
      truncated <= 2'b00;
      count     <= '0;
      bad       <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_bank && release_index == 1'(b)) begin
          closed[b]    <= 1'b0;
          truncated[b] <= 1'b0;
          count[b]     <= 9'd0;
        end else if (word_valid && word_index == 1'(b)) begin
          if (word_is_stub) begin
            if (bank_full[b]) begin
              truncated[b] <= 1'b1;
            end else begin
              count[b] <= count[b] + 9'd1;
            end
          end
          if (word[FLAG_LAST]) begin
            closed[b] <= 1'b1;
          end
        end
      end
      bad <= word_valid && word[FLAG_BAD] && !word[FLAG_EMPTY];
    end
  end

endmodule
