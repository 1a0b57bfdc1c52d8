// Run matcher. Each run from the queue is tested against the previous line's run list,
// which we read one entry a cycle with the next entry waiting on the SRAM outputs, and
// every touching entry goes to an apply stage that finds its root (a live label is its
// own root, a merged one is walked through the link table and the walk is compressed)
// and issues ADD or FOLD. The run is then written with its label into the current list.
// Line-end and frame-end tokens close labels in ascending order through the label pool.
module ocu_matcher
  import ocu_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   test_enable,

  input  logic   token_valid,
  input  token_t token,
  output logic   token_ready,

  output logic   cmd_valid,
  output cmd_t   cmd,
  input  logic   cmd_ready,

  output logic   clear_done
);

  localparam int LIST_ENTRIES = 256;
  localparam int COUNT_BITS = $clog2(LIST_ENTRIES + 1);

  typedef struct packed {
    logic [1:0]            spare;
    logic [LABEL_BITS-1:0] label;
    logic [X_BITS-1:0]     end_x;
    logic [X_BITS-1:0]     start_x;
  } list_entry_t;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    SCAN,
    FINISH,
    RELEASE,
    LINE_SWAP,
    LINE_FILL,
    LINE_PRIME,
    CLOSING,
    LINE_DONE,
    FRAME_SUMMARY,
    FRAME_DONE
  } state_t;

  typedef enum logic [2:0] {
    APPLY_IDLE,
    WALK_WAIT,
    WALK_CHECK,
    COMPRESS_WAIT,
    COMPRESS_CHECK,
    APPLY_DECIDE
  } apply_state_t;

  state_t       state;
  apply_state_t apply_state;

  // Frame counters and flags
  logic [LINE_BITS-1:0] line;
  logic                 line_saturated;
  logic [15:0]          drop_count;
  logic                 flag_list_full;
  logic                 flag_no_label;

  // Run lists
  logic                  previous_is_runs1;
  logic [COUNT_BITS-1:0] previous_count;
  logic [COUNT_BITS-1:0] current_count;
  logic [COUNT_BITS-1:0] read_address;

  // Scan window
  logic                  head_valid;
  logic [COUNT_BITS-1:0] head_index;
  logic [X_BITS-1:0]     head_start;
  logic [X_BITS-1:0]     head_end;
  logic [LABEL_BITS-1:0] head_label;
  logic                  held_valid;
  logic                  held_pending;
  logic [X_BITS-1:0]     held_end;
  logic [LABEL_BITS-1:0] held_label;

  // Apply stage
  logic                  have_first;
  logic [LABEL_BITS-1:0] first_root;
  logic                  apply_valid;
  logic [LABEL_BITS-1:0] apply_label;
  logic [LABEL_BITS-1:0] walk_node;
  logic [LABEL_BITS-1:0] compress_node;
  logic [LABEL_BITS-1:0] parent;
  logic [LABEL_BITS-1:0] root;
  logic [LABEL_BITS-1:0] walk_steps;

  // Command register
  cmd_op_t               cmd_op;
  logic [LABEL_BITS-1:0] cmd_target;
  logic [LABEL_BITS-1:0] cmd_source;
  logic                  cmd_previous_line;

  // Pool interface
  logic                  close_mode;
  logic                  close_all;
  logic                  pool_allocate;
  logic                  pool_close;
  logic                  pool_fold;
  logic                  pool_continue;
  logic                  pool_line_end;
  logic                  pool_frame_end;
  logic [LABEL_BITS-1:0] pool_label;
  logic [LABEL_BITS-1:0] lookup_label;
  logic                  lookup_live;
  logic                  candidate_valid;
  logic                  candidate_found;
  logic [LABEL_BITS-1:0] candidate_label;

  // Reset sweep
  logic [LABEL_BITS-1:0] clear_address;

  // SRAM ports
  logic                  runs0_select;
  logic                  runs1_select;
  logic [7:0]            runs0_address;
  logic [7:0]            runs1_address;
  logic [31:0]           runs0_read_data;
  logic [31:0]           runs1_read_data;
  list_entry_t           previous_entry;
  list_entry_t           current_entry;
  logic                  read_previous;
  logic [7:0]            previous_address;
  logic                  write_current;
  logic                  link_select;
  logic                  link_write;
  logic [7:0]            link_address;
  logic [15:0]           link_write_data;
  logic [15:0]           link_read_data;

  // Run under test
  logic [X_WIDE-1:0] run_start;
  logic [X_WIDE-1:0] run_end_next;
  logic              held_touch;
  logic              head_left;
  logic              head_touch;

  // Cycle decisions
  logic                  slot_free;
  logic                  apply_free;
  logic                  run_offered;
  logic                  scanning;
  logic                  held_first;
  logic                  pass_held;
  logic                  drop_held;
  logic                  pass_head;
  logic                  skip_head;
  logic                  advance;
  logic                  load_head;
  logic                  next_head_valid;
  logic                  scan_done;
  logic [LABEL_BITS-1:0] decide_root;
  logic                  decide;
  logic                  need_add;
  logic                  need_fold;
  logic                  apply_done;
  logic                  walk_start;
  logic                  walk_found;
  logic                  compress_start;
  logic                  compress_continue;
  logic                  list_full_drop;
  logic                  label_drop;
  logic                  run_label_known;
  logic                  issue_init;
  logic                  issue_close;
  logic                  issue_summary;
  logic                  finish_pop;
  logic [LABEL_BITS-1:0] final_label;
  logic                  issue;
  cmd_op_t               issue_op;
  logic [LABEL_BITS-1:0] issue_target;
  logic                  issue_previous_line;

  // Run under test
  assign run_start = {1'b0, token.run.start_x};
  assign run_end_next = {1'b0, token.run.end_x} + 1'b1;
  assign held_touch = ({1'b0, held_end} + 1'b1) >= run_start;
  assign head_left = ({1'b0, head_end} + 1'b1) < run_start;
  assign head_touch = !head_left && ({1'b0, head_start} <= run_end_next);

  // Command register state
  assign slot_free = !cmd_valid || cmd_ready;

  // Apply stage decisions
  assign lookup_label = (apply_state == WALK_CHECK) ? parent : apply_label;
  assign decide_root = (apply_state == APPLY_DECIDE) ? root : apply_label;
  assign decide = (apply_state == APPLY_IDLE && apply_valid && lookup_live) || apply_state == APPLY_DECIDE;
  assign need_add = !have_first;
  assign need_fold = have_first && (decide_root != first_root);
  assign apply_done = decide && (slot_free || !(need_add || need_fold));
  assign apply_free = !apply_valid || apply_done;
  assign walk_start = apply_state == APPLY_IDLE && apply_valid && !lookup_live;
  assign walk_found = apply_state == WALK_CHECK && lookup_live;
  assign compress_start = walk_found && walk_steps != 8'd1;
  assign compress_continue = apply_state == COMPRESS_CHECK && parent != walk_node;

  // Scan decisions
  assign run_offered = token_valid && token.kind == TOKEN_RUN;
  assign scanning = state == SCAN || (state == IDLE && run_offered && !list_full_drop);
  assign held_first = held_pending && held_touch;
  assign pass_held = scanning && held_first && apply_free;
  assign drop_held = scanning && held_pending && !held_touch;
  assign skip_head = scanning && !held_first && head_valid && head_left;
  assign pass_head = scanning && !held_first && head_valid && head_touch && apply_free;
  assign scan_done = scanning && !held_first && !(head_valid && (head_left || head_touch));
  assign advance = skip_head || pass_head;
  assign load_head = advance || state == LINE_PRIME;
  assign next_head_valid = (state == LINE_PRIME) ? (previous_count != '0) : ((head_index + 1'b1) < previous_count);

  // Run end decisions
  assign list_full_drop = state == IDLE && run_offered
                       && current_count == COUNT_BITS'(LIST_ENTRIES);
  assign label_drop = state == FINISH && !have_first && candidate_valid && !candidate_found;
  assign issue_init = state == FINISH && !have_first && candidate_valid && candidate_found && slot_free;
  assign run_label_known = state == FINISH && have_first;
  assign write_current = run_label_known || issue_init;
  assign final_label = have_first ? first_root : candidate_label;
  assign finish_pop = run_label_known && !cmd_valid;

  // Close decisions
  assign issue_close = state == CLOSING && candidate_valid && candidate_found && slot_free;
  assign issue_summary = state == FRAME_SUMMARY && slot_free;

  // Command issue
  always_comb begin
    issue = 1'b0;
    issue_op = CMD_ADD;
    issue_target = decide_root;
    issue_previous_line = 1'b0;
    if (apply_done && need_add) begin
      issue = 1'b1;
    end else if (apply_done && need_fold) begin
      issue = 1'b1;
      issue_op = CMD_FOLD;
      issue_target = first_root;
    end else if (issue_init) begin
      issue = 1'b1;
      issue_op = CMD_INIT;
      issue_target = candidate_label;
    end else if (issue_close) begin
      issue = 1'b1;
      issue_op = CMD_CLOSE;
      issue_target = candidate_label;
      issue_previous_line = 1'b1;
    end else if (issue_summary) begin
      issue = 1'b1;
      issue_op = CMD_FRAME_END;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= CMD_INIT;
      cmd_target <= '0;
      cmd_source <= '0;
      cmd_previous_line <= 1'b0;
    end else if (issue) begin
      cmd_valid <= 1'b1;
      cmd_op <= issue_op;
      cmd_target <= issue_target;
      cmd_source <= decide_root;
      cmd_previous_line <= issue_previous_line;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  // The run and flags come straight from the token, which we hold at the queue output
  // until the command register is empty, so every command stays stable while it waits.
  always_comb begin
    cmd.op = cmd_op;
    cmd.target = cmd_target;
    cmd.source = cmd_source;
    cmd.line = cmd_previous_line ? line - 1'b1 : line;
    cmd.flags = token.flags;
    cmd.flags[FLAG_LIST_FULL] = token.flags[FLAG_LIST_FULL] | flag_list_full;
    cmd.flags[FLAG_NO_LABEL] = token.flags[FLAG_NO_LABEL] | flag_no_label;
    cmd.run = token.run;
    if (cmd_op == CMD_FRAME_END) begin
      cmd.run.band_sum[0] = RUN_SUM_BITS'(drop_count);
      cmd.run.band_sum[1] = RUN_SUM_BITS'(line_saturated ? {LINE_BITS{1'b1}} : line);
    end
  end

  // Token handshake
  assign token_ready = list_full_drop
                    || label_drop
                    || finish_pop
                    || (state == RELEASE && !cmd_valid)
                    || (state == LINE_DONE && !cmd_valid)
                    || (state == FRAME_DONE && !cmd_valid);

  // Main sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_address <= '0;
      clear_done <= 1'b0;
      close_mode <= 1'b0;
      close_all <= 1'b0;
      have_first <= 1'b0;
      first_root <= '0;
    end else begin
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == '1) begin
            clear_done <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (token_valid) begin
            case (token.kind)
              TOKEN_RUN: begin
                if (!list_full_drop) begin
                  have_first <= 1'b0;
                  state <= scan_done ? FINISH : SCAN;
                end
              end
              TOKEN_LINE_END: begin
                close_mode <= 1'b1;
                state <= LINE_SWAP;
              end
              default: begin
                close_mode <= 1'b1;
                close_all <= 1'b1;
                state <= CLOSING;
              end
            endcase
          end
        end

        SCAN: begin
          if (apply_done && need_add) begin
            have_first <= 1'b1;
            first_root <= decide_root;
          end
          if (scan_done && apply_free) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (label_drop || finish_pop) begin
            state <= IDLE;
          end else if (write_current) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!cmd_valid) begin
            state <= IDLE;
          end
        end

        LINE_SWAP: begin
          state <= LINE_FILL;
        end

        LINE_FILL: begin
          state <= LINE_PRIME;
        end

        LINE_PRIME: begin
          state <= CLOSING;
        end

        CLOSING: begin
          if (candidate_valid && !candidate_found) begin
            state <= close_all ? FRAME_SUMMARY : LINE_DONE;
          end
        end

        LINE_DONE: begin
          if (!cmd_valid) begin
            close_mode <= 1'b0;
            state <= IDLE;
          end
        end

        FRAME_SUMMARY: begin
          if (slot_free) begin
            state <= FRAME_DONE;
          end
        end

        FRAME_DONE: begin
          if (!cmd_valid) begin
            close_mode <= 1'b0;
            close_all <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Line and drop counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      line_saturated <= 1'b0;
      drop_count <= '0;
      flag_list_full <= 1'b0;
      flag_no_label <= 1'b0;
    end else if (state == FRAME_DONE && !cmd_valid) begin
      line <= '0;
      line_saturated <= 1'b0;
      drop_count <= '0;
      flag_list_full <= 1'b0;
      flag_no_label <= 1'b0;
    end else begin
      if (state == LINE_DONE && !cmd_valid) begin
        line <= line + 1'b1;
        if (line == '1) begin
          line_saturated <= 1'b1;
        end
      end
      if ((list_full_drop || label_drop) && drop_count != '1) begin
        drop_count <= drop_count + 1'b1;
      end
      if (list_full_drop) begin
        flag_list_full <= 1'b1;
      end
      if (label_drop) begin
        flag_no_label <= 1'b1;
      end
    end
  end

  // List counts and scan window control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_is_runs1 <= 1'b0;
      previous_count <= '0;
      current_count <= '0;
      read_address <= '0;
      head_valid <= 1'b0;
      head_index <= '0;
      held_valid <= 1'b0;
      held_pending <= 1'b0;
    end else begin
      if (state == LINE_SWAP) begin
        previous_is_runs1 <= !previous_is_runs1;
        previous_count <= current_count;
        current_count <= '0;
        head_valid <= 1'b0;
        held_valid <= 1'b0;
        held_pending <= 1'b0;
      end else if (state == FRAME_DONE) begin
        previous_count <= '0;
        current_count <= '0;
        head_valid <= 1'b0;
        held_valid <= 1'b0;
        held_pending <= 1'b0;
      end

      if (write_current) begin
        current_count <= current_count + 1'b1;
      end

      if (state == LINE_FILL) begin
        read_address <= COUNT_BITS'(1);
      end else if (load_head) begin
        read_address <= read_address + 1'b1;
      end

      if (state == LINE_PRIME) begin
        head_index <= '0;
        head_valid <= next_head_valid;
      end else if (advance) begin
        head_index <= head_index + 1'b1;
        head_valid <= next_head_valid;
      end

      if (label_drop || finish_pop || (state == RELEASE && !cmd_valid)) begin
        held_pending <= held_valid;
      end else if (pass_held || drop_held) begin
        held_pending <= 1'b0;
      end
      if (pass_head) begin
        held_valid <= 1'b1;
      end else if (drop_held) begin
        held_valid <= 1'b0;
      end
    end
  end

  // Scan window data
  always_ff @(posedge clk) begin
    if (load_head) begin
      head_start <= previous_entry.start_x;
      head_end <= previous_entry.end_x;
      head_label <= previous_entry.label;
    end
    if (pass_head) begin
      held_end <= head_end;
      held_label <= head_label;
    end
  end

  // Apply stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_state <= APPLY_IDLE;
      apply_valid <= 1'b0;
      walk_steps <= '0;
    end else begin
      if (pass_held || pass_head) begin
        apply_valid <= 1'b1;
      end else if (apply_done) begin
        apply_valid <= 1'b0;
      end

      case (apply_state)
        APPLY_IDLE: begin
          if (walk_start) begin
            walk_steps <= 8'd1;
            apply_state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          apply_state <= WALK_CHECK;
        end
        WALK_CHECK: begin
          if (compress_start) begin
            apply_state <= COMPRESS_WAIT;
          end else if (walk_found) begin
            apply_state <= APPLY_DECIDE;
          end else begin
            walk_steps <= walk_steps + 1'b1;
            apply_state <= WALK_WAIT;
          end
        end
        COMPRESS_WAIT: begin
          apply_state <= COMPRESS_CHECK;
        end
        COMPRESS_CHECK: begin
          apply_state <= compress_continue ? COMPRESS_WAIT : APPLY_DECIDE;
        end
        APPLY_DECIDE: begin
          if (apply_done) begin
            apply_state <= APPLY_IDLE;
          end
        end
        default: begin
          apply_state <= APPLY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pass_held) begin
      apply_label <= held_label;
    end else if (pass_head) begin
      apply_label <= head_label;
    end
    if (apply_state == WALK_WAIT || apply_state == COMPRESS_WAIT) begin
      parent <= link_read_data[LABEL_BITS-1:0];
    end
    if (walk_start) begin
      walk_node <= apply_label;
    end else if (apply_state == WALK_CHECK && !walk_found) begin
      walk_node <= parent;
    end
    if (walk_found) begin
      root <= parent;
    end
    if (compress_start) begin
      compress_node <= apply_label;
    end else if (compress_continue) begin
      compress_node <= parent;
    end
  end

  // Link table port
  always_comb begin
    link_select = 1'b1;
    link_write = 1'b0;
    link_address = apply_label;
    link_write_data = '0;
    if (state == CLEAR) begin
      link_write = 1'b1;
      link_address = clear_address;
    end else if (walk_start || compress_start) begin
      link_address = apply_label;
    end else if ((apply_state == WALK_CHECK && !walk_found) || compress_continue) begin
      link_address = parent;
    end else if (apply_state == COMPRESS_WAIT) begin
      link_write = 1'b1;
      link_address = compress_node;
      link_write_data = 16'(root);
    end else if (apply_done && need_fold) begin
      link_write = 1'b1;
      link_address = decide_root;
      link_write_data = 16'(first_root);
    end else if (issue_init) begin
      link_write = 1'b1;
      link_address = candidate_label;
      link_write_data = 16'(candidate_label);
    end else begin
      link_select = 1'b0;
    end
  end

  ocu_sram_256x16 u_links (
    .clk        (clk),
    .select     (link_select),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

  // Run list ports
  assign read_previous = load_head || state == LINE_FILL;
  assign previous_address = (state == LINE_FILL) ? 8'd0 : read_address[7:0];
  assign previous_entry = previous_is_runs1 ? runs1_read_data : runs0_read_data;
  assign current_entry = '{spare: 2'b00, label: final_label, end_x: token.run.end_x, start_x: token.run.start_x};

  assign runs0_select = previous_is_runs1 ? write_current : read_previous;
  assign runs1_select = previous_is_runs1 ? read_previous : write_current;
  assign runs0_address = previous_is_runs1 ? current_count[7:0] : previous_address;
  assign runs1_address = previous_is_runs1 ? previous_address : current_count[7:0];

  ocu_sram_256x32 u_runs0 (
    .clk        (clk),
    .select     (runs0_select),
    .write      (previous_is_runs1),
    .address    (runs0_address),
    .write_data (current_entry),
    .read_data  (runs0_read_data)
  );

  ocu_sram_256x32 u_runs1 (
    .clk        (clk),
    .select     (runs1_select),
    .write      (!previous_is_runs1),
    .address    (runs1_address),
    .write_data (current_entry),
    .read_data  (runs1_read_data)
  );

  // Label pool
  assign pool_allocate = issue_init;
  assign pool_close = issue_close;
  assign pool_fold = apply_done && need_fold;
  assign pool_continue = write_current;
  assign pool_line_end = state == LINE_DONE && !cmd_valid;
  assign pool_frame_end = state == FRAME_DONE && !cmd_valid;
  assign pool_label = (state == SCAN) ? decide_root
                    : (state == FINISH) ? final_label
                    : candidate_label;

  ocu_label_pool u_pool (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .search_close    (close_mode),
    .close_all       (close_all),
    .allocate        (pool_allocate),
    .close           (pool_close),
    .fold            (pool_fold),
    .mark_continued  (pool_continue),
    .line_end        (pool_line_end),
    .frame_end       (pool_frame_end),
    .label           (pool_label),
    .lookup_label    (lookup_label),
    .lookup_live     (lookup_live),
    .candidate_valid (candidate_valid),
    .candidate_found (candidate_found),
    .candidate_label (candidate_label)
  );

  // Invariants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      list_bounded: assert (current_count <= COUNT_BITS'(LIST_ENTRIES) && previous_count <= COUNT_BITS'(LIST_ENTRIES));
      // A walk visits each label once at most, so a longer one has met a link cycle
      walk_bounded: assert (!(apply_state == WALK_CHECK && !walk_found) || walk_steps < LABEL_BITS'(LABELS - 1));
      link_spare_clear: assert (!(apply_state == WALK_WAIT || apply_state == COMPRESS_WAIT) || link_read_data[15:LABEL_BITS] == '0);
      entry_spare_clear: assert (!(load_head && next_head_valid) || previous_entry.spare == '0);
      fold_distinct: assert (!(issue && issue_op == CMD_FOLD) || issue_target != decide_root);
      apply_only_in_scan: assert (!apply_valid || state == SCAN);
    end
  end

endmodule
