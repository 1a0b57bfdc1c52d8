// Line and frame control of the front end. For the beat at the head of the
// input it decides the next step for the pixel stage: a pixel, a forced line
// end, or a frame end, and it takes a step only when the run queue can hold
// everything that step may push. A configuration packet ends the frame, then
// waits for frame_done and is applied beat by beat, and the width, belt class,
// coefficient writes and the front end's frame flags live here.
module ocu_config
  import ocu_pkg::*;
#(
  localparam int CLASS_BITS = $clog2(CLASSES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Head beat of the input
  input  logic                  head_valid,
  input  logic [3:0]            head_opcode,
  input  logic [15:0]           head_argument,
  input  logic [63:0]           head_coefficient,
  input  logic [1:0]            head_user,
  input  logic                  head_last,
  output logic                  head_pop,

  // Queue entries already promised, and the run state after the pixel stage
  input  logic [3:0]            queue_committed,
  input  logic                  run_open,

  // Step for the pixel stage
  output logic                  issue_pixel,
  output logic                  issue_end_line,
  output logic                  issue_end_frame,
  output logic                  issue_ends_line,
  output logic [X_BITS-1:0]     issue_x,
  output logic                  line_open,

  output logic [CLASS_BITS-1:0] belt_class,

  // Front end flags of the frame, cleared as the frame-end token leaves
  output logic [5:0]            frame_flags,
  input  logic                  flags_taken,

  input  logic                  frame_done,

  output logic                  coef_write,
  output logic [5:0]            coef_address,
  output logic [63:0]           coef_data
);

  localparam logic [X_WIDE-1:0] WIDTH_RESET = X_WIDE'(WIDTH_MAX);

  logic [X_BITS-1:0] x_next;
  logic              discarding;
  logic              in_packet;
  logic              waiting;
  logic [X_WIDE-1:0] line_width;
  logic [X_WIDE-1:0] width_offset;

  // Head beat fields
  logic              head_config;
  logic              head_start;
  logic              width_accepted;

  assign head_config = head_user[1];
  assign head_start = head_user[0];
  assign width_accepted = head_argument != 16'd0 && head_argument <= 16'(WIDTH_MAX);

  // Position of a pixel beat, compared in 12 bits
  logic [X_BITS-1:0] line_x;
  logic              at_width;
  logic              pixel_ends_line;

  assign line_x = line_open ? x_next : '0;
  assign at_width = ({1'b0, line_x} + 1'b1) == line_width;
  assign pixel_ends_line = head_last | at_width;

  // What the head beat asks for
  logic want_end_line;
  logic want_end_frame;
  logic want_discard;
  logic want_pixel;

  assign want_end_line = head_valid & line_open & (head_config | head_start);
  assign want_end_frame = head_valid & head_config & ~line_open & ~in_packet;
  assign want_discard = head_valid & ~head_config & discarding & ~head_start;
  assign want_pixel = head_valid & ~head_config & ~(line_open & head_start) & ~want_discard;

  // Queue entries the step may push
  logic [1:0] step_pushes;
  logic       step_fits;

  always_comb begin
    step_pushes = 2'd0;
    if (want_end_line) begin
      step_pushes = 2'd1 + {1'b0, run_open};
    end else if (want_end_frame) begin
      step_pushes = 2'd1;
    end else if (want_pixel) begin
      step_pushes = pixel_ends_line ? 2'd2 : {1'b0, run_open};
    end
  end

  assign step_fits = ({1'b0, queue_committed} + {3'd0, step_pushes}) <= 5'(RUN_QUEUE_DEPTH);

  assign issue_end_line = want_end_line & step_fits;
  assign issue_end_frame = want_end_frame & step_fits;
  assign issue_pixel = want_pixel & step_fits;
  assign issue_ends_line = pixel_ends_line;
  assign issue_x = line_x;

  // Packet beats need no queue room
  logic apply;

  assign apply = head_valid & head_config & ~line_open & in_packet & ~waiting;
  assign head_pop = issue_pixel | want_discard | apply;

  // Line and packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      x_next <= '0;
      discarding <= 1'b0;
      in_packet <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (issue_pixel) begin
        line_open <= ~pixel_ends_line;
        x_next <= line_x + 1'b1;
        discarding <= ~head_last & at_width;
        in_packet <= 1'b0;
      end
      if (issue_end_line) begin
        line_open <= 1'b0;
      end
      if (want_discard && head_last) begin
        discarding <= 1'b0;
      end
      if (issue_end_frame) begin
        discarding <= 1'b0;
        in_packet <= 1'b1;
        waiting <= 1'b1;
      end
      if (waiting && frame_done) begin
        waiting <= 1'b0;
      end
      if (apply && head_last) begin
        in_packet <= 1'b0;
      end
    end
  end

  // Frame flags
  logic [5:0] flag_raise;

  always_comb begin
    flag_raise = '0;
    flag_raise[FLAG_SHORT_LINE] = issue_pixel & head_last & ~at_width;
    flag_raise[FLAG_LONG_LINE] = issue_pixel & ~head_last & at_width;
    flag_raise[FLAG_START_IN_LINE] = issue_end_line & ~head_config;
    flag_raise[FLAG_CONFIG_IN_LINE] = issue_end_line & head_config;
    flag_raise[FLAG_WIDTH_REFUSED] = apply & (head_opcode == OP_WIDTH) & ~width_accepted;
    flag_raise[FLAG_UNKNOWN_OPCODE] = apply & (head_opcode > OP_COEF);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_flags <= '0;
    end else if (flags_taken) begin
      frame_flags <= flag_raise;
    end else begin
      frame_flags <= frame_flags | flag_raise;
    end
  end

  // The width is kept as its difference from the reset width, so that every
  // register resets to zero. The kit has no flop with a set alone.
  assign line_width = width_offset ^ WIDTH_RESET;

  // Width and belt class. They keep the free-running clock because a register
  // behind a closed gate sees no clock edge while a power-up reset is held, and
  // simulation then never loads its reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_offset <= '0;
      belt_class <= '0;
    end else if (apply) begin
      if (head_opcode == OP_WIDTH && width_accepted) begin
        width_offset <= head_argument[X_WIDE-1:0] ^ WIDTH_RESET;
      end
      if (head_opcode == OP_BELT) begin
        belt_class <= head_argument[CLASS_BITS-1:0];
      end
    end
  end

  // Coefficient staging, clocked only when a beat is applied
  logic coef_clock;

  ocu_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (test_enable),
    .gated_clk   (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    coef_address <= head_argument[5:0];
    coef_data <= head_coefficient;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= apply & (head_opcode == OP_COEF);
    end
  end

  no_pixel_while_waiting: assert property (
    @(posedge clk) disable iff (!rst_n) waiting |-> !head_pop
  );

endmodule
