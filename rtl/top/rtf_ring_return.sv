// End of the ring: commit return detection and the ring output register.
module rtf_ring_return
  import rtf_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              in_valid,
  input  logic [RING_W-1:0] in_data,
  output logic              commit_returned,
  output logic              out_valid,
  output logic [RING_W-1:0] out_data
);

  logic              word_valid;
  logic [RING_W-1:0] word;
  logic              data_phase;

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

  assign commit_returned = word_valid && !data_phase && word[13:12] == OP_COMMIT;

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= word;
  end

endmodule
