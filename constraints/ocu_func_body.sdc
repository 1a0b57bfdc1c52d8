# OCU functional mode at any period: the caller sets clock_period in ns first
# (ocu_func.sdc for the 120 MHz part, ocu_func_133.sdc for the 133 MHz grade)

if {![info exists clock_period]} {
    error "ocu_func_body.sdc: clock_period is not set; read ocu_func.sdc or ocu_func_133.sdc"
}

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# At-speed test is launch-off-capture (VLSI Test Background, section 1.5.2), so scan_en changes
# only in the slow shift cycles and stays low in every functional cycle.
set_case_analysis 0 [get_ports scan_en]
# scan_mode only hands the reset to the tester, so it is low in operation and rst_n then
# reaches the synchronizer alone.
set_case_analysis 0 [get_ports scan_mode]

# The pin-to-synchronizer wire of rst_n, in ns
set reset_bound 4.0

source [file join [file dirname [info script]] ocu_ports.sdc]
