// Control outputs after a reset from an all-X start
`timescale 1ns/1ps

module reset_check_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 40;
  // The pass-through has no reset, so raw_out follows raw_in two edges later
  localparam int RAW_LATENCY = 2;
  localparam real HALF_PERIOD = 5.0;

  logic         clk;
  logic         rst_n;
  logic [136:0] raw_in;
  logic [136:0] raw_out;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         s_axis_tready;
  logic [7:0]   scan_out;

  // Results are held back, so that a valid flop without reset keeps its X
  ocu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .raw_in        (raw_in),
    .raw_out       (raw_out),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int    faults;
  string reported [string];

  task automatic expect_known(string name, logic unknown, string value, int cycle);
    if (unknown && !reported.exists(name)) begin
      reported[name] = name;
      faults++;
      $error("RESET_CHECK %s is unknown (%s) at cycle %0d", name, value, cycle);
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    raw_in = 'x;
    faults = 0;

    // Reset from the first edge, then release on a falling edge
    for (int cycle = 0; cycle < RESET_CYCLES + CHECK_CYCLES; cycle++) begin
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;

      if (cycle >= 1) begin
        expect_known("s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready), cycle);
        expect_known("m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid), cycle);
        expect_known("m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast), cycle);
        expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), cycle);
      end
      if (cycle >= RESET_CYCLES - 1 + RAW_LATENCY) begin
        expect_known("raw_out", $isunknown(raw_out), $sformatf("%h", raw_out), cycle);
      end

      if (cycle == RESET_CYCLES - 1) begin
        rst_n = 1'b1;
      end
      if (cycle >= RESET_CYCLES - 1) begin
        raw_in = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      end
    end

    if (faults == 0) begin
      $display("RESET_CHECK PASS after %0d cycles", RESET_CYCLES + CHECK_CYCLES);
    end else begin
      $display("RESET_CHECK FAIL %0d outputs unknown", faults);
    end
    $finish;
  end

endmodule
