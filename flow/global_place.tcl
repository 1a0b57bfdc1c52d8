# Stage 3: timing-driven global placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_scan_swap.odb

# Placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Repair
# scan_en needs a buffer tree to every SCE although the functional constraints hold it.
repair_design {*}[tool_options repair_design]
estimate_parasitics -placement

# Report
report_design_area
report_setup global_place

# Checks
check_unconstrained
global_connect
check_supply_pins
check_supply_grid -floorplanning
check_macros

write_stage 3_global_place 1
