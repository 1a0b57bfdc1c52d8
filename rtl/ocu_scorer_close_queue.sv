// Close queue in flops: object labels with their last line, and summary markers
module ocu_scorer_close_queue
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  push,
  input  logic                  push_summary,
  input  logic [LABEL_BITS-1:0] push_label,
  input  logic [LINE_BITS-1:0]  push_line,

  input  logic                  pop,
  output logic                  head_summary,
  output logic [LABEL_BITS-1:0] head_label,
  output logic [LINE_BITS-1:0]  head_line,

  output logic                  empty,
  output logic                  full
);

  localparam int INDEX_BITS = $clog2(CLOSE_QUEUE_DEPTH);

  logic [CLOSE_QUEUE_DEPTH-1:0] entry_summary;
  logic [LABEL_BITS-1:0]        entry_label [CLOSE_QUEUE_DEPTH];
  logic [LINE_BITS-1:0]         entry_line [CLOSE_QUEUE_DEPTH];
  logic [INDEX_BITS-1:0]        write_index;
  logic [INDEX_BITS-1:0]        read_index;
  logic [INDEX_BITS:0]          count;

  // An entry loads once per closed object (under 0.1% of the workload's cycles), so each
  // entry has its own clock gate.
  for (genvar index = 0; index < CLOSE_QUEUE_DEPTH; index++) begin : g_entry
    logic                  entry_clock;
    logic                  stored_summary;
    logic [LABEL_BITS-1:0] stored_label;
    logic [LINE_BITS-1:0]  stored_line;

    ocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_summary <= push_summary;
      stored_label <= push_label;
      stored_line <= push_line;
    end

    assign entry_summary[index] = stored_summary;
    assign entry_label[index] = stored_label;
    assign entry_line[index] = stored_line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  assign head_summary = entry_summary[read_index];
  assign head_label = entry_label[read_index];
  assign head_line = entry_line[read_index];
  assign empty = (count == '0);
  assign full = (count == (INDEX_BITS + 1)'(CLOSE_QUEUE_DEPTH));

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));

endmodule
