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

# SRAM clock pins
# The tree builder gives macros a tree of their own, whose arrival drifts from the registers'.
# By default the SRAMs are taken off the clock while it is built and hung on the register tree
# after. With sram_clock_lead set, they stay on as sinks and the tree is built to clock them that
# much ahead of the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
            lappend sram_clocks $iterm
        }
    }
}
set sram_pins [lmap iterm $sram_clocks {$iterm getName}]
if {$sram_clock_lead eq ""} {
    foreach iterm $sram_clocks {
        $iterm disconnect
    }
    puts "clock: [llength $sram_clocks] SRAM clock pins taken off the tree"
    set lead_options {}
} else {
    foreach {mode sdc} $timing_modes {
        set_mode $mode
        set_clock_latency [expr {-$sram_clock_lead}] [get_pins $sram_pins]
    }
    set_mode func
    puts "clock: [llength $sram_clocks] SRAM clock pins on the tree, $sram_clock_lead ns ahead"
    set lead_options [tool_options clock_tree_synthesis_lead]
}

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis] {*}$lead_options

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
if {$sram_clock_lead eq ""} {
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
} else {
    foreach {mode sdc} $timing_modes {
        set_mode $mode
        unset_clock_latency [get_pins $sram_pins]
    }
    set_mode func
}

# Scan chains by clock leaf
# Each chain is put in order again so that the flops on one leaf net follow each other, since a
# shift from one leaf to another sees the skew between the two. The chain keeps its members, its
# head net and its last flop, which has a working reset.
set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}

proc is_scan_flop {inst} {
    return [expr {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0}]
}

proc single_output {inst} {
    set outputs {}
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        } elseif {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    if {[llength $outputs] == 1 && $inputs == 1} {
        return [lindex $outputs 0]
    }
    return NULL
}

# The scan flop whose data input a net reaches, directly or through buffers
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0 && [llength $found] < 2} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
                    lappend found $iterm
                }
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [single_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return NULL
    }
    return [lindex $found 0]
}

proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc leaf_changes {order} {
    set changes 0
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[clock_leaf $previous] ne [clock_leaf $inst]} {
            incr changes
        }
    }
    return $changes
}

proc trace_chain {chain} {
    set bterm [[ord::get_db_block] findBTerm "$::scan_in_port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no net on $::scan_in_port\[$chain\]"
    }
    set order {}
    set data [next_in_chain [$bterm getNet]]
    while {$data ne "NULL" && [llength $order] < 100000} {
        set inst [$data getInst]
        lappend order $inst
        set data [next_in_chain [[$inst findITerm Q] getNet]]
    }
    return $order
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
set changes_before 0
set changes_after 0
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [trace_chain $chain]
    if {[llength $order] < 2} {
        error "scan: chain $chain has [llength $order] flops"
    }
    set head [[[lindex $order 0] findITerm $scan_data_pin] getNet]
    set last [lindex $order end]

    set groups {}
    foreach inst [lrange $order 0 end-1] {
        dict lappend groups [clock_leaf $inst] $inst
    }
    set last_leaf [clock_leaf $last]
    set new_order {}
    dict for {leaf members} $groups {
        if {$leaf ne $last_leaf} {
            lappend new_order {*}$members
        }
    }
    if {[dict exists $groups $last_leaf]} {
        lappend new_order {*}[dict get $groups $last_leaf]
    }
    lappend new_order $last

    incr changes_before [leaf_changes $order]
    incr changes_after [leaf_changes $new_order]
    foreach inst $new_order {
        [$inst findITerm $scan_data_pin] disconnect
    }
    set previous $head
    foreach inst $new_order {
        [$inst findITerm $scan_data_pin] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    incr stitched [llength $new_order]
}

# Buffers left without loads by the new order go
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [single_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}

# Each chain traced again from its port
set traced 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [llength [trace_chain $chain]]
    lappend lengths $length
    incr traced $length
}
if {$traced != $scan_flops || $stitched != $scan_flops} {
    error "scan: chains of $lengths hold $traced of $scan_flops flops after the new order"
}
puts "scan: leaf changes along the chains $changes_before before, $changes_after after; $removed idle buffers removed; chain lengths $lengths"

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
