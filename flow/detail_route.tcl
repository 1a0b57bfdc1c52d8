# Stage 8: fill and detailed route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/7_global_route.odb

# Decap and fill
# Both go in before routing, so that the router sees them.
analyze_power_grid -net $supply_net
insert_decap -target_cap $decap_target -cells $decap_cells -net $supply_net
filler_placement $fill_cells
global_connect
check_placement -verbose

# Routing
route_globally 8
set drc_report $build_dir/8_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Router's own check
# The router writes the markers that are left at its end, and an empty file when none are.
if {![file exists $drc_report]} {
    error "route: the router wrote no DRC report"
}
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $markers DRC markers from the router"
set antenna_nets [check_antennas]
puts "route: $antenna_nets antenna violations after detailed routing"
if {$markers > 0 || $antenna_nets > 0} {
    error "route: $markers DRC markers and $antenna_nets antenna violations left"
}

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
