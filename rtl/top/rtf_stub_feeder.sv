// Feeder register between the switch and the north tile of a column.
module rtf_stub_feeder
  import rtf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [PHI_W-1:0]   in_phi,
  input  logic [LAYER_W-1:0] in_layer,
  input  logic               in_swap,
  input  logic               in_apply,
  output logic               out_valid,
  output logic [PHI_W-1:0]   out_phi,
  output logic [LAYER_W-1:0] out_layer,
  output logic               out_swap,
  output logic               out_apply
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_swap  <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_swap  <= in_swap;
    end
  end

  // The apply marker has no reset, so that one sent before a core reset reaches the tiles.
  always_ff @(posedge clk) begin
    out_phi   <= in_phi;
    out_layer <= in_layer;
    out_apply <= in_apply;
  end

endmodule
