// Object scorer. Closed labels wait in the close queue, and the scorer
// fetches the head's record into its feature buffer when that is free. In the
// cycle after the fetch is accepted, while the record is still arriving, it
// starts streaming the two bias words and the 40 weight words out of the
// coefficient memory, spreads the 160 weight products over LANES lanes (grades
// may share a cycle), and keeps one running sum that starts each grade at its
// bias times the pixel count. The highest score wins, ties to the lower grade,
// and the result beat goes to the result queue, where a summary marker gives
// the frame's summary beat and pulses frame_done.
module ocu_scorer
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Close queue
  input  logic                  close_push,
  input  logic                  close_summary,
  input  logic [LABEL_BITS-1:0] close_label,
  input  logic [LINE_BITS-1:0]  close_line,
  input  logic [15:0]           summary_dropped,
  input  logic [15:0]           summary_lines,
  input  logic [7:0]            summary_flags,
  output logic                  close_full,

  // Record fetches
  output logic                  fetch_request,
  output logic [LABEL_BITS-1:0] fetch_label,
  input  logic                  fetch_accept,
  input  logic                  feature_load,
  input  logic                  feature_word,
  input  logic [255:0]          feature_data,
  input  logic                  feature_limit,
  input  logic [LINE_BITS-1:0]  feature_line,
  output logic                  limit_slot_free,

  // Coefficient writes
  input  logic                  coef_write,
  input  logic [5:0]            coef_address,
  input  logic [63:0]           coef_data,

  // Results
  output logic                  result_valid,
  output logic [RESULT_BITS-1:0] result_data,
  output logic                  result_last,
  input  logic                  result_ready,
  output logic                  frame_done
);

  localparam int ISSUES = (GRADES * FEATURES + LANES - 1) / LANES;
  localparam int ISSUE_FIRST = 5;
  localparam int ISSUE_END = ISSUE_FIRST + ISSUES;
  localparam int LATENCY_BOUND = GRADES * FEATURES / LANES + 11;
  localparam int WEIGHT_WORDS = GRADES * FEATURES / 4;
  localparam logic [5:0] BIAS_WORD = 6'(WEIGHT_WORDS);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    SCORE,
    SUMMARY
  } state_t;

  state_t state;

  // Close queue
  logic                  queue_pop;
  logic                  head_summary;
  logic [LABEL_BITS-1:0] head_label;
  logic [LINE_BITS-1:0]  head_line;
  logic                  queue_empty;

  ocu_scorer_close_queue u_close_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (close_push),
    .push_summary (close_summary),
    .push_label   (close_label),
    .push_line    (close_line),
    .pop          (queue_pop),
    .head_summary (head_summary),
    .head_label   (head_label),
    .head_line    (head_line),
    .empty        (queue_empty),
    .full         (close_full)
  );

  assign fetch_request = (state == REQUEST);
  assign fetch_label = head_label;
  assign limit_slot_free = (state == IDLE) && queue_empty;

  // Frame summary fields, one frame end in flight at a time
  logic [15:0] frame_dropped;
  logic [15:0] frame_lines;
  logic [7:0]  frame_flags;
  logic        summary_waiting;

  logic summary_clock;

  ocu_clock_gate u_gate_summary (
    .clk         (clk),
    .enable      (close_push && close_summary),
    .test_enable (test_enable),
    .gated_clk   (summary_clock)
  );

  always_ff @(posedge summary_clock) begin
    frame_dropped <= summary_dropped;
    frame_lines <= summary_lines;
    frame_flags <= summary_flags;
  end

  // Feature buffer
  logic         feature_clock0;
  logic         feature_clock1;
  logic [255:0] buffer0;
  logic [255:0] buffer1;

  ocu_clock_gate u_gate_feature0 (
    .clk         (clk),
    .enable      (feature_load && !feature_word),
    .test_enable (test_enable),
    .gated_clk   (feature_clock0)
  );

  ocu_clock_gate u_gate_feature1 (
    .clk         (clk),
    .enable      (feature_load && feature_word),
    .test_enable (test_enable),
    .gated_clk   (feature_clock1)
  );

  always_ff @(posedge feature_clock0) begin
    buffer0 <= feature_data;
  end

  always_ff @(posedge feature_clock1) begin
    buffer1 <= feature_data;
  end

  // Record fields, slice k of word w at bits 64k + 63 : 64k
  logic [FEATURES-1:0][27:0] features;
  logic [31:0][27:0]         feature_table;
  logic [15:0]               pixels;
  logic [X_BITS-1:0]         x_min;
  logic [X_BITS-1:0]         x_max;

  always_comb begin
    features[0] = buffer0[43:16];
    features[1] = {buffer1[7:0], buffer0[63:44]};
    features[2] = buffer1[35:8];
    features[3] = buffer1[63:36];
    for (int k = 1; k < 3; k++) begin
      features[4 * k] = buffer0[64 * k +: 28];
      features[4 * k + 1] = buffer0[64 * k + 28 +: 28];
      features[4 * k + 2] = {buffer1[64 * k +: 20], buffer0[64 * k + 56 +: 8]};
      features[4 * k + 3] = buffer1[64 * k + 20 +: 28];
      features[BANDS + k - 1] = 28'(buffer1[64 * k + 48 +: 16]);
    end
    for (int c = 0; c < 4; c++) begin
      features[BANDS + 2 + c] = 28'(buffer0[192 + 16 * c +: 16]);
    end
    features[BANDS + 6] = 28'(buffer1[192 +: 16]);
    features[BANDS + 7] = 28'(buffer1[208 +: 16]);
  end

  // Padded to the index range so that no read passes the end
  assign feature_table = {{((32 - FEATURES) * 28){1'b0}}, features};
  assign pixels = buffer0[15:0];
  assign x_min = buffer1[224 +: X_BITS];
  assign x_max = buffer1[235 +: X_BITS];

  // Result context
  logic                 context_limit;
  logic [LINE_BITS-1:0] context_line;

  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      context_limit <= 1'b0;
      context_line <= head_line;
    end else if (state == IDLE && feature_load) begin
      context_limit <= 1'b1;
      context_line <= feature_line;
    end
  end

  // Step counter from the first coefficient read
  logic [6:0] step;
  logic       final_push;
  logic       summary_push;
  logic       object_push;
  logic       empty_record;

  assign object_push = final_push && result_ready;
  assign summary_push = (state == SUMMARY) && result_ready;

  // A record emptied by an exact pixel limit gives no result. Word 0 is in the
  // buffer when word 1 loads, which is always before the first issue.
  assign empty_record = feature_load && feature_word && (pixels == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          // A close pushed into an empty queue is taken at once, a cycle early
          if (feature_load) begin
            state <= SCORE;
          end else if (!queue_empty) begin
            state <= head_summary ? SUMMARY : REQUEST;
          end else if (close_push) begin
            state <= close_summary ? SUMMARY : REQUEST;
          end
        end
        REQUEST: begin
          if (fetch_accept) begin
            state <= SCORE;
          end
        end
        SCORE: begin
          if (empty_record || object_push) begin
            state <= IDLE;
          end
        end
        default: begin
          if (summary_push) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign queue_pop = fetch_accept || summary_push;

  always_ff @(posedge clk) begin
    if (state != SCORE) begin
      step <= '0;
    end else if (step != 7'(ISSUE_END)) begin
      step <= step + 7'd1;
    end
  end

  // Coefficient reads: two bias words, then the weight words as the window
  // needs them
  logic [5:0] read_word;
  logic [1:0] read_offset;
  logic       window_step;
  logic       weight_read;
  logic       coef_read;
  logic [5:0] read_address;

  assign window_step = (state == SCORE) && (step == 7'd2 || step == 7'd3 || (step >= 7'd4 && step < 7'(ISSUE_END) && 3'(read_offset) + 3'(LANES) >= 3'd4));
  assign weight_read = window_step && read_word < 6'(WEIGHT_WORDS);
  assign coef_read = (state == SCORE) && (step == 7'd0 || step == 7'd1 || weight_read);

  always_comb begin
    if (step == 7'd0) begin
      read_address = BIAS_WORD;
    end else if (step == 7'd1) begin
      read_address = BIAS_WORD + 6'd1;
    end else begin
      read_address = read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SCORE) begin
      read_word <= '0;
    end else if (weight_read) begin
      read_word <= read_word + 6'd1;
    end
    if (step == 7'd3) begin
      read_offset <= '0;
    end else begin
      read_offset <= read_offset + 2'(LANES);
    end
  end

  // Coefficient memory, written only between frames
  logic [63:0] coef_read_data;

  ocu_sram_64x64 u_coef (
    .clk        (clk),
    .select     (coef_write || coef_read),
    .write      (coef_write),
    .address    (coef_write ? coef_address : read_address),
    .write_data (coef_data),
    .read_data  (coef_read_data)
  );

  // Coefficient staging
  logic         window_shift;
  logic [1:0]   bias_load;
  logic         window_clock;
  logic         bias_clock0;
  logic         bias_clock1;
  logic [127:0] window;
  logic [63:0]  bias_low;
  logic [63:0]  bias_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_shift <= 1'b0;
      bias_load <= '0;
    end else begin
      window_shift <= window_step;
      bias_load <= {state == SCORE && step == 7'd1, state == SCORE && step == 7'd0};
    end
  end

  ocu_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  ocu_clock_gate u_gate_bias0 (
    .clk         (clk),
    .enable      (bias_load[0]),
    .test_enable (test_enable),
    .gated_clk   (bias_clock0)
  );

  ocu_clock_gate u_gate_bias1 (
    .clk         (clk),
    .enable      (bias_load[1]),
    .test_enable (test_enable),
    .gated_clk   (bias_clock1)
  );

  always_ff @(posedge window_clock) begin
    window <= {coef_read_data, window[127:64]};
  end

  always_ff @(posedge bias_clock0) begin
    bias_low <= coef_read_data;
  end

  always_ff @(posedge bias_clock1) begin
    bias_high <= coef_read_data;
  end

  // Issue: LANES consecutive products, lane 0 at feature base_feature of
  // grade base_grade
  logic       issue;
  logic [1:0] issue_offset;
  logic [4:0] base_feature;
  logic [3:0] base_grade;

  assign issue = (state == SCORE) && step >= 7'(ISSUE_FIRST) && step < 7'(ISSUE_END);

  always_ff @(posedge clk) begin
    if (!issue) begin
      issue_offset <= '0;
    end else begin
      issue_offset <= issue_offset + 2'(LANES);
    end
    if (state != SCORE) begin
      base_feature <= '0;
      base_grade <= '0;
    end else if (issue) begin
      if (base_feature + 5'(LANES) >= 5'(FEATURES)) begin
        base_feature <= base_feature + 5'(LANES) - 5'(FEATURES);
        base_grade <= base_grade + 4'd1;
      end else begin
        base_feature <= base_feature + 5'(LANES);
      end
    end
  end

  // Datapath clocks
  // The lanes, sums and bias products carry data only while an object is scored (44% of the
  // workload's cycles), and every result is taken before the state leaves SCORE, so their
  // clocks stop outside it.
  logic scoring;
  logic sums_clock;

  assign scoring = (state == SCORE);

  ocu_clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (scoring),
    .test_enable (test_enable),
    .gated_clk   (sums_clock)
  );

  // Lane inputs and their tags
  logic signed [15:0] lane_weight [LANES];
  logic        [27:0] lane_feature [LANES];
  logic signed [43:0] lane_product [LANES];
  logic [LANES-1:0]   tag_valid [3];
  logic               tag_first [3];
  logic [LANES-1:0]   tag_last [3];
  logic [2:0]         tag_grade [3][LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0] lane_index;
    logic [4:0] feature_index;
    logic [3:0] grade_index;
    logic [2:0] value_index;
    logic               lane_clock;
    logic signed [15:0] weight_q;
    logic        [27:0] feature_q;
    logic               last_q;
    logic        [2:0]  grade_q;

    ocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (scoring),
      .test_enable (test_enable),
      .gated_clk   (lane_clock)
    );

    assign lane_index = base_feature + 5'(l);
    assign feature_index = (lane_index >= 5'(FEATURES)) ? lane_index - 5'(FEATURES) : lane_index;
    assign grade_index = (lane_index >= 5'(FEATURES)) ? base_grade + 4'd1 : base_grade;
    assign value_index = 3'(issue_offset) + 3'(l);

    // Lane registers of their own, since the other tag stages run on the free clock
    always_ff @(posedge lane_clock) begin
      weight_q <= window[16 * value_index +: 16];
      feature_q <= feature_table[feature_index];
      last_q <= (feature_index == 5'(FEATURES - 1));
      grade_q <= grade_index[2:0];
    end

    assign lane_weight[l] = weight_q;
    assign lane_feature[l] = feature_q;
    assign tag_last[0][l] = last_q;
    assign tag_grade[0][l] = grade_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[0][l] <= 1'b0;
      end else begin
        tag_valid[0][l] <= issue && grade_index < 4'(GRADES);
      end
    end

    ocu_mac_lane u_lane (
      .clk     (lane_clock),
      .weight  (lane_weight[l]),
      .feature (lane_feature[l]),
      .product (lane_product[l])
    );
  end

  // Only lane 0 can hold the first product of a grade
  always_ff @(posedge clk) begin
    tag_first[0] <= (base_feature == 5'd0);
  end

  // Tags follow the two multiplier stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[1] <= '0;
      tag_valid[2] <= '0;
    end else begin
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_first[1] <= tag_first[0];
    tag_first[2] <= tag_first[1];
    tag_last[1] <= tag_last[0];
    tag_last[2] <= tag_last[1];
    tag_grade[1] <= tag_grade[0];
    tag_grade[2] <= tag_grade[1];
  end

  // Lane sums for the current grade and the one after it
  logic signed [45:0] sum_current;
  logic signed [45:0] sum_next;
  logic               sum_valid;
  logic [2:0]         sum_grade;
  logic               sum_starts;
  logic               sum_ends;
  logic               sum_has_next;

  logic signed [45:0] lanes_current;
  logic signed [45:0] lanes_next;
  logic               lanes_end;
  logic               lanes_next_grade;

  always_comb begin
    lanes_current = '0;
    lanes_next = '0;
    lanes_end = 1'b0;
    lanes_next_grade = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (tag_valid[2][l] && tag_grade[2][l] == tag_grade[2][0]) begin
        lanes_current = lanes_current + 46'(lane_product[l]);
        lanes_end = lanes_end || tag_last[2][l];
      end
      if (tag_valid[2][l] && tag_grade[2][l] != tag_grade[2][0]) begin
        lanes_next = lanes_next + 46'(lane_product[l]);
        lanes_next_grade = 1'b1;
      end
    end
  end

  always_ff @(posedge sums_clock) begin
    sum_current <= lanes_current;
    sum_next <= lanes_next;
    sum_grade <= tag_grade[2][0];
    sum_starts <= tag_first[2];
    sum_ends <= lanes_end;
    sum_has_next <= lanes_next_grade;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag_valid[2][0];
    end
  end

  // Bias products, computed for the next grade to start
  logic        [3:0]  bias_grade_next;
  logic signed [15:0] bias_value;
  logic signed [24:0] bias_partial_low;
  logic signed [24:0] bias_partial_high;
  logic        [3:0]  bias_stage_grade;
  logic signed [32:0] bias_product;
  logic        [3:0]  bias_product_grade;

  assign bias_value = bias_grade_next[2] ? bias_high[16 * bias_grade_next[1:0] +: 16] : bias_low[16 * bias_grade_next[1:0] +: 16];

  always_ff @(posedge sums_clock) begin
    bias_partial_low <= bias_value * $signed({1'b0, pixels[7:0]});
    bias_partial_high <= bias_value * $signed({1'b0, pixels[15:8]});
    bias_stage_grade <= bias_grade_next;
    bias_product <= 33'(bias_partial_low) + (33'(bias_partial_high) <<< 8);
    bias_product_grade <= bias_stage_grade;
  end

  // Running sum, one grade at a time
  logic signed [ACC_BITS-1:0] running;
  logic signed [ACC_BITS-1:0] running_base;
  logic signed [ACC_BITS-1:0] running_total;
  logic signed [ACC_BITS-1:0] score;
  logic [2:0]                 score_grade;
  logic                       score_valid;

  assign running_base = sum_starts ? ACC_BITS'(bias_product) : running;
  assign running_total = running_base + ACC_BITS'(sum_current);

  always_ff @(posedge clk) begin
    if (state != SCORE) begin
      bias_grade_next <= '0;
    end else if (sum_valid && sum_starts) begin
      bias_grade_next <= 4'(sum_grade) + 4'd1;
    end else if (sum_valid && sum_has_next) begin
      bias_grade_next <= 4'(sum_grade) + 4'd2;
    end
  end

  always_ff @(posedge sums_clock) begin
    if (sum_valid) begin
      running <= sum_has_next ? ACC_BITS'(bias_product) + ACC_BITS'(sum_next) : running_total;
      if (sum_ends) begin
        score <= running_total;
        score_grade <= sum_grade;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= sum_valid && sum_ends;
    end
  end

  // Best grade so far; the last grade goes straight to the result queue
  logic signed [ACC_BITS-1:0] best;
  logic [2:0]                 best_grade;
  logic                       final_waiting;
  logic [2:0]                 winner;

  always_ff @(posedge sums_clock) begin
    if (score_valid && score_grade != 3'(GRADES - 1)) begin
      if (score_grade == 3'd0 || score > best) begin
        best <= score;
        best_grade <= score_grade;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_waiting <= 1'b0;
    end else begin
      final_waiting <= final_push && !result_ready;
    end
  end

  assign final_push = (score_valid && score_grade == 3'(GRADES - 1)) || final_waiting;
  assign winner = (score > best) ? score_grade : best_grade;

  // A limit piece holds only part of its object, so its result carries grade 7
  // whatever the discriminant gave, and the scheduler diverts it on the grade alone.
  logic [2:0] result_grade;

  assign result_grade = context_limit ? 3'd7 : winner;

  // Result beats
  logic [15:0] object_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      object_count <= '0;
      frame_done <= 1'b0;
    end else begin
      if (summary_push) begin
        object_count <= '0;
      end else if (object_push && object_count != 16'hffff) begin
        object_count <= object_count + 16'd1;
      end
      frame_done <= summary_push;
    end
  end

  assign result_valid = final_push || (state == SUMMARY);
  assign result_last = (state == SUMMARY);

  always_comb begin
    if (state == SUMMARY) begin
      result_data = {1'b1, 7'd0, frame_flags, frame_lines, frame_dropped, object_count};
    end else begin
      result_data = {1'b0, 5'd0, context_line, x_max, x_min, pixels, context_limit, result_grade};
    end
  end

  // Latency from the first coefficient read, without cycles held by a full
  // result queue
  logic [6:0] latency;

  always_ff @(posedge clk) begin
    if (state != SCORE) begin
      latency <= '0;
    end else if (!(final_push && !result_ready)) begin
      latency <= latency + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_waiting <= 1'b0;
    end else if (close_push && close_summary) begin
      summary_waiting <= 1'b1;
    end else if (summary_push) begin
      summary_waiting <= 1'b0;
    end
  end

  // Invariants
  result_bound: assert property (@(posedge clk) disable iff (!rst_n) object_push |-> 32'(latency) + 1 <= LATENCY_BOUND);
  one_frame_end: assert property (@(posedge clk) disable iff (!rst_n) close_push && close_summary |-> !summary_waiting);
  no_coefficient_clash: assert property (@(posedge clk) disable iff (!rst_n) !(coef_write && coef_read));
  load_expected: assert property (@(posedge clk) disable iff (!rst_n) feature_load |-> (state == SCORE && step < 7'(ISSUE_FIRST)) || (state == IDLE && feature_limit && !feature_word));
  bias_in_time: assert property (@(posedge clk) disable iff (!rst_n) sum_valid && sum_starts |-> bias_product_grade == 4'(sum_grade));
  bias_next_in_time: assert property (@(posedge clk) disable iff (!rst_n) sum_valid && sum_has_next |-> bias_product_grade == 4'(sum_grade) + 4'd1);

endmodule
