`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;
  logic [3:0]  stub_valid;
  logic [95:0] stub_data;
  wire  [3:0]  stub_ready;
  wire         trk_tvalid;
  logic        trk_tready;
  wire  [63:0] trk_tdata;
  wire         trk_tlast;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  rtf_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .stub_valid     (stub_valid),
    .stub_data      (stub_data),
    .stub_ready     (stub_ready),
    .trk_tvalid     (trk_tvalid),
    .trk_tready     (trk_tready),
    .trk_tdata      (trk_tdata),
    .trk_tlast      (trk_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  logic [9:0] stimulus [0:MAX_CYCLES-1];
  int         cycles;
  string      stimulus_file;
  string      response_file;
  int         response;

  // SHIFT
  // Both clocks share one 10 ns waveform, because every chain stays in one clock domain. The input changes
  // 3 ns before each rising edge and the output is sampled 4 ns before it, so line k of the response is
  // the output after k edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN FAIL: +cycles, +stimulus and +response are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    stub_valid    = '0;
    stub_data     = '0;
    trk_tready    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      $fdisplay(response, "%b", scan_out);
      #1;
      scan_in = stimulus[cycle];
      #3;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end
    #1;
    $fdisplay(response, "%b", scan_out);
    $fclose(response);
    $finish;
  end

endmodule
