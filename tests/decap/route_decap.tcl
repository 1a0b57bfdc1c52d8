# Stage 8 with decap placed ahead of the fill, and the stage 9 refill (run by tests/decap/decap.mk)
source flow/settings.tcl
source flow/common.tcl
source flow/scenes.tcl

set build_dir [expr {[info exists ::env(DECAP_BUILD)] ? $::env(DECAP_BUILD) : "build/decap"}]/route
set placed_odb [expr {[info exists ::env(DECAP_PLACED)] ? $::env(DECAP_PLACED) : "build/flow-rel/7_global_route.odb"}]
file mkdir $build_dir

# Capacitance in pF between VDD and VSS at 1.2 V and 25 C, from tests/decap/decap_cap.spice
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
# The block's switched capacitance, P / (V^2 f) at 56.5 mW, 1.2 V and 120 MHz
set decap_target 327.0

proc count_decap {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_decap_* $master] || [string match sg13g2_fill_* $master]} {
            dict incr counts $master
        }
    }
    return $counts
}

proc report_decap {label} {
    set counts [count_decap]
    set capacitance 0.0
    foreach {master value} $::decap_cells {
        if {[dict exists $counts $master]} {
            set capacitance [expr {$capacitance + $value * [dict get $counts $master]}]
        }
    }
    puts "decap: $label: [lsort -stride 2 $counts], [format %.1f $capacitance] pF"
}

set ::clock_tree_built 1
load_scenes $placed_odb

# Decap, guided by the IR drop of the supply
analyze_power_grid -net $supply_net
insert_decap -target_cap $decap_target -cells $decap_cells -net $supply_net
report_decap "after insert_decap"

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
report_decap "after fill"

# Routing
route_globally 8
route_in_detail 8
write_db $build_dir/8_detail_route.odb
write_def $build_dir/8_detail_route.def
check_supply_pins

# Stage 9 refill, keeping the decap
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
report_decap "after removing the fill cells only"
filler_placement $fill_cells
check_placement -verbose
report_decap "after the refill"

# Stage 9 refill as it stands
remove_fillers
report_decap "after remove_fillers"
filler_placement $fill_cells
report_decap "after the refill of stage 9"
