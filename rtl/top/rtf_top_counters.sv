// Read-only event counters of the top and their core-side snapshot.
module rtf_top_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swap,
  input  logic        event_truncated,
  input  logic [3:0]  bad,
  input  logic [3:0]  unmatched,
  input  logic        latency_valid,
  input  logic [15:0] latency,
  input  logic        snapshot_request,   // ring domain toggle
  output logic        snapshot_ack,
  output logic [6:0][15:0] snapshot
);

  logic        bad_seen [4];
  logic        unmatched_seen [4];
  logic [2:0]  bad_sum;
  logic [2:0]  unmatched_sum;
  logic [16:0] bad_next;
  logic [16:0] unmatched_next;
  logic        swap_seen;
  logic [15:0] since_swap;
  logic [15:0] events;
  logic [15:0] bad_stubs;
  logic [15:0] truncated_events;
  logic [15:0] unmatched_stubs;
  logic [15:0] interval;
  logic [15:0] latency_min;
  logic [15:0] latency_max;
  logic        request_sync;

  // PULSE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        bad_seen[i]       <= 1'b0;
        unmatched_seen[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        bad_seen[i]       <= bad[i];
        unmatched_seen[i] <= unmatched[i];
      end
    end
  end

  always_comb begin
    bad_sum       = 3'd0;
    unmatched_sum = 3'd0;
    for (int i = 0; i < 4; i++) begin
      bad_sum       = bad_sum + 3'(bad_seen[i]);
      unmatched_sum = unmatched_sum + 3'(unmatched_seen[i]);
    end
    bad_next       = {1'b0, bad_stubs} + 17'(bad_sum);
    unmatched_next = {1'b0, unmatched_stubs} + 17'(unmatched_sum);
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events           <= 16'd0;
      bad_stubs        <= 16'd0;
      truncated_events <= 16'd0;
      unmatched_stubs  <= 16'd0;
      interval         <= 16'd0;
      latency_min      <= 16'hFFFF;
      latency_max      <= 16'd0;
      since_swap       <= 16'd0;
      swap_seen        <= 1'b0;
    end else begin
      bad_stubs       <= bad_next[16] ? 16'hFFFF : bad_next[15:0];
      unmatched_stubs <= unmatched_next[16] ? 16'hFFFF : unmatched_next[15:0];

      if (swap) begin
        events     <= events + 16'd1;
        since_swap <= 16'd1;
        swap_seen  <= 1'b1;
        if (swap_seen) begin
          interval <= since_swap;
        end
        if (event_truncated && truncated_events != 16'hFFFF) begin
          truncated_events <= truncated_events + 16'd1;
        end
      end else if (since_swap != 16'hFFFF) begin
        since_swap <= since_swap + 16'd1;
      end

      if (latency_valid) begin
        if (latency < latency_min) begin
          latency_min <= latency;
        end
        if (latency > latency_max) begin
          latency_max <= latency;
        end
      end
    end
  end

  // SNAPSHOT
  rtf_sync u_request_sync (
    .clk(clk),
    .d  (snapshot_request),
    .q  (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_sync;
    end
  end

  // The snapshot changes only while the request and the acknowledge differ, and the ring side
  // copies it only after it has seen them equal again.
  always_ff @(posedge clk) begin
    if (request_sync != snapshot_ack) begin
      snapshot[0] <= events;
      snapshot[1] <= bad_stubs;
      snapshot[2] <= truncated_events;
      snapshot[3] <= unmatched_stubs;
      snapshot[4] <= interval;
      snapshot[5] <= latency_min;
      snapshot[6] <= latency_max;
    end
  end

endmodule
