// Reset synchronizers and the reset registers for the top and the eight tiles.
module rtf_reset_tree (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic port_rst_n,        // asynchronous assertion, gates stub_ready and trk_tvalid
  output logic core_rst_n,
  output logic ring_node_rst_n,
  output logic tile_ring_rst_n,
  output logic cfg_clear_n
);

  logic core_sync_n;
  logic core_stage_n;
  logic ring_sync_n;
  logic core_in_ring_n;
  logic [1:0] both_low;          // both resets seen at the last two ring edges

  // SYNCHRONIZERS
  rtf_reset_sync u_core_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_sync_n)
  );

  rtf_reset_sync u_ring_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_sync_n)
  );

  rtf_reset_sync u_clear_sync (
    .clk      (ring_clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_in_ring_n)
  );

  assign port_rst_n = core_sync_n;

  // CORE RESET
  // One register feeds the top and all eight tiles, and the net is buffered along the strip. A
  // marker sent in the top's first cycle reaches a tile three edges after the tile has left reset.
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    core_rst_n   <= core_stage_n;
  end

  // RING RESET
  // The top's ring stages take the synchronizer output directly, so that a frame entering at the
  // third ring_clk edge after release is accepted. The tiles release their ring logic one edge
  // before such a frame can reach them.
  assign ring_node_rst_n = ring_sync_n;

  always_ff @(posedge ring_clk) begin
    tile_ring_rst_n <= ring_sync_n;
  end

  // CONFIGURATION CLEAR
  // Staged registers and commit requests are cleared only after both resets have been seen asserted
  // at three ring edges running. Each synchronizer holds its reset for two edges after the port's
  // release, so one reset that follows the other's release overlaps it here for at most two. A
  // longer wait would let the core leave a minimum power-on reset before the requests clear.
  always_ff @(posedge ring_clk) begin
    both_low    <= {both_low[0], !ring_sync_n && !core_in_ring_n};
    cfg_clear_n <= !(both_low == 2'b11 && !ring_sync_n && !core_in_ring_n);
  end

endmodule
