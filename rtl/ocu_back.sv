// Back end of the OCU: record sequencer, scorer and result port
module ocu_back
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Matcher commands
  input  logic        cmd_valid,
  input  cmd_t        cmd,
  output logic        cmd_ready,

  // Coefficient writes from the front end
  input  logic        coef_write,
  input  logic [5:0]  coef_address,
  input  logic [63:0] coef_data,
  output logic        frame_done,

  // Results
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // Sequencer to scorer
  logic                  fetch_request;
  logic [LABEL_BITS-1:0] fetch_label;
  logic                  fetch_accept;
  logic                  feature_load;
  logic                  feature_word;
  logic [255:0]          feature_data;
  logic                  feature_limit;
  logic [LINE_BITS-1:0]  feature_line;
  logic                  limit_slot_free;
  logic                  close_push;
  logic                  close_summary;
  logic [LABEL_BITS-1:0] close_label;
  logic [LINE_BITS-1:0]  close_line;
  logic [15:0]           summary_dropped;
  logic [15:0]           summary_lines;
  logic [7:0]            summary_flags;
  logic                  close_full;

  // Scorer to result queue
  logic                  result_valid;
  logic [63:0]           result_data;
  logic                  result_last;
  logic                  result_ready;

  ocu_record u_record (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .cmd_ready       (cmd_ready),
    .fetch_request   (fetch_request),
    .fetch_label     (fetch_label),
    .fetch_accept    (fetch_accept),
    .feature_load    (feature_load),
    .feature_word    (feature_word),
    .feature_data    (feature_data),
    .feature_limit   (feature_limit),
    .feature_line    (feature_line),
    .limit_slot_free (limit_slot_free),
    .close_push      (close_push),
    .close_summary   (close_summary),
    .close_label     (close_label),
    .close_line      (close_line),
    .summary_dropped (summary_dropped),
    .summary_lines   (summary_lines),
    .summary_flags   (summary_flags),
    .close_full      (close_full)
  );

  ocu_scorer u_scorer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .close_push      (close_push),
    .close_summary   (close_summary),
    .close_label     (close_label),
    .close_line      (close_line),
    .summary_dropped (summary_dropped),
    .summary_lines   (summary_lines),
    .summary_flags   (summary_flags),
    .close_full      (close_full),
    .fetch_request   (fetch_request),
    .fetch_label     (fetch_label),
    .fetch_accept    (fetch_accept),
    .feature_load    (feature_load),
    .feature_word    (feature_word),
    .feature_data    (feature_data),
    .feature_limit   (feature_limit),
    .feature_line    (feature_line),
    .limit_slot_free (limit_slot_free),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_data       (coef_data),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_last     (result_last),
    .result_ready    (result_ready),
    .frame_done      (frame_done)
  );

  ocu_axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_valid    (result_valid),
    .push_data     (result_data),
    .push_last     (result_last),
    .push_ready    (result_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
