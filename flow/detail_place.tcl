# Stage 5: legal placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/4_scan_stitch.odb
source [file join [file dirname [info script]] gate_clones.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_setup detail_place

# Checks
check_unconstrained
global_connect
check_supply_pins
check_supply_grid
check_macros

write_stage 5_detail_place 1
