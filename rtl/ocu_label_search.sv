// First set bit at or above a start label, wrapping to the lowest, in two stages
module ocu_label_search
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LABELS-1:0]     vector,
  input  logic [LABEL_BITS-1:0] start,
  output logic                  found,
  output logic [LABEL_BITS-1:0] label
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = LABELS / GROUP_SIZE;
  localparam int INDEX_BITS = $clog2(GROUP_SIZE);
  localparam int GROUP_BITS = LABEL_BITS - INDEX_BITS;

  function automatic logic [INDEX_BITS-1:0] lowest_one(input logic [GROUP_SIZE-1:0] bits);
    lowest_one = '0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_one = INDEX_BITS'(i);
      end
    end
  endfunction

  logic [GROUP_BITS-1:0] start_group;
  logic [INDEX_BITS-1:0] start_index;
  logic [GROUP_SIZE-1:0] start_bits;

  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_first;
  logic                              start_any;
  logic [INDEX_BITS-1:0]             start_first;

  logic [GROUPS-1:0]                 group_any_q;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_first_q;
  logic                              start_any_q;
  logic [INDEX_BITS-1:0]             start_first_q;
  logic [GROUP_BITS-1:0]             start_group_q;

  logic [GROUPS-1:0]     above;
  logic [GROUP_BITS-1:0] above_group;
  logic [GROUP_BITS-1:0] lowest_group;
  logic                  next_found;
  logic [LABEL_BITS-1:0] next_label;

  // Stage 1, per group
  assign start_group = start[LABEL_BITS-1:INDEX_BITS];
  assign start_index = start[INDEX_BITS-1:0];
  assign start_bits = vector[start_group * GROUP_SIZE +: GROUP_SIZE] & ({GROUP_SIZE{1'b1}} << start_index);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |vector[g * GROUP_SIZE +: GROUP_SIZE];
      group_first[g] = lowest_one(vector[g * GROUP_SIZE +: GROUP_SIZE]);
    end
    start_any = |start_bits;
    start_first = lowest_one(start_bits);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any_q <= '0;
      start_any_q <= 1'b0;
    end else begin
      group_any_q <= group_any;
      start_any_q <= start_any;
    end
  end

  always_ff @(posedge clk) begin
    group_first_q <= group_first;
    start_first_q <= start_first;
    start_group_q <= start_group;
  end

  // Stage 2, across groups
  assign above = group_any_q & ({GROUPS{1'b1}} << start_group_q) & ~(GROUPS'(1) << start_group_q);
  assign above_group = lowest_one(above);
  assign lowest_group = lowest_one(group_any_q);
  assign next_found = |group_any_q;

  always_comb begin
    if (start_any_q) begin
      next_label = {start_group_q, start_first_q};
    end else if (|above) begin
      next_label = {above_group, group_first_q[above_group]};
    end else begin
      next_label = {lowest_group, group_first_q[lowest_group]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      label <= '0;
    end else begin
      found <= next_found;
      label <= next_label;
    end
  end

endmodule
