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
# The clock gates stay where stage 5 put them, beside their registers, since the tree builder
# otherwise moves them towards the tree, up to 480 um from their registers.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set held_gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held_gates $inst
    }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis] {*}$lead_options

foreach inst $held_gates {
    $inst setPlacementStatus PLACED
}

# Spare flops
# They are kept from optimization only now, because the tree builder stops on a dont_touch
# register (ODB-0370).
set_dont_touch [get_cells spare_*_flop*]
set_dont_touch [get_nets spare_*_flop_tielo_net]

# SRAMs on the register tree
# Each SRAM joins an ungated net of the register tree that has room for one more load, through a
# buffer of its own. Of those nets whose arrival at the slow corner, with the buffer's delay added,
# lies within sram_clock_window of the registers' mean, the nearest is taken, looking farther out
# only where none lies near, so that the SRAM is clocked a little ahead of its registers, as its
# read path (6.8 ns at the slow corner) needs more than its write path does. With clock gates in
# the tree, the net above the nearest leaf buffer can be far earlier than that.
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

# Arrival midway between the early and late values, which takes the OCV derates back out
proc clock_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
        error "clock: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

if {$sram_clock_lead eq ""} {
    set ::clock_tree_built 1
    read_all_constraints
    estimate_parasitics -placement

    # Nets reached from the clock port through tree buffers alone
    set feeds {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set driver [net_driver $net]
        if {$driver ne "NULL" && [net_loads $net] < $clock_cluster_size} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set arrival [clock_arrival func_slow [sta::find_pin [$driver getName]]]
            lappend feeds [list $net $driver_x $driver_y $arrival]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }

    # Mean register arrival, from every 16th register
    set sampled {}
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match *gcp* [[$inst getMaster] getName]]} {
            continue
        }
        if {[incr count] % 16 == 0} {
            lappend sampled [clock_arrival func_slow [sta::find_pin [$clock_pin getName]]]
        }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$sampled] / double([llength $sampled])}]
    lassign $sram_clock_window window_low window_high
    puts [format "clock: register mean arrival %.3f ns at the slow corner, from %d registers; %d feed nets" \
        $register_mean [llength $sampled] [llength $feeds]]

    set sram_count 0
    set sram_buffers {}
    foreach iterm $sram_clocks {
        lassign [$iterm getAvgXY] found x y
        set best {}
        set best_key {}
        foreach radius $sram_feed_radii {
            foreach feed $feeds {
                lassign $feed net driver_x driver_y arrival
                set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
                if {$distance > $radius || [net_loads $net] >= $clock_cluster_size} {
                    continue
                }
                lassign $sram_clock_buffer_delay buffer_delay wire_delay
                set offset [expr {$arrival + $buffer_delay + $wire_delay * $distance - $register_mean}]
                set miss [expr {$offset < $window_low ? $window_low - $offset : ($offset > $window_high ? $offset - $window_high : 0.0)}]
                if {$best_key eq "" || $miss < [lindex $best_key 0] || ($miss == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
                    set best [list $net $offset $distance]
                    set best_key [list $miss $distance]
                }
            }
            if {$best_key ne "" && [lindex $best_key 0] == 0.0} {
                break
            }
        }
        if {$best eq ""} {
            error "clock: no feed net with room for [[$iterm getInst] getName]"
        }
        lassign $best net offset distance
        set driver [net_driver $net]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$sram_count]
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        set buffer_net [odb::dbNet_create $block sram_clock_net_$sram_count]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm connect $buffer_net
        lappend sram_buffers $buffer
        incr sram_count
        puts [format "clock: %s through %s on %s, %.3f ns from the register mean, %.1f um from its driver" \
            [$iterm getName] [$buffer getName] [$net getName] $offset $distance]
    }
    detailed_placement
    estimate_parasitics -placement
    foreach iterm $sram_clocks buffer $sram_buffers {
        puts [format "clock: %s arrives %.3f ns from the register mean" [$iterm getName] \
            [expr {[clock_arrival func_slow [sta::find_pin [$iterm getName]]] - $register_mean}]]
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
    return [expr {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0 && ![$inst isDoNotTouch]}]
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
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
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
