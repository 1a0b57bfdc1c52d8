`timescale 1ns/1ps

// Self-checking top-level testbench of the OCU
module ocu_tb;

  import ocu_pkg::*;
  import ocu_tb_pkg::*;

  // Cycles from the accepted closing beat to the start of scoring
  localparam int CLOSE_DEPTH = 13;

  // Fixed schedule from the first coefficient read to m_axis_tvalid
  localparam int SCORE_CYCLES = (160 + LANES - 1) / LANES + 10;

  // Edge that takes the first beat after the release of rst_n: synchronizer,
  // link table clear, s_axis_tready register, then the transfer edge
  localparam int READY_DELAY = 2 + LABELS + 1 + 1;

  localparam int MAX_DELAY = 4;
  localparam int RESET_EDGES = 8;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int DRAIN_LIMIT = 4096;
  localparam int TAIL_CYCLES = 500;
  localparam int SHOW_LIMIT = 5;
  localparam int PASSTHRU_TARGET = 2;
  localparam real SUSTAINED_TARGET = 0.95;
  localparam real LATENCY_TARGET = 160.0 / LANES + 11.0;

  // Ports
  logic clk;
  logic rst_n;
  logic [TDATA_BITS-1:0] s_axis_tdata;
  logic [1:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [RAW_BITS-1:0] raw_in;
  logic [RAW_BITS-1:0] raw_out;
  logic [RESULT_BITS-1:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ocu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .raw_in        (raw_in),
    .raw_out       (raw_out),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  string case_dir;
  string case_base;
  int unsigned seed;
  int idle_every;
  stall_mode_t stall_mode;
  bit measure_sustained;
  bit measure_peak;

  // Case contents
  string case_names[$];
  in_record_t records[$];
  out_beat_t expected[$];
  int unsigned total_beats;
  int packet_ends[$];
  int accept_edge[];
  int beat_record[];

  // Pass control
  bit pass_active;
  bit pass_complete;
  bit finished;
  int reset_edges;
  int reset_check_from;
  int release_edge;
  int ready_delay;

  // Input side
  int record_index;
  int repeat_index;
  int beat_index;
  bit input_taken;
  bit config_seen;
  longint pixel_transfers;
  longint pixel_stalls;

  // Output side
  int expected_index;
  bit out_held;
  logic [RESULT_BITS-1:0] held_data;
  logic held_last;
  int rise_edge;
  int last_out_edge;
  int mismatches;
  int drain_idle;
  int tail_count;
  int worst_latency;
  int latency_count;
  int stalled_cycles;
  int stall_stretch;
  int longest_stall;
  int held_cycles;

  // Watchdog
  int edge_count;
  int last_progress_edge;
  int max_edges;

  // Front end states that the observed s_axis_tready allows
  front_state_t fronts[$];
  bit fronts_active;
  longint ready_checked;
  int fronts_most;

  // Pass-through
  logic [RAW_BITS-1:0] raw_history [MAX_DELAY+1];
  int raw_mismatch [MAX_DELAY+1];
  int raw_checked;

  // Stimulus for the next falling edge
  logic next_tvalid;
  logic [TDATA_BITS-1:0] next_tdata;
  logic [1:0] next_tuser;
  logic next_tlast;
  logic next_tready;
  logic [RAW_BITS-1:0] next_raw;
  logic [31:0] gap_random;
  logic [31:0] stall_random;
  logic [31:0] raw_random;
  int stall_phase;
  int stall_left;

  function automatic void fail(string reason);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // Nothing may follow the verdict line
  function automatic void note(string text);
    if (!finished)
      $display("%s", text);
  endfunction

  task automatic run_clock(int period_ps);
    int high_ps;
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  endtask

  // Case files

  function automatic bit load_inputs(string path);
    int fd;
    int line_number;
    string line;
    word_list_t words;
    in_record_t record;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return 0;
    end
    records.delete();
    packet_ends.delete();
    total_beats = 0;
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (is_blank(line))
        continue;
      words = split_words(line);
      if (words.size() != 4 || !is_decimal(words[0]) || !is_decimal(words[1])
          || !is_decimal(words[2]) || !is_hex(words[3], IN_DIGITS)
          || words[0].atoi() < 1 || words[1].atoi() > 3 || words[2].atoi() > 1) begin
        $fclose(fd);
        fail($sformatf("%s line %0d is not <repeat> <tuser> <tlast> <tdata>", path, line_number));
        return 0;
      end
      count = words[0].atoi();
      record.count = count;
      record.tuser = 2'(words[1].atoi());
      record.tlast = 1'(words[2].atoi());
      void'($sscanf(words[3], "%h", record.data));
      record.top_class = top_class_of(record.data);
      records.push_back(record);
      total_beats += record.count;
      if (record.tuser[1] && record.tlast)
        packet_ends.push_back(int'(total_beats) - 1);
    end
    $fclose(fd);
    if (total_beats == 0) begin
      fail({path, " holds no beat"});
      return 0;
    end
    return 1;
  endfunction

  function automatic bit load_expected(string path);
    int fd;
    int line_number;
    string line;
    word_list_t words;
    out_beat_t beat;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return 0;
    end
    expected.delete();
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (is_blank(line))
        continue;
      words = split_words(line);
      if (words.size() != 4 || !is_decimal(words[0]) || !is_hex(words[1], OUT_DIGITS)
          || !is_decimal(words[2]) || !is_decimal(words[3])
          || words[0].atoi() > 1 || words[2].atoi() > KIND_LINE_CLOSE
          || words[3].atoi() >= int'(total_beats)) begin
        $fclose(fd);
        fail($sformatf("%s line %0d is not <tlast> <data> <kind> <beat>", path, line_number));
        return 0;
      end
      beat.tlast = 1'(words[0].atoi());
      void'($sscanf(words[1], "%h", beat.data));
      beat.kind = words[2].atoi();
      beat.beat = words[3].atoi();
      expected.push_back(beat);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit case_exists(string name);
    int fd;
    fd = $fopen({case_dir, "/", name, ".in"}, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // A run takes NAME.in, or NAME_0.in to NAME_15.in in that order
  function automatic void find_cases();
    string name;
    case_names.delete();
    if (case_exists(case_base))
      case_names.push_back(case_base);
    for (int i = 0; i < 16; i++) begin
      name = $sformatf("%s_%0d", case_base, i);
      if (case_exists(name))
        case_names.push_back(name);
    end
    if (case_names.size() == 0)
      fail($sformatf("no case %s/%s.in or %s_N.in", case_dir, case_base, case_base));
  endfunction

  function automatic void load_case(string name);
    if (!load_inputs({case_dir, "/", name, ".in"}))
      return;
    if (!load_expected({case_dir, "/", name, ".out"}))
      return;
    accept_edge = new[total_beats];
    beat_record = new[total_beats];
    begin
      int beat;
      beat = 0;
      foreach (records[i])
        for (int r = 0; r < int'(records[i].count); r++) begin
          beat_record[beat] = i;
          beat++;
        end
    end
  endfunction

  // Checks on every rising edge

  function automatic void check_passthru();
    for (int delay = MAX_DELAY; delay > 0; delay--)
      raw_history[delay] = raw_history[delay-1];
    raw_history[0] = raw_in;
    if (edge_count <= MAX_DELAY + 1)
      return;
    raw_checked++;
    for (int delay = 0; delay <= MAX_DELAY; delay++)
      if (raw_out !== raw_history[delay])
        raw_mismatch[delay]++;
  endfunction

  // Run queue credit behind s_axis_tready

  // Most tokens that the beats taken and not yet stepped, and a plain pixel on
  // the port while tready is high, can push, over every foreground or belt
  // choice for their pixels
  function automatic int token_bound(front_state_t state, bit port_ready);
    int waiting_beats;
    int slots;
    int best;
    int pushes;
    bit run;
    bit line;
    bit configuration;
    bit start;
    bit last;
    bit foreground;
    in_record_t beat;
    waiting_beats = beat_index - state.head;
    slots = waiting_beats + int'(port_ready);
    best = 0;
    for (int choice = 0; choice < (1 << slots); choice++) begin
      run = state.run_open;
      line = state.line_open;
      pushes = 0;
      for (int slot = 0; slot < slots; slot++) begin
        if (slot < waiting_beats) begin
          beat = records[beat_record[state.head + slot]];
          configuration = beat.tuser[1];
          start = beat.tuser[0];
          last = beat.tlast;
        end else begin
          configuration = 0;
          start = 0;
          last = 0;
        end
        foreground = choice[slot];
        if (configuration) begin
          pushes += int'(run) + int'(line) + 1;
          run = 0;
          line = 0;
        end else begin
          if (start && line) begin
            pushes += int'(run) + 1;
            run = 0;
          end
          if (last) begin
            pushes += int'(run || foreground) + 1;
            run = 0;
            line = 0;
          end else begin
            pushes += int'(run && !foreground);
            run = foreground;
            line = 1;
          end
        end
      end
      if (pushes > best)
        best = pushes;
    end
    return best;
  endfunction

  // One cycle of the front end: the step for the oldest beat not yet stepped,
  // the queue count, and the tready that the cycle gives for the next one.
  // The matcher takes a token (pop) and the frame's summary is queued (done)
  // at times that the bench does not see, so both are inputs here.
  function automatic front_state_t front_cycle(front_state_t state, bit ready_now, bit pop, bit done);
    front_state_t next;
    in_record_t beat;
    int waiting_beats;
    int committed;
    int line_x;
    int step_tokens;
    bit head_valid;
    bit configuration;
    bit start;
    bit at_width;
    bit ends_line;
    bit foreground;
    bit want_end_line;
    bit want_end_frame;
    bit want_discard;
    bit want_pixel;
    bit fits;
    bit apply;
    bit head_pop;
    int run_push;
    int mark_push;

    next = state;
    waiting_beats = beat_index - state.head;
    committed = state.staged + state.pending + state.queued;
    head_valid = waiting_beats > 0;
    beat = head_valid ? records[beat_record[state.head]] : '{default: 0};
    configuration = head_valid && beat.tuser[1];
    start = beat.tuser[0];
    line_x = state.line_open ? state.x_next : 0;
    at_width = line_x + 1 == state.width;
    ends_line = beat.tlast || at_width;
    foreground = beat.top_class != state.belt;

    // Step of the head beat
    want_end_line = head_valid && state.line_open && (configuration || start);
    want_end_frame = configuration && !state.line_open && !state.in_packet;
    want_discard = head_valid && !configuration && state.discarding && !start;
    want_pixel = head_valid && !configuration && !(state.line_open && start) && !want_discard;
    if (want_end_line)
      step_tokens = 1 + int'(state.run_open);
    else if (want_end_frame)
      step_tokens = 1;
    else if (want_pixel)
      step_tokens = ends_line ? 2 : int'(state.run_open);
    else
      step_tokens = 0;
    fits = committed + step_tokens <= RUN_QUEUE_DEPTH;
    apply = configuration && !state.line_open && state.in_packet && !state.waiting;
    head_pop = (want_pixel && fits) || want_discard || apply;

    // Tready for the next cycle
    next.ready = waiting_beats - int'(head_pop) + int'(ready_now) <= 1
              && committed + token_bound(state, ready_now) <= RUN_QUEUE_DEPTH;

    // Tokens of the step, counted from the next cycle on
    run_push = 0;
    mark_push = 0;
    if (want_end_line && fits) begin
      run_push = int'(state.run_open);
      mark_push = 1;
      next.run_open = 0;
      next.line_open = 0;
    end else if (want_end_frame && fits) begin
      mark_push = 1;
      next.discarding = 0;
      next.in_packet = 1;
      next.waiting = 1;
    end else if (want_pixel && fits) begin
      run_push = int'((state.run_open && !foreground) || (ends_line && (state.run_open || foreground)));
      mark_push = int'(ends_line);
      next.run_open = foreground && !ends_line;
      next.line_open = !ends_line;
      next.x_next = (line_x + 1) % WIDTH_MAX;
      next.discarding = !beat.tlast && at_width;
      next.in_packet = 0;
    end
    if (want_discard && beat.tlast)
      next.discarding = 0;
    if (state.waiting && done)
      next.waiting = 0;
    if (apply) begin
      if (beat.data[3:0] == OP_WIDTH && beat.data[31:16] != 0 && int'(beat.data[31:16]) <= WIDTH_MAX)
        next.width = int'(beat.data[31:16]);
      if (beat.data[3:0] == OP_BELT)
        next.belt = int'(beat.data[18:16]);
      if (beat.tlast)
        next.in_packet = 0;
    end
    next.head = state.head + int'(head_pop);
    next.queued = state.queued + state.pending - int'(pop);
    next.pending = state.staged;
    next.staged = run_push + mark_push;
    return next;
  endfunction

  function automatic front_state_t front_after_reset();
    front_state_t state;
    state = '{default: 0};
    state.width = WIDTH_MAX;
    state.ready = 1;
    return state;
  endfunction

  // Called at each rising edge out of reset, before the edge's transfer is
  // counted. Tracking starts at the first cycle with s_axis_tready high.
  function automatic void check_ready();
    front_state_t kept[$];
    front_state_t next;
    bit known;
    if (!fronts_active) begin
      if (s_axis_tready !== 1'b1)
        return;
      fronts_active = 1;
      fronts.delete();
      fronts.push_back(front_after_reset());
    end
    foreach (fronts[i])
      if (fronts[i].ready == s_axis_tready)
        kept.push_back(fronts[i]);
    if (kept.size() == 0) begin
      fail($sformatf("s_axis_tready %b at edge %0d after %0d input beats, which no run queue state allows",
                     s_axis_tready, edge_count, beat_index));
      return;
    end
    ready_checked++;
    fronts.delete();
    foreach (kept[i])
      for (int pop = 0; pop <= int'(kept[i].queued > 0); pop++)
        for (int done = 0; done <= int'(kept[i].waiting); done++) begin
          next = front_cycle(kept[i], s_axis_tready, 1'(pop), 1'(done));
          if (beat_index - next.head > 3)
            continue;
          known = 0;
          foreach (fronts[j])
            if (fronts[j] == next)
              known = 1;
          if (!known)
            fronts.push_back(next);
        end
    if (fronts.size() > fronts_most)
      fronts_most = fronts.size();
  endfunction

  function automatic void restart_pass();
    record_index = 0;
    repeat_index = 0;
    beat_index = 0;
    config_seen = 0;
    expected_index = 0;
    out_held = 0;
    last_out_edge = -1;
    drain_idle = 0;
    tail_count = 0;
    pass_complete = 0;
    last_progress_edge = edge_count;
  endfunction

  function automatic void take_input();
    bit pixel;
    if (!s_axis_tvalid)
      return;
    pixel = !s_axis_tuser[1];
    if (!s_axis_tready) begin
      if (beat_index > 0)
        held_cycles++;
      if (pixel && config_seen)
        pixel_stalls++;
      return;
    end
    input_taken = 1;
    accept_edge[beat_index] = edge_count;
    if (pixel && config_seen)
      pixel_transfers++;
    if (!pixel && s_axis_tlast)
      config_seen = 1;
    beat_index++;
    repeat_index++;
    if (repeat_index == int'(records[record_index].count)) begin
      record_index++;
      repeat_index = 0;
    end
    last_progress_edge = edge_count;
  endfunction

  function automatic void note_latency(out_beat_t want);
    int close_edge;
    int latency;
    close_edge = accept_edge[want.beat];
    if (stall_mode != STALL_NONE || last_out_edge >= close_edge)
      return;
    latency = rise_edge - close_edge - CLOSE_DEPTH;
    if (latency != SCORE_CYCLES)
      fail($sformatf("result beat %0d valid %0d cycles after its closing beat %0d, not %0d",
                     expected_index, rise_edge - close_edge, want.beat, CLOSE_DEPTH + SCORE_CYCLES));
    if (latency_count == 0 || latency > worst_latency)
      worst_latency = latency;
    latency_count++;
  endfunction

  function automatic void take_output();
    out_beat_t want;
    if (out_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data
                     || m_axis_tlast !== held_last)) begin
      fail($sformatf("result beat %0d changed or withdrawn before it was taken", expected_index));
      return;
    end
    if (m_axis_tvalid !== 1'b1) begin
      out_held = 0;
      return;
    end
    if (!out_held)
      rise_edge = edge_count;
    if (!m_axis_tready) begin
      stalled_cycles++;
      stall_stretch++;
      if (stall_stretch > longest_stall)
        longest_stall = stall_stretch;
    end else begin
      stall_stretch = 0;
    end
    if (!m_axis_tready) begin
      out_held = 1;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      return;
    end
    out_held = 0;
    drain_idle = 0;
    last_progress_edge = edge_count;
    if (expected_index >= expected.size()) begin
      fail($sformatf("extra result beat %0d: %b %h", expected_index, m_axis_tlast, m_axis_tdata));
      return;
    end
    want = expected[expected_index];
    if (int'(want.beat) >= beat_index) begin
      fail($sformatf("result beat %0d left before its closing input beat %0d was taken",
                     expected_index, want.beat));
      return;
    end
    if (m_axis_tlast !== want.tlast || m_axis_tdata !== want.data) begin
      mismatches++;
      if (mismatches <= SHOW_LIMIT)
        note($sformatf("result beat %0d: got %b %h, expected %b %h (kind %0d, closing beat %0d)",
                       expected_index, m_axis_tlast, m_axis_tdata, want.tlast, want.data,
                       want.kind, want.beat));
      if (mismatches >= SHOW_LIMIT)
        fail($sformatf("%0d wrong result beats", mismatches));
    end else if (want.kind == KIND_FIRST_CLOSE) begin
      note_latency(want);
    end
    last_out_edge = edge_count;
    expected_index++;
  endfunction

  function automatic void watch_progress();
    bit inputs_done;
    inputs_done = beat_index >= int'(total_beats);
    if (inputs_done && expected_index < expected.size()) begin
      if (m_axis_tready && m_axis_tvalid !== 1'b1)
        drain_idle++;
      if (drain_idle > DRAIN_LIMIT)
        fail($sformatf("missing result beats: %0d of %0d taken, none for %0d cycles",
                       expected_index, expected.size(), DRAIN_LIMIT));
    end
    if (inputs_done && expected_index >= expected.size()) begin
      if (mismatches > 0)
        fail($sformatf("%0d wrong result beats", mismatches));
      tail_count++;
      if (tail_count >= TAIL_CYCLES)
        pass_complete = 1;
    end
    if (edge_count - last_progress_edge > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d input beats and %0d of %0d result beats taken",
                     PROGRESS_LIMIT, beat_index, total_beats, expected_index, expected.size()));
  endfunction

  // Stimulus for the next cycle

  function automatic void present_beat();
    next_tvalid = 1'b1;
    next_tdata = records[record_index].data;
    next_tuser = records[record_index].tuser;
    next_tlast = records[record_index].tlast;
  endfunction

  // Beat 0 is offered during reset, so that it is taken in the first cycle
  // that s_axis_tready allows.
  function automatic void plan_input();
    if (!pass_active || beat_index >= int'(total_beats)) begin
      next_tvalid = 1'b0;
    end else if (rst_n == 1'b0) begin
      present_beat();
    end else if (s_axis_tvalid && !input_taken) begin
      next_tvalid = 1'b1;
    end else begin
      gap_random = xorshift(gap_random);
      if (idle_every > 0 && gap_random % idle_every == 0)
        next_tvalid = 1'b0;
      else
        present_beat();
    end
  endfunction

  function automatic void plan_output();
    if (stall_mode == STALL_NONE || tail_count > 0 || !pass_active) begin
      next_tready = 1'b1;
      return;
    end
    stall_random = xorshift(stall_random);
    if (stall_mode == STALL_SHORT) begin
      if (stall_left > 0) begin
        stall_left--;
        next_tready = 1'b0;
      end else if (stall_random[3:0] == 0) begin
        stall_left = int'(stall_random[6:4]);
        next_tready = 1'b0;
      end else begin
        next_tready = 1'b1;
      end
      return;
    end

    // Long stalls: high, then low for over 1,000 cycles, then random
    if (stall_left == 0) begin
      stall_phase = (stall_phase + 1) % 3;
      case (stall_phase)
        0: stall_left = 100 + int'(stall_random >> 8) % 300;
        1: stall_left = 1000 + int'(stall_random >> 8) % 1500;
        default: stall_left = 200 + int'(stall_random >> 8) % 600;
      endcase
    end
    stall_left--;
    case (stall_phase)
      0: next_tready = 1'b1;
      1: next_tready = 1'b0;
      default: next_tready = stall_random[0];
    endcase
  endfunction

  function automatic void plan_raw();
    for (int word = 0; word < (RAW_BITS + 31) / 32; word++) begin
      raw_random = xorshift(raw_random);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if (word * 32 + bit_index < RAW_BITS)
          next_raw[word*32+bit_index] = raw_random[bit_index];
    end
  endfunction

  always @(posedge clk) begin : monitor
    edge_count++;
    input_taken = 0;
    check_passthru();

    if (rst_n == 1'b0) begin
      reset_edges++;
      if (reset_edges >= reset_check_from) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready not low in reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid not low in reset");
      end
      restart_pass();
      fronts_active = 0;
    end else begin
      reset_edges = 0;
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready unknown after reset");
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid unknown after reset");
      if (ready_delay < 0 && s_axis_tready) begin
        ready_delay = edge_count - release_edge;
        if (ready_delay != READY_DELAY)
          fail($sformatf("first beat can be taken at edge %0d after the release of rst_n, not %0d",
                         ready_delay, READY_DELAY));
      end
      if (pass_active) begin
        check_ready();
        take_input();
        take_output();
        watch_progress();
      end
    end
    if (edge_count > max_edges)
      fail($sformatf("watchdog: run exceeds %0d cycles", max_edges));

    plan_input();
    plan_output();
    plan_raw();
  end

  always @(negedge clk) begin : driver
    s_axis_tvalid <= next_tvalid;
    s_axis_tdata <= next_tdata;
    s_axis_tuser <= next_tuser;
    s_axis_tlast <= next_tlast;
    m_axis_tready <= next_tready;
    raw_in <= next_raw;
  end

  // Sequence of passes

  // Called at time 0 or on a falling edge. At time 0 the outputs are
  // judged from the third rising edge, when the reset has surely acted.
  task automatic begin_reset(bit at_start);
    rst_n = 1'b0;
    reset_check_from = at_start ? 3 : 1;
    pass_active = 1;
    pass_complete = 0;
    max_edges = edge_count + 20 * int'(total_beats) + 100000;
  endtask

  task automatic end_reset();
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count;
    ready_delay = -1;
  endtask

  task automatic wait_pass(string name);
    do
      @(negedge clk);
    while (!pass_complete);
    pass_active = 0;
    note($sformatf("case %s: %0d input beats, %0d result beats checked", name, total_beats, expected.size()));
  endtask

  // Reset a few beats after the closing beat of a result, so that beats are
  // in flight and that result is still pending. The result is the first one
  // after the last packet before the closing one, so that the width and belt
  // class that packet set are in force at the reset.
  function automatic int reset_point();
    int inner_end;
    inner_end = -1;
    foreach (packet_ends[i])
      if (packet_ends[i] < int'(total_beats) - 1 && packet_ends[i] > inner_end)
        inner_end = packet_ends[i];
    for (int k = 1; k < expected.size(); k++)
      if (expected[k].kind != KIND_SUMMARY && int'(expected[k].beat) > inner_end
          && expected[k].beat + 8 < total_beats)
        return expected[k].beat + 4;
    fail("no result after the last inner packet to reset at");
    return total_beats;
  endfunction

  task automatic run_case(string name, bit at_start);
    begin_reset(at_start);
    end_reset();
    wait_pass(name);
  endtask

  task automatic run_reset_case(string name, bit at_start);
    int trigger;
    begin_reset(at_start);
    end_reset();

    // Reset in traffic
    trigger = reset_point();
    do
      @(negedge clk);
    while (beat_index < trigger || expected_index == 0);
    note($sformatf("reset at input beat %0d of %0d, after %0d of %0d result beats",
                   beat_index, total_beats, expected_index, expected.size()));
    if (expected_index >= expected.size() || int'(expected[expected_index].beat) >= beat_index)
      fail("no result pending at the reset");
    begin_reset(0);
    end_reset();

    // Reset again just after the first beat is taken
    do
      @(negedge clk);
    while (beat_index == 0);
    note($sformatf("second reset %0d cycles after the release", edge_count - release_edge));
    begin_reset(0);
    end_reset();
    wait_pass(name);
    note($sformatf("first beat taken %0d cycles after the release", ready_delay));
  endtask

  function automatic void finish_run();
    int delay;
    real throughput;
    string miss;
    if (finished)
      return;
    miss = "";

    // Pass-through latency
    delay = -1;
    for (int candidate = MAX_DELAY; candidate >= 0; candidate--)
      if (raw_mismatch[candidate] == 0)
        delay = candidate;
    if (raw_checked == 0) begin
      fail("pass-through never checked");
      return;
    end
    if (delay < 0) begin
      fail($sformatf("raw_out matches raw_in at no delay from 0 to %0d", MAX_DELAY));
      return;
    end
    $display("FIGURE passthru_latency %0d", delay);
    if (delay != PASSTHRU_TARGET)
      miss = $sformatf("pass-through latency %0d, not %0d", delay, PASSTHRU_TARGET);

    // Throughput over pixel beats after the first configuration packet
    if (measure_sustained || measure_peak) begin
      if (pixel_transfers == 0) begin
        fail("no pixel beat after a configuration packet to measure");
        return;
      end
      throughput = real'(pixel_transfers) / real'(pixel_transfers + pixel_stalls);
      $display("pixel beats: %0d taken, %0d cycles held", pixel_transfers, pixel_stalls);
      if (measure_sustained) begin
        $display("FIGURE sustained_throughput %0.4f", $floor(throughput * 10000.0) / 10000.0);
        if (throughput < SUSTAINED_TARGET)
          miss = $sformatf("sustained throughput %0.4f under %0.2f", throughput, SUSTAINED_TARGET);
      end else begin
        $display("FIGURE peak_throughput %0.4f", $floor(throughput * 10000.0) / 10000.0);
        if (pixel_stalls != 0)
          miss = $sformatf("peak throughput %0.4f under 1.0", throughput);
      end
    end

    // Result latency, only with m_axis_tready high throughout
    if (stall_mode != STALL_NONE) begin
      $display("results held in %0d cycles, longest stretch %0d; input held in %0d cycles",
               stalled_cycles, longest_stall, held_cycles);
    end else begin
      if (latency_count == 0) begin
        $display("result latency: no kind 0 result left with the output idle before its close");
      end else begin
        $display("result latency over %0d results", latency_count);
        $display("FIGURE result_latency %0d", worst_latency);
        if (real'(worst_latency) > LATENCY_TARGET)
          miss = $sformatf("result latency %0d over %0.1f", worst_latency, LATENCY_TARGET);
      end
    end

    if (ready_checked == 0) begin
      fail("s_axis_tready never checked");
      return;
    end
    $display("s_axis_tready checked in %0d cycles, up to %0d queue states kept", ready_checked, fronts_most);
    $display("FIGURE cycles %0d", edge_count);
    if (miss != "") begin
      fail(miss);
      return;
    end
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void read_settings();
    string stalls;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    case_base = test_name;
    void'($value$plusargs("case=%s", case_base));

    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));

    idle_every = 6;
    void'($value$plusargs("idle=%d", idle_every));

    if (test_name == "backpressure")
      stall_mode = STALL_LONG;
    else if (test_name == "random2")
      stall_mode = STALL_SHORT;
    else
      stall_mode = STALL_NONE;
    if ($value$plusargs("stalls=%s", stalls)) begin
      if (stalls == "none")
        stall_mode = STALL_NONE;
      else if (stalls == "short")
        stall_mode = STALL_SHORT;
      else if (stalls == "long")
        stall_mode = STALL_LONG;
      else
        fail({"unknown +stalls=", stalls});
    end

    measure_sustained = test_name == "workload";
    measure_peak = test_name == "peak";
    gap_random = seed_state(seed, 1);
    stall_random = seed_state(seed, 2);
    raw_random = seed_state(seed, 3);
  endfunction

  // Every variable is set here, because a netlist run may start the bench
  // from random values.
  initial begin : sequencer
    real period_ns;
    int period_ps;
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    finished = 0;
    pass_active = 0;
    pass_complete = 0;
    total_beats = 0;
    reset_edges = 0;
    reset_check_from = 3;
    release_edge = 0;
    ready_delay = -1;
    record_index = 0;
    repeat_index = 0;
    beat_index = 0;
    input_taken = 0;
    config_seen = 0;
    pixel_transfers = 0;
    pixel_stalls = 0;
    expected_index = 0;
    out_held = 0;
    held_data = '0;
    held_last = 1'b0;
    rise_edge = 0;
    last_out_edge = -1;
    mismatches = 0;
    drain_idle = 0;
    tail_count = 0;
    worst_latency = 0;
    latency_count = 0;
    stalled_cycles = 0;
    stall_stretch = 0;
    longest_stall = 0;
    held_cycles = 0;
    edge_count = 0;
    last_progress_edge = 0;
    max_edges = 100000;
    raw_checked = 0;
    fronts_active = 0;
    ready_checked = 0;
    fronts_most = 0;
    for (int delay = 0; delay <= MAX_DELAY; delay++) begin
      raw_history[delay] = '0;
      raw_mismatch[delay] = 0;
    end
    stall_phase = 0;
    stall_left = 0;
    next_tvalid = 1'b0;
    next_tdata = '0;
    next_tuser = '0;
    next_tlast = 1'b0;
    next_tready = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;

    read_settings();
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2)
      fail($sformatf("clock period %f ns is not usable", period_ns));
    else
      fork
        run_clock(period_ps);
      join_none
    plan_raw();
    raw_in = next_raw;
    note($sformatf("FIGURE lanes %0d", LANES));
    if (!finished)
      find_cases();

    foreach (case_names[i]) begin
      if (finished)
        break;
      load_case(case_names[i]);
      if (finished)
        break;
      if (test_name == "reset")
        run_reset_case(case_names[i], i == 0);
      else
        run_case(case_names[i], i == 0);
    end
    finish_run();
  end

endmodule
