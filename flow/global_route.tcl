# Stage 7: global route, antenna repair and timing repair on the routes
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/6_clock_tree.odb

# Routing
route_globally 7
estimate_parasitics -global_routing
report_scenes global_route_first

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
route_globally 7 -end_incremental

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antenna_nets [check_antennas]
puts "route: $antenna_nets antenna violations left on the global routes"

# Report
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_clock_latency
report_scenes global_route
report_setup global_route
report_checks -path_delay min -group_path_count 5 -format end

# Checks
check_placement -verbose
check_unconstrained
global_connect
check_supply_pins
check_supply_grid
check_macros

write_stage 7_global_route 1
