// Sizes, record layout and the message formats between the OCU's units
package ocu_pkg;

  // Scorer size
  localparam int LANES = 4;

  // Line geometry
  localparam int WIDTH_MAX = 2048;
  localparam int X_BITS = 11;
  localparam int X_WIDE = 12;
  localparam int LINE_BITS = 16;

  // Pixel beat
  localparam int BANDS = 12;
  localparam int BAND_BITS = 12;
  localparam int CLASSES = 8;
  localparam int SCORE_BITS = 8;
  localparam int TDATA_BITS = BANDS * BAND_BITS + CLASSES * SCORE_BITS;

  // Run and record fields
  localparam int RUN_SUM_BITS = 23;
  localparam int RUN_COUNT_BITS = 12;
  localparam int REC_SUM_BITS = 28;
  localparam int REC_COUNT_BITS = 16;
  localparam int PIXEL_LIMIT = 65535;

  // Labels, lists and queues
  localparam int LABELS = 256;
  localparam int LABEL_BITS = 8;
  localparam int RUN_QUEUE_DEPTH = 4;
  localparam int CLOSE_QUEUE_DEPTH = 32;

  // Scorer
  localparam int FEATURES = BANDS + CLASSES;
  localparam int GRADES = 8;
  localparam int WEIGHT_BITS = 16;
  localparam int ACC_BITS = 49;
  localparam int COEF_WORDS = 42;

  // Summary flags, front end in bits 0 to 5 and matcher in bits 6 and 7
  localparam int FLAG_SHORT_LINE = 0;
  localparam int FLAG_LONG_LINE = 1;
  localparam int FLAG_START_IN_LINE = 2;
  localparam int FLAG_CONFIG_IN_LINE = 3;
  localparam int FLAG_WIDTH_REFUSED = 4;
  localparam int FLAG_UNKNOWN_OPCODE = 5;
  localparam int FLAG_LIST_FULL = 6;
  localparam int FLAG_NO_LABEL = 7;

  // Configuration opcodes in tdata[3:0]
  localparam logic [3:0] OP_END_FRAME = 4'd0;
  localparam logic [3:0] OP_WIDTH = 4'd1;
  localparam logic [3:0] OP_BELT = 4'd2;
  localparam logic [3:0] OP_COEF = 4'd3;

  // One run as the accumulators finish it
  typedef struct packed {
    logic [X_BITS-1:0] start_x;
    logic [X_BITS-1:0] end_x;
    logic [BANDS-1:0][RUN_SUM_BITS-1:0] band_sum;
    logic [CLASSES-1:0][RUN_COUNT_BITS-1:0] class_count;
  } run_t;

  // Run queue entries, front end to matcher
  typedef enum logic [1:0] {
    TOKEN_RUN = 2'd0,
    TOKEN_LINE_END = 2'd1,
    TOKEN_FRAME_END = 2'd2
  } token_kind_t;

  typedef struct packed {
    token_kind_t kind;
    logic [7:0] flags;
    run_t run;
  } token_t;

  // Record commands, matcher to record sequencer
  typedef enum logic [2:0] {
    CMD_INIT = 3'd0,
    CMD_ADD = 3'd1,
    CMD_FOLD = 3'd2,
    CMD_CLOSE = 3'd3,
    CMD_FRAME_END = 3'd4
  } cmd_op_t;

  // FRAME_END carries the frame's summary fields in place of a run:
  // dropped runs in run.band_sum[0][15:0], lines in run.band_sum[1][15:0]
  // and the flags of both front end and matcher in flags
  typedef struct packed {
    cmd_op_t op;
    logic [LABEL_BITS-1:0] target;
    logic [LABEL_BITS-1:0] source;
    logic [LINE_BITS-1:0] line;
    logic [7:0] flags;
    run_t run;
  } cmd_t;

  // Result beat fields
  localparam int RESULT_BITS = 64;

endpackage
