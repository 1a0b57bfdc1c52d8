# Stage 9: repair on extracted parasitics, and the final database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/8_detail_route.odb
read_spef $build_dir/8_detail_route.spef
report_scenes eco_start

set block [ord::get_db_block]
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_fill_* $master]} {
            dict set masters [$inst getName] $master
        }
    }
    return $masters
}
set before [cell_masters]

# Repair
# Only the ends that miss are repaired: the margins here are small, because the parasitics are
# the extracted ones that sign-off also reads.
# remove_fillers would take the decap cells too, since they are spacers in the LEF.
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# New and resized cells are legalized, and the others stay where they are routed.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set after [cell_masters]
set added 0
set resized 0
set removed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $after $name]} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [dict get $after $name]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
puts "eco: $added cells added, $resized resized, $removed removed, [dict size $touched] nets to route again"

# Routing of the touched nets
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
route_globally 9 -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
if {[dict size $touched] > 0} {
    set drc_report $build_dir/9_route_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
    if {![file exists $drc_report]} {
        error "route: the router wrote no DRC report"
    }
    set report [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
} else {
    set markers 0
}
puts "route: $markers DRC markers from the router after the repair"
set antenna_nets [check_antennas]
puts "route: $antenna_nets antenna violations after the repair"
if {$markers > 0 || $antenna_nets > 0} {
    error "route: $markers DRC markers and $antenna_nets antenna violations left"
}

# Final database
# It is written before extraction, which drops the router's patches.
write_stage 9_eco
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_design_area
report_clock_skew
report_clock_latency
report_scenes eco
report_setup eco
report_checks -path_delay min -group_path_count 5 -format end

# Checks
check_unconstrained
check_supply_pins
check_supply_grid
check_macros
