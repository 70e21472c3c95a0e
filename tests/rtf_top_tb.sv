`timescale 1ns/1ps

module rtf_top_tb;

  // SIZES AND CODES
  localparam int LANES        = 4;
  localparam int NODES        = 9;
  localparam int STUB_LINES   = 65536;
  localparam int TRACK_LINES  = 16384;
  localparam int CONFIG_LINES = 1024;
  localparam int INFO_LINES   = 64;
  localparam int MAX_EVENTS   = 256;
  localparam int MAX_TAGS     = 65536;
  localparam int CONFIGS      = 5;

  localparam int RESET_CONFIG = 0;
  localparam int CONFIG_A     = 1;
  localparam int CONFIG_B     = 2;
  localparam int CONFIG_C     = 3;
  localparam int CONFIG_D     = 4;
  localparam int NO_CONFIG    = -1;

  localparam logic [63:0] TRACK_DELIMITER = 64'h8000_0000_0000_0000;
  localparam logic [63:0] TRACK_END       = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] STUB_END        = 32'hFFFF_FFFF;
  localparam logic [31:0] NOT_LOADED      = 32'hDEAD_BEEF;

  localparam int INFO_UNMATCHED_EVENT = 16;
  localparam int INFO_LANE_1_EVENT    = 17;
  localparam int INFO_LANE_3_EVENT    = 18;

  localparam int LIMITS_ONE_COLUMN    = 3;    // event of case limits with every stub in one column
  localparam int SPREAD_EVENTS        = 8;    // events of case spread in each lane order
  localparam int SPREAD_PAIRS         = 0;
  localparam int SPREAD_RUNS          = 1;
  localparam int SPREAD_HALVES        = 2;
  localparam int SPREAD_REVERSED      = 3;
  localparam int PACED_EVENTS         = 40;
  localparam int REPEAT_SETTLE_CYCLES = 300;  // ring cycles for every request to clear
  localparam int RESET_GAP_POINTS     = 5;    // gaps from 0.5 to 19.5 ns between the two resets

  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;
  localparam int NODE_TOP       = 8;
  localparam int NODE_ALL_TILES = 15;

  localparam int ADDR_STATUS      = 'h00;
  localparam int ADDR_WIN_LO      = 'h08;
  localparam int ADDR_WIN_HI      = 'h0C;
  localparam int ADDR_A           = 'h10;
  localparam int ADDR_S           = 'h18;
  localparam int ADDR_SCALE       = 'h20;
  localparam int ADDR_P           = 'h28;
  localparam int ADDR_THRESHOLD   = 'h29;
  localparam int ADDR_EVENTS      = 'h40;
  localparam int ADDR_BAD_STUBS   = 'h41;
  localparam int ADDR_TRUNCATED   = 'h42;
  localparam int ADDR_UNMATCHED   = 'h43;
  localparam int ADDR_INTERVAL    = 'h44;
  localparam int ADDR_LATENCY_MIN = 'h45;
  localparam int ADDR_LATENCY_MAX = 'h46;

  localparam int CHECK_ACCEPT = 1;
  localparam int CHECK_REFUSE = 2;
  localparam int CHECK_PASS   = 3;  // neither bit set
  localparam int CHECK_ONE    = 4;  // exactly one bit set
  localparam int CHECK_SOME   = 5;  // at least one bit set
  localparam int CHECK_WITHDRAWN = 6;  // refused, opcode cleared

  localparam real RING_PERIOD_NS  = 10.013;
  localparam real RING_PHASE_NS   = 3.7;
  localparam int  INTERVAL_LIMIT  = 450;
  localparam int  UNCONTENDED_LATENCY = 13;
  localparam int  READY_RISE_LIMIT = 8;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;

  // DUT PORTS
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic [3:0]  stub_valid;
  logic [95:0] stub_data;
  logic [3:0]  stub_ready;
  logic        trk_tvalid;
  logic        trk_tready;
  logic [63:0] trk_tdata;
  logic        trk_tlast;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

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

  // RUN OPTIONS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         watchdog_ns;
  int          error_count;
  longint      clk_cycle;
  longint      ring_edges;
  bit          reset_armed;
  bit          ring_armed;
  bit          scramble;

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // FAILURES
  string failures [$];
  event  failure_raised;
  string reset_case;
  int    error_limit;

  task automatic fail(input string message);
    error_count++;
    failures.push_back(reset_case == "" ? message : {reset_case, ": ", message});
    -> failure_raised;
  endtask

  always @(failure_raised) begin
    while (failures.size() > 0)
      $display("BENCH FAIL at %0.3f ns, clk cycle %0d: %s", $realtime, clk_cycle, failures.pop_front());
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  end

  // CASE FILES
  logic [31:0] stub_file [STUB_LINES];
  logic [63:0] track_file_reset [TRACK_LINES];
  logic [63:0] track_file_a [TRACK_LINES];
  logic [63:0] track_file_b [TRACK_LINES];
  logic [63:0] track_file_c [TRACK_LINES];
  logic [63:0] track_file_d [TRACK_LINES];
  logic [31:0] config_file_a [CONFIG_LINES];
  logic [31:0] config_file_b [CONFIG_LINES];
  logic [31:0] config_file_c [CONFIG_LINES];
  logic [31:0] config_file_d [CONFIG_LINES];
  logic [31:0] info_file [INFO_LINES];

  string case_name;
  int    case_events;
  int    lane_line [LANES][STUB_LINES];
  int    lane_event_first [LANES][MAX_EVENTS + 1];
  int    track_start [CONFIGS][MAX_EVENTS];
  int    track_end [CONFIGS][MAX_EVENTS];
  int    track_events [CONFIGS];

  function automatic logic [63:0] track_word(input int config_id, input int line);
    if (config_id == CONFIG_A)
      return track_file_a[line];
    if (config_id == CONFIG_B)
      return track_file_b[line];
    if (config_id == CONFIG_C)
      return track_file_c[line];
    if (config_id == CONFIG_D)
      return track_file_d[line];
    return track_file_reset[line];
  endfunction

  function automatic logic [31:0] config_word(input int config_id, input int line);
    if (config_id == CONFIG_A)
      return config_file_a[line];
    if (config_id == CONFIG_C)
      return config_file_c[line];
    if (config_id == CONFIG_D)
      return config_file_d[line];
    return config_file_b[line];
  endfunction

  task automatic load_tracks(input int config_id, input string suffix);
    string file_name;
    int    line;
    int    event_index;
    logic [63:0] word;

    file_name = $sformatf("tests/cases/%s_%s_tracks.hex", case_name, suffix);
    for (line = 0; line < TRACK_LINES; line++) begin
      if (config_id == CONFIG_A)
        track_file_a[line] = TRACK_END;
      else if (config_id == CONFIG_B)
        track_file_b[line] = TRACK_END;
      else if (config_id == CONFIG_C)
        track_file_c[line] = TRACK_END;
      else if (config_id == CONFIG_D)
        track_file_d[line] = TRACK_END;
      else
        track_file_reset[line] = TRACK_END;
    end
    if (config_id == CONFIG_A)
      $readmemh(file_name, track_file_a);
    else if (config_id == CONFIG_B)
      $readmemh(file_name, track_file_b);
    else if (config_id == CONFIG_C)
      $readmemh(file_name, track_file_c);
    else if (config_id == CONFIG_D)
      $readmemh(file_name, track_file_d);
    else
      $readmemh(file_name, track_file_reset);

    event_index = 0;
    track_start[config_id][0] = 0;
    for (line = 0; line < TRACK_LINES; line++) begin
      word = track_word(config_id, line);
      if (word == TRACK_END)
        break;
      if (word == TRACK_DELIMITER) begin
        track_end[config_id][event_index] = line;
        event_index++;
        if (event_index < MAX_EVENTS)
          track_start[config_id][event_index] = line + 1;
      end
    end
    track_events[config_id] = event_index;
    if (event_index != case_events)
      fail($sformatf("%s holds %0d events, the stub file %0d", file_name, event_index, case_events));
  endtask

  task automatic load_case(input string name);
    string file_name;
    int    line;
    int    lane;
    int    count [LANES];
    int    events [LANES];
    logic [31:0] word;

    case_name = name;
    for (line = 0; line < STUB_LINES; line++)
      stub_file[line] = STUB_END;
    for (line = 0; line < INFO_LINES; line++)
      info_file[line] = NOT_LOADED;
    for (line = 0; line < CONFIG_LINES; line++) begin
      config_file_a[line] = 0;
      config_file_b[line] = 0;
      config_file_c[line] = 0;
      config_file_d[line] = 0;
    end
    file_name = $sformatf("tests/cases/%s_stubs.hex", name);
    $readmemh(file_name, stub_file);
    $readmemh($sformatf("tests/cases/%s_info.hex", name), info_file);
    $readmemh("tests/cases/cfg_a.hex", config_file_a);
    $readmemh("tests/cases/cfg_b.hex", config_file_b);
    $readmemh("tests/cases/cfg_c.hex", config_file_c);
    $readmemh("tests/cases/cfg_d.hex", config_file_d);
    if (info_file[0] == NOT_LOADED || config_file_a[0] == 0 || config_file_b[0] == 0 || config_file_c[0] == 0
        || config_file_d[0] == 0)
      fail($sformatf("case %s or a configuration file could not be read", name));

    for (lane = 0; lane < LANES; lane++) begin
      count[lane] = 0;
      events[lane] = 0;
      lane_event_first[lane][0] = 0;
    end
    for (line = 0; line < STUB_LINES; line++) begin
      word = stub_file[line];
      if (word == STUB_END)
        break;
      lane = int'(word[31:30]);
      lane_line[lane][count[lane]] = line;
      count[lane]++;
      if (word[23]) begin
        events[lane]++;
        if (events[lane] <= MAX_EVENTS)
          lane_event_first[lane][events[lane]] = count[lane];
      end
    end
    case_events = events[0];
    for (lane = 1; lane < LANES; lane++)
      if (events[lane] != case_events)
        fail($sformatf("%s: lane %0d has %0d events, lane 0 has %0d", file_name, lane, events[lane], case_events));
    if (case_events == 0 || case_events != int'(info_file[0]))
      fail($sformatf("%s: %0d events, info file says %0d", file_name, case_events, info_file[0]));

    load_tracks(RESET_CONFIG, "reset");
    load_tracks(CONFIG_A, "a");
    load_tracks(CONFIG_B, "b");
    load_tracks(CONFIG_C, "c");
    load_tracks(CONFIG_D, "d");
    $display("case %s: %0d events, %0d stub lines", name, case_events, line);
  endtask

  // CLOCK COUNTERS
  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // EVENT SCHEDULE
  // Every lane sends the scheduled events in order, and the scoreboard expects them in the same order.
  int schedule [$];
  int event_queue [$];
  bit traffic_continuous;
  int traffic_next;
  int lane_position [LANES];
  int lane_word [LANES];
  int lane_gap_percent;
  int stalled_lane;
  longint lane_accepted [LANES];
  int pace_cycles;         // 0 unpaced, else cycles between the offers of paced events
  int pace_first;          // schedule position of the first paced event
  longint pace_start;      // clk cycle at which the first paced event is offered
  longint pace_lag [$];    // cycles by which each paced event started late, worst lane

  function automatic int lowest_lane_position();
    int lowest;
    lowest = lane_position[0];
    for (int lane = 1; lane < LANES; lane++)
      if (lane_position[lane] < lowest)
        lowest = lane_position[lane];
    return lowest;
  endfunction

  always @(posedge clk) begin
    if (event_queue.size() == 0 && traffic_continuous) begin
      event_queue.push_back(traffic_next);
      traffic_next = (traffic_next + 1) % case_events;
    end
    if (event_queue.size() > 0 && schedule.size() < lowest_lane_position() + 3)
      schedule.push_back(event_queue.pop_front());
  end

  task automatic queue_events(input int first, input int count, input int step);
    int event_index;
    event_index = first;
    for (int number = 0; number < count; number++) begin
      event_queue.push_back(event_index);
      event_index = (event_index + step + case_events) % case_events;
    end
  endtask

  task automatic start_traffic(input int first);
    traffic_next = first % case_events;
    traffic_continuous = 1;
  endtask

  task automatic stop_traffic();
    traffic_continuous = 0;
    event_queue.delete();
  endtask

  // LINK MODEL
  function automatic int lane_event_length(input int lane, input int event_index);
    return lane_event_first[lane][event_index + 1] - lane_event_first[lane][event_index];
  endfunction

  function automatic logic [23:0] lane_current_word(input int lane);
    int event_index;
    int line;
    event_index = schedule[lane_position[lane]];
    line = lane_line[lane][lane_event_first[lane][event_index] + lane_word[lane]];
    return stub_file[line][23:0];
  endfunction

  function automatic longint pace_offer(input int position);
    return pace_start + longint'(pace_cycles) * longint'(position - pace_first);
  endfunction

  function automatic bit lane_offered(input int lane);
    if (pace_cycles == 0 || lane_word[lane] > 0 || lane_position[lane] < pace_first)
      return 1'b1;
    return clk_cycle >= pace_offer(lane_position[lane]);
  endfunction

  // A first word offered in the cycle of its schedule is taken one cycle later, at a lag of 0.
  function automatic void note_event_start(input int position);
    longint lag;
    if (pace_cycles == 0 || position < pace_first)
      return;
    lag = clk_cycle - pace_offer(position) - 1;
    while (pace_lag.size() <= position - pace_first)
      pace_lag.push_back(0);
    if (lag > pace_lag[position - pace_first])
      pace_lag[position - pace_first] = lag;
  endfunction

  function automatic bit lane_wants_gap(input int lane);
    if (lane == stalled_lane)
      return random_below(100) < 90;
    return random_below(100) < lane_gap_percent;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= '0;
    end else if (scramble) begin
      stub_valid <= 4'(random_word());
      stub_data <= {random_word(), random_word(), random_word()};
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (stub_valid[lane] && stub_ready[lane]) begin
          lane_accepted[lane]++;
          if (lane_word[lane] == 0)
            note_event_start(lane_position[lane]);
          lane_word[lane]++;
          if (lane_word[lane] == lane_event_length(lane, schedule[lane_position[lane]])) begin
            lane_word[lane] = 0;
            lane_position[lane]++;
          end
        end else if (stub_valid[lane]) begin
          continue;
        end
        if (lane_position[lane] < schedule.size() && lane_offered(lane) && !lane_wants_gap(lane)) begin
          stub_valid[lane] <= 1'b1;
          stub_data[24*lane +: 24] <= lane_current_word(lane);
        end else begin
          stub_valid[lane] <= 1'b0;
          stub_data[24*lane +: 24] <= 24'(random_word());
        end
      end
    end
  end

  // FITTER MODEL AND SCOREBOARD
  int ready_mode;          // 0 always ready, 1 random gaps, 2 random gaps and long stalls
  int ready_gap_percent;
  int stall_left;
  bit fitter_hold;
  bit hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  int score_position;
  logic [63:0] received_words [$];
  logic [63:0] compare_words [$];
  longint tlast_cycles [$];
  longint last_handshake_cycle;
  int active_config;
  int pending_config;
  bit clear_seen;
  int events_after_clear;
  int events_checked;
  int switches;

  function automatic bit next_ready();
    if (fitter_hold)
      return 1'b0;
    if (ready_mode == 0)
      return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (ready_mode == 2 && random_below(1000) < 2) begin
      stall_left = 200 + random_below(500);
      return 1'b0;
    end
    return random_below(100) >= ready_gap_percent;
  endfunction

  function automatic bit event_matches(input int config_id, input int event_index);
    compare_words.delete();
    for (int line = track_start[config_id][event_index]; line < track_end[config_id][event_index]; line++)
      compare_words.push_back(track_word(config_id, line));
    compare_words.sort();
    if (compare_words.size() != received_words.size())
      return 1'b0;
    foreach (compare_words[index])
      if (compare_words[index] != received_words[index])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_mismatch(input int event_index);
    string names [CONFIGS];
    names[RESET_CONFIG] = "reset";
    names[CONFIG_A] = "a";
    names[CONFIG_B] = "b";
    names[CONFIG_C] = "c";
    names[CONFIG_D] = "d";
    $display("event %0d (schedule position %0d): %0d words received", event_index, score_position, received_words.size());
    foreach (received_words[index])
      if (index < 12)
        $display("  received %016h", received_words[index]);
    for (int config_id = 0; config_id < CONFIGS; config_id++) begin
      if (config_id != active_config && config_id != pending_config)
        continue;
      void'(event_matches(config_id, event_index));
      $display("  expected under cfg %s: %0d words", names[config_id], compare_words.size());
      foreach (compare_words[index])
        if (index < 12)
          $display("  expected %016h", compare_words[index]);
    end
    fail($sformatf("event %0d of case %s does not match the configuration in force", event_index, case_name));
  endtask

  task automatic finish_event();
    int event_index;
    event_index = schedule[score_position];
    received_words.sort();
    if (pending_config != NO_CONFIG && clear_seen && events_after_clear >= 2) begin
      active_config = pending_config;
      pending_config = NO_CONFIG;
    end
    if (!event_matches(active_config, event_index)) begin
      if (pending_config != NO_CONFIG && event_matches(pending_config, event_index)) begin
        active_config = pending_config;
        pending_config = NO_CONFIG;
        switches++;
      end else begin
        report_mismatch(event_index);
      end
    end
    if (clear_seen)
      events_after_clear++;
    score_position++;
    events_checked++;
    tlast_cycles.push_back(clk_cycle);
    received_words.delete();
  endtask

  task automatic accept_word(input logic [63:0] word, input logic last);
    last_handshake_cycle = clk_cycle;
    if (score_position >= schedule.size()) begin
      fail($sformatf("track word %016h arrived with no event outstanding", word));
      return;
    end
    received_words.push_back(word);
    if (received_words.size() > 512)
      fail("more than 512 words without tlast");
    if (last)
      finish_event();
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_tready <= 1'b0;
    end else if (scramble) begin
      trk_tready <= random_word() % 2 == 0;
    end else begin
      if (reset_armed) begin
        if (hold_valid) begin
          if (!trk_tvalid)
            fail("trk_tvalid withdrawn before its handshake");
          else if (trk_tdata != hold_data || trk_tlast != hold_last)
            fail($sformatf("trk_tdata or trk_tlast changed while stalled: %016h/%0d to %016h/%0d",
                           hold_data, hold_last, trk_tdata, trk_tlast));
        end
        hold_valid = trk_tvalid && !trk_tready;
        hold_data = trk_tdata;
        hold_last = trk_tlast;
        if (trk_tvalid && trk_tready)
          accept_word(trk_tdata, trk_tlast);
      end
      trk_tready <= next_ready();
    end
  end

  task automatic expect_config(input int config_id);
    active_config = config_id;
    pending_config = NO_CONFIG;
  endtask

  task automatic expect_switch(input int config_id);
    if (config_id == active_config && pending_config == NO_CONFIG)
      return;
    pending_config = config_id;
    clear_seen = 1'b0;
    events_after_clear = 0;
  endtask

  task automatic check_switched();
    if (pending_config != NO_CONFIG)
      fail($sformatf("configuration %0d not in force %0d events after the commit completed", pending_config,
                     events_after_clear));
  endtask

  task automatic wait_events(input int count);
    int target;
    int waited;
    target = events_checked + count;
    waited = 0;
    while (events_checked < target) begin
      @(posedge clk);
      waited++;
      if (waited > 4000 * count + 20000) begin
        fail($sformatf("only %0d of %0d events came out", events_checked + count - target, count));
        return;
      end
    end
  endtask

  task automatic wait_traffic_done();
    int waited;
    waited = 0;
    while (score_position < schedule.size() || event_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (clk_cycle - last_handshake_cycle > 30000 && waited > 30000) begin
        fail($sformatf("track stream stuck: %0d of %0d scheduled events checked", score_position, schedule.size()));
        return;
      end
    end
  endtask

  // RESET MONITORS
  // No port offers a transfer while its reset is low, from the assertion on, in every run. A reset that
  // changes at the very time of a clock edge is left to the check just after its fall, because the edge
  // can see the new reset level together with the outputs from before it.
  realtime rst_n_changed_ns;
  realtime ring_rst_n_changed_ns;
  int ring_valid_tally;         // tally instead of failing, for a test that counts its own points
  int ring_valid_asserts;       // ring_out_valid 1 just after ring_rst_n fell
  int ring_valid_edges;         // ring_out_valid 1 at a ring_clk edge with ring_rst_n low

  function automatic void set_rst_n(input logic level);
    rst_n_changed_ns = $realtime;
    rst_n = level;
  endfunction

  function automatic void set_ring_rst_n(input logic level);
    ring_rst_n_changed_ns = $realtime;
    ring_rst_n = level;
  endfunction

  always @(negedge rst_n) begin
    #0.01;
    if (stub_ready != 4'b0 || trk_tvalid)
      fail($sformatf("stub_ready %b trk_tvalid %b just after rst_n fell", stub_ready, trk_tvalid));
  end

  always @(posedge clk) begin
    if (!rst_n && rst_n_changed_ns != $realtime && (stub_ready != 4'b0 || trk_tvalid))
      fail($sformatf("stub_ready %b trk_tvalid %b while rst_n is low", stub_ready, trk_tvalid));
  end

  always @(negedge ring_rst_n) begin
    #0.01;
    if (ring_out_valid) begin
      ring_valid_asserts++;
      if (!ring_valid_tally)
        fail("ring_out_valid 1 just after ring_rst_n fell");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_rst_n_changed_ns != $realtime && ring_out_valid) begin
      ring_valid_edges++;
      if (!ring_valid_tally)
        fail("ring_out_valid 1 at a ring_clk edge with ring_rst_n low");
    end
  end

  always @(posedge rst_n) begin
    logic [3:0] seen;
    if (reset_armed) begin
      seen = '0;
      repeat (READY_RISE_LIMIT + 1) begin
        @(posedge clk);
        seen = seen | stub_ready;
      end
      if (seen != 4'hF)
        fail($sformatf("stub_ready %b only, %0d cycles after rst_n rose", seen, READY_RISE_LIMIT));
    end
  end

  // RING HOST
  typedef struct packed {
    logic [31:0] tag;
    logic [15:0] header;
    logic [15:0] data;
    logic [2:0]  check;
    logic        check_data;
    logic [15:0] expect_data;
    logic [15:0] zero_mask;
    logic [31:0] sent_edge;
  } ring_frame_t;

  logic [17:0] ring_outbox [$];  // {header, valid, data}
  ring_frame_t ring_outbox_frames [$];
  ring_frame_t ring_sent [$];
  logic [16:0] ring_ghost [$];
  logic [16:0] ring_early [$];   // sent ahead of the outbox, at any edge after the ring reset
  int  ring_edge_count;
  bit  ring_header_sent;
  bit  ring_rx_phase;
  logic [15:0] ring_rx_header;
  int  ring_latency;
  int  next_tag;
  bit  reply_done [MAX_TAGS];
  bit  reply_lost [MAX_TAGS];
  logic [15:0] reply_header [MAX_TAGS];
  logic [15:0] reply_data [MAX_TAGS];
  longint reply_sent_edge [MAX_TAGS];

  logic [15:0] staged [NODES][256];
  logic [15:0] events_read;
  logic [15:0] bad_stubs_read;
  logic [15:0] truncated_read;
  logic [15:0] unmatched_read;
  logic [15:0] interval_read;
  logic [15:0] latency_min_read;
  logic [15:0] latency_max_read;
  int  staged_config;
  bit  commit_outstanding;

  task automatic ring_response(input logic [15:0] header, input logic [15:0] data);
    ring_frame_t frame;
    logic [15:0] expect_header;
    logic [1:0] bits;
    int latency;
    if (ring_sent.size() == 0) begin
      fail($sformatf("ring frame %04h %04h with nothing outstanding", header, data));
      return;
    end
    frame = ring_sent.pop_front();
    bits = header[15:14];
    latency = int'(ring_edges - longint'(frame.sent_edge));
    if (ring_latency < 0)
      ring_latency = latency;
    else if (latency != ring_latency)
      fail($sformatf("ring frame %04h took %0d cycles, earlier frames %0d", frame.header, latency, ring_latency));
    expect_header = frame.header;
    if (int'(frame.check) == CHECK_WITHDRAWN)
      expect_header[13:12] = OP_NONE;
    if (header[13:0] != expect_header[13:0])
      fail($sformatf("ring header %04h came back as %04h", frame.header, header));
    case (int'(frame.check))
      CHECK_ACCEPT:
        if (bits != 2'b01)
          fail($sformatf("ring frame %04h %04h: not accepted (%04h)", frame.header, frame.data, header));
      CHECK_REFUSE:
        if (bits != 2'b10)
          fail($sformatf("ring frame %04h %04h: not refused (%04h)", frame.header, frame.data, header));
      CHECK_PASS:
        if (bits != 2'b00)
          fail($sformatf("ring frame %04h %04h: no node should answer (%04h)", frame.header, frame.data, header));
      CHECK_ONE:
        if (bits != 2'b01 && bits != 2'b10)
          fail($sformatf("ring frame %04h %04h: one node answers exactly once (%04h)", frame.header, frame.data,
                         header));
      CHECK_SOME:
        if (bits == 2'b00)
          fail($sformatf("ring frame %04h %04h: no tile answered (%04h)", frame.header, frame.data, header));
      CHECK_WITHDRAWN:
        if (bits != 2'b10)
          fail($sformatf("commit %04h %04h: not refused (%04h)", frame.header, frame.data, header));
      default: ;
    endcase
    if (frame.check_data && data != frame.expect_data)
      fail($sformatf("ring frame %04h %04h: data %04h, expected %04h", frame.header, frame.data, data,
                     frame.expect_data));
    if ((data & frame.zero_mask) != 16'h0)
      fail($sformatf("ring frame %04h: unused bits set in %04h", frame.header, data));
    reply_header[frame.tag] = header;
    reply_data[frame.tag] = data;
    reply_done[frame.tag] = 1'b1;
  endtask

  always @(posedge ring_clk) begin
    ring_frame_t frame;
    logic [17:0] entry;
    logic [16:0] ghost;
    ring_header_sent = 1'b0;
    if (!ring_rst_n) begin
      ring_edge_count = 0;
      ring_rx_phase = 1'b0;
      while (ring_sent.size() > 0) begin
        frame = ring_sent.pop_front();
        reply_lost[frame.tag] = 1'b1;
      end
      while (ring_outbox.size() > 0 && !ring_outbox[0][17] && ring_outbox[0][16])
        void'(ring_outbox.pop_front());
      if (ring_ghost.size() > 0) begin
        ghost = ring_ghost.pop_front();
        ring_in_valid <= ghost[16];
        ring_in_data <= ghost[15:0];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'(random_word());
      end
    end else if (scramble) begin
      ring_in_valid <= random_word() % 2 == 0;
      ring_in_data <= 16'(random_word());
    end else begin
      ring_edge_count++;

      // receive
      if (ring_armed) begin
        if (ring_out_valid) begin
          if (!ring_rx_phase) begin
            ring_rx_header = ring_out_data;
            ring_rx_phase = 1'b1;
          end else begin
            ring_rx_phase = 1'b0;
            ring_response(ring_rx_header, ring_out_data);
          end
        end else if (ring_rx_phase) begin
          fail($sformatf("ring frame %04h cut after its header", ring_rx_header));
          ring_rx_phase = 1'b0;
        end
      end

      // send, from the 3rd rising edge after the ring reset ends
      if (ring_early.size() > 0) begin
        ghost = ring_early.pop_front();
        ring_in_valid <= ghost[16];
        ring_in_data <= ghost[15:0];
      end else if (ring_edge_count >= 2 && ring_outbox.size() > 0) begin
        entry = ring_outbox.pop_front();
        ring_in_valid <= entry[16];
        ring_in_data <= entry[16] ? entry[15:0] : 16'(random_word());
        ring_header_sent = entry[17];
        if (entry[17]) begin
          frame = ring_outbox_frames.pop_front();
          frame.sent_edge = 32'(ring_edges + 1);
          reply_sent_edge[frame.tag] = ring_edges + 1;
          ring_sent.push_back(frame);
        end
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'(random_word());
      end
    end
  end

  // REGISTER MODEL
  function automatic logic [15:0] register_mask(input int node, input int address);
    if (node < NODE_TOP) begin
      if (address >= ADDR_A && address < ADDR_A + 8)
        return 16'hFFFF;
      if (address >= ADDR_S && address < ADDR_S + 8)
        return 16'h0FFF;
      if (address >= ADDR_SCALE && address < ADDR_SCALE + 8)
        return 16'h000F;
      if (address == ADDR_P)
        return 16'h0FFF;
      if (address == ADDR_THRESHOLD)
        return 16'hFFFF;
      return 16'h0;
    end
    if (node == NODE_TOP && address >= ADDR_WIN_LO && address < ADDR_WIN_HI + 4)
      return 16'h3FFF;
    return 16'h0;
  endfunction

  task automatic model_power_on();
    for (int node = 0; node < NODES; node++)
      for (int address = 0; address < 256; address++)
        staged[node][address] = 16'h0;
    for (int node = 0; node < NODE_TOP; node++)
      staged[node][ADDR_THRESHOLD] = 16'hFFFF;
    for (int column = 0; column < 4; column++)
      staged[NODE_TOP][ADDR_WIN_HI + column] = 16'h3FFF;
    staged_config = RESET_CONFIG;
    commit_outstanding = 1'b0;
  endtask

  // Broadcast handled by a loop, not recursion, which Verilator splits wrongly.
  function automatic bit model_keeps(input int node, input int address, input logic [15:0] data);
    int first;
    int last;
    if (node > NODE_TOP && node != NODE_ALL_TILES)
      return 1'b1;
    first = node == NODE_ALL_TILES ? 0 : node;
    last = node == NODE_ALL_TILES ? NODE_TOP - 1 : node;
    for (int target = first; target <= last; target++)
      if ((data & register_mask(target, address)) != staged[target][address])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic model_write(input int node, input int address, input logic [15:0] data);
    int first;
    int last;
    if (node > NODE_TOP && node != NODE_ALL_TILES)
      return;
    first = node == NODE_ALL_TILES ? 0 : node;
    last = node == NODE_ALL_TILES ? NODE_TOP - 1 : node;
    for (int target = first; target <= last; target++)
      staged[target][address] = data & register_mask(target, address);
  endtask

  // RING ACCESS
  task automatic ring_frame(input logic [1:0] opcode, input int node, input int address, input logic [15:0] data,
                            input int check, input bit check_data, input logic [15:0] expect_data,
                            input logic [15:0] zero_mask, output int tag);
    ring_frame_t frame;
    logic [15:0] header;
    tag = next_tag;
    next_tag++;
    if (tag >= MAX_TAGS)
      fail("too many ring frames");
    reply_done[tag] = 1'b0;
    reply_lost[tag] = 1'b0;
    header = {2'b00, opcode, 4'(node), 8'(address)};
    frame.tag = 32'(tag);
    frame.header = header;
    frame.data = data;
    frame.check = 3'(check);
    frame.check_data = check_data;
    frame.expect_data = expect_data;
    frame.zero_mask = zero_mask;
    frame.sent_edge = 0;
    ring_outbox_frames.push_back(frame);
    ring_outbox.push_back({2'b11, header});
    ring_outbox.push_back({2'b01, data});
  endtask

  task automatic ring_gap(input int cycles);
    repeat (cycles) ring_outbox.push_back(18'h0);
  endtask

  task automatic ring_write(input int node, input int address, input logic [15:0] data, output int tag);
    int check;
    if (node > NODE_TOP && node != NODE_ALL_TILES) begin
      check = CHECK_PASS;
    end else if (!commit_outstanding) begin
      check = CHECK_ACCEPT;
      model_write(node, address, data);
    end else begin
      if (!model_keeps(node, address, data))
        fail("bench error: a write during a commit must keep the staged value");
      check = node == NODE_ALL_TILES ? CHECK_SOME : CHECK_ONE;
    end
    ring_frame(OP_WRITE, node, address, data, check, 1'b1, data, 16'h0, tag);
  endtask

  task automatic ring_read(input int node, input int address, output int tag);
    logic [15:0] filler;
    logic [15:0] expect_data;
    logic [15:0] zero_mask;
    int check;
    bit check_data;
    filler = 16'(random_word());
    check = CHECK_ACCEPT;
    check_data = 1'b1;
    expect_data = 16'h0;
    zero_mask = 16'h0;
    if (node > NODE_TOP) begin
      check = CHECK_PASS;
      expect_data = filler;
    end else if (register_mask(node, address) != 16'h0) begin
      expect_data = staged[node][address];
    end else if (address == ADDR_STATUS) begin
      check_data = 1'b0;
      zero_mask = node == NODE_TOP ? 16'hFFFC : 16'hFFFE;
    end else if (node == NODE_TOP && address >= ADDR_EVENTS && address <= ADDR_LATENCY_MAX) begin
      check_data = 1'b0;
    end
    ring_frame(OP_READ, node, address, filler, check, check_data, expect_data, zero_mask, tag);
  endtask

  task automatic ring_commit(output int tag);
    logic [15:0] filler;
    filler = 16'(random_word());
    ring_frame(OP_COMMIT, random_below(16), random_below(256), filler, CHECK_ACCEPT, 1'b1, filler, 16'h0, tag);
    commit_outstanding = 1'b1;
    if (staged_config != NO_CONFIG)
      expect_switch(staged_config);
  endtask

  task automatic ring_wait(input int tag);
    int waited;
    waited = 0;
    while (!reply_done[tag] && !reply_lost[tag]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no response to ring frame %0d", tag));
        return;
      end
    end
  endtask

  task automatic ring_read_value(input int node, input int address, output logic [15:0] value);
    int tag;
    ring_read(node, address, tag);
    ring_wait(tag);
    if (!reply_done[tag])
      fail($sformatf("read of node %0d address %02h lost", node, address));
    value = reply_data[tag];
  endtask

  task automatic configure(input int config_id);
    logic [31:0] word;
    int tag;
    int line;
    line = 0;
    tag = -1;
    while (line < CONFIG_LINES) begin
      word = config_word(config_id, line);
      if (word == 32'h0)
        break;
      if (word[31:28] != 4'h1)
        fail($sformatf("configuration word %08h is not a write", word));
      ring_write(int'(word[27:24]), int'(word[23:16]), word[15:0], tag);
      line++;
    end
    if (tag >= 0)
      ring_wait(tag);
    staged_config = config_id;
  endtask

  task automatic read_back_sample(input int count);
    int tag;
    int node;
    int address;
    for (int number = 0; number < count; number++) begin
      node = random_below(NODES);
      if (node == NODE_TOP)
        address = ADDR_WIN_LO + random_below(8);
      else
        address = ADDR_A + random_below(26);
      ring_read(node, address, tag);
    end
    ring_wait(tag);
  endtask

  task automatic read_status_all(output logic [NODES-1:0] pending, output logic returned);
    int tags [NODES];
    for (int node = 0; node < NODES; node++)
      ring_read(node, ADDR_STATUS, tags[node]);
    ring_wait(tags[NODES-1]);
    for (int node = 0; node < NODES; node++) begin
      if (!reply_done[tags[node]])
        fail($sformatf("STATUS read of node %0d lost", node));
      pending[node] = reply_data[tags[node]][0];
    end
    returned = reply_data[tags[NODE_TOP]][1];
  endtask

  task automatic settle_commit(input int rounds);
    logic [NODES-1:0] pending;
    logic returned;
    for (int round = 0; round < rounds; round++) begin
      read_status_all(pending, returned);
      if (pending == '0 && returned)
        read_status_all(pending, returned);
      // A returned flag left over would let the next commit apply before its frame has gone round.
      if (pending == '0 && returned)
        fail("top STATUS keeps the returned flag after every request has cleared");
      if (pending == '0) begin
        commit_outstanding = 1'b0;
        clear_seen = 1'b1;
        return;
      end
    end
    fail($sformatf("commit still pending (%b) after %0d STATUS rounds", pending, rounds));
  endtask

  task automatic commit_and_settle();
    int tag;
    ring_commit(tag);
    settle_commit(60);
  endtask

  task automatic read_counters();
    int tags [7];
    ring_read(NODE_TOP, ADDR_EVENTS, tags[0]);
    ring_read(NODE_TOP, ADDR_BAD_STUBS, tags[1]);
    ring_read(NODE_TOP, ADDR_TRUNCATED, tags[2]);
    ring_read(NODE_TOP, ADDR_UNMATCHED, tags[3]);
    ring_read(NODE_TOP, ADDR_INTERVAL, tags[4]);
    ring_read(NODE_TOP, ADDR_LATENCY_MIN, tags[5]);
    ring_read(NODE_TOP, ADDR_LATENCY_MAX, tags[6]);
    ring_wait(tags[6]);
    events_read = reply_data[tags[0]];
    bad_stubs_read = reply_data[tags[1]];
    truncated_read = reply_data[tags[2]];
    unmatched_read = reply_data[tags[3]];
    interval_read = reply_data[tags[4]];
    latency_min_read = reply_data[tags[5]];
    latency_max_read = reply_data[tags[6]];
  endtask

  // HOST PROCESS
  // Multi-frame procedures run here, once, so that each call site costs only a request.
  localparam int HOST_CONFIGURE     = 0;
  localparam int HOST_SETTLE        = 1;
  localparam int HOST_COMMIT_SETTLE = 2;
  localparam int HOST_STATUS        = 3;
  localparam int HOST_SAMPLE        = 4;
  localparam int HOST_COUNTERS      = 5;

  int host_commands [$];
  int host_arguments [$];
  int host_requested;
  int host_finished;
  logic [NODES-1:0] status_pending;
  logic status_returned;

  initial begin
    int command;
    int argument;
    forever begin
      @(posedge ring_clk);
      while (host_commands.size() > 0) begin
        command = host_commands.pop_front();
        argument = host_arguments.pop_front();
        case (command)
          HOST_CONFIGURE:
            configure(argument);
          HOST_SETTLE:
            settle_commit(argument > 0 ? argument : 60);
          HOST_COMMIT_SETTLE:
            commit_and_settle();
          HOST_STATUS:
            read_status_all(status_pending, status_returned);
          HOST_SAMPLE:
            read_back_sample(argument);
          default:
            read_counters();
        endcase
        host_finished++;
      end
    end
  end

  task automatic host(input int command, input int argument);
    int ticket;
    host_requested++;
    ticket = host_requested;
    host_commands.push_back(command);
    host_arguments.push_back(argument);
    while (host_finished < ticket)
      @(posedge ring_clk);
  endtask

  // RESETS
  int core_reset_mark;            // schedule length at the last core reset
  int queue_at_reset;             // events queued as rst_n falls, to be offered as it rises

  task automatic core_reset_flush();
    core_reset_mark = schedule.size();
    if (queue_at_reset > 0)
      queue_events(random_below(case_events), queue_at_reset, 1);
    queue_at_reset = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_position[lane] = schedule.size();
      lane_word[lane] = 0;
    end
    score_position = schedule.size();
    received_words.delete();
    hold_valid = 1'b0;
    expect_config(RESET_CONFIG);
  endtask

  // Asserts at a random point of both clock cycles and holds the reset for its minimum length.
  task automatic apply_reset(input bit core, input bit ring);
    real hold_ns;
    hold_ns = RING_RESET_CYCLES * RING_PERIOD_NS + 0.05;
    if (core && CORE_RESET_CYCLES * period_ns + 0.05 > hold_ns)
      hold_ns = CORE_RESET_CYCLES * period_ns + 0.05;
    #(0.013 + 0.001 * random_below(960));
    scramble = 1'b0;
    reset_armed = 1'b1;
    if (core) begin
      set_rst_n(1'b0);
      core_reset_flush();
    end
    if (ring) begin
      set_ring_rst_n(1'b0);
      ring_armed = 1'b1;
    end
    if (core && ring)
      model_power_on();
    #(hold_ns);
    if (core)
      set_rst_n(1'b1);
    if (ring)
      set_ring_rst_n(1'b1);
  endtask

  task automatic power_on();
    apply_reset(1'b1, 1'b1);
  endtask

  task automatic start_engine(input string name, input int config_id);
    load_case(name);
    wait_clk(20);
    power_on();
    if (config_id != RESET_CONFIG) begin
      host(HOST_CONFIGURE, config_id);
      host(HOST_COMMIT_SETTLE, 0);
    end
    expect_config(config_id);
  endtask

  // THROUGHPUT RUNS
  task automatic measure_interval(input bit figure, input string label);
    longint span;
    longint intervals;
    int interval;
    intervals = longint'(tlast_cycles.size() - 2);
    if (intervals < 1) begin
      fail("too few events to measure the interval");
      return;
    end
    span = tlast_cycles[tlast_cycles.size() - 1] - tlast_cycles[1];
    interval = int'((span + intervals - 1) / intervals);
    if (figure)
      $display("FIGURE event_interval_cycles %0d", interval);
    else
      $display("event interval %0d cycles (%s)", interval, label);
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("event interval %0d cycles (%s), limit %0d", interval, label, INTERVAL_LIMIT));
  endtask

  task automatic run_throughput(input string name, input bit figure);
    start_engine(name, CONFIG_A);
    tlast_cycles.delete();
    queue_events(0, case_events, 1);
    wait_traffic_done();
    measure_interval(figure, {"case ", name});
    wait_ring(10);
    host(HOST_COUNTERS, 0);
    if (events_read != 16'(case_events))
      fail($sformatf("EVENTS reads %0d after %0d events", events_read, case_events));
    if (latency_min_read == 16'hFFFF || latency_max_read < latency_min_read)
      fail($sformatf("LATENCY_MIN %0d LATENCY_MAX %0d after traffic", latency_min_read, latency_max_read));
    if (figure) begin
      $display("LATENCY_MIN %0d cycles", latency_min_read);
      $display("worst queue wait %0d cycles", latency_max_read - latency_min_read);
      $display("INTERVAL register %0d cycles", interval_read);
    end else begin
      $display("stub latency %0d cycles, worst queue wait %0d cycles", latency_min_read,
               latency_max_read - latency_min_read);
    end
    if (int'(latency_min_read) != UNCONTENDED_LATENCY)
      fail($sformatf("LATENCY_MIN %0d cycles, an uncontended stub takes %0d", latency_min_read, UNCONTENDED_LATENCY));
    if (interval_read == 16'h0 || int'(interval_read) > INTERVAL_LIMIT)
      fail($sformatf("INTERVAL reads %0d cycles", interval_read));
  endtask

  // Whether every stub of the event lies in the cfg_a window of one column, the same for all.
  function automatic bit single_column_event(input int event_index);
    logic [31:0] word;
    logic [13:0] low [4];
    logic [13:0] high [4];
    logic [3:0]  wanted;
    logic [3:0]  seen;
    int address;
    for (int line = 0; line < CONFIG_LINES && config_file_a[line] != 32'h0; line++) begin
      word = config_file_a[line];
      address = int'(word[23:16]);
      if (int'(word[27:24]) != NODE_TOP)
        continue;
      if (address >= ADDR_WIN_LO && address < ADDR_WIN_LO + 4)
        low[address - ADDR_WIN_LO] = word[13:0];
      if (address >= ADDR_WIN_HI && address < ADDR_WIN_HI + 4)
        high[address - ADDR_WIN_HI] = word[13:0];
    end
    seen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = lane_event_first[lane][event_index]; index < lane_event_first[lane][event_index + 1]; index++) begin
        word = stub_file[lane_line[lane][index]];
        if (word[22] || word[21])
          continue;
        for (int column = 0; column < 4; column++)
          wanted[column] = word[13:0] >= low[column] && word[13:0] <= high[column];
        if ($countones(wanted) != 1)
          return 1'b0;
        seen = seen | wanted;
      end
    end
    return $countones(seen) == 1;
  endfunction

  // The latency figure is the worst of the rated events and of events that load one column alone.
  task automatic run_latency_figure();
    load_case("limits");
    if (!single_column_event(LIMITS_ONE_COLUMN)) begin
      fail($sformatf("event %0d of case limits does not load one column alone", LIMITS_ONE_COLUMN));
      return;
    end
    queue_events(LIMITS_ONE_COLUMN, 4, 0);
    wait_traffic_done();
    wait_ring(16);
    host(HOST_COUNTERS, 0);
    $display("LATENCY_MIN %0d LATENCY_MAX %0d cycles after 4 events in one column", latency_min_read,
             latency_max_read);
    if (int'(latency_min_read) != UNCONTENDED_LATENCY)
      fail($sformatf("LATENCY_MIN %0d cycles, an uncontended stub takes %0d", latency_min_read, UNCONTENDED_LATENCY));
    $display("FIGURE stub_latency_cycles %0d", latency_max_read);
  endtask

  // LANE ORDERS
  task automatic measure_order(input int block, input string order);
    tlast_cycles.delete();
    queue_events(block * SPREAD_EVENTS, SPREAD_EVENTS, 1);
    wait_traffic_done();
    measure_interval(1'b0, {"case spread, ", order});
  endtask

  // Event k of the link is offered at cycle k * INTERVAL_LIMIT of the run, or once the lane is free.
  task automatic run_paced(input int block, input int count);
    int worst;
    int first_late;
    pace_lag.delete();
    pace_first = schedule.size();
    pace_start = clk_cycle + 2;
    pace_cycles = INTERVAL_LIMIT;
    for (int number = 0; number < count; number += SPREAD_EVENTS)
      queue_events(block * SPREAD_EVENTS, count - number < SPREAD_EVENTS ? count - number : SPREAD_EVENTS, 1);
    wait_traffic_done();
    pace_cycles = 0;
    worst = 0;
    first_late = -1;
    foreach (pace_lag[index]) begin
      if (pace_lag[index] > longint'(worst))
        worst = int'(pace_lag[index]);
      if (first_late < 0 && pace_lag[index] >= INTERVAL_LIMIT)
        first_late = index;
    end
    $display("paced link, one event every %0d cycles: %0d events, worst start lag %0d cycles", INTERVAL_LIMIT,
             pace_lag.size(), worst);
    if (pace_lag.size() != count)
      fail($sformatf("paced link: %0d of %0d events started", pace_lag.size(), count));
    if (first_late >= 0)
      fail($sformatf("paced link fell behind: event %0d started %0d cycles late, the worst %0d cycles over %0d events",
                     first_late, pace_lag[first_late], worst, count));
  endtask

  task automatic run_orders(input bit first_half);
    load_case("spread");
    if (first_half) begin
      measure_order(SPREAD_PAIRS, "pairs in increasing phi");
      measure_order(SPREAD_RUNS, "runs of 16 in increasing phi");
    end else begin
      measure_order(SPREAD_HALVES, "lower and upper half of phi in turn");
      measure_order(SPREAD_REVERSED, "phi rank bitrev(k) at word k");
      run_paced(SPREAD_RUNS, PACED_EVENTS);
    end
  endtask

  // STALLS, CORNERS, BANKS
  task automatic test_stalls();
    start_engine("peaks", CONFIG_B);
    lane_gap_percent = 25;
    ready_mode = 2;
    ready_gap_percent = 30;
    stall_left = 300;
    queue_events(0, 3 * case_events, 1);
    wait_traffic_done();
  endtask

  task automatic test_corners();
    start_engine("corners", CONFIG_A);
    queue_events(0, case_events, 1);
    queue_events(case_events - 1, case_events, -1);
    queue_events(0, case_events, 2);
    wait_traffic_done();
  endtask

  task automatic test_banks();
    start_engine("small", CONFIG_A);
    ready_mode = 1;
    ready_gap_percent = 10;
    queue_events(0, case_events, 1);
    fork
      begin
        while (score_position < schedule.size() || event_queue.size() > 0) begin
          stalled_lane = random_below(LANES + 1);
          if (stalled_lane == LANES)
            stalled_lane = -1;
          wait_clk(20 + random_below(120));
        end
        stalled_lane = -1;
      end
    join_none
    wait_traffic_done();
    wait_clk(200);
  endtask

  // LIMITS
  task automatic check_counters(input int passes, input logic [15:0] unmatched);
    wait_ring(16);
    host(HOST_COUNTERS, 0);
    $display("EVENTS %0d BAD_STUBS %0d TRUNCATED %0d UNMATCHED %0d LATENCY %0d to %0d", events_read, bad_stubs_read,
             truncated_read, unmatched_read, latency_min_read, latency_max_read);
    if (events_read != 16'(passes * int'(info_file[0])))
      fail($sformatf("EVENTS %0d, expected %0d", events_read, passes * int'(info_file[0])));
    if (bad_stubs_read != 16'(passes * int'(info_file[2])))
      fail($sformatf("BAD_STUBS %0d, expected %0d", bad_stubs_read, passes * int'(info_file[2])));
    if (truncated_read != 16'(passes * int'(info_file[3])))
      fail($sformatf("TRUNCATED %0d, expected %0d", truncated_read, passes * int'(info_file[3])));
    if (unmatched_read != unmatched)
      fail($sformatf("UNMATCHED %0d, expected %0d", unmatched_read, unmatched));
    if (passes == 0 && (latency_min_read != 16'hFFFF || latency_max_read != 16'h0 || interval_read != 16'h0))
      fail($sformatf("LATENCY_MIN %0d LATENCY_MAX %0d INTERVAL %0d after a core reset", latency_min_read,
                     latency_max_read, interval_read));
    if (passes > 0 && (int'(latency_min_read) != UNCONTENDED_LATENCY || latency_max_read < latency_min_read))
      fail($sformatf("LATENCY_MIN %0d LATENCY_MAX %0d, an uncontended stub takes %0d", latency_min_read,
                     latency_max_read, UNCONTENDED_LATENCY));
  endtask

  task automatic wait_lanes_sent();
    bit sending;
    wait_clk(2);
    sending = 1'b1;
    while (sending) begin
      sending = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_position[lane] < schedule.size())
          sending = 1'b1;
      if (sending)
        @(posedge clk);
    end
  endtask

  task automatic test_limits();
    int unmatched_event;
    int single_event;

    start_engine("limits", CONFIG_A);
    queue_events(0, case_events, 1);
    wait_traffic_done();
    check_counters(1, 16'(info_file[4]));
    $display("worst queue wait %0d cycles with every stub in one column", latency_max_read - latency_min_read);

    // the same events under cfg_b
    host(HOST_CONFIGURE, CONFIG_B);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_B);
    queue_events(0, case_events, 1);
    wait_traffic_done();
    check_counters(2, 16'(info_file[4] + info_file[5]));

    // A core reset while every lane decodes unmatched stubs must still clear UNMATCHED.
    unmatched_event = int'(info_file[INFO_UNMATCHED_EVENT]);
    if (unmatched_event < 0 || unmatched_event >= case_events) begin
      fail("the limits case has no event that cfg_b leaves unmatched");
      return;
    end
    queue_events(unmatched_event, 1, 1);
    wait_lanes_sent();
    wait_clk(40 + random_below(120));
    apply_reset(1'b1, 1'b0);
    check_counters(0, 16'h0);

    // The probe must visit lanes 1 and 3, each after its own core reset.
    for (int lane = 1; lane < LANES; lane += 2) begin
      single_event = int'(info_file[lane == 1 ? INFO_LANE_1_EVENT : INFO_LANE_3_EVENT]);
      if (single_event < 0 || single_event >= case_events) begin
        fail($sformatf("the limits case has no event with stubs on lane %0d alone", lane));
        return;
      end
      if (lane == 3)
        apply_reset(1'b1, 1'b0);
      queue_events(single_event, 1, 1);
      wait_traffic_done();
      wait_ring(16);
      host(HOST_COUNTERS, 0);
      $display("LATENCY_MIN %0d after an event on lane %0d alone", latency_min_read, lane);
      if (int'(latency_min_read) != UNCONTENDED_LATENCY)
        fail($sformatf("LATENCY_MIN %0d after an event on lane %0d alone, expected %0d", latency_min_read, lane,
                       UNCONTENDED_LATENCY));
    end
  endtask

  // COMMITS
  // After a commit, writes and STATUS reads to one node alternate back to back. The node's answers must
  // show pending first and then, once it clears, never again.
  task automatic probe_commit(input int node, input int offset);
    int tags [$];
    bit reads [$];
    int tag;
    int address;
    int first;
    int clear_index;
    int batch;
    bit pending;
    bit cleared;
    bit done;

    address = node == NODE_TOP ? ADDR_WIN_LO + random_below(8) : ADDR_THRESHOLD;
    ring_commit(tag);
    ring_frame(OP_WRITE, NODE_ALL_TILES, ADDR_P, staged[0][ADDR_P], CHECK_REFUSE, 1'b1, staged[0][ADDR_P], 16'h0,
               tag);
    ring_gap(offset);
    done = 1'b0;
    cleared = 1'b0;
    first = 0;
    clear_index = -1;
    for (batch = 0; batch < 80 && !done; batch++) begin
      for (int pair = 0; pair < 6; pair++) begin
        ring_write(node, address, staged[node][address], tag);
        tags.push_back(tag);
        reads.push_back(1'b0);
        ring_read(node, ADDR_STATUS, tag);
        tags.push_back(tag);
        reads.push_back(1'b1);
      end
      if (batch == 0)
        continue;
      ring_wait(tags[first + 11]);
      for (int index = first; index < first + 12; index++) begin
        if (!reply_done[tags[index]]) begin
          fail("probe frame lost");
          return;
        end
        pending = reads[index] ? reply_data[tags[index]][0] : reply_header[tags[index]][15];
        if (index == 0 && !pending)
          fail($sformatf("node %0d not pending right after the commit", node));
        if (pending && cleared)
          fail($sformatf("node %0d pending again after it cleared (frame %0d of the probe)", node, index));
        if (!pending && !cleared)
          clear_index = index;
        if (!pending)
          cleared = 1'b1;
      end
      first += 12;
      if (cleared)
        done = 1'b1;
    end
    ring_wait(tags[tags.size() - 1]);
    for (int index = first; index < tags.size(); index++) begin
      pending = reads[index] ? reply_data[tags[index]][0] : reply_header[tags[index]][15];
      if (pending)
        fail($sformatf("node %0d pending again after it cleared (frame %0d of the probe)", node, index));
    end
    if (!cleared)
      fail($sformatf("node %0d still pending after %0d probe frames", node, tags.size()));
    $display("commit probe of node %0d: %0d frames, first clear at frame %0d", node, tags.size(), clear_index);
  endtask

  // A ring reset in cycles 6 to 11 of a commit loses its frame between the top and the end of the ring. The
  // top lets the repeated commit through, and must refuse the commits behind it as for any pending commit.
  task automatic repeated_commit(input int reset_cycle);
    int tag;
    int status_tag;
    int repeat_tag;
    int behind_tags [3];
    logic [15:0] filler;
    logic [NODES-1:0] pending;
    logic returned;
    longint start_edge;

    sweep_point($sformatf("ring_rst_n in ring cycle %0d of the commit", reset_cycle));
    for (int node = 0; node < NODE_TOP; node++)
      ring_write(node, ADDR_THRESHOLD, staged[node][ADDR_THRESHOLD], tag);
    ring_wait(tag);
    filler = 16'(random_word());
    ring_frame(OP_COMMIT, 0, 0, filler, CHECK_ACCEPT, 1'b1, filler, 16'h0, tag);
    commit_outstanding = 1'b1;
    while (reply_sent_edge[tag] == 0 || ring_edges < reply_sent_edge[tag] + longint'(reset_cycle))
      @(posedge ring_clk);
    #(0.5 + 0.001 * random_below(9000));
    ring_armed = 1'b1;
    set_ring_rst_n(1'b0);
    #(RING_RESET_CYCLES * RING_PERIOD_NS + 0.05);
    ring_frame(OP_READ, NODE_TOP, ADDR_STATUS, 16'h0, CHECK_ACCEPT, 1'b0, 16'h0, 16'h0, status_tag);
    set_ring_rst_n(1'b1);
    ring_wait(status_tag);
    if (!reply_lost[tag])
      fail("the commit frame was not lost in the ring reset");
    if (reply_data[status_tag] != 16'h0001)
      fail($sformatf("top STATUS %04h after the ring reset, expected 0001 (pending, not returned)",
                     reply_data[status_tag]));

    // repeated commit, three more behind it
    ring_frame(OP_COMMIT, 0, 0, filler, CHECK_ACCEPT, 1'b1, filler, 16'h0, repeat_tag);
    for (int number = 0; number < 3; number++) begin
      ring_gap(1 + random_below(2));
      filler = 16'(random_word());
      ring_frame(OP_COMMIT, random_below(16), random_below(256), filler, CHECK_WITHDRAWN, 1'b1, filler, 16'h0,
                 behind_tags[number]);
    end
    ring_wait(behind_tags[2]);

    start_edge = ring_edges;
    read_status_all(pending, returned);
    while (pending != '0 && ring_edges < start_edge + REPEAT_SETTLE_CYCLES)
      read_status_all(pending, returned);
    if (pending == '0)
      read_status_all(pending, returned);
    if (pending != '0)
      fail($sformatf("requests %b pending %0d ring cycles after the last commit returned", pending,
                     ring_edges - start_edge));
    commit_outstanding = 1'b0;
    clear_seen = 1'b1;
    $display("ring_rst_n in ring cycle %0d of a commit: repeated commit %04h, behind it %04h %04h %04h, requests %b",
             reset_cycle, reply_header[repeat_tag], reply_header[behind_tags[0]], reply_header[behind_tags[1]],
             reply_header[behind_tags[2]], pending);
  endtask

  task automatic test_commits();
    int nodes [8];
    int next;
    int tag;
    int status_tags [2];
    int switches_before;
    logic [15:0] filler;
    nodes[0] = NODE_TOP;
    nodes[1] = 5;
    nodes[2] = 0;
    nodes[3] = 7;
    nodes[4] = 3;
    nodes[5] = NODE_TOP;
    nodes[6] = 1;
    nodes[7] = 6;
    start_engine("small", CONFIG_A);
    ready_mode = 1;
    ready_gap_percent = 10;
    lane_gap_percent = 10;
    start_traffic(0);
    wait_events(2);
    for (int round = 0; round < 8; round++) begin
      next = round % 3 == 0 ? CONFIG_B : round % 3 == 1 ? CONFIG_C : CONFIG_A;
      host(HOST_CONFIGURE, next);
      host(HOST_SAMPLE, 6);
      wait_clk(random_below(200));
      probe_commit(nodes[round], round);
      host(HOST_SETTLE, 0);
      wait_events(3);
      check_switched();
    end

    // A commit that reaches the top while its own is pending is refused and never reaches a tile.
    host(HOST_CONFIGURE, CONFIG_A);
    switches_before = switches;
    ring_commit(tag);
    ring_read(NODE_TOP, ADDR_STATUS, status_tags[0]);
    filler = 16'(random_word());
    ring_frame(OP_COMMIT, random_below(16), random_below(256), filler, CHECK_WITHDRAWN, 1'b1, filler, 16'h0, tag);
    ring_read(NODE_TOP, ADDR_STATUS, status_tags[1]);
    ring_wait(status_tags[1]);
    if (!reply_data[status_tags[0]][0] || !reply_data[status_tags[1]][0])
      fail($sformatf("top STATUS %04h and %04h around the second commit, both must show pending",
                     reply_data[status_tags[0]], reply_data[status_tags[1]]));
    host(HOST_SETTLE, 0);
    wait_events(3);
    check_switched();
    $display("second commit returned as %04h, %0d configuration switch", reply_header[tag], switches - switches_before);
    if (switches != switches_before + 1)
      fail($sformatf("%0d configuration switches after a commit and a refused one", switches - switches_before));
    ring_commit(tag);
    host(HOST_SETTLE, 0);
    stop_traffic();
    wait_traffic_done();

    // every event once under cfg_c
    host(HOST_CONFIGURE, CONFIG_C);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_C);
    queue_events(0, case_events, 1);
    wait_traffic_done();
    $display("%0d events checked, %0d configuration switches seen on the stream", events_checked, switches);
    if (switches < 4)
      fail("fewer than four configuration switches could be told apart on the stream");

    // clip cells under SCALE 10
    load_case("clip");
    host(HOST_CONFIGURE, CONFIG_D);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_D);
    queue_events(0, case_events, 1);
    queue_events(case_events - 1, case_events, -1);
    wait_traffic_done();

    // commits behind a repeated commit, every point reported
    error_limit = 100;
    begin_case("commits behind a repeated commit after a ring reset");
    for (int reset_cycle = 6; reset_cycle <= 11; reset_cycle++)
      repeated_commit(reset_cycle);
    reset_case = "";
    queue_events(0, 1, 1);
    wait_traffic_done();
  endtask

  // POWER-ON
  task automatic register_map_checks();
    int tag;

    ring_frame(OP_READ, NODE_TOP, ADDR_STATUS, 16'h5A5A, CHECK_ACCEPT, 1'b1, 16'h0, 16'h0, tag);
    for (int node = 0; node < NODE_TOP; node++) begin
      ring_frame(OP_READ, node, ADDR_STATUS, 16'hA5A5, CHECK_ACCEPT, 1'b1, 16'h0, 16'h0, tag);
      ring_read(node, ADDR_THRESHOLD, tag);
      ring_read(node, ADDR_A + random_below(8), tag);
      ring_read(node, ADDR_P, tag);
    end
    for (int column = 0; column < 4; column++) begin
      ring_read(NODE_TOP, ADDR_WIN_LO + column, tag);
      ring_read(NODE_TOP, ADDR_WIN_HI + column, tag);
    end

    ring_write(3, ADDR_S + 2, 16'hFFFF, tag);
    ring_write(4, ADDR_SCALE + 5, 16'hFFFF, tag);
    ring_write(6, ADDR_P, 16'hFFFF, tag);
    ring_write(NODE_TOP, ADDR_WIN_LO + 2, 16'hFFFF, tag);
    ring_write(6, 'h30, 16'h1234, tag);
    ring_write(1, ADDR_STATUS, 16'hFFFF, tag);
    ring_write(NODE_TOP, 'h01, 16'hFFFF, tag);
    ring_write(12, ADDR_A, 16'h4321, tag);
    ring_write(NODE_ALL_TILES, ADDR_A + 7, 16'h8001, tag);
    ring_frame(OP_NONE, 3, ADDR_A, 16'h7777, CHECK_PASS, 1'b1, 16'h7777, 16'h0, tag);
    ring_read(NODE_ALL_TILES, ADDR_A + 7, tag);
    ring_read(3, ADDR_S + 2, tag);
    ring_read(4, ADDR_SCALE + 5, tag);
    ring_read(6, ADDR_P, tag);
    ring_read(NODE_TOP, ADDR_WIN_LO + 2, tag);
    ring_read(6, 'h30, tag);
    ring_frame(OP_READ, 1, ADDR_STATUS, 16'h0, CHECK_ACCEPT, 1'b1, 16'h0, 16'h0, tag);
    ring_read(NODE_TOP, 'h01, tag);
    ring_read(12, ADDR_A, tag);
    ring_read(0, ADDR_A + 7, tag);
    ring_read(7, ADDR_A + 7, tag);
    ring_read(2, ADDR_A, tag);
    ring_wait(tag);
    staged_config = NO_CONFIG;
  endtask

  task automatic test_poweron();
    logic [NODES-1:0] pending;
    logic returned;
    int tag;
    int offsets [4];

    load_case("small");
    scramble = 1'b1;
    wait_clk(150 + random_below(100));
    start_traffic(0);
    power_on();
    expect_config(RESET_CONFIG);
    register_map_checks();
    wait_events(4);

    host(HOST_CONFIGURE, CONFIG_A);
    host(HOST_COMMIT_SETTLE, 0);
    wait_events(4);
    check_switched();
    stop_traffic();
    wait_traffic_done();

    // both resets in the middle of a commit
    offsets[0] = 6;
    offsets[1] = ring_latency / 2;
    offsets[2] = ring_latency + 2;
    offsets[3] = ring_latency + 6;
    for (int round = 0; round < 4; round++) begin
      host(HOST_CONFIGURE, round % 2 == 0 ? CONFIG_B : CONFIG_A);
      ring_commit(tag);
      while (reply_sent_edge[tag] == 0 || ring_edges < reply_sent_edge[tag] + longint'(offsets[round]))
        @(posedge ring_clk);
      power_on();
      expect_config(RESET_CONFIG);
      host(HOST_STATUS, 0);
      pending = status_pending;
      returned = status_returned;
      if (pending != '0 || returned)
        fail($sformatf("requests %b returned %0d after both resets", pending, returned));
      host(HOST_SAMPLE, 8);
    end

    // commit before the first event
    host(HOST_CONFIGURE, CONFIG_A);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_A);
    queue_events(5, 6, 1);
    wait_traffic_done();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [NODES-1:0] pending;
    logic returned;
    int tag;
    int waited;
    int stopped;
    int next;

    start_engine("small", CONFIG_A);
    ready_mode = 1;
    ready_gap_percent = 30;
    start_traffic(0);
    wait_events(5);

    // in mid-traffic, with words held on the stream
    fitter_hold = 1'b1;
    waited = 0;
    while (!(trk_tvalid && (lane_word[0] > 0 || lane_word[1] > 0 || lane_word[2] > 0 || lane_word[3] > 0))
           && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail("no traffic in flight to interrupt");
    apply_reset(1'b1, 1'b0);
    fitter_hold = 1'b0;
    host(HOST_SAMPLE, 10);
    host(HOST_STATUS, 0);
    pending = status_pending;
    if (pending != '0)
      fail($sformatf("requests %b pending after a core reset with no commit", pending));
    wait_events(2);
    host(HOST_COMMIT_SETTLE, 0);
    wait_events(4);
    check_switched();

    // commit before the first event after a core reset
    stop_traffic();
    wait_traffic_done();
    apply_reset(1'b1, 1'b0);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_A);
    queue_events(3, 4, 1);
    wait_traffic_done();

    // core reset in each ring cycle around the commit handshake
    for (int round = 0; round < 11; round++) begin
      next = round % 2 == 0 ? CONFIG_B : CONFIG_A;
      host(HOST_CONFIGURE, next);
      ring_commit(tag);
      while (reply_sent_edge[tag] == 0 || ring_edges < reply_sent_edge[tag] + longint'(ring_latency - 2 + round))
        @(posedge ring_clk);
      wait_clk(random_below(10));
      apply_reset(1'b1, 1'b0);
      host(HOST_SETTLE, 0);
      host(HOST_COMMIT_SETTLE, 0);
      expect_config(next);
      queue_events(random_below(case_events), 2, 1);
      wait_traffic_done();
    end

    // core reset with a full event built and its swap held back
    // Stubs reaching a cell in the first reset cycle would clear its build bank through the data path, so
    // the stream is held until the lanes stop and no stub is left in flight. Every cell then holds a sum of
    // event 0, and a sum left in any build bank changes the words of event 1 under cfg_b.
    load_case("dense");
    host(HOST_CONFIGURE, CONFIG_C);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_C);
    host(HOST_CONFIGURE, CONFIG_B);
    fitter_hold = 1'b1;
    queue_events(0, 12, 0);
    stopped = 0;
    waited = 0;
    while (stopped < 600 && waited < 20000) begin
      @(posedge clk);
      waited++;
      stopped = stub_valid == 4'hF && stub_ready == 4'h0 ? stopped + 1 : 0;
    end
    if (stopped < 600)
      fail("the lanes never stopped behind the held track stream");
    stop_traffic();
    apply_reset(1'b1, 1'b0);
    fitter_hold = 1'b0;
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_B);
    queue_events(1, 2, 1);
    wait_traffic_done();
  endtask

  // RING RESET
  // Frames leave ring_out back to back, and each ring reset falls at its own phase of ring_clk.
  task automatic ring_reset_streaming(input int points);
    int asserts_before;
    int edges_before;
    int streamed;
    string summary;
    asserts_before = ring_valid_asserts;
    edges_before = ring_valid_edges;
    ring_valid_tally = 1;
    ring_traffic = 1;
    for (int point = 0; point < points; point++) begin
      streamed = 0;
      while (streamed < 4) begin
        @(posedge ring_clk);
        #(0.2 + 9.6 * point / points + 0.001 * random_below(700));
        streamed = ring_out_valid ? streamed + 1 : 0;
      end
      ring_armed = 1'b1;
      set_ring_rst_n(1'b0);
      #(RING_RESET_CYCLES * RING_PERIOD_NS + 0.05);
      set_ring_rst_n(1'b1);
    end
    quiet_ring();
    ring_valid_tally = 0;
    summary = $sformatf("ring_out_valid 1 just after ring_rst_n fell at %0d of %0d points, %s %0d",
                        ring_valid_asserts - asserts_before, points, "at the next ring_clk edge at",
                        ring_valid_edges - edges_before);
    $display("frames streaming out: %s", summary);
    if (ring_valid_asserts != asserts_before || ring_valid_edges != edges_before)
      fail(summary);
  endtask

  task automatic test_ring_reset();
    logic [NODES-1:0] pending;
    logic returned;
    logic [15:0] value;
    int tag;
    int status_tag;
    int next;
    int offset;
    bit lost;
    bit recommit;

    start_engine("small", CONFIG_A);
    ready_mode = 1;
    ready_gap_percent = 10;
    start_traffic(0);
    wait_events(3);

    // plain traffic
    apply_reset(1'b0, 1'b1);
    ring_frame(OP_READ, NODE_TOP, ADDR_STATUS, 16'h0, CHECK_ACCEPT, 1'b1, 16'h0, 16'h0, tag);
    host(HOST_SAMPLE, 8);
    wait_events(3);
    ring_reset_streaming(12);

    // in mid-commit
    next = CONFIG_A;
    offset = 4;
    while (offset <= ring_latency + 6) begin
      next = next == CONFIG_A ? CONFIG_B : CONFIG_A;
      host(HOST_CONFIGURE, next);
      ring_commit(tag);
      while (reply_sent_edge[tag] == 0 || ring_edges < reply_sent_edge[tag] + longint'(offset))
        @(posedge ring_clk);
      #(1.0 + 0.001 * random_below(7000));
      ring_ghost.delete();
      ring_ghost.push_back({1'b1, 2'b00, OP_WRITE, 4'(NODE_TOP), 8'(ADDR_WIN_LO)});
      ring_ghost.push_back({1'b1, ~staged[NODE_TOP][ADDR_WIN_LO]});
      ring_ghost.push_back(17'h0);
      ring_ghost.push_back(17'h0);
      set_ring_rst_n(1'b0);
      #(RING_RESET_CYCLES * RING_PERIOD_NS + 0.05);
      ring_frame(OP_READ, NODE_TOP, ADDR_STATUS, 16'h0, CHECK_ACCEPT, 1'b0, 16'h0, 16'hFFFC, status_tag);
      set_ring_rst_n(1'b1);
      ring_wait(status_tag);
      if (!reply_done[status_tag]) begin
        fail("STATUS read in the first ring cycle after the ring reset was lost");
        return;
      end
      lost = reply_data[status_tag][0] && !reply_data[status_tag][1];
      if (offset >= 6 && offset <= ring_latency / 2 && !lost)
        fail($sformatf("top STATUS %04h after a ring reset %0d cycles into the commit", reply_data[status_tag],
                       offset));

      // Without the returned flag no apply can start, so every node must answer as its STATUS says.
      host(HOST_STATUS, 0);
      pending = status_pending;
      returned = status_returned;
      if (!returned) begin
        for (int node = 0; node < NODES; node++) begin
          ring_frame(OP_WRITE, node, node == NODE_TOP ? ADDR_WIN_HI : ADDR_SCALE,
                     staged[node][node == NODE_TOP ? ADDR_WIN_HI : ADDR_SCALE],
                     pending[node] ? CHECK_REFUSE : CHECK_ACCEPT, 1'b1,
                     staged[node][node == NODE_TOP ? ADDR_WIN_HI : ADDR_SCALE], 16'h0, tag);
        end
      end
      ring_read(NODE_TOP, ADDR_WIN_LO, tag);
      ring_wait(tag);

      recommit = lost || (!reply_data[status_tag][0] && offset < ring_latency);
      if (recommit)
        ring_commit(tag);
      host(HOST_SETTLE, 0);
      wait_events(3);
      check_switched();
      $display("ring reset %0d cycles into the commit: top STATUS %04h, requests %b, committed again %0d", offset,
               reply_data[status_tag], pending, recommit);
      offset = offset + 4 <= ring_latency - 6 ? offset + 4 : offset + 1;
    end
    stop_traffic();
    wait_traffic_done();
    ring_read_value(NODE_TOP, ADDR_EVENTS, value);
  endtask

  // RESET MATRIX
  int  ring_traffic;              // 0 off, 1 reads and unchanged writes, 2 reads and new values
  bit  first_access_armed;
  logic [15:0] counters_expected [7];

  always @(posedge ring_clk) begin
    int tag;
    int node;
    int address;
    if (ring_traffic != 0 && ring_outbox.size() < 4) begin
      node = random_below(NODES);
      address = node == NODE_TOP ? ADDR_WIN_LO + random_below(8) : ADDR_A + random_below(26);
      if (random_below(2) == 0 && !commit_outstanding) begin
        if (ring_traffic == 2) begin
          ring_write(node, address, 16'(random_word()), tag);
          staged_config = NO_CONFIG;
        end else begin
          ring_write(node, address, staged[node][address], tag);
        end
      end else begin
        ring_read(node, address, tag);
      end
    end
  end

  always @(posedge rst_n) begin
    if (first_access_armed) begin
      @(posedge clk);
      #0.1;
      if (stub_valid != 4'hF)
        fail($sformatf("lanes offer %b in the first clk cycle after rst_n rose, the case needs all four", stub_valid));
      first_access_armed = 1'b0;
    end
  end

  string case_label;

  task automatic begin_case(input string label);
    case_label = label;
    reset_case = label;
    $display("reset case at %0.0f ns: %s", $realtime, label);
  endtask

  task automatic sweep_point(input string point);
    reset_case = {case_label, ", ", point};
  endtask

  task automatic quiet_ring();
    ring_traffic = 0;
    while (ring_outbox.size() > 0 || ring_sent.size() > 0)
      @(posedge ring_clk);
  endtask

  // Writes only the lines that differ from the staged configuration, which needs files of one layout.
  task automatic configure_change(input int config_id, input bit wait_reply);
    logic [31:0] word;
    int tag;
    if (staged_config != CONFIG_A && staged_config != CONFIG_C) begin
      host(HOST_CONFIGURE, config_id);
      return;
    end
    for (int line = 0; line < CONFIG_LINES; line++) begin
      word = config_word(config_id, line);
      if (word == 32'h0)
        break;
      if (word != config_word(staged_config, line))
        ring_write(int'(word[27:24]), int'(word[23:16]), word[15:0], tag);
    end
    if (wait_reply)
      ring_wait(tag);
    staged_config = config_id;
  endtask

  task automatic take_counters();
    wait_ring(16);
    host(HOST_COUNTERS, 0);
    counters_expected[0] = events_read;
    counters_expected[1] = bad_stubs_read;
    counters_expected[2] = truncated_read;
    counters_expected[3] = unmatched_read;
    counters_expected[4] = interval_read;
    counters_expected[5] = latency_min_read;
    counters_expected[6] = latency_max_read;
  endtask

  task automatic compare_counters(input string when);
    logic [15:0] seen [7];
    string names [7];
    names = '{"EVENTS", "BAD_STUBS", "TRUNCATED", "UNMATCHED", "INTERVAL", "LATENCY_MIN", "LATENCY_MAX"};
    wait_ring(16);
    host(HOST_COUNTERS, 0);
    seen = '{events_read, bad_stubs_read, truncated_read, unmatched_read, interval_read, latency_min_read,
             latency_max_read};
    for (int index = 0; index < 7; index++)
      if (seen[index] != counters_expected[index])
        fail($sformatf("%s reads %0d %s, expected %0d", names[index], seen[index], when, counters_expected[index]));
  endtask

  task automatic check_power_on_state(input bit whole_map);
    int tag;
    host(HOST_STATUS, 0);
    if (status_pending != '0 || status_returned)
      fail($sformatf("requests %b returned %0d after both resets", status_pending, status_returned));
    if (whole_map) begin
      for (int node = 0; node < NODE_TOP; node++)
        for (int address = ADDR_A; address <= ADDR_THRESHOLD; address++)
          ring_read(node, address, tag);
      for (int address = ADDR_WIN_LO; address < ADDR_WIN_HI + 4; address++)
        ring_read(NODE_TOP, address, tag);
      ring_wait(tag);
    end else begin
      host(HOST_SAMPLE, 8);
    end
  endtask

  // Runs only under the reset configuration of a case without bad stubs, truncation or gaps in the windows.
  task automatic check_counters_since_reset();
    int since_reset;
    since_reset = schedule.size() - core_reset_mark;
    take_counters();
    if (int'(events_read) != since_reset || bad_stubs_read != 16'd0 || truncated_read != 16'd0
        || unmatched_read != 16'd0)
      fail($sformatf("EVENTS %0d BAD_STUBS %0d TRUNCATED %0d UNMATCHED %0d after %0d events since the core reset",
                     events_read, bad_stubs_read, truncated_read, unmatched_read, since_reset));
    if (since_reset == 0 && (latency_min_read != 16'hFFFF || latency_max_read != 16'd0 || interval_read != 16'd0))
      fail($sformatf("LATENCY_MIN %0d LATENCY_MAX %0d INTERVAL %0d with no event since the core reset",
                     latency_min_read, latency_max_read, interval_read));
    if (since_reset > 0 && (int'(latency_min_read) < UNCONTENDED_LATENCY || latency_max_read < latency_min_read))
      fail($sformatf("LATENCY_MIN %0d LATENCY_MAX %0d after %0d events", latency_min_read, latency_max_read,
                     since_reset));
  endtask

  // Waits for a ring edge at which a header has just entered ring_in, with a lane and the stream in mid-event.
  task automatic line_up_traffic();
    bit lane_busy;
    bit header_in;
    header_in = 1'b0;
    for (int edge_count = 0; edge_count < 5000; edge_count++) begin
      @(posedge ring_clk);
      #0.1;
      lane_busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (stub_valid[lane] && lane_word[lane] > 0)
          lane_busy = 1'b1;
      if (header_in && lane_busy && trk_tvalid && received_words.size() > 0) begin
        $display("traffic lined up: stub_valid %b, %0d words of an event received, a ring header in", stub_valid,
                 received_words.size());
        return;
      end
      header_in = ring_header_sent;
    end
    fail("lanes, stream and ring never were in mid-transfer together");
  endtask

  function automatic int event_words(input int event_index);
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += lane_event_length(lane, event_index);
    return total;
  endfunction

  // Counts of one event: 0 stubs stored, 1 bad stubs, 2 truncated lanes.
  function automatic int event_count(input int event_index, input int kind);
    int count;
    int total;
    logic [31:0] word;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = 0;
      for (int index = lane_event_first[lane][event_index]; index < lane_event_first[lane][event_index + 1]; index++) begin
        word = stub_file[lane_line[lane][index]];
        if (kind == 1 ? !word[22] && word[21] : !word[22] && !word[21])
          count++;
      end
      if (kind == 2)
        total += count > 256 ? 1 : 0;
      else
        total += kind == 0 && count > 256 ? 256 : count;
    end
    return total;
  endfunction

  task automatic fresh_engine(input string name, input int config_id);
    stop_traffic();
    wait_traffic_done();
    quiet_ring();
    load_case(name);
    power_on();
    host(HOST_CONFIGURE, config_id);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(config_id);
  endtask

  // random start
  task automatic matrix_random_start();
    begin_case("random start, both resets together at their minimum length");
    #0.2;
    $display("before reset: ring_out_data %04h trk_tdata %016h scan_out %03h", ring_out_data, trk_tdata, scan_out);
    if (ring_out_data == 16'h0 && trk_tdata == 64'h0 && scan_out == 10'h0)
      fail("every register at the ports reads 0 before the first reset, so the start state is not random");
    load_case("small");
    wait_clk(200 + random_below(100));
    queue_at_reset = 6;
    first_access_armed = 1'b1;
    power_on();
    check_power_on_state(1'b1);
    wait_traffic_done();
    check_counters_since_reset();
    host(HOST_CONFIGURE, CONFIG_A);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_A);
    queue_events(random_below(case_events), 4, 1);
    wait_traffic_done();
  endtask

  // core reset in mid-traffic
  task automatic matrix_core_reset_traffic();
    int since_reset;
    begin_case("rst_n alone at its minimum length in mid-traffic on lanes, stream and ring");
    ready_mode = 1;
    ready_gap_percent = 20;
    lane_gap_percent = 10;
    start_traffic(0);
    wait_events(2);
    ring_traffic = 2;
    line_up_traffic();
    lane_gap_percent = 0;
    first_access_armed = 1'b1;
    apply_reset(1'b1, 1'b0);
    wait_clk(4);
    lane_gap_percent = 10;
    wait_events(3);
    quiet_ring();
    host(HOST_CONFIGURE, CONFIG_A);
    host(HOST_COMMIT_SETTLE, 0);
    wait_events(3);
    check_switched();
    stop_traffic();
    wait_traffic_done();
    since_reset = schedule.size() - core_reset_mark;
    take_counters();
    if (int'(events_read) != since_reset)
      fail($sformatf("EVENTS reads %0d, %0d events were sent since the core reset", events_read, since_reset));
    if (bad_stubs_read != 0 || truncated_read != 0 || unmatched_read != 0)
      fail($sformatf("BAD_STUBS %0d TRUNCATED %0d UNMATCHED %0d, the case has none", bad_stubs_read, truncated_read,
                     unmatched_read));
    lane_gap_percent = 0;
    ready_mode = 0;
  endtask

  // first stub after a core reset, commit sent during it
  task automatic matrix_core_first_access();
    int tag;
    int unmatched_event;
    int stored;
    int bad;
    int truncated;
    begin_case("rst_n alone, commit during the reset and a stub offered in the first cycle after it");
    stop_traffic();
    wait_traffic_done();
    quiet_ring();
    load_case("limits");
    host(HOST_CONFIGURE, CONFIG_B);
    unmatched_event = int'(info_file[INFO_UNMATCHED_EVENT]);
    stored = event_count(unmatched_event, 0);
    bad = event_count(unmatched_event, 1);
    truncated = event_count(unmatched_event, 2);
    $display("event %0d: %0d stubs stored, %0d bad, %0d lanes truncated", unmatched_event, stored, bad, truncated);
    #(0.013 + 0.001 * random_below(960));
    set_rst_n(1'b0);
    core_reset_flush();
    queue_events(unmatched_event, 1, 1);
    ring_commit(tag);
    ring_wait(tag);
    wait_ring(3);
    expect_config(CONFIG_B);
    first_access_armed = 1'b1;
    set_rst_n(1'b1);
    wait_traffic_done();
    host(HOST_SETTLE, 0);
    counters_expected = '{16'd1, 16'(bad), 16'(truncated > 0), 16'(stored), 16'd0, 16'hFFFF, 16'd0};
    compare_counters("after one event that cfg_b leaves unmatched");
  endtask

  // ring reset in mid-traffic
  task automatic matrix_ring_reset_traffic();
    logic [15:0] events_expected;
    logic [15:0] bad_expected;
    logic [15:0] truncated_expected;
    logic [15:0] unmatched_expected;
    begin_case("ring_rst_n alone at its minimum length in mid-traffic on lanes, stream and ring");
    fresh_engine("small", CONFIG_A);
    take_counters();
    ready_mode = 1;
    ready_gap_percent = 20;
    lane_gap_percent = 10;
    start_traffic(0);
    wait_events(2);
    ring_traffic = 1;
    line_up_traffic();
    apply_reset(1'b0, 1'b1);
    wait_events(3);
    quiet_ring();
    host(HOST_SAMPLE, 8);
    stop_traffic();
    wait_traffic_done();
    events_expected = 16'(schedule.size() - core_reset_mark);
    bad_expected = counters_expected[1];
    truncated_expected = counters_expected[2];
    unmatched_expected = counters_expected[3];
    take_counters();
    if (events_read != events_expected || bad_stubs_read != bad_expected || truncated_read != truncated_expected
        || unmatched_read != unmatched_expected)
      fail($sformatf("EVENTS %0d BAD_STUBS %0d TRUNCATED %0d UNMATCHED %0d after the ring reset, expected %0d %0d %0d %0d",
                     events_read, bad_stubs_read, truncated_read, unmatched_read, events_expected, bad_expected,
                     truncated_expected, unmatched_expected));
    lane_gap_percent = 0;
    ready_mode = 0;
  endtask

  // frames right after a ring reset
  task automatic matrix_ring_first_access(input int header_edge);
    logic [15:0] header;
    logic [15:0] value;
    int tag;
    real start_ns;
    begin_case($sformatf("ring_rst_n alone, a write whose header enters at ring edge %0d after the reset, then frames back to back",
                         header_edge));
    quiet_ring();
    header = {2'b00, OP_WRITE, 4'(NODE_TOP), 8'(ADDR_WIN_LO + 1)};
    value = ~staged[NODE_TOP][ADDR_WIN_LO + 1] & 16'h3FFF;
    @(posedge ring_clk);
    #(1.0 + 0.001 * random_below(8000));
    ring_armed = 1'b1;
    set_ring_rst_n(1'b0);
    start_ns = $realtime;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    while ($realtime - start_ns < RING_RESET_CYCLES * RING_PERIOD_NS)
      @(posedge ring_clk);
    if (header_edge == 1) begin
      ring_ghost.push_back({1'b1, header});
      @(posedge ring_clk);
    end else begin
      ring_early.push_back({1'b1, header});
    end
    #1.0;
    set_ring_rst_n(1'b1);
    ring_early.push_back({1'b1, value});
    ring_read(NODE_TOP, ADDR_WIN_LO + 1, tag);
    ring_read(random_below(NODE_TOP), ADDR_A + random_below(26), tag);
    ring_gap(2);
    ring_read(NODE_TOP, ADDR_WIN_LO + 1, tag);
    ring_wait(tag);
  endtask

  // both resets with the shortest overlap
  task automatic apply_staggered(input bit core_first, input bit core_released_first);
    real overlap_ns;
    real lead_ns;
    real tail_ns;
    overlap_ns = RING_RESET_CYCLES * RING_PERIOD_NS + 0.05;
    lead_ns = 1.0 + 0.001 * random_below(30000);
    tail_ns = 1.0 + 0.001 * random_below(30000);
    #(0.013 + 0.001 * random_below(960));
    scramble = 1'b0;
    if (core_first) begin
      reset_armed = 1'b1;
      set_rst_n(1'b0);
      core_reset_flush();
    end else begin
      ring_armed = 1'b1;
      set_ring_rst_n(1'b0);
    end
    #(lead_ns);
    if (core_first) begin
      ring_armed = 1'b1;
      set_ring_rst_n(1'b0);
    end else begin
      reset_armed = 1'b1;
      set_rst_n(1'b0);
      core_reset_flush();
    end
    model_power_on();
    #(overlap_ns);
    if (core_released_first)
      set_rst_n(1'b1);
    else
      set_ring_rst_n(1'b1);
    #(tail_ns);
    set_rst_n(1'b1);
    set_ring_rst_n(1'b1);
    $display("first reset %0.3f ns ahead, overlap %0.3f ns, first release %0.3f ns ahead", lead_ns, overlap_ns, tail_ns);
  endtask

  task automatic matrix_staggered();
    string first_asserted;
    string first_released;
    for (int order = 0; order < 4; order++) begin
      first_asserted = order < 2 ? "rst_n" : "ring_rst_n";
      first_released = order % 2 == 0 ? "rst_n" : "ring_rst_n";
      begin_case($sformatf("both resets overlapping for their minimum, %s asserted first and %s released first",
                           first_asserted, first_released));
      stop_traffic();
      wait_traffic_done();
      quiet_ring();
      reset_armed = 1'b0;
      ring_armed = 1'b0;
      scramble = 1'b1;
      wait_clk(150 + random_below(100));
      queue_at_reset = 3;
      first_access_armed = 1'b1;
      apply_staggered(order < 2, order % 2 == 0);
      first_access_armed = 1'b0;
      check_power_on_state(1'b0);
      wait_traffic_done();
      check_counters_since_reset();
    end
    host(HOST_CONFIGURE, CONFIG_A);
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_A);
    queue_events(0, 3, 1);
    wait_traffic_done();
  endtask

  // core reset and ring reset in turn
  // The staged values are read without the host's own check, so that a point gives one line however many
  // registers it changed.
  task automatic read_staged_registers(output int changed, output string first_change);
    int tags [$];
    int nodes [$];
    int addresses [$];
    int tag;
    for (int node = 0; node < NODES; node++) begin
      for (int address = 0; address < 256; address++) begin
        if (register_mask(node, address) == 16'h0)
          continue;
        ring_frame(OP_READ, node, address, 16'(random_word()), CHECK_ACCEPT, 1'b0, 16'h0, 16'h0, tag);
        tags.push_back(tag);
        nodes.push_back(node);
        addresses.push_back(address);
      end
    end
    ring_wait(tag);
    changed = 0;
    first_change = "";
    foreach (tags[index]) begin
      if (!reply_done[tags[index]] || reply_data[tags[index]] != staged[nodes[index]][addresses[index]]) begin
        if (changed == 0)
          first_change = $sformatf("node %0d address %02h reads %04h, expected %04h", nodes[index], addresses[index],
                                   reply_data[tags[index]], staged[nodes[index]][addresses[index]]);
        changed++;
      end
    end
  endtask

  task automatic resets_in_turn(input bit core_first, input real gap_ns);
    real hold_ns;
    int changed;
    string first_change;
    hold_ns = RING_RESET_CYCLES * RING_PERIOD_NS + 0.05;
    @(posedge ring_clk);
    #(0.013 + 0.001 * random_below(9900));
    if (core_first) begin
      set_rst_n(1'b0);
      core_reset_flush();
      #(hold_ns);
      set_rst_n(1'b1);
      #(gap_ns);
      set_ring_rst_n(1'b0);
      #(hold_ns);
      set_ring_rst_n(1'b1);
    end else begin
      set_ring_rst_n(1'b0);
      #(hold_ns);
      set_ring_rst_n(1'b1);
      #(gap_ns);
      set_rst_n(1'b0);
      core_reset_flush();
      #(hold_ns);
      set_rst_n(1'b1);
    end
    read_staged_registers(changed, first_change);
    if (changed > 0) begin
      fail($sformatf("%0d staged registers changed, first %s", changed, first_change));
      host(HOST_CONFIGURE, CONFIG_A);
    end
  endtask

  task automatic matrix_resets_in_turn();
    real gap_ns;
    string first;
    string second;
    begin_case("rst_n and ring_rst_n one after the other, each for its minimum length");
    quiet_ring();
    ring_armed = 1'b1;
    for (int order = 0; order < 2; order++) begin
      first = order == 0 ? "rst_n" : "ring_rst_n";
      second = order == 0 ? "ring_rst_n" : "rst_n";
      for (int point = 0; point < RESET_GAP_POINTS; point++) begin
        gap_ns = 0.5 + 19.0 * point / (RESET_GAP_POINTS - 1);
        sweep_point($sformatf("%s released %0.2f ns before %s fell", first, gap_ns, second));
        resets_in_turn(order == 0, gap_ns);
      end
    end
    reset_case = case_label;
    host(HOST_COMMIT_SETTLE, 0);
    expect_config(CONFIG_A);
    queue_events(random_below(case_events), 1, 1);
    wait_traffic_done();
  endtask

  // ring reset across the commit handshake
  task automatic matrix_ring_reset_commit();
    int tag;
    int status_tag;
    int next;
    bit pending;
    bit returned;
    begin_case("ring_rst_n in each ring cycle of the commit handshake");
    next = staged_config == CONFIG_A ? CONFIG_C : CONFIG_A;
    configure_change(next, 1'b1);
    for (int offset = 0; offset <= ring_latency + 10; offset++) begin
      sweep_point($sformatf("ring_rst_n %0d ring cycles after the commit entered", offset));
      ring_commit(tag);
      while (reply_sent_edge[tag] == 0 || ring_edges < reply_sent_edge[tag] + longint'(offset))
        @(posedge ring_clk);
      #(0.5 + 0.001 * random_below(9000));
      ring_armed = 1'b1;
      set_ring_rst_n(1'b0);
      #(RING_RESET_CYCLES * RING_PERIOD_NS + 0.05);
      ring_frame(OP_READ, NODE_TOP, ADDR_STATUS, 16'h0, CHECK_ACCEPT, 1'b0, 16'h0, 16'hFFFC, status_tag);
      set_ring_rst_n(1'b1);
      ring_wait(status_tag);
      pending = reply_data[status_tag][0];
      returned = reply_data[status_tag][1];
      if (offset >= 4 && offset <= ring_latency - 4 && !(pending && !returned))
        fail($sformatf("top STATUS %04h, but the frame was lost", reply_data[status_tag]));
      if (offset > ring_latency && pending && !returned)
        fail($sformatf("top STATUS %04h, but the frame had returned", reply_data[status_tag]));
      if (!(pending && returned))
        ring_commit(tag);
      wait_ring(ring_latency);
      host(HOST_SETTLE, 0);
      expect_config(next);

      // A ring reset loses writes in flight, so the next ones must have returned before the commit.
      next = next == CONFIG_A ? CONFIG_C : CONFIG_A;
      configure_change(next, 1'b0);
      queue_events(random_below(case_events), 1, 1);
      wait_traffic_done();
      quiet_ring();
    end
  endtask

  // core reset across the commit handshake
  // The core side changes state from the frame's return to the tiles' acknowledges, and again from the fall
  // of the requests to the fall of the acknowledges. Offsets count from ring cycle latency - 4 of the commit.
  task automatic matrix_core_reset_commit();
    int tag;
    int next;
    longint anchor;
    begin_case("rst_n in each clk cycle of the commit handshake, with the core idle");
    next = CONFIG_A;
    for (int offset = 26; offset <= 86; offset++) begin
      if (offset == 47)
        offset = 56;
      sweep_point($sformatf("rst_n %0d clk cycles after ring cycle %0d of the commit", offset, ring_latency - 4));
      next = next == CONFIG_A ? CONFIG_C : CONFIG_A;
      configure_change(next, 1'b0);
      ring_commit(tag);
      while (reply_sent_edge[tag] == 0)
        @(posedge ring_clk);
      anchor = reply_sent_edge[tag] + longint'(ring_latency) - 4;
      while (ring_edges < anchor)
        @(posedge ring_clk);
      wait_clk(offset);
      apply_reset(1'b1, 1'b0);
      host(HOST_SETTLE, 3);
      if (commit_outstanding)
        host(HOST_COMMIT_SETTLE, 0);
      pending_config = next;
      queue_events(random_below(case_events), 1, 1);
      wait_traffic_done();
    end
  endtask

  // core reset around a held apply
  // With the stream held, seven events that each leave one empty word hold back the last swap token, and the
  // apply of a returned commit waits behind it. Raising trk_tready then places the apply at a clk cycle that
  // the bench chooses, at any phase of ring_clk.
  task automatic matrix_core_reset_apply(input int first, input int last);
    int tag;
    int next;
    int shortest;
    begin_case("rst_n in each clk cycle around an apply held behind a swap token, at five phases of ring_clk");
    shortest = 0;
    for (int event_index = 1; event_index < case_events; event_index++)
      if (event_words(event_index) < event_words(shortest))
        shortest = event_index;
    apply_reset(1'b1, 1'b0);
    next = CONFIG_A;
    for (int phase = 0; phase < 10; phase += 2) begin
      for (int offset = first; offset <= last; offset++) begin
        sweep_point($sformatf("trk_tready %0d clk cycles after a ring edge, rst_n %0d clk cycles after trk_tready", phase,
                              offset));
        next = next == CONFIG_A ? CONFIG_C : CONFIG_A;
        fitter_hold = 1'b1;
        queue_events(shortest, 7, 0);
        configure_change(next, 1'b0);
        ring_commit(tag);
        wait_lanes_sent();
        wait_clk(100);
        ring_wait(tag);
        wait_ring(3);
        @(posedge ring_clk);
        wait_clk(phase);
        fitter_hold = 1'b0;
        wait_clk(offset);
        apply_reset(1'b1, 1'b0);
        host(HOST_SETTLE, 2);
        if (commit_outstanding)
          host(HOST_COMMIT_SETTLE, 0);
        pending_config = next;
        queue_events(random_below(case_events), 1, 1);
        wait_traffic_done();
        apply_reset(1'b1, 1'b0);
      end
    end
  endtask

  // both resets across the commit handshake
  task automatic matrix_power_on_commit();
    int tag;
    begin_case("both resets in each ring cycle of the commit handshake");
    for (int offset = 0; offset <= ring_latency + 12; offset++) begin
      sweep_point($sformatf("both resets %0d ring cycles after the commit entered", offset));
      ring_write(NODE_ALL_TILES, ADDR_THRESHOLD, 16'(random_word()), tag);
      ring_write(NODE_TOP, ADDR_WIN_HI + random_below(4), 16'(random_word()), tag);
      ring_commit(tag);
      while (reply_sent_edge[tag] == 0 || ring_edges < reply_sent_edge[tag] + longint'(offset))
        @(posedge ring_clk);
      #(0.5 + 0.001 * random_below(8000));
      power_on();
      host(HOST_STATUS, 0);
      if (status_pending != '0 || status_returned)
        fail($sformatf("requests %b returned %0d after both resets", status_pending, status_returned));
      ring_read(random_below(NODE_TOP), ADDR_THRESHOLD, tag);
      ring_read(NODE_TOP, ADDR_WIN_HI + random_below(4), tag);
      if (offset % 4 == 0) begin
        queue_events(random_below(case_events), 1, 1);
        wait_traffic_done();
      end
    end
  endtask

  // resets across the snapshot handshake
  task automatic matrix_snapshot();
    begin_case("ring_rst_n in each ring cycle of the counter snapshot handshake");
    fresh_engine("small", CONFIG_A);
    queue_events(0, 3, 1);
    wait_traffic_done();
    take_counters();
    for (int offset = 0; offset < 8; offset++) begin
      sweep_point($sformatf("second ring_rst_n %0d ring cycles after the first", offset));
      apply_reset(1'b0, 1'b1);
      wait_ring(offset);
      apply_reset(1'b0, 1'b1);
      compare_counters("after the ring resets");
    end

    begin_case("rst_n in each clk cycle of the counter snapshot handshake");
    // Every second reset is followed by an event, so a snapshot left from before the reset reads differently.
    for (int offset = 0; offset < 30; offset++) begin
      sweep_point($sformatf("rst_n %0d clk cycles after ring_rst_n rose", offset));
      apply_reset(1'b0, 1'b1);
      wait_clk(offset);
      apply_reset(1'b1, 1'b0);
      queue_events(random_below(case_events), offset % 2, 1);
      wait_traffic_done();
      check_counters_since_reset();
    end
  endtask

  task automatic test_resets();
    error_limit = 100;
    matrix_random_start();
    matrix_core_reset_traffic();
    matrix_core_first_access();
    matrix_ring_reset_traffic();
    matrix_ring_first_access(1);
    matrix_ring_first_access(2);
    fresh_engine("small", CONFIG_A);
    matrix_staggered();
    matrix_resets_in_turn();
    matrix_ring_reset_commit();
    matrix_core_reset_commit();
    matrix_core_reset_apply(4, 8);
    matrix_power_on_commit();
    matrix_snapshot();
    reset_case = "";
  endtask

  // MAIN
  initial begin
    string period_text;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    stub_valid = '0;
    stub_data = '0;
    trk_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    error_count = 0;
    error_limit = 5;
    ring_traffic = 0;
    core_reset_mark = 0;
    queue_at_reset = 0;
    first_access_armed = 1'b0;
    reset_case = "";
    clk_cycle = 0;
    ring_edges = 0;
    reset_armed = 1'b0;
    ring_armed = 1'b0;
    scramble = 1'b0;
    traffic_continuous = 1'b0;
    traffic_next = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_position[lane] = 0;
      lane_word[lane] = 0;
      lane_accepted[lane] = 0;
    end
    lane_gap_percent = 0;
    stalled_lane = -1;
    pace_cycles = 0;
    pace_first = 0;
    pace_start = 0;
    ring_valid_tally = 0;
    ring_valid_asserts = 0;
    ring_valid_edges = 0;
    rst_n_changed_ns = 0.0;
    ring_rst_n_changed_ns = 0.0;
    ready_mode = 0;
    ready_gap_percent = 0;
    stall_left = 0;
    fitter_hold = 1'b0;
    hold_valid = 1'b0;
    hold_data = '0;
    hold_last = 1'b0;
    score_position = 0;
    last_handshake_cycle = 0;
    active_config = RESET_CONFIG;
    pending_config = NO_CONFIG;
    clear_seen = 1'b0;
    events_after_clear = 0;
    events_checked = 0;
    switches = 0;
    ring_edge_count = 0;
    ring_header_sent = 1'b0;
    ring_rx_phase = 1'b0;
    ring_rx_header = '0;
    ring_latency = -1;
    next_tag = 0;
    host_requested = 0;
    host_finished = 0;
    for (int tag = 0; tag < MAX_TAGS; tag++)
      reply_sent_edge[tag] = 0;
    model_power_on();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    watchdog_ns = 400000.0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog after %0.0f ns, %0d events checked", watchdog_ns, events_checked);
        $finish;
      end
    join_none

    if (test_name == "workload") begin
      run_throughput("even", 1'b1);
      run_latency_figure();
    end else if (test_name == "sorted") begin
      run_throughput("sorted", 1'b0);
      run_orders(1'b1);
    end else if (test_name == "quarters") begin
      run_throughput("quarters", 1'b0);
      run_orders(1'b0);
    end else if (test_name == "stalls")
      test_stalls();
    else if (test_name == "corners")
      test_corners();
    else if (test_name == "limits")
      test_limits();
    else if (test_name == "commits")
      test_commits();
    else if (test_name == "poweron")
      test_poweron();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "ring_reset")
      test_ring_reset();
    else if (test_name == "banks")
      test_banks();
    else if (test_name == "resets")
      test_resets();
    else
      fail($sformatf("unknown test %s", test_name));

    wait_clk(50);
    if (ring_outbox.size() != 0 || ring_sent.size() != 0)
      fail($sformatf("%0d ring words unsent, %0d frames unanswered", ring_outbox.size(), ring_sent.size()));
    if (received_words.size() != 0)
      fail($sformatf("%0d track words without tlast at the end", received_words.size()));
    $display("%0d events checked, %0d ring frames, %0d clk cycles, %0.0f ns", events_checked, next_tag, clk_cycle,
             $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
