// Signed 16-bit weight times unsigned 28-bit feature in two pipeline stages
module ocu_mac_lane (
  input  logic               clk,
  input  logic signed [15:0] weight,
  input  logic        [27:0] feature,
  output logic signed [43:0] product
);

  // Stage 1: four partial products of 7 feature bits each
  logic signed [23:0] partial [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial[i] <= weight * $signed({1'b0, feature[7 * i +: 7]});
    end
  end

  // Stage 2: shifted sum
  always_ff @(posedge clk) begin
    product <= 44'(partial[0]) + (44'(partial[1]) <<< 7) + (44'(partial[2]) <<< 14) + (44'(partial[3]) <<< 21);
  end

endmodule
