# Port environment and derates shared by the OCU modes

# Drivers and loads
# Timing views are written with OCU_VIEWS=1, because a driving cell on clk would be counted into every arc.
if {![info exists ::env(OCU_VIEWS)] || !$::env(OCU_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel stream, west edge
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 3.3 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Results, east edge
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 4.2 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs
set_input_delay {*}$outside -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Raw-spectrum pass-through, west to east
set_input_delay {*}$outside -max 4.6 [get_ports {raw_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {raw_in[*]}]
set_output_delay {*}$outside -max 3.8 [get_ports {raw_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {raw_out[*]}]

# Scan, north edge, a quarter of the period each way
set scan_budget [expr {0.25 * $clock_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset, north edge
# rst_n is asynchronous and has no input delay, so its recovery check becomes a bound on the
# wire from the pin. Removal is not timed, because the release is resynchronized in operation
# and the tester releases it well away from the slow shift clock edges.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
