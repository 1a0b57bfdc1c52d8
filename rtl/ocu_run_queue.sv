// Token queue from the pixel rate to the matcher. Up to two tokens enter per
// cycle (a run and the line or frame end behind it), and one leaves. Each entry
// has its own clock gate, opened only in the cycle that writes the entry.
module ocu_run_queue
  import ocu_pkg::*;
#(
  parameter int DEPTH = RUN_QUEUE_DEPTH,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // The second token is written only together with the first
  input  logic                  write_first,
  input  logic                  write_second,
  input  token_t                first_token,
  input  token_t                second_token,

  output logic                  token_valid,
  output token_t                token,
  input  logic                  token_ready,

  output logic [COUNT_BITS-1:0] entry_count
);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    advance = pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    pop;

  assign second_pointer = advance(write_pointer);
  assign pop = token_valid & token_ready;

  // Entries
  token_t entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic   write_here;
    logic   entry_clock;
    token_t stored;

    assign write_here = (write_first & (write_pointer == POINTER_BITS'(index)))
                      | (write_second & (second_pointer == POINTER_BITS'(index)));

    ocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_pointer == POINTER_BITS'(index) ? first_token : second_token;
    end

    assign entry[index] = stored;
  end

  // Pointers and count
  logic [COUNT_BITS-1:0] writes;

  assign writes = COUNT_BITS'(write_first) + COUNT_BITS'(write_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
    end else begin
      if (write_second) begin
        write_pointer <= advance(second_pointer);
      end else if (write_first) begin
        write_pointer <= second_pointer;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      entry_count <= entry_count + writes - COUNT_BITS'(pop);
    end
  end

  assign token_valid = entry_count != '0;
  assign token = entry[read_pointer];

  queue_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
      ({1'b0, entry_count} + {1'b0, writes}) <= (COUNT_BITS + 1)'(DEPTH) + {COUNT_BITS'(0), pop}
  );

  second_only_with_first: assert property (
    @(posedge clk) disable iff (!rst_n) write_second |-> write_first
  );

endmodule
