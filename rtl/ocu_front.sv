// Front end: pixel input, line control, run accumulators and the run queue
module ocu_front
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [TDATA_BITS-1:0] s_axis_tdata,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  output logic                  token_valid,
  output token_t                token,
  input  logic                  token_ready,

  output logic                  coef_write,
  output logic [5:0]            coef_address,
  output logic [63:0]           coef_data,

  input  logic                  frame_done,
  input  logic                  clear_done
);

  localparam int GROUPS = BANDS + 2;
  localparam int CLASS_BITS = $clog2(CLASSES);
  localparam int COUNT_BITS = $clog2(RUN_QUEUE_DEPTH + 1);

  logic                   head_valid;
  logic [TDATA_BITS-1:0]  head_data;
  logic [1:0]             head_user;
  logic                   head_last;
  logic                   head_pop;

  logic                   issue_pixel;
  logic                   issue_end_line;
  logic                   issue_end_frame;
  logic                   issue_ends_line;
  logic [X_BITS-1:0]      issue_x;
  logic                   line_open;
  logic [CLASS_BITS-1:0]  belt_class;
  logic [5:0]             frame_flags;

  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0]      group_start;
  logic [BANDS-1:0][BAND_BITS-1:0] pixel_band;
  logic [CLASS_BITS-1:0]  pixel_class;
  logic [X_BITS-1:0]      pixel_x;
  logic [1:0]             stage_pushes;
  logic                   run_open_next;
  logic                   push_run;
  logic                   push_mark;
  logic                   mark_frame_end;
  logic [1:0]             pending_pushes;

  run_t                   run;
  logic [COUNT_BITS-1:0]  entry_count;

  // Entries already promised: in the queue, being written, and staged
  logic [3:0] queue_committed;

  assign queue_committed = 4'(entry_count) + 4'(pending_pushes) + 4'(stage_pushes);

  ocu_axis_in u_axis_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .input_enable     (clear_done),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_user        (head_user),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .queue_committed  (queue_committed),
    .run_open         (run_open_next),
    .line_open        (line_open)
  );

  ocu_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .head_valid       (head_valid),
    .head_opcode      (head_data[3:0]),
    .head_argument    (head_data[31:16]),
    .head_coefficient (head_data[127:64]),
    .head_user        (head_user),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .queue_committed  (queue_committed),
    .run_open         (run_open_next),
    .issue_pixel      (issue_pixel),
    .issue_end_line   (issue_end_line),
    .issue_end_frame  (issue_end_frame),
    .issue_ends_line  (issue_ends_line),
    .issue_x          (issue_x),
    .line_open        (line_open),
    .belt_class       (belt_class),
    .frame_flags      (frame_flags),
    .flags_taken      (push_mark & mark_frame_end),
    .frame_done       (frame_done),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_data        (coef_data)
  );

  ocu_pixel #(
    .GROUPS (GROUPS)
  ) u_pixel (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_pixel      (issue_pixel),
    .issue_end_line   (issue_end_line),
    .issue_end_frame  (issue_end_frame),
    .issue_ends_line  (issue_ends_line),
    .issue_x          (issue_x),
    .head_data        (head_data),
    .belt_class       (belt_class),
    .group_valid      (group_valid),
    .group_start      (group_start),
    .pixel_band       (pixel_band),
    .pixel_class      (pixel_class),
    .pixel_x          (pixel_x),
    .stage_pushes     (stage_pushes),
    .run_open_next    (run_open_next),
    .push_run         (push_run),
    .push_mark        (push_mark),
    .mark_frame_end   (mark_frame_end),
    .pending_pushes   (pending_pushes)
  );

  ocu_run_acc #(
    .GROUPS (GROUPS)
  ) u_run_acc (
    .clk              (clk),
    .group_valid      (group_valid),
    .group_start      (group_start),
    .pixel_band       (pixel_band),
    .pixel_class      (pixel_class),
    .pixel_x          (pixel_x),
    .belt_class       (belt_class),
    .run              (run)
  );

  // Line-end and frame-end tokens carry whatever the accumulators hold in their
  // run field, which saves a multiplexer on about 400 bits. The field means
  // nothing in those tokens.
  token_t run_token;
  token_t mark_token;

  assign run_token.kind = TOKEN_RUN;
  assign run_token.flags = '0;
  assign run_token.run = run;
  assign mark_token.kind = mark_frame_end ? TOKEN_FRAME_END : TOKEN_LINE_END;
  assign mark_token.flags = mark_frame_end ? {2'b00, frame_flags} : '0;
  assign mark_token.run = run;

  ocu_run_queue u_run_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .write_first      (push_run | push_mark),
    .write_second     (push_run & push_mark),
    .first_token      (push_run ? run_token : mark_token),
    .second_token     (mark_token),
    .token_valid      (token_valid),
    .token            (token),
    .token_ready      (token_ready),
    .entry_count      (entry_count)
  );

  promised_entries_fit: assert property (
    @(posedge clk) disable iff (!rst_n) queue_committed <= 4'(RUN_QUEUE_DEPTH)
  );

endmodule
