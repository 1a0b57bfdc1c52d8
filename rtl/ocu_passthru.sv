// Raw-spectrum bus, west edge to east edge in two register stages
module ocu_passthru #(
  parameter int RAW_BITS = 137
) (
  input  logic                clk,
  input  logic [RAW_BITS-1:0] raw_in,
  output logic [RAW_BITS-1:0] raw_out
);

  // No reset on either stage, so a reset of the block never blanks the stream
  logic [RAW_BITS-1:0] stage_west;
  logic [RAW_BITS-1:0] stage_east;

  always_ff @(posedge clk) begin
    stage_west <= raw_in;
    stage_east <= stage_west;
  end

  assign raw_out = stage_east;

endmodule
