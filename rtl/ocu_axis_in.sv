// Pixel input port. The s_axis inputs land straight in registers and tready is
// registered, decided a cycle ahead, so up to two beats arrive after the stage
// behind us stops taking them, and the two-entry skid buffer holds them. tready
// stays high only while the skid buffer and the run queue both have room for
// what the beats in flight can still bring.
module ocu_axis_in
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [TDATA_BITS-1:0] s_axis_tdata,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  // Low until the link table is cleared
  input  logic                  input_enable,

  // Oldest beat not yet taken
  output logic                  head_valid,
  output logic [TDATA_BITS-1:0] head_data,
  output logic [1:0]            head_user,
  output logic                  head_last,
  input  logic                  head_pop,

  // Queue entries already promised and the state in front of the head beat
  input  logic [3:0]            queue_committed,
  input  logic                  run_open,
  input  logic                  line_open
);

  localparam int SKID_DEPTH = 2;
  localparam int SLOTS = SKID_DEPTH + 2;

  typedef struct packed {
    logic [TDATA_BITS-1:0] data;
    logic [1:0]            user;
    logic                  last;
  } beat_t;

  // Input register
  beat_t in_beat;
  logic  in_tvalid;
  logic  in_taken;
  logic  in_valid;

  always_ff @(posedge clk) begin
    in_beat.data <= s_axis_tdata;
    in_beat.user <= s_axis_tuser;
    in_beat.last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tvalid <= 1'b0;
      in_taken <= 1'b0;
    end else begin
      in_tvalid <= s_axis_tvalid;
      in_taken <= s_axis_tready;
    end
  end

  assign in_valid = in_tvalid & in_taken;

  // Skid buffer
  beat_t       skid [SKID_DEPTH];
  logic        skid_read;
  logic        skid_write;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_empty;
  logic        skid_push;
  logic        skid_pop;

  assign skid_empty = skid_count == 2'd0;
  assign skid_pop = head_pop & ~skid_empty;
  assign skid_push = in_valid & ~(head_pop & skid_empty);

  // The input beat is written into the free slot every time, and the write
  // pointer moves only when the beat was not taken straight from the register.
  // Each entry loads in about a third of the workload's cycles, so each has its own clock gate
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic  entry_clock;
    beat_t stored;

    ocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && skid_write == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= in_beat;
    end

    assign skid[entry] = stored;
  end

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!skid_push && skid_pop) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count_next;
    end
  end

  // Head beat
  beat_t head_beat;

  assign head_beat = skid_empty ? in_beat : skid[skid_read];
  assign head_valid = ~skid_empty | in_valid;
  assign head_data = head_beat.data;
  assign head_user = head_beat.user;
  assign head_last = head_beat.last;

  // Beats in flight, oldest first. The beat on the port in this cycle is not
  // looked at, to keep logic off the input pins, so it counts as a plain pixel.
  beat_t      slot_beat [SLOTS];
  logic [SLOTS-1:0] slot_valid;

  assign slot_beat[0] = skid[skid_read];
  assign slot_beat[1] = skid[~skid_read];
  assign slot_beat[2] = in_beat;
  assign slot_beat[3] = '0;
  assign slot_valid[0] = ~skid_empty;
  assign slot_valid[1] = skid_count == 2'd2;
  assign slot_valid[2] = in_valid;
  assign slot_valid[3] = s_axis_tready;

  // Most entries those beats can push. A pixel closes a run only when one is
  // open before it, so we follow the best count that ends with the run closed
  // and the best that ends with it open, beat by beat.
  logic [4:0] closed_best;
  logic [4:0] open_best;
  logic       open_possible;
  logic       line_may_open;
  logic [4:0] open_closing;
  logic [4:0] open_kept;
  logic [4:0] in_flight_pushes;

  always_comb begin
    closed_best = '0;
    open_best = '0;
    open_closing = '0;
    open_kept = '0;
    open_possible = run_open;
    line_may_open = line_open;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot]) begin
        open_closing = open_possible ? open_best + 5'd1 : 5'd0;
        open_kept = open_possible ? open_best : 5'd0;
        if (slot_beat[slot].user[1]) begin
          // Run, line end and frame end
          closed_best = (closed_best > open_closing ? closed_best : open_closing) + {4'd0, line_may_open} + 5'd1;
          open_possible = 1'b0;
          line_may_open = 1'b0;
        end else begin
          // Line start inside a line ends that line first
          if (slot_beat[slot].user[0] && line_may_open) begin
            closed_best = (closed_best > open_closing ? closed_best : open_closing) + 5'd1;
            open_possible = 1'b0;
            open_closing = 5'd0;
            open_kept = 5'd0;
          end
          if (slot_beat[slot].last) begin
            closed_best = (closed_best > open_kept ? closed_best : open_kept) + 5'd2;
            open_possible = 1'b0;
            line_may_open = 1'b0;
          end else begin
            open_best = closed_best > open_kept ? closed_best : open_kept;
            closed_best = closed_best > open_closing ? closed_best : open_closing;
            open_possible = 1'b1;
            line_may_open = 1'b1;
          end
        end
      end
    end
    in_flight_pushes = closed_best;
    if (open_possible && open_best > closed_best) begin
      in_flight_pushes = open_best;
    end
  end

  // Ready decision for the next cycle
  logic       skid_room;
  logic       queue_room;
  logic [5:0] queue_need;

  assign skid_room = ({1'b0, skid_count_next} + {2'd0, s_axis_tready}) <= 3'd1;
  assign queue_need = {2'd0, queue_committed} + {1'b0, in_flight_pushes};
  assign queue_room = queue_need <= 6'(RUN_QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= input_enable & skid_room & queue_room;
    end
  end

  skid_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n) !(skid_count == 2'd2 && in_valid)
  );

endmodule
