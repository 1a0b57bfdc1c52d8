# Functional constraints at 6 ns, which the object update loop cannot meet

set clock_period 6.0
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set reset_bound 4.0

source [file join [file dirname [info script]] .. .. constraints ocu_ports.sdc]
