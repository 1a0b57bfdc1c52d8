# Stage 8: fill and detailed route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/7_global_route.odb

# Decap and fill
# Both go in before routing, so that the router sees them.
filler_placement $row_fill_cells
global_connect
check_placement -verbose
report_decap 8

# Routing
route_globally 8
route_in_detail 8

# Routed database
# It is written before extraction, which drops the router's patches.
write_stage 8_detail_route

# Timing on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/8_detail_route.spef
read_spef $build_dir/8_detail_route.spef
report_design_area
report_clock_skew
report_clock_latency
report_scenes detail_route
report_setup detail_route
report_checks -path_delay min -group_path_count 5 -format end

# Checks
check_unconstrained
check_supply_pins
check_supply_grid
check_macros
