// Record sequencer. It runs the matcher's commands one at a time, in order,
// and serves the scorer's fetches in between, over four slices that each own
// one 512x64 macro (slice k in u_rec<k>, address {label, word}). The record
// of the last INIT, ADD or FOLD target stays in the slices' last-record
// registers, so a command on that label skips its reads. The pixel limit test
// is registered before any write, and a limit close waits until every queued
// close has been fetched, so results keep the command order.
module ocu_record
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Matcher commands
  input  logic                  cmd_valid,
  input  cmd_t                  cmd,
  output logic                  cmd_ready,

  // Fetches from the scorer
  input  logic                  fetch_request,
  input  logic [LABEL_BITS-1:0] fetch_label,
  output logic                  fetch_accept,

  // Records to the feature buffer
  output logic                  feature_load,
  output logic                  feature_word,
  output logic [255:0]          feature_data,
  output logic                  feature_limit,
  output logic [LINE_BITS-1:0]  feature_line,
  input  logic                  limit_slot_free,

  // Close queue
  output logic                  close_push,
  output logic                  close_summary,
  output logic [LABEL_BITS-1:0] close_label,
  output logic [LINE_BITS-1:0]  close_line,
  output logic [15:0]           summary_dropped,
  output logic [15:0]           summary_lines,
  output logic [7:0]            summary_flags,
  input  logic                  close_full
);

  typedef enum logic [4:0] {
    IDLE,
    START,
    HOLD,
    FETCH_READ0,
    FETCH_READ1,
    FETCH_LOAD0,
    FETCH_LOAD1,
    SOURCE_READ0,
    SOURCE_READ1,
    SOURCE_LOAD0,
    SOURCE_LOAD1,
    TARGET_READ0,
    TARGET_GAP,
    CHECK,
    DECIDE,
    LIMIT_READ0,
    LIMIT_READ1,
    LIMIT_LOAD0,
    LIMIT_LOAD1,
    WRITE0,
    WRITE1
  } state_t;

  state_t state;
  state_t state_next;

  // Held command
  cmd_op_t               held_op;
  logic [LABEL_BITS-1:0] held_target;
  logic [LABEL_BITS-1:0] held_source;
  logic [LINE_BITS-1:0]  held_line;
  logic [7:0]            held_flags;
  logic [15:0]           held_dropped;
  logic [15:0]           held_lines;
  logic                  held;
  logic                  target_bypass;
  logic                  source_bypass;

  // Last INIT, ADD or FOLD target
  logic                  last_valid;
  logic [LABEL_BITS-1:0] last_label;

  // Fetch in progress
  logic [LABEL_BITS-1:0] fetch_target;
  logic                  fetch_bypass;

  // Limit test
  logic                  limit_equal;
  logic                  limit_over;
  logic                  hold_equal;
  logic                  hold_over;

  // Labels closed and not yet fetched
  logic [LABELS-1:0]     pending;

  // Slice signals
  logic [15:0]           capture_low [4];
  logic [15:0]           last_low [4];
  logic [15:0]           contribution_low [4];
  logic [63:0]           slice_result [4];

  // Decision points
  logic free_cycle;
  logic accept;
  logic start_fetch;
  logic resume;
  logic is_queue_op;
  logic is_update;

  assign is_queue_op = (held_op == CMD_CLOSE) || (held_op == CMD_FRAME_END);
  assign is_update = (held_op == CMD_INIT) || (held_op == CMD_ADD) || (held_op == CMD_FOLD);

  always_comb begin
    case (held_op)
      CMD_INIT: resume = !pending[held_target];
      CMD_CLOSE, CMD_FRAME_END: resume = !close_full;
      default: resume = limit_slot_free;
    endcase
  end

  // A cycle is free when it ends a command or a fetch with nothing held
  always_comb begin
    case (state)
      IDLE: free_cycle = 1'b1;
      WRITE1: free_cycle = 1'b1;
      FETCH_LOAD1: free_cycle = !held;
      START, HOLD: free_cycle = is_queue_op && !close_full;
      default: free_cycle = 1'b0;
    endcase
  end

  // Fetches go first, so results never wait behind a long run of commands
  assign cmd_ready = free_cycle && !fetch_request;
  assign accept = cmd_ready && cmd_valid;
  assign start_fetch = fetch_request && (free_cycle || (state == HOLD && !resume));
  assign fetch_accept = start_fetch;

  assign close_push = (state == START || state == HOLD) && is_queue_op && !close_full;
  assign close_summary = (held_op == CMD_FRAME_END);
  assign close_label = held_target;
  assign close_line = held_line;
  assign summary_dropped = held_dropped;
  assign summary_lines = held_lines;
  assign summary_flags = held_flags;

  // Next state
  always_comb begin
    state_next = state;
    if (start_fetch) begin
      state_next = (last_valid && fetch_label == last_label) ? FETCH_LOAD0 : FETCH_READ0;
    end else if (free_cycle) begin
      state_next = accept ? START : IDLE;
    end else begin
      case (state)
        START: begin
          case (held_op)
            CMD_INIT: state_next = pending[held_target] ? HOLD : WRITE0;
            CMD_ADD: state_next = target_bypass ? DECIDE : TARGET_READ0;
            CMD_FOLD: state_next = source_bypass ? SOURCE_LOAD0 : SOURCE_READ0;
            default: state_next = HOLD;
          endcase
        end
        HOLD: begin
          if (resume) begin
            if (held_op == CMD_INIT) begin
              state_next = WRITE0;
            end else begin
              state_next = target_bypass ? LIMIT_LOAD0 : LIMIT_READ0;
            end
          end
        end
        FETCH_READ0: state_next = FETCH_READ1;
        FETCH_READ1: state_next = FETCH_LOAD0;
        FETCH_LOAD0: state_next = FETCH_LOAD1;
        FETCH_LOAD1: state_next = HOLD;
        SOURCE_READ0: state_next = SOURCE_READ1;
        SOURCE_READ1: state_next = SOURCE_LOAD0;
        SOURCE_LOAD0: state_next = SOURCE_LOAD1;
        SOURCE_LOAD1: state_next = target_bypass ? DECIDE : TARGET_READ0;
        TARGET_READ0: state_next = TARGET_GAP;
        TARGET_GAP: state_next = CHECK;
        CHECK: state_next = DECIDE;
        DECIDE: state_next = (limit_equal || limit_over) ? HOLD : WRITE0;
        LIMIT_READ0: state_next = LIMIT_READ1;
        LIMIT_READ1: state_next = LIMIT_LOAD0;
        LIMIT_LOAD0: state_next = LIMIT_LOAD1;
        LIMIT_LOAD1: state_next = WRITE0;
        WRITE0: state_next = WRITE1;
        default: state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Held command and its bypass flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_op <= CMD_INIT;
    end else begin
      if (accept) begin
        held <= 1'b1;
        held_op <= cmd.op;
      end else if (free_cycle) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_target <= cmd.target;
      held_source <= cmd.source;
      held_line <= cmd.line;
      held_flags <= cmd.flags;
      held_dropped <= cmd.run.band_sum[0][15:0];
      held_lines <= cmd.run.band_sum[1][15:0];
      target_bypass <= last_valid && cmd.target == last_label;
      source_bypass <= last_valid && cmd.source == last_label;
    end
    if (start_fetch) begin
      fetch_target <= fetch_label;
      fetch_bypass <= last_valid && fetch_label == last_label;
    end
  end

  // Last target, taken when its word 0 is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_label <= '0;
    end else if (state == WRITE0) begin
      last_valid <= 1'b1;
      last_label <= held_target;
    end
  end

  // Pixel limit test, registered every cycle from the target's count (read
  // data or last record) and the contribution's count
  logic [15:0] count_target;
  logic [16:0] count_total;

  assign count_target = target_bypass ? last_low[0] : capture_low[0];
  assign count_total = {1'b0, count_target} + {1'b0, contribution_low[0]};

  always_ff @(posedge clk) begin
    limit_equal <= (count_total == 17'(PIXEL_LIMIT));
    limit_over <= (count_total > 17'(PIXEL_LIMIT));
    if (accept) begin
      hold_equal <= 1'b0;
      hold_over <= 1'b0;
    end else if (state == DECIDE) begin
      hold_equal <= limit_equal;
      hold_over <= limit_over;
    end
  end

  // Pending fetches
  // Clocked in slices of 16 labels, each only when a fetch or a close names one of its labels
  // (0.1% of the workload's cycles for each slice)
  localparam int PENDING_LABELS = 16;
  localparam int PENDING_SLICES = LABELS / PENDING_LABELS;
  localparam int PENDING_BITS = $clog2(PENDING_SLICES);

  logic close_object;

  assign close_object = close_push && !close_summary;

  for (genvar slice = 0; slice < PENDING_SLICES; slice++) begin : g_pending
    localparam int LOW = slice * PENDING_LABELS;

    logic                      slice_clock;
    logic                      fetch_here;
    logic                      close_here;
    logic [PENDING_LABELS-1:0] slice_pending;

    assign fetch_here = start_fetch && fetch_label[LABEL_BITS-1 -: PENDING_BITS] == PENDING_BITS'(slice);
    assign close_here = close_object && held_target[LABEL_BITS-1 -: PENDING_BITS] == PENDING_BITS'(slice);

    ocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_here || close_here),
      .test_enable (test_enable),
      .gated_clk   (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        slice_pending <= '0;
      end else begin
        if (fetch_here) begin
          slice_pending[fetch_label[$clog2(PENDING_LABELS)-1:0]] <= 1'b0;
        end
        if (close_here) begin
          slice_pending[held_target[$clog2(PENDING_LABELS)-1:0]] <= 1'b1;
        end
      end
    end

    assign pending[LOW +: PENDING_LABELS] = slice_pending;
  end

  // Slice controls for the next cycle
  logic                  select_next;
  logic                  write_next;
  logic [LABEL_BITS-1:0] label_next;
  logic                  word_next;
  logic                  bypass_next;
  logic                  empty_next;
  logic                  contribution_next;
  logic                  update_last_next;
  logic                  load_contribution_next;
  logic                  feature_load_next;
  logic                  feature_limit_next;
  logic                  held_equal;
  logic                  held_over;
  logic                  next_fetch_bypass;

  // Flags as they will stand in the next cycle
  assign held_equal = (state == DECIDE) ? limit_equal : hold_equal;
  assign held_over = (state == DECIDE) ? limit_over : hold_over;
  assign next_fetch_bypass = start_fetch ? (last_valid && fetch_label == last_label) : fetch_bypass;

  always_comb begin
    select_next = 1'b0;
    write_next = 1'b0;
    label_next = held_target;
    word_next = 1'b0;
    bypass_next = 1'b0;
    empty_next = 1'b0;
    contribution_next = 1'b0;
    update_last_next = 1'b0;
    load_contribution_next = 1'b0;
    feature_load_next = 1'b0;
    feature_limit_next = 1'b0;
    case (state_next)
      FETCH_READ0, FETCH_READ1: begin
        select_next = 1'b1;
        label_next = start_fetch ? fetch_label : fetch_target;
        word_next = (state_next == FETCH_READ1);
      end
      FETCH_LOAD0, FETCH_LOAD1: begin
        word_next = (state_next == FETCH_LOAD1);
        bypass_next = next_fetch_bypass;
        feature_load_next = 1'b1;
      end
      SOURCE_READ0, SOURCE_READ1: begin
        select_next = 1'b1;
        label_next = held_source;
        word_next = (state_next == SOURCE_READ1);
      end
      SOURCE_LOAD0, SOURCE_LOAD1: begin
        word_next = (state_next == SOURCE_LOAD1);
        bypass_next = source_bypass;
        load_contribution_next = 1'b1;
      end
      TARGET_READ0, LIMIT_READ0: begin
        select_next = 1'b1;
      end
      LIMIT_READ1: begin
        select_next = 1'b1;
        word_next = 1'b1;
      end
      DECIDE: begin
        select_next = !target_bypass;
        word_next = 1'b1;
      end
      LIMIT_LOAD0, LIMIT_LOAD1: begin
        word_next = (state_next == LIMIT_LOAD1);
        bypass_next = target_bypass;
        contribution_next = held_equal;
        feature_load_next = 1'b1;
        feature_limit_next = 1'b1;
      end
      WRITE0, WRITE1: begin
        select_next = 1'b1;
        write_next = 1'b1;
        word_next = (state_next == WRITE1);
        bypass_next = target_bypass;
        empty_next = (held_op == CMD_INIT) || held_equal || held_over;
        contribution_next = !held_equal;
        update_last_next = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Run contribution in record layout
  logic [3:0][1:0][63:0] run_record;
  logic [11:0]           run_pixels;

  assign run_pixels = {1'b0, cmd.run.end_x} - {1'b0, cmd.run.start_x} + 12'd1;

  always_comb begin
    run_record = '0;
    run_record[0][0][15:0] = 16'(run_pixels);
    run_record[0][0][43:16] = 28'(cmd.run.band_sum[0]);
    {run_record[0][1][7:0], run_record[0][0][63:44]} = 28'(cmd.run.band_sum[1]);
    run_record[0][1][35:8] = 28'(cmd.run.band_sum[2]);
    run_record[0][1][63:36] = 28'(cmd.run.band_sum[3]);
    for (int k = 1; k < 3; k++) begin
      run_record[k][0][27:0] = 28'(cmd.run.band_sum[4 * k]);
      run_record[k][0][55:28] = 28'(cmd.run.band_sum[4 * k + 1]);
      {run_record[k][1][19:0], run_record[k][0][63:56]} = 28'(cmd.run.band_sum[4 * k + 2]);
      run_record[k][1][47:20] = 28'(cmd.run.band_sum[4 * k + 3]);
      run_record[k][1][63:48] = 16'(cmd.run.class_count[k - 1]);
    end
    for (int c = 0; c < 4; c++) begin
      run_record[3][0][16 * c +: 16] = 16'(cmd.run.class_count[c + 2]);
    end
    run_record[3][1][15:0] = 16'(cmd.run.class_count[6]);
    run_record[3][1][31:16] = 16'(cmd.run.class_count[7]);
    run_record[3][1][42:32] = cmd.run.start_x;
    run_record[3][1][53:43] = cmd.run.end_x;
  end

  // Slices and their macros
  logic                  memory_select [4];
  logic                  memory_write [4];
  logic [8:0]            memory_address [4];
  logic [63:0]           memory_write_data [4];
  logic [63:0]           memory_read_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_slice
    ocu_record_slice #(
      .SLICE (k)
    ) u_slice (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .test_enable            (test_enable),
      .select_next            (select_next),
      .write_next             (write_next),
      .address_next           ({label_next, word_next}),
      .word_next              (word_next),
      .bypass_next            (bypass_next),
      .empty_next             (empty_next),
      .contribution_next      (contribution_next),
      .update_last_next       (update_last_next),
      .load_contribution_next (load_contribution_next),
      .load_run               (accept),
      .run_words              (run_record[k]),
      .memory_select          (memory_select[k]),
      .memory_write           (memory_write[k]),
      .memory_address         (memory_address[k]),
      .memory_write_data      (memory_write_data[k]),
      .memory_read_data       (memory_read_data[k]),
      .result                 (slice_result[k]),
      .capture_low            (capture_low[k]),
      .last_low               (last_low[k]),
      .contribution_low       (contribution_low[k])
    );
  end

  ocu_sram_512x64 u_rec0 (
    .clk        (clk),
    .select     (memory_select[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .read_data  (memory_read_data[0])
  );

  ocu_sram_512x64 u_rec1 (
    .clk        (clk),
    .select     (memory_select[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .read_data  (memory_read_data[1])
  );

  ocu_sram_512x64 u_rec2 (
    .clk        (clk),
    .select     (memory_select[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (memory_write_data[2]),
    .read_data  (memory_read_data[2])
  );

  ocu_sram_512x64 u_rec3 (
    .clk        (clk),
    .select     (memory_select[3]),
    .write      (memory_write[3]),
    .address    (memory_address[3]),
    .write_data (memory_write_data[3]),
    .read_data  (memory_read_data[3])
  );

  // Feature buffer port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feature_load <= 1'b0;
    end else begin
      feature_load <= feature_load_next;
    end
  end

  always_ff @(posedge clk) begin
    feature_word <= word_next;
    feature_limit <= feature_limit_next;
  end

  assign feature_data = {slice_result[3], slice_result[2], slice_result[1], slice_result[0]};
  assign feature_line = held_line;

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && cmd.op == CMD_FOLD && cmd.source == cmd.target));
  assert property (@(posedge clk) disable iff (!rst_n) !(close_push && !close_summary && pending[held_target]));
  assert property (@(posedge clk) disable iff (!rst_n) !(state == HOLD && !held));
  assert property (@(posedge clk) disable iff (!rst_n) !(state == START && !is_update && !is_queue_op));

endmodule
