// One 64-bit slice of the object record, next to its own 512x64 macro.
// Each cycle the slice combines one word of an operand (read data, the
// last-record register or the empty record) with one word of the contribution
// (or the empty record) field by field, and the result goes to the macro's
// write data, the last-record register, the contribution register and the
// feature buffer. Every control is registered here one cycle ahead, so the
// sequencer's decisions reach the four slices through their own flops.
module ocu_record_slice #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Controls for the next cycle
  input  logic         select_next,
  input  logic         write_next,
  input  logic [8:0]   address_next,
  input  logic         word_next,
  input  logic         bypass_next,
  input  logic         empty_next,
  input  logic         contribution_next,
  input  logic         update_last_next,
  input  logic         load_contribution_next,

  // Run contribution, loaded when a command is accepted
  input  logic         load_run,
  input  logic [127:0] run_words,

  // Record macro
  output logic         memory_select,
  output logic         memory_write,
  output logic [8:0]   memory_address,
  output logic [63:0]  memory_write_data,
  input  logic [63:0]  memory_read_data,

  output logic [63:0]  result,
  output logic [15:0]  capture_low,
  output logic [15:0]  last_low,
  output logic [15:0]  contribution_low
);

  // Field layout of the two words
  localparam int FIELD_ADD = 0;
  localparam int FIELD_MIN = 1;
  localparam int FIELD_MAX = 2;
  localparam int FIELD_ZERO = 3;

  // Field of word 0 or 1: {kind, low bit, width}, width 0 past the last field
  function automatic logic [19:0] field(input int word_index, input int index);
    logic [19:0] entry;
    entry = '0;
    if (word_index == 0) begin
      case (SLICE)
        0: case (index)
          0: entry = {4'(FIELD_ADD), 8'd0, 8'd16};
          1: entry = {4'(FIELD_ADD), 8'd16, 8'd28};
          2: entry = {4'(FIELD_ADD), 8'd44, 8'd20};
          default: entry = '0;
        endcase
        1, 2: case (index)
          0: entry = {4'(FIELD_ADD), 8'd0, 8'd28};
          1: entry = {4'(FIELD_ADD), 8'd28, 8'd28};
          2: entry = {4'(FIELD_ADD), 8'd56, 8'd8};
          default: entry = '0;
        endcase
        default: case (index)
          0: entry = {4'(FIELD_ADD), 8'd0, 8'd16};
          1: entry = {4'(FIELD_ADD), 8'd16, 8'd16};
          2: entry = {4'(FIELD_ADD), 8'd32, 8'd16};
          3: entry = {4'(FIELD_ADD), 8'd48, 8'd16};
          default: entry = '0;
        endcase
      endcase
    end else begin
      case (SLICE)
        0: case (index)
          0: entry = {4'(FIELD_ADD), 8'd0, 8'd8};
          1: entry = {4'(FIELD_ADD), 8'd8, 8'd28};
          2: entry = {4'(FIELD_ADD), 8'd36, 8'd28};
          default: entry = '0;
        endcase
        1, 2: case (index)
          0: entry = {4'(FIELD_ADD), 8'd0, 8'd20};
          1: entry = {4'(FIELD_ADD), 8'd20, 8'd28};
          2: entry = {4'(FIELD_ADD), 8'd48, 8'd16};
          default: entry = '0;
        endcase
        default: case (index)
          0: entry = {4'(FIELD_ADD), 8'd0, 8'd16};
          1: entry = {4'(FIELD_ADD), 8'd16, 8'd16};
          2: entry = {4'(FIELD_MIN), 8'd32, 8'd11};
          3: entry = {4'(FIELD_MAX), 8'd43, 8'd11};
          4: entry = {4'(FIELD_ZERO), 8'd54, 8'd10};
          default: entry = '0;
        endcase
      endcase
    end
    return entry;
  endfunction

  // Slices 0 to 2 carry a band sum from the top of word 0 into word 1
  localparam bit SPLIT_FIELD = (SLICE != 3);

  // The empty record has x minimum 2047 and zeros elsewhere
  localparam logic [63:0] EMPTY_WORD0 = 64'd0;
  localparam logic [63:0] EMPTY_WORD1 = (SLICE == 3) ? (64'd2047 << 32) : 64'd0;

  // Registered controls
  logic word;
  logic bypass;
  logic empty;
  logic contribution_enable;
  logic update_last;
  logic load_contribution;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_select <= 1'b0;
      memory_write <= 1'b0;
      update_last <= 1'b0;
      load_contribution <= 1'b0;
    end else begin
      memory_select <= select_next;
      memory_write <= write_next;
      update_last <= update_last_next;
      load_contribution <= load_contribution_next;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= address_next;
    word <= word_next;
    bypass <= bypass_next;
    empty <= empty_next;
    contribution_enable <= contribution_next;
  end

  // Read data capture at the macro pins
  logic [63:0] capture;

  always_ff @(posedge clk) begin
    capture <= memory_read_data;
  end

  // Operand and addend
  logic [1:0][63:0] last_record;
  logic [1:0][63:0] contribution;
  logic [63:0] empty_word;
  logic [63:0] operand;
  logic [63:0] addend;

  assign empty_word = word ? EMPTY_WORD1 : EMPTY_WORD0;

  always_comb begin
    if (empty) begin
      operand = empty_word;
    end else if (bypass) begin
      operand = last_record[word];
    end else begin
      operand = capture;
    end
  end

  assign addend = contribution_enable ? contribution[word] : empty_word;

  // Word 0 fields
  logic [63:0] result0;
  logic carry;

  for (genvar i = 0; i < 4; i++) begin : g_word0
    localparam logic [19:0] ENTRY = field(0, i);
    localparam logic [19:0] NEXT = field(0, i + 1);
    localparam int LOW = int'(ENTRY[15:8]);
    localparam int WIDTH = int'(ENTRY[7:0]);
    localparam bit SPLIT = SPLIT_FIELD && (NEXT[7:0] == 8'd0);
    if (WIDTH != 0 && !SPLIT) begin : g_field
      assign result0[LOW +: WIDTH] = operand[LOW +: WIDTH] + addend[LOW +: WIDTH];
    end
  end

  // The split field's carry waits one cycle for the word 1 step, which always
  // follows the word 0 step directly.
  if (SPLIT_FIELD) begin : g_split
    localparam logic [19:0] ENTRY = field(0, 2);
    localparam int LOW = int'(ENTRY[15:8]);
    localparam int WIDTH = int'(ENTRY[7:0]);
    logic carry_out;

    assign {carry_out, result0[LOW +: WIDTH]} = {1'b0, operand[LOW +: WIDTH]} + {1'b0, addend[LOW +: WIDTH]};

    always_ff @(posedge clk) begin
      carry <= carry_out;
    end
  end else begin : g_whole
    assign carry = 1'b0;
  end

  // Word 1 fields
  logic [63:0] result1;

  for (genvar i = 0; i < 5; i++) begin : g_word1
    localparam logic [19:0] ENTRY = field(1, i);
    localparam int LOW = int'(ENTRY[15:8]);
    localparam int WIDTH = int'(ENTRY[7:0]);
    localparam int KIND = int'(ENTRY[19:16]);
    if (WIDTH != 0) begin : g_field
      if (KIND == FIELD_MIN) begin : g_min
        assign result1[LOW +: WIDTH] = (addend[LOW +: WIDTH] < operand[LOW +: WIDTH]) ? addend[LOW +: WIDTH] : operand[LOW +: WIDTH];
      end else if (KIND == FIELD_MAX) begin : g_max
        assign result1[LOW +: WIDTH] = (addend[LOW +: WIDTH] > operand[LOW +: WIDTH]) ? addend[LOW +: WIDTH] : operand[LOW +: WIDTH];
      end else if (KIND == FIELD_ZERO) begin : g_zero
        assign result1[LOW +: WIDTH] = '0;
      end else if (i == 0) begin : g_carry_in
        assign result1[LOW +: WIDTH] = operand[LOW +: WIDTH] + addend[LOW +: WIDTH] + WIDTH'(carry);
      end else begin : g_whole
        assign result1[LOW +: WIDTH] = operand[LOW +: WIDTH] + addend[LOW +: WIDTH];
      end
    end
  end

  assign result = word ? result1 : result0;
  assign memory_write_data = result;

  // Last-record and contribution registers
  // A word loads only in its step of a command (5 to 6% of the workload's cycles), so each
  // word has its own clock gates.
  for (genvar index = 0; index < 2; index++) begin : g_word
    logic        last_clock;
    logic        contribution_clock;
    logic        word_here;
    logic [63:0] last_word;
    logic [63:0] contribution_word;

    assign word_here = word == 1'(index);

    ocu_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (update_last && word_here),
      .test_enable (test_enable),
      .gated_clk   (last_clock)
    );

    ocu_clock_gate u_contribution_gate (
      .clk         (clk),
      .enable      (load_run || (load_contribution && word_here)),
      .test_enable (test_enable),
      .gated_clk   (contribution_clock)
    );

    always_ff @(posedge last_clock) begin
      last_word <= result;
    end

    always_ff @(posedge contribution_clock) begin
      contribution_word <= load_run ? run_words[64 * index +: 64] : result;
    end

    assign last_record[index] = last_word;
    assign contribution[index] = contribution_word;
  end

  // Low fields for the pixel limit test (the pixel count in slice 0)
  assign capture_low = capture[15:0];
  assign last_low = last_record[0][15:0];
  assign contribution_low = contribution[0][15:0];

endmodule
