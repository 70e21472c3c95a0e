// Four-entry queue from one lane to one tile column.
module rtf_switch_queue #(
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,
  output logic [WIDTH-1:0] head_word,
  output logic             not_empty,
  output logic             not_full,
  output logic             tag_held       // an entry carries the probe tag (top bit)
);

  logic [WIDTH-1:0] entry [4];
  logic [3:0]       entry_valid;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [3:0]       entry_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 4'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= write_pointer + 2'd1;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_word;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_tag[i] = entry_valid[i] && entry[i][WIDTH-1];
    end
  end

  assign head_word = entry[read_pointer];
  assign not_empty = entry_valid[read_pointer];
  assign not_full  = !entry_valid[write_pointer];
  assign tag_held  = |entry_tag;

endmodule
