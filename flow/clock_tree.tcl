# Stage 6: clock tree and timing repair at both corners
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $build_dir/5_detail_place.odb

# Port buffers
# Every port that switches gets a buffer of its own, because repair leaves a port whose net meets
# its limits wired straight to logic (the pass-through's raw_in[128] to its register, say).
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, whose arrival drifts from the registers'.
# The SRAMs are taken off the clock while it is built and hung on the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
            lappend sram_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "clock: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis]

# SRAMs on the register tree
# Each SRAM joins the net that feeds the leaf buffer nearest its clock pin, one level above the
# registers. It is then clocked a buffer earlier than they are, which its read path (6.8 ns at the
# slow corner) needs more than the write path does.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A feed must reach the clock port through tree buffers alone. A net behind a clock gate would
# stop the SRAM's clock whenever the gate is off.
proc ungated {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [lsearch -exact $::clock_buffers [[[$driver getInst] getMaster] getName]] < 0} {
            return 0
        }
        set net NULL
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set feeds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![sta::is_clock [sta::find_pin [$iterm getName]]]} {
            continue
        }
        set leaf [net_driver [$iterm getNet]]
        if {$leaf eq "NULL" || [[[$leaf getInst] getMaster] getType] ne "CORE"} {
            continue
        }
        # Clock gates are no leaf buffers: their other input is the enable.
        set inputs {}
        foreach input [[$leaf getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        if {[llength $inputs] == 1 && [ungated [lindex $inputs 0]]} {
            lassign [$leaf getAvgXY] found leaf_x leaf_y
            dict set feeds [[$leaf getInst] getName] [list [lindex $inputs 0] $leaf_x $leaf_y]
        }
    }
}
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    dict for {name feed} $feeds {
        lassign $feed net leaf_x leaf_y
        if {[net_loads $net] >= $clock_cluster_size} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no feed net with room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "clock: %s on %s, %.1f um from its leaf buffer" [$iterm getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# Constraints on the built tree
set ::clock_tree_built 1
read_all_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes clock_tree_built

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_design_area
report_scenes clock_tree
report_setup clock_tree
report_checks -path_delay min -group_path_count 5 -format end

# Checks
check_unconstrained
global_connect
check_supply_pins
check_supply_grid
check_macros

write_stage 6_clock_tree 1
