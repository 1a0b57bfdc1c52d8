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
        if {[lsearch -exact $::row_fill_cells $master] < 0} {
            dict set masters [$inst getName] $master
        }
    }
    return $masters
}
set before [cell_masters]

# Repair
# Only the ends that miss are repaired: the margins here are small, because the parasitics are
# the extracted ones that sign-off also reads. The decap and fill come out to leave the repair
# room in the rows, and go back in the same way after it.
remove_fillers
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
filler_placement $row_fill_cells
global_connect
check_placement -verbose
report_decap 9
route_in_detail 9 [expr {[dict size $touched] > 0}]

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
