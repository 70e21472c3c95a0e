// Two ring registers that carry the ring from the north row to the south row.
module rtf_ring_pass
  import rtf_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              in_valid,
  input  logic [RING_W-1:0] in_data,
  output logic              out_valid,
  output logic [RING_W-1:0] out_data
);

  logic              middle_valid;
  logic [RING_W-1:0] middle_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      middle_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      out_valid    <= middle_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    middle_data <= in_data;
    out_data    <= middle_data;
  end

endmodule
