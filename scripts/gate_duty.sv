// Load counts of register groups in a bench run, for the clock-gating table

module ocu_load_counter (
  input logic clk,
  input logic load
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (load === 1'b1) begin
      loads <= loads + 1;
    end
  end

  final begin
    $display("LOADS %m %0d %0d", loads, cycles);
  end

endmodule

// Every clock gate, by its enable
bind ocu_clock_gate ocu_load_counter u_count_gate (.clk(clk), .load(enable));

// Groups without a gate, by the condition under which they take new data
bind ocu_axis_in ocu_load_counter u_count_beat (.clk(clk), .load(s_axis_tvalid && s_axis_tready));
bind ocu_run_acc ocu_load_counter u_count_band (.clk(clk), .load(group_valid[0] && foreground));
bind ocu_pixel ocu_load_counter u_count_pixel (.clk(clk), .load(issue_pixel));
bind ocu_record_slice ocu_load_counter u_count_capture (.clk(clk), .load(memory_select));
