`timescale 1ns/1ps

module four_state_tb;

  // TIMING
  localparam real CLK_PERIOD_NS     = 1.0;
  localparam real RING_PERIOD_NS    = 10.013;
  localparam real RING_PHASE_NS     = 3.7;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES       = 20;
  localparam int  TIMEOUT_CYCLES    = 1000;

  // STIMULUS
  localparam logic [15:0] READ_TOP_STATUS = 16'h2800;
  localparam logic [15:0] ACCEPTED        = 16'h4000;
  localparam logic [23:0] EMPTY_LAST_WORD = 24'hC0_0000;
  localparam logic [63:0] EMPTY_TRACK     = 64'h4000_0000_0000_0000;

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

  // CONTROL OUTPUTS
  // trk_tdata and ring_out_data are only looked at while their valid is 1.
  localparam int CONTROLS = 17;
  wire [CONTROLS-1:0] control = {stub_ready, trk_tvalid, trk_tlast, ring_out_valid, scan_out};
  string              control_name [CONTROLS];
  longint             last_unknown [CONTROLS];

  bit          released;
  longint      cycle;
  longint      release_cycle;
  longint      first_known_cycle;
  int          errors;
  int          unknown_samples;
  int          idle_unknown_data;
  int          track_words;
  int          ring_words;

  task automatic error(input string text);
    errors++;
    if (errors <= 10)
      $display("FOUR-STATE ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
  endtask

  // Sampled mid-cycle, away from both clock edges.
  always @(negedge clk) begin
    cycle++;
    if (!rst_n && (stub_ready !== 4'b0000 || trk_tvalid !== 1'b0))
      error($sformatf("stub_ready %b trk_tvalid %b while rst_n is low", stub_ready, trk_tvalid));
    if (first_known_cycle < 0 && !$isunknown(control))
      first_known_cycle = cycle;
    if (released && $isunknown(control)) begin
      unknown_samples++;
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(control[i]))
          last_unknown[i] = cycle;
      error($sformatf("stub_ready %b trk_tvalid %b trk_tlast %b ring_out_valid %b scan_out %b", stub_ready,
                      trk_tvalid, trk_tlast, ring_out_valid, scan_out));
    end
    if (released && !trk_tvalid && $isunknown(trk_tdata))
      idle_unknown_data++;
    if (released && trk_tvalid === 1'b1 && trk_tready) begin
      track_words++;
      if (trk_tdata !== EMPTY_TRACK || trk_tlast !== 1'b1)
        error($sformatf("track word %h last %b, expected the empty word %h with tlast", trk_tdata, trk_tlast,
                        EMPTY_TRACK));
    end
  end

  always @(posedge ring_clk) begin
    if (released && ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data))
        error($sformatf("ring_out_data %b while ring_out_valid is 1", ring_out_data));
      if (ring_words == 0 && ring_out_data !== (READ_TOP_STATUS | ACCEPTED))
        error($sformatf("ring header %h, expected %h", ring_out_data, READ_TOP_STATUS | ACCEPTED));
      if (ring_words == 1 && ring_out_data !== 16'h0000)
        error($sformatf("top STATUS %h after power-on, expected 0000", ring_out_data));
      ring_words++;
    end
  end

  // LANES
  task automatic send_empty_event(input int lane);
    @(posedge clk);
    #0.2;
    stub_valid[lane] = 1'b1;
    stub_data[24 * lane +: 24] = EMPTY_LAST_WORD;
    do
      @(posedge clk);
    while (stub_ready[lane] !== 1'b1);
    #0.2;
    stub_valid[lane] = 1'b0;
    stub_data[24 * lane +: 24] = '0;
  endtask

  // RING
  task automatic send_frame(input logic [15:0] header, input logic [15:0] data);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(posedge ring_clk);
    #1.0;
    ring_in_data  = data;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  initial begin
    clk               = 1'b0;
    ring_clk          = 1'b0;
    rst_n             = 1'b1;
    ring_rst_n        = 1'b1;
    scan_en           = 1'b0;
    scan_in           = '0;
    stub_valid        = '0;
    stub_data         = '0;
    trk_tready        = 1'b1;
    ring_in_valid     = 1'b0;
    ring_in_data      = '0;
    released          = 1'b0;
    cycle             = 0;
    first_known_cycle = -1;
    errors            = 0;
    unknown_samples   = 0;
    idle_unknown_data = 0;
    track_words       = 0;
    ring_words        = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown[i] = -1;
      if (i >= 13)
        control_name[i] = $sformatf("stub_ready[%0d]", i - 13);
      else if (i < 10)
        control_name[i] = $sformatf("scan_out[%0d]", i);
    end
    control_name[12] = "trk_tvalid";
    control_name[11] = "trk_tlast";
    control_name[10] = "ring_out_valid";

    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // POWER-ON RESET
    // Both resets are held together for their shortest length, which also covers 16 clk cycles.
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.3;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD_NS + 0.05);
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    released      = 1'b1;
    release_cycle = cycle;

    // TRAFFIC
    // One ring read of the top STATUS and one event without stubs, which gives one empty track word.
    fork
      begin
        repeat (3) @(posedge ring_clk);
        send_frame(READ_TOP_STATUS, 16'h0000);
      end
      send_empty_event(0);
      send_empty_event(1);
      send_empty_event(2);
      send_empty_event(3);
    join

    for (int count = 0; count < TIMEOUT_CYCLES && (track_words < 1 || ring_words < 2); count++)
      @(posedge clk);
    repeat (50) @(posedge clk);

    if (track_words != 1)
      error($sformatf("%0d track words, expected one empty word", track_words));
    if (ring_words != 2)
      error($sformatf("%0d ring words returned, expected the two of the STATUS read", ring_words));
    $display("reset released at clk cycle %0d, run ended at cycle %0d (%0.1f ns)", release_cycle, cycle, $realtime);
    $display("control outputs checked: stub_ready[3:0] trk_tvalid trk_tlast ring_out_valid scan_out[9:0]");
    if (first_known_cycle < 0)
      $display("control outputs never all known, unknown in %0d samples after the release", unknown_samples);
    else
      $display("control outputs first all known at clk cycle %0d, unknown in %0d samples after the release",
               first_known_cycle, unknown_samples);
    for (int i = CONTROLS - 1; i >= 0; i--)
      if (last_unknown[i] >= 0)
        $display("%s unknown after the release until clk cycle %0d", control_name[i], last_unknown[i]);
    $display("%0d track words, %0d ring words, trk_tdata unknown in %0d idle samples", track_words, ring_words,
             idle_unknown_data);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
