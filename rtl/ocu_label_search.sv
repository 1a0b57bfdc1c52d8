// First set bit at or above a start label, in two stages. A wrapping search falls back from
// the preferred vector to the fallback vector when the preferred one is empty, and goes on
// from the lowest label. A search without wrap ends at the top label.
module ocu_label_search
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LABELS-1:0]     vector,
  input  logic [LABELS-1:0]     fallback,
  input  logic [LABEL_BITS-1:0] start,
  input  logic                  wrap,
  input  logic                  beyond,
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
  logic [GROUP_SIZE-1:0] start_mask;
  logic [GROUP_SIZE-1:0] start_bits;
  logic [GROUP_SIZE-1:0] fallback_start_bits;

  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_first;
  logic                              start_any;
  logic [INDEX_BITS-1:0]             start_first;
  logic [GROUPS-1:0]                 fallback_group_any;
  logic [GROUPS-1:0][INDEX_BITS-1:0] fallback_group_first;
  logic                              fallback_start_any;
  logic [INDEX_BITS-1:0]             fallback_start_first;

  logic [GROUPS-1:0]                 group_any_q;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_first_q;
  logic                              start_any_q;
  logic [INDEX_BITS-1:0]             start_first_q;
  logic [GROUPS-1:0]                 fallback_group_any_q;
  logic [GROUPS-1:0][INDEX_BITS-1:0] fallback_group_first_q;
  logic                              fallback_start_any_q;
  logic [INDEX_BITS-1:0]             fallback_start_first_q;
  logic [GROUP_BITS-1:0]             start_group_q;
  logic                              wrap_q;
  logic                              beyond_q;

  logic                              use_fallback;
  logic [GROUPS-1:0]                 chosen_any;
  logic [GROUPS-1:0][INDEX_BITS-1:0] chosen_first;
  logic                              chosen_start_any;
  logic [INDEX_BITS-1:0]             chosen_start_first;
  logic [GROUPS-1:0]                 above;
  logic [GROUP_BITS-1:0]             above_group;
  logic [GROUP_BITS-1:0]             lowest_group;
  logic                              next_found;
  logic [LABEL_BITS-1:0]             next_label;

  // Stage 1, per group
  assign start_group = start[LABEL_BITS-1:INDEX_BITS];
  assign start_index = start[INDEX_BITS-1:0];
  assign start_mask = {GROUP_SIZE{1'b1}} << start_index;
  assign start_bits = vector[start_group * GROUP_SIZE +: GROUP_SIZE] & start_mask;
  assign fallback_start_bits = fallback[start_group * GROUP_SIZE +: GROUP_SIZE] & start_mask;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |vector[g * GROUP_SIZE +: GROUP_SIZE];
      group_first[g] = lowest_one(vector[g * GROUP_SIZE +: GROUP_SIZE]);
      fallback_group_any[g] = |fallback[g * GROUP_SIZE +: GROUP_SIZE];
      fallback_group_first[g] = lowest_one(fallback[g * GROUP_SIZE +: GROUP_SIZE]);
    end
    start_any = |start_bits;
    start_first = lowest_one(start_bits);
    fallback_start_any = |fallback_start_bits;
    fallback_start_first = lowest_one(fallback_start_bits);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any_q <= '0;
      start_any_q <= 1'b0;
      fallback_group_any_q <= '0;
      fallback_start_any_q <= 1'b0;
      wrap_q <= 1'b0;
      beyond_q <= 1'b0;
    end else begin
      group_any_q <= group_any;
      start_any_q <= start_any;
      fallback_group_any_q <= fallback_group_any;
      fallback_start_any_q <= fallback_start_any;
      wrap_q <= wrap;
      beyond_q <= beyond;
    end
  end

  always_ff @(posedge clk) begin
    group_first_q <= group_first;
    start_first_q <= start_first;
    fallback_group_first_q <= fallback_group_first;
    fallback_start_first_q <= fallback_start_first;
    start_group_q <= start_group;
  end

  // Stage 2, across groups
  assign use_fallback = wrap_q && !(|group_any_q);
  assign chosen_any = use_fallback ? fallback_group_any_q : group_any_q;
  assign chosen_first = use_fallback ? fallback_group_first_q : group_first_q;
  assign chosen_start_any = use_fallback ? fallback_start_any_q : start_any_q;
  assign chosen_start_first = use_fallback ? fallback_start_first_q : start_first_q;

  assign above = chosen_any & ({GROUPS{1'b1}} << start_group_q) & ~(GROUPS'(1) << start_group_q);
  assign above_group = lowest_one(above);
  assign lowest_group = lowest_one(chosen_any);
  assign next_found = wrap_q ? |chosen_any : !beyond_q && (chosen_start_any || |above);

  always_comb begin
    if (chosen_start_any) begin
      next_label = {start_group_q, chosen_start_first};
    end else if (|above) begin
      next_label = {above_group, chosen_first[above_group]};
    end else begin
      next_label = {lowest_group, chosen_first[lowest_group]};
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
