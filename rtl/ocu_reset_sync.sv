// Reset synchronizer, bypassed in scan mode
module ocu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The tester drives the reset pin directly during scan. The bypass is a
  // library mux, so that no glitch-prone gate mix forms on the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (reset_n)
  );

endmodule
