// Pixel stage and run control. A step from the line control is registered here
// with the top class of its pixel (ties to the lower index). In the next cycle
// we compare that class with the belt class, follow the open run, and register
// which tokens the step pushes, so the queue is written one cycle later from the
// settled accumulators. The accumulators get their own copies of the stage
// valid and run start bits, one per group.
module ocu_pixel
  import ocu_pkg::*;
#(
  parameter int GROUPS = BANDS + 2,
  localparam int CLASS_BITS = $clog2(CLASSES)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Step from the line control
  input  logic                                 issue_pixel,
  input  logic                                 issue_end_line,
  input  logic                                 issue_end_frame,
  input  logic                                 issue_ends_line,
  input  logic [X_BITS-1:0]                    issue_x,
  input  logic [TDATA_BITS-1:0]                head_data,

  input  logic [CLASS_BITS-1:0]                belt_class,

  // Registered pixel for the accumulators
  output logic [GROUPS-1:0]                    group_valid,
  output logic [GROUPS-1:0]                    group_start,
  output logic [BANDS-1:0][BAND_BITS-1:0]      pixel_band,
  output logic [CLASS_BITS-1:0]                pixel_class,
  output logic [X_BITS-1:0]                    pixel_x,

  // Entries the staged step pushes, and the run state after it
  output logic [1:0]                           stage_pushes,
  output logic                                 run_open_next,

  // Queue writes, one cycle after the step
  output logic                                 push_run,
  output logic                                 push_mark,
  output logic                                 mark_frame_end,
  output logic [1:0]                           pending_pushes
);


  // Top class of the head pixel
  logic [CLASSES-1:0][SCORE_BITS-1:0] score;
  logic [3:0][SCORE_BITS-1:0]         pair_score;
  logic [3:0][CLASS_BITS-1:0]         pair_class;
  logic [1:0][SCORE_BITS-1:0]         quad_score;
  logic [1:0][CLASS_BITS-1:0]         quad_class;
  logic [CLASS_BITS-1:0]              top_class;

  assign score = head_data[BANDS*BAND_BITS +: CLASSES*SCORE_BITS];

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (score[2*pair+1] > score[2*pair]) begin
        pair_score[pair] = score[2*pair+1];
        pair_class[pair] = CLASS_BITS'(2*pair+1);
      end else begin
        pair_score[pair] = score[2*pair];
        pair_class[pair] = CLASS_BITS'(2*pair);
      end
    end
    for (int quad = 0; quad < 2; quad++) begin
      if (pair_score[2*quad+1] > pair_score[2*quad]) begin
        quad_score[quad] = pair_score[2*quad+1];
        quad_class[quad] = pair_class[2*quad+1];
      end else begin
        quad_score[quad] = pair_score[2*quad];
        quad_class[quad] = pair_class[2*quad];
      end
    end
    top_class = quad_score[1] > quad_score[0] ? quad_class[1] : quad_class[0];
  end

  // Pixel stage registers
  logic stage_pixel;
  logic stage_end_line;
  logic stage_end_frame;
  logic stage_ends_line;

  always_ff @(posedge clk) begin
    pixel_band <= head_data[BANDS*BAND_BITS-1:0];
    pixel_class <= top_class;
    pixel_x <= issue_x;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pixel <= 1'b0;
      stage_end_line <= 1'b0;
      stage_end_frame <= 1'b0;
      stage_ends_line <= 1'b0;
      group_valid <= '0;
      group_start <= '0;
    end else begin
      stage_pixel <= issue_pixel;
      stage_end_line <= issue_end_line;
      stage_end_frame <= issue_end_frame;
      stage_ends_line <= issue_ends_line;
      // Equal copies on purpose: synthesis must keep equal registers, or it
      // joins them back into one net that reaches every accumulator.
      group_valid <= {GROUPS{issue_pixel}};
      group_start <= {GROUPS{~run_open_next}};
    end
  end

  // Run control
  logic foreground;
  logic run_open;
  logic push_run_next;
  logic push_mark_next;

  assign foreground = pixel_class != belt_class;

  always_comb begin
    push_run_next = 1'b0;
    push_mark_next = 1'b0;
    run_open_next = run_open;
    if (stage_pixel) begin
      push_run_next = (run_open & ~foreground) | (stage_ends_line & (run_open | foreground));
      push_mark_next = stage_ends_line;
      run_open_next = foreground & ~stage_ends_line;
    end else if (stage_end_line) begin
      push_run_next = run_open;
      push_mark_next = 1'b1;
      run_open_next = 1'b0;
    end else if (stage_end_frame) begin
      push_mark_next = 1'b1;
    end
  end

  assign stage_pushes = {1'b0, push_run_next} + {1'b0, push_mark_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      push_run <= 1'b0;
      push_mark <= 1'b0;
      mark_frame_end <= 1'b0;
    end else begin
      run_open <= run_open_next;
      push_run <= push_run_next;
      push_mark <= push_mark_next;
      mark_frame_end <= stage_end_frame;
    end
  end

  assign pending_pushes = {1'b0, push_run} + {1'b0, push_mark};

  one_step_at_a_time: assert property (
    @(posedge clk) disable iff (!rst_n)
      {stage_pixel, stage_end_line, stage_end_frame} inside {3'b000, 3'b001, 3'b010, 3'b100}
  );

  no_run_at_frame_end: assert property (
    @(posedge clk) disable iff (!rst_n) stage_end_frame |-> !run_open
  );

endmodule
