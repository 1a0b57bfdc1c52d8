# Stage 3: timing-driven global placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_scan_swap.odb

# Placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Repair
# scan_en is held by case analysis in the functional constraints, and the tool leaves such nets
# unbuffered unless -case_ports (its own option, not OpenROAD's) asks for a tree to every SCE.
repair_design -case_ports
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
