// Two-entry result queue with registered m_axis outputs
module ocu_axis_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        push_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // The output register is the head entry, the spare register the second
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        push;
  logic        head_free;

  assign push_ready = !spare_valid;
  assign push = push_valid && push_ready;
  assign head_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        m_axis_tvalid <= spare_valid || push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
      if (head_free && spare_valid) begin
        m_axis_tlast <= spare_last;
      end else if (head_free && push) begin
        m_axis_tlast <= push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        m_axis_tdata <= spare_data;
      end else if (push) begin
        m_axis_tdata <= push_data;
      end
    end
    if (push && !head_free) begin
      spare_data <= push_data;
      spare_last <= push_last;
    end
  end

endmodule
