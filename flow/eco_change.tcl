# Metal-only change: spare cells wired into the routed database, and only the touched nets routed again
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set base_dir $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
foreach file [list $base_dir/final.odb $base_dir/final.spef $patch_file] {
    if {![file exists $file]} {
        error "eco: $file does not exist"
    }
}

set ::clock_tree_built 1
load_scenes $base_dir/final.odb
read_spef $base_dir/final.spef
report_scenes eco_start
source $patch_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells before the change
# No cell may be added, removed, moved or resized, so each one's master and place are kept.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set cells_before [cell_places]

# Registers whose next state changes
set register_points {}
foreach name $eco_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    lappend register_points [$inst getLocation]
}
set target_x 0.0
set target_y 0.0
foreach point $register_points {
    set target_x [expr {$target_x + [lindex $point 0]}]
    set target_y [expr {$target_y + [lindex $point 1]}]
}
set target_x [expr {$target_x / [llength $register_points]}]
set target_y [expr {$target_y / [llength $register_points]}]
puts [format "eco: %d registers change, centred at %.1f %.1f um" [llength $eco_registers] \
    [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]

# Free spare cells
# A spare is free while each input sits on a tie net of its cluster and its output on no net.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+?)(_[0-9]+)?$} [$inst getName] -> unit cluster kind]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares $kind $inst
    }
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "eco: no net $name in the base netlist"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Gates onto spares
# Each gate takes the free spare of its kind nearest to the middle of what it connects: the
# drivers of its inputs (or the spares already chosen for them), and the loads that move to its
# output. A gate that only feeds other gates counts the changed registers instead.
proc driver_point {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [[$iterm getInst] getLocation]
            }
        }
    }
    if {[dict exists $::gate_points $name]} {
        return [dict get $::gate_points $name]
    }
    error "eco: no driver found for $name"
}

set gate_points {}
global_route -start_incremental
set touched {}
set used {}
foreach {gate kind inputs output} $eco_gates {
    set points {}
    foreach {pin name} $inputs {
        lappend points [driver_point $name]
    }
    set moved_from [lsearch -exact -inline -index 1 [lmap {old new} $eco_moves {list $old $new}] $output]
    if {$moved_from ne ""} {
        foreach iterm [[$block findNet [lindex $moved_from 0]] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [[$iterm getInst] getLocation]
            }
        }
    } else {
        lappend points [list $target_x $target_y]
    }
    set point_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set point_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]

    if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] == 0} {
        error "eco: no free spare $kind left for $gate"
    }
    set ranked {}
    foreach candidate [dict get $spares $kind] {
        lassign [$candidate getLocation] x y
        lappend ranked [list [expr {abs($x - $point_x) + abs($y - $point_y)}] $candidate]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] distance inst
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $inst]
    dict set gate_points $output [$inst getLocation]
    $inst setDoNotTouch 0
    lappend used [$inst getName]
    puts [format "eco: %s on %s (%s), %.1f um from its connections' middle" $gate [$inst getName] \
        [[$inst getMaster] getName] [expr {$distance / $dbu}]]

    foreach {pin name} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        dict set touched [$tie getName] 1
        set net [eco_net $name]
        $iterm connect $net
        dict set touched $name 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect [eco_net $output]
            dict set touched $output 1
        }
    }
}

# Loads moved from the old nets to the new ones
foreach {old new} $eco_moves {
    set old_net [eco_net $old]
    set new_net [eco_net $new]
    set moved 0
    foreach iterm [$old_net getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $used [[$iterm getInst] getName]] >= 0} {
            continue
        }
        $iterm disconnect
        $iterm connect $new_net
        incr moved
    }
    if {$moved == 0} {
        error "eco: no load moved from $old"
    }
    puts "eco: $moved loads moved from $old to $new"
    dict set touched $old 1
    dict set touched $new 1
}

# Nothing placed may have changed.
set cells_after [cell_places]
if {$cells_after ne $cells_before} {
    error "eco: the cells or their places changed"
}
write_db $build_dir/1_change.odb

# Routing of the touched nets
# Their old wires go, and they are routed again on Metal2 and Metal3 (with Metal1 for pin
# access), so the layers above keep the 1.2 wiring.
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
set eco_signal_layers Metal2-Metal3
set_routing_layers -signal $eco_signal_layers -clock $clock_layers
route_globally eco -end_incremental
route_in_detail eco

# Final database
# It is written before extraction, which drops the router's patches.
if {[cell_places] ne $cells_before} {
    error "eco: the router moved or changed cells"
}
write_stage 2_route
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_scenes eco
report_setup eco
foreach name $eco_registers {
    set pin [get_pins [string map {[ {\[} ] {\]}} $name]/D]
    report_checks -to $pin -path_delay max -format end
    report_checks -to $pin -path_delay min -format end
}

# Checks
check_unconstrained
check_supply_pins
check_supply_grid
check_macros
