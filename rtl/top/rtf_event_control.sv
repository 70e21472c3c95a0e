// Event sequencing: drain start, swap token and apply marker.
module rtf_event_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_ready,
  input  logic [3:0] lane_idle,
  input  logic [3:0] lane_truncated,
  input  logic       switch_empty,
  input  logic [1:0] row_done,
  input  logic       flag_room,
  input  logic       commit_ready,
  input  logic       commit_request,
  output logic       drain_start,
  output logic       swap,
  output logic       apply,
  output logic       event_truncated
);

  logic       draining;
  logic [1:0] row_open;           // done marker of the last closed event still due
  logic       applied;            // apply sent for the current request
  logic       apply_now;
  logic       start_now;
  logic       swap_now;

  // BETWEEN EVENTS
  assign apply_now = !draining && commit_ready && commit_request && !applied;
  assign start_now = !draining && !apply_now && &lane_ready;

  // END OF EVENT
  // The readers see the registered start one cycle after draining is set, so that cycle is skipped.
  assign swap_now = draining && !drain_start && &lane_idle && switch_empty && row_open == 2'b00 && flag_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      row_open    <= 2'b00;
      applied     <= 1'b0;
      drain_start <= 1'b0;
      swap        <= 1'b0;
      apply       <= 1'b0;
    end else begin
      drain_start <= start_now;
      swap        <= swap_now;
      apply       <= apply_now;

      if (start_now) begin
        draining <= 1'b1;
      end else if (swap_now) begin
        draining <= 1'b0;
      end

      for (int r = 0; r < 2; r++) begin
        if (swap_now) begin
          row_open[r] <= 1'b1;
        end else if (row_done[r]) begin
          row_open[r] <= 1'b0;
        end
      end

      // The request stays visible until the ring side has seen the acknowledge, so one apply
      // is sent per request and the flag is cleared only when the request has fallen.
      if (apply_now) begin
        applied <= 1'b1;
      end else if (!commit_request) begin
        applied <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap_now) begin
      event_truncated <= |lane_truncated;
    end
  end

endmodule
