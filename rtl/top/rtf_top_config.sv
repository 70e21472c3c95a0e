// Ring node, staged and shadow window registers and commit handshake of the top.
module rtf_top_config
  import rtf_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              cfg_clear_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic              commit_returned,
  output logic              snapshot_request,
  input  logic              snapshot_ack,
  input  logic [6:0][15:0]  snapshot,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              apply,
  output logic              commit_ready,
  output logic              commit_request,
  output logic [3:0][PHI_W-1:0] window_low,
  output logic [3:0][PHI_W-1:0] window_high
);

  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [RING_W-1:0] reg_wdata;
  logic [RING_W-1:0] reg_rdata;
  logic              commit;
  logic              pending;
  logic              returned;
  logic              lost;                // commit frame cleared from the ring by a ring reset
  logic              in_open;             // a header at ring_in still waits for its data word
  logic              in_valid_q;
  logic              in_reset_q;
  logic              node_in_valid;
  logic              ready_ring;
  logic [3:0][PHI_W-1:0] staged_low;
  logic [3:0][PHI_W-1:0] staged_high;
  logic              ack_sync;
  logic              primed;
  logic [6:0][15:0] counter;

  // RING INPUT
  // Words that enter during a ring reset are paired in order, idle cycles aside. When the last of them
  // is a header, its data word enters at the first edge after the reset and is dropped, because the node
  // would otherwise take it for the next header.
  assign node_in_valid = ring_in_valid && !(in_reset_q && in_valid_q && in_open);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_open <= in_open ^ ring_in_valid;
    end else begin
      in_open <= node_in_valid && !(in_open && in_valid_q);
    end
  end

  always_ff @(posedge ring_clk) begin
    in_valid_q <= ring_in_valid;
    in_reset_q <= !ring_rst_n;
  end

  // RING NODE
  rtf_ring_node u_node (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id   (rtf_pkg::NODE_TOP),
    .accept_all(1'b0),
    .in_valid  (node_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .pending   (pending),
    .refuse_commits(pending && !lost),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .commit    (commit)
  );

  // STAGED WINDOWS
  always_ff @(posedge ring_clk) begin
    if (!cfg_clear_n) begin
      for (int c = 0; c < 4; c++) begin
        staged_low[c]  <= '0;
        staged_high[c] <= WIN_HI_RESET;
      end
    end else if (reg_write) begin
      for (int c = 0; c < 4; c++) begin
        if (reg_addr == ADDR_WIN_LO + 8'(c)) begin
          staged_low[c] <= reg_wdata[PHI_W-1:0];
        end
        if (reg_addr == ADDR_WIN_HI + 8'(c)) begin
          staged_high[c] <= reg_wdata[PHI_W-1:0];
        end
      end
    end
  end

  // COMMIT
  rtf_commit_sync u_commit (
    .ring_clk   (ring_clk),
    .cfg_clear_n(cfg_clear_n),
    .commit     (commit),
    .pending    (pending),
    .clk        (clk),
    .req_sync   (commit_request),
    .applied    (apply)
  );

  // A commit frame entering the ring clears the flag, so that it is set only by a frame that has
  // passed every node after the request was raised.
  always_ff @(posedge ring_clk) begin
    if (!cfg_clear_n) begin
      returned   <= 1'b0;
      ready_ring <= 1'b0;
    end else begin
      if (commit || !pending) begin
        returned <= 1'b0;
      end else if (commit_returned) begin
        returned <= 1'b1;
      end
      ready_ring <= pending && returned;
    end
  end

  // A ring reset while the frame is still out loses it. Only then is one repeated commit let through
  // while the request is pending, and it completes the same handshake. Commits behind it are refused
  // again, since the tiles they reach may already have closed their own handshake.
  always_ff @(posedge ring_clk) begin
    if (!cfg_clear_n) begin
      lost <= 1'b0;
    end else if (!ring_rst_n && pending && !returned) begin
      lost <= 1'b1;
    end else if (commit || returned || !pending) begin
      lost <= 1'b0;
    end
  end

  rtf_sync u_ready_sync (
    .clk(clk),
    .d  (ready_ring),
    .q  (commit_ready)
  );

  // SHADOW WINDOWS
  // The staged values are stable here, because writes are refused while the request is pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        window_low[c]  <= '0;
        window_high[c] <= WIN_HI_RESET;
      end
    end else if (apply) begin
      window_low  <= staged_low;
      window_high <= staged_high;
    end
  end

  // COUNTER SNAPSHOT
  rtf_sync u_ack_sync (
    .clk(ring_clk),
    .d  (snapshot_ack),
    .q  (ack_sync)
  );

  // The first handshake after a ring reset refreshes the snapshot without copying it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
      primed           <= 1'b0;
    end else if (ack_sync == snapshot_request) begin
      snapshot_request <= !snapshot_request;
      primed           <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (primed && ack_sync == snapshot_request) begin
      counter <= snapshot;
    end
  end

  // READ DATA
  always_comb begin
    reg_rdata = '0;
    if (reg_addr == ADDR_STATUS) begin
      reg_rdata[0] = pending;
      reg_rdata[1] = returned;
    end
    for (int c = 0; c < 4; c++) begin
      if (reg_addr == ADDR_WIN_LO + 8'(c)) begin
        reg_rdata[PHI_W-1:0] = staged_low[c];
      end
      if (reg_addr == ADDR_WIN_HI + 8'(c)) begin
        reg_rdata[PHI_W-1:0] = staged_high[c];
      end
    end
    for (int i = 0; i < 7; i++) begin
      if (reg_addr == ADDR_EVENTS + 8'(i)) begin
        reg_rdata = counter[i];
      end
    end
  end

endmodule
