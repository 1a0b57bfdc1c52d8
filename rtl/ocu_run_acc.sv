// Band sums, class counts and extent of the open run
module ocu_run_acc
  import ocu_pkg::*;
#(
  parameter int GROUPS = BANDS + 2,
  localparam int CLASS_BITS = $clog2(CLASSES)
) (
  input  logic                            clk,

  // One valid and one start copy per group: each band sum, the class counts, the extent
  input  logic [GROUPS-1:0]               group_valid,
  input  logic [GROUPS-1:0]               group_start,
  input  logic [BANDS-1:0][BAND_BITS-1:0] pixel_band,
  input  logic [CLASS_BITS-1:0]           pixel_class,
  input  logic [X_BITS-1:0]               pixel_x,
  input  logic [CLASS_BITS-1:0]           belt_class,

  output run_t                            run
);


  localparam int COUNT_GROUP = BANDS;
  localparam int EXTENT_GROUP = BANDS + 1;

  // The compare feeds one enable gate per group, and only that gate's output
  // reaches the group's registers.
  logic foreground;

  assign foreground = pixel_class != belt_class;

  // Band sums
  logic [BANDS-1:0][RUN_SUM_BITS-1:0] band_sum;

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    logic [RUN_SUM_BITS-1:0] base;

    assign base = group_start[band] ? '0 : band_sum[band];

    always_ff @(posedge clk) begin
      if (group_valid[band] && foreground) begin
        band_sum[band] <= base + RUN_SUM_BITS'(pixel_band[band]);
      end
    end
  end

  // Class counts
  logic [CLASSES-1:0][RUN_COUNT_BITS-1:0] class_count;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    logic [RUN_COUNT_BITS-1:0] base;
    logic                      hit;

    assign base = group_start[COUNT_GROUP] ? '0 : class_count[class_index];
    assign hit = pixel_class == CLASS_BITS'(class_index);

    always_ff @(posedge clk) begin
      if (group_valid[COUNT_GROUP] && foreground) begin
        class_count[class_index] <= base + RUN_COUNT_BITS'(hit);
      end
    end
  end

  // Extent
  logic [X_BITS-1:0] start_x;
  logic [X_BITS-1:0] end_x;

  always_ff @(posedge clk) begin
    if (group_valid[EXTENT_GROUP] && foreground) begin
      end_x <= pixel_x;
      if (group_start[EXTENT_GROUP]) begin
        start_x <= pixel_x;
      end
    end
  end

  assign run.start_x = start_x;
  assign run.end_x = end_x;
  assign run.band_sum = band_sum;
  assign run.class_count = class_count;

endmodule
