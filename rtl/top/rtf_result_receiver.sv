// Receiver at the west end of one result chain, with four entries and credit return.
module rtf_result_receiver
  import rtf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_done,
  input  logic [RESULT_W-1:0] in_data,
  output logic                credit,
  input  logic                pop,
  output logic                head_valid,
  output logic                head_done,
  output logic [RESULT_W-1:0] head_data
);

  logic                beat_valid;        // input register
  logic                beat_done;
  logic [RESULT_W-1:0] beat_data;
  logic [RESULT_W:0]   entry [4];
  logic [3:0]          entry_valid;
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_done <= in_done;
    beat_data <= in_data;
  end

  // BUFFER
  // The sender holds at most four credits, so a beat always finds a free entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 4'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      if (beat_valid) begin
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
    if (beat_valid) begin
      entry[write_pointer] <= {beat_done, beat_data};
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_done  = entry[read_pointer][RESULT_W];
  assign head_data  = entry[read_pointer][RESULT_W-1:0];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
