// Object classifier unit, top level
module ocu
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Pixels from the classifier
  input  logic [TDATA_BITS-1:0] s_axis_tdata,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  // Raw-spectrum pass-through
  input  logic [136:0]          raw_in,
  output logic [136:0]          raw_out,

  // Results to the ejector scheduler
  output logic [RESULT_BITS-1:0] m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  // Scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic reset_n;

  logic   token_valid;
  token_t token;
  logic   token_ready;

  logic   cmd_valid;
  cmd_t   cmd;
  logic   cmd_ready;

  logic        coef_write;
  logic [5:0]  coef_address;
  logic [63:0] coef_data;
  logic        frame_done;
  logic        clear_done;

  ocu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (reset_n)
  );

  ocu_front u_front (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .token_valid   (token_valid),
    .token         (token),
    .token_ready   (token_ready),
    .coef_write    (coef_write),
    .coef_address  (coef_address),
    .coef_data     (coef_data),
    .frame_done    (frame_done),
    .clear_done    (clear_done)
  );

  ocu_matcher u_matcher (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .token_valid (token_valid),
    .token       (token),
    .token_ready (token_ready),
    .cmd_valid   (cmd_valid),
    .cmd         (cmd),
    .cmd_ready   (cmd_ready),
    .clear_done  (clear_done)
  );

  ocu_back u_back (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd           (cmd),
    .cmd_ready     (cmd_ready),
    .coef_write    (coef_write),
    .coef_address  (coef_address),
    .coef_data     (coef_data),
    .frame_done    (frame_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  ocu_passthru u_passthru (
    .clk     (clk),
    .raw_in  (raw_in),
    .raw_out (raw_out)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
