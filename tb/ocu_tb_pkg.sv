// Case records, random source and line parsing of the OCU testbench
package ocu_tb_pkg;

  import ocu_pkg::*;

  localparam int RAW_BITS = 137;
  localparam int IN_DIGITS = TDATA_BITS / 4;
  localparam int OUT_DIGITS = RESULT_BITS / 4;

  // Result kinds in the expected files
  localparam int KIND_FIRST_CLOSE = 0;
  localparam int KIND_LIMIT_CLOSE = 1;
  localparam int KIND_FRAME_CLOSE = 2;
  localparam int KIND_SUMMARY = 3;
  localparam int KIND_LINE_CLOSE = 4;

  typedef enum int {
    STALL_NONE,
    STALL_SHORT,
    STALL_LONG
  } stall_mode_t;

  // One line of a .in file
  typedef struct {
    int unsigned count;
    logic [1:0] tuser;
    logic tlast;
    logic [TDATA_BITS-1:0] data;
    int top_class;
  } in_record_t;

  // One possible state of the front end behind s_axis_tready. The bench keeps
  // every state that the observed tready allows, because the matcher takes
  // tokens from the run queue at times that the ports do not show.
  typedef struct packed {
    int head;
    bit line_open;
    int x_next;
    bit discarding;
    bit in_packet;
    bit waiting;
    int width;
    int belt;
    bit run_open;
    int staged;
    int pending;
    int queued;
    bit ready;
  } front_state_t;

  // One line of a .out file
  typedef struct {
    logic tlast;
    logic [RESULT_BITS-1:0] data;
    int kind;
    int unsigned beat;
  } out_beat_t;

  typedef string word_list_t[$];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Spread a small seed over 32 bits, never zero
  function automatic logic [31:0] seed_state(int unsigned seed, int unsigned stream);
    logic [31:0] state;
    state = seed * 32'h9e37_79b9 ^ stream * 32'h85eb_ca6b ^ 32'h2545_f491;
    if (state == 0)
      state = 32'h1;
    repeat (4)
      state = xorshift(state);
    return state;
  endfunction

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  function automatic word_list_t split_words(string line);
    word_list_t words;
    string word;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (is_space(line[i])) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  function automatic bit is_decimal(string word);
    if (word.len() == 0 || word.len() > 9)
      return 0;
    for (int i = 0; i < word.len(); i++)
      if (word[i] < "0" || word[i] > "9")
        return 0;
    return 1;
  endfunction

  function automatic bit is_hex(string word, int digits);
    byte c;
    if (word.len() != digits)
      return 0;
    for (int i = 0; i < word.len(); i++) begin
      c = word[i];
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 0;
    end
    return 1;
  endfunction

  // Top class of a pixel beat, ties to the lower class
  function automatic int top_class_of(logic [TDATA_BITS-1:0] data);
    int top;
    top = 0;
    for (int c = 1; c < CLASSES; c++)
      if (data[BANDS*BAND_BITS+SCORE_BITS*c +: SCORE_BITS] > data[BANDS*BAND_BITS+SCORE_BITS*top +: SCORE_BITS])
        top = c;
    return top;
  endfunction

  // Blank lines and lines starting with # carry no record
  function automatic bit is_blank(string line);
    for (int i = 0; i < line.len(); i++)
      if (!is_space(line[i]))
        return line[i] == "#";
    return 1;
  endfunction

endpackage
