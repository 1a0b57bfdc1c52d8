// Label states of the matcher, with rotating allocation and the ascending close search.
// Every label is free, live or merged, and a merged label ages through two line ends
// before it is free again. Requests from the matcher are registered and reach the state
// vectors one cycle later. One search unit serves both allocation (first free label above
// the last one allocated, passing over the labels of the last close pass while others are
// free) and closing (next live label to close above the last one closed), and its result
// is marked valid only once it reflects every request made so far.
module ocu_label_pool
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Search mode
  input  logic                  search_close,
  input  logic                  close_all,

  // Requests
  input  logic                  allocate,
  input  logic                  close,
  input  logic                  fold,
  input  logic                  mark_continued,
  input  logic                  line_end,
  input  logic                  frame_end,
  input  logic [LABEL_BITS-1:0] label,

  // Root test
  input  logic [LABEL_BITS-1:0] lookup_label,
  output logic                  lookup_live,

  // Search result
  output logic                  candidate_valid,
  output logic                  candidate_found,
  output logic [LABEL_BITS-1:0] candidate_label
);

  // A request reaches the search result four cycles after it is made. A close reaches it
  // in three, because the next close search starts above the label closed and so does
  // not wait for that label's state to change.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;
  localparam logic [1:0] CLOSE_SETTLE_CYCLES = 2'd2;

  logic                  allocate_q;
  logic                  close_q;
  logic                  fold_q;
  logic                  continued_q;
  logic                  line_end_q;
  logic                  frame_end_q;
  logic [LABEL_BITS-1:0] label_q;
  logic                  search_close_q;
  logic                  close_all_q;
  logic                  pass_start_q;

  logic [LABELS-1:0] live;
  logic [LABELS-1:0] merged_new;
  logic [LABELS-1:0] merged_old;
  logic [LABELS-1:0] continued;
  logic [LABELS-1:0] recent;
  logic [LABELS-1:0] selected;

  logic [LABEL_BITS-1:0] allocate_pointer;
  logic [LABEL_BITS-1:0] close_pointer;
  logic                  close_beyond;
  logic [1:0]            result_age;
  logic                  close_result;
  logic                  any_request;

  logic [LABELS-1:0]     free;
  logic [LABELS-1:0]     search_vector;
  logic [LABELS-1:0]     search_fallback;
  logic [LABEL_BITS-1:0] search_start;

  // Request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_q <= 1'b0;
      close_q <= 1'b0;
      fold_q <= 1'b0;
      continued_q <= 1'b0;
      line_end_q <= 1'b0;
      frame_end_q <= 1'b0;
      label_q <= '0;
      search_close_q <= 1'b0;
      close_all_q <= 1'b0;
      pass_start_q <= 1'b0;
    end else begin
      allocate_q <= allocate;
      close_q <= close;
      fold_q <= fold;
      continued_q <= mark_continued;
      line_end_q <= line_end;
      frame_end_q <= frame_end;
      label_q <= label;
      search_close_q <= search_close;
      close_all_q <= close_all;
      pass_start_q <= search_close & ~search_close_q;
    end
  end

  // State vectors
  // The vectors are clocked in slices of 16 labels, and a slice only when a request names one
  // of its labels or a line or frame ends, the only cycles in which its next state can differ
  // (0.4% of the workload's cycles for each slice).
  localparam int SLICE_LABELS = 16;
  localparam int SLICES = LABELS / SLICE_LABELS;
  localparam int SLICE_BITS = $clog2(SLICES);

  logic any_label_request;

  assign selected = LABELS'(1) << label_q;
  assign any_label_request = allocate_q | close_q | fold_q | continued_q;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE_LABELS;

    logic                    slice_clock;
    logic                    slice_named;
    logic [SLICE_LABELS-1:0] slice_selected;
    logic [SLICE_LABELS-1:0] slice_live;
    logic [SLICE_LABELS-1:0] slice_merged_new;
    logic [SLICE_LABELS-1:0] slice_merged_old;
    logic [SLICE_LABELS-1:0] slice_continued;
    logic [SLICE_LABELS-1:0] slice_recent;

    assign slice_named = label_q[LABEL_BITS-1 -: SLICE_BITS] == SLICE_BITS'(slice);
    assign slice_selected = selected[LOW +: SLICE_LABELS];

    ocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_end_q | line_end_q | pass_start_q | (any_label_request & slice_named)),
      .test_enable (test_enable),
      .gated_clk   (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        slice_live <= '0;
        slice_merged_new <= '0;
        slice_merged_old <= '0;
        slice_continued <= '0;
      end else if (frame_end_q) begin
        slice_live <= '0;
        slice_merged_new <= '0;
        slice_merged_old <= '0;
        slice_continued <= '0;
      end else if (line_end_q) begin
        slice_merged_new <= '0;
        slice_merged_old <= slice_merged_new;
        slice_continued <= '0;
      end else begin
        slice_live <= (slice_live & ~(slice_selected & {SLICE_LABELS{close_q | fold_q}})) | (slice_selected & {SLICE_LABELS{allocate_q}});
        slice_merged_new <= slice_merged_new | (slice_selected & {SLICE_LABELS{fold_q}});
        slice_continued <= slice_continued | (slice_selected & {SLICE_LABELS{continued_q}});
      end
    end

    // Labels closed by the last close pass, at a line end or a frame end
    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        slice_recent <= '0;
      end else if (pass_start_q) begin
        slice_recent <= '0;
      end else begin
        slice_recent <= slice_recent | (slice_selected & {SLICE_LABELS{close_q}});
      end
    end

    assign live[LOW +: SLICE_LABELS] = slice_live;
    assign merged_new[LOW +: SLICE_LABELS] = slice_merged_new;
    assign merged_old[LOW +: SLICE_LABELS] = slice_merged_old;
    assign continued[LOW +: SLICE_LABELS] = slice_continued;
    assign recent[LOW +: SLICE_LABELS] = slice_recent;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
    end else if (frame_end_q) begin
      allocate_pointer <= '0;
    end else if (!line_end_q && allocate_q) begin
      allocate_pointer <= label_q + 1'b1;
    end
  end

  // Root test, with a fold still in the request register
  assign lookup_live = live[lookup_label] & ~(fold_q & (label_q == lookup_label));

  // Close pointer
  // The next close search starts above the label being closed, from the matcher's request
  // itself, and a close of the top label ends the pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pointer <= '0;
      close_beyond <= 1'b0;
    end else if (!search_close) begin
      close_pointer <= '0;
      close_beyond <= 1'b0;
    end else if (close) begin
      close_pointer <= label + 1'b1;
      close_beyond <= label == '1;
    end
  end

  // Search
  // A closed record may still wait for its fetch, and an INIT of its label would wait too,
  // so allocation passes over the labels of the last close pass while any other is free.
  assign free = ~(live | merged_new | merged_old);
  assign search_vector = search_close_q ? (live & (~continued | {LABELS{close_all_q}}))
                                        : (free & ~recent);
  assign search_fallback = search_close_q ? '0 : free;
  assign search_start = search_close_q ? close_pointer : allocate_pointer;

  ocu_label_search u_search (
    .clk      (clk),
    .rst_n    (rst_n),
    .vector   (search_vector),
    .fallback (search_fallback),
    .start    (search_start),
    .wrap     (!search_close_q),
    .beyond   (search_close_q & close_beyond),
    .found    (candidate_found),
    .label    (candidate_label)
  );

  // Result age
  assign any_request = allocate | close | fold | mark_continued | line_end | frame_end
                     | (search_close != search_close_q) | (close_all != close_all_q);

  // The age counts up from zero, so that its reset value needs no set flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_age <= '0;
      close_result <= 1'b0;
    end else if (any_request) begin
      result_age <= '0;
      close_result <= close && !(allocate | fold | mark_continued | line_end | frame_end)
                   && search_close && (search_close == search_close_q) && (close_all == close_all_q);
    end else if (result_age != SETTLE_CYCLES) begin
      result_age <= result_age + 1'b1;
    end
  end

  // A mode change is seen here a cycle before it reaches the age count
  assign candidate_valid = (result_age == SETTLE_CYCLES || (close_result && result_age == CLOSE_SETTLE_CYCLES))
                        && (search_close == search_close_q) && (close_all == close_all_q);

  // Invariants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      folded_never_live: assert ((live & (merged_new | merged_old)) == '0);
      allocate_only_free: assert (!allocate_q || !(live[label_q] | merged_new[label_q] | merged_old[label_q]));
      fold_only_live: assert (!fold_q || live[label_q]);
      close_only_live: assert (!close_q || live[label_q]);
      continue_only_live: assert (!continued_q || live[label_q] || allocate_q);
    end
  end

endmodule
