// Four-phase commit handshake between a ring node and its core-domain shadows.
module rtf_commit_sync (
  input  logic ring_clk,
  input  logic cfg_clear_n,
  input  logic commit,
  output logic pending,
  input  logic clk,
  output logic req_sync,
  input  logic applied
);

  logic req;
  logic deferred;
  logic ack;
  logic ack_sync;
  logic wanted;

  // RING SIDE
  // A commit that finds req set is dropped, because writes have been refused since req rose.
  // A commit that comes while the acknowledge of the last one is still high is held in deferred
  // and raises req once the acknowledge has fallen, so the handshake never sees a merged request.
  assign wanted = commit || deferred;

  always_ff @(posedge ring_clk) begin
    if (!cfg_clear_n) begin
      req      <= 1'b0;
      deferred <= 1'b0;
    end else begin
      if (req) begin
        if (ack_sync) begin
          req <= 1'b0;
        end
      end else if (wanted && !ack_sync) begin
        req <= 1'b1;
      end
      deferred <= !req && wanted && ack_sync;
    end
  end

  assign pending = req || deferred;

  rtf_sync u_ack_sync (
    .clk(ring_clk),
    .d  (ack),
    .q  (ack_sync)
  );

  // CORE SIDE
  rtf_sync u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  // The acknowledge has no core reset. An apply taken just before a core reset must still clear the
  // request, because the apply markers already sent complete in every node and no node may be left
  // pending after the top's request has cleared.
  always_ff @(posedge clk) begin
    if (applied) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

endmodule
