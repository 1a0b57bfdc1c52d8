// Scan shift of every chain at once, from an all-X start
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 20.0;
  localparam real QUARTER_PERIOD = 10.0;

  logic               clk;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  stimulus [MAX_CYCLES];
  logic [63:0]        m_axis_tdata;
  logic               m_axis_tlast;
  logic               m_axis_tvalid;
  logic               s_axis_tready;
  logic [136:0]       raw_out;

  ocu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .raw_in        ('0),
    .raw_out       (raw_out),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    string stimulus_file;
    string response_file;
    int    cycles;
    int    response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +stimulus=, +response= and +cycles=");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles is out of range", cycles);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    // Sample before each rising edge, then present the next bit
    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(QUARTER_PERIOD);
      $fwrite(response, "%0d %b\n", cycle, scan_out);
      scan_in = stimulus[cycle];
      #(QUARTER_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    $fclose(response);
    $display("scan_shift_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
