// Configuration ring node with a two-cycle pass-through.
module rtf_ring_node
  import rtf_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic [3:0]        node_id,
  input  logic              accept_all,
  input  logic              in_valid,
  input  logic [RING_W-1:0] in_data,
  output logic              out_valid,
  output logic [RING_W-1:0] out_data,
  input  logic              pending,
  input  logic              refuse_commits,
  output logic              reg_write,
  output logic [7:0]        reg_addr,
  output logic [RING_W-1:0] reg_wdata,
  input  logic [RING_W-1:0] reg_rdata,
  output logic              commit
);

  logic              word_valid;      // input register
  logic [RING_W-1:0] word;
  logic              data_phase;      // next valid word is a data word
  logic              write_hit;       // frame in flight is a write to this node
  logic              read_hit;        // frame in flight is a read of this node
  logic              header;
  logic [1:0]        opcode;
  logic              node_match;
  logic              write_match;
  logic              read_match;
  logic              accept_write;
  logic              accept_read;
  logic              refuse_commit;
  logic [RING_W-1:0] header_out;

  // INPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    word <= in_data;
  end

  // FRAME PHASE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase <= 1'b0;
    end else if (word_valid) begin
      data_phase <= !data_phase;
    end else begin
      data_phase <= 1'b0;
    end
  end

  // HEADER DECODE
  assign header      = word_valid && !data_phase;
  assign opcode      = word[13:12];
  assign node_match  = (word[11:8] == node_id);
  assign write_match = node_match || (accept_all && word[11:8] == NODE_ALL_TILES);
  assign read_match  = node_match;

  assign accept_write = header && opcode == OP_WRITE && write_match && !pending;
  assign accept_read  = header && opcode == OP_READ && read_match;
  // A refused commit is taken off the ring, because the requests it would set in the tiles could
  // outlive the top's own and never be applied.
  assign refuse_commit = header && opcode == OP_COMMIT && refuse_commits;
  assign commit        = header && opcode == OP_COMMIT && !refuse_commit;

  always_comb begin
    header_out = word;
    if (header && opcode == OP_WRITE && write_match && pending) begin
      header_out[HDR_REFUSED] = 1'b1;
    end
    if (accept_write || accept_read) begin
      header_out[HDR_ACCEPTED] = 1'b1;
    end
    if (commit && node_id == NODE_TOP) begin
      header_out[HDR_ACCEPTED] = 1'b1;
    end
    if (refuse_commit) begin
      header_out[HDR_REFUSED] = 1'b1;
      header_out[13:12]       = OP_NONE;
    end
  end

  // The address is held from the header until the next header, so it is stable for the data word.
  always_ff @(posedge ring_clk) begin
    if (header) begin
      reg_addr <= word[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_hit <= 1'b0;
      read_hit  <= 1'b0;
    end else begin
      write_hit <= accept_write;
      read_hit  <= accept_read;
    end
  end

  // DATA WORD
  assign reg_write = word_valid && data_phase && write_hit;
  assign reg_wdata = word;

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      out_data <= header_out;
    end else if (word_valid && data_phase && read_hit) begin
      out_data <= reg_rdata;
    end else begin
      out_data <= word;
    end
  end

endmodule
