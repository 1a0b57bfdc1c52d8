# Stage 4: scan chains stitched by location
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A net is constant when a tie cell drives it, directly or through the buffers and inverters
# that repair added (over 20 deep on the tie net that also holds unreset flops' RESET_B).
proc is_tied {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match $::tie_cell_pattern [[$driver getMaster] getName]]} {
            return 1
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [lindex $inputs 0]
    }
    return 0
}

# Scan flops and the first stages of synchronizers, whose D is tied
set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[is_tied [[$inst findITerm D] getNet]]} {
        lappend first_stages [$inst getName]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan: only $count scan flops"
}
puts "scan: $count flops, [llength $first_stages] synchronizer first stages: $first_stages"

# Strips of equal count from west to east, one chain each
set flops [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # Down the west half of the strip and back up the east half, so that both ends of the
    # chain lie near the scan pins on the north edge. Within a band the order snakes in x.
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {down up} {
        set bands {}
        foreach flop $part {
            set band [expr {int(floor([lindex $flop 2] / $scan_band_height))}]
            dict lappend bands $band $flop
        }
        set band_keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set band_keys [lreverse $band_keys]
        }
        set east 1
        foreach band $band_keys {
            set members [lsort -real -index 1 [dict get $bands $band]]
            if {!$east} {
                set members [lreverse $members]
            }
            set east [expr {!$east}]
            foreach flop $members {
                lappend order [lindex $flop 0]
            }
        }
    }

    # The chain ends on the nearest flop that has a working reset and is no synchronizer's
    # first stage: scan_out then is known after reset, and the crossing check fails a chain
    # that ends on a first stage.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set inst [lindex $order $last]
        set reset_net [[$inst findITerm RESET_B] getNet]
        if {[lsearch -exact $first_stages [$inst getName]] < 0 && $reset_net ne "NULL" && ![is_tied $reset_net]} {
            break
        }
    }
    if {$last < 0} {
        error "scan: chain $chain has no flop with a reset to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains $order
}

# Old drivers of the scan outputs, tie cells or buffers of a tie net, are removed.
proc remove_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach other [$input getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input getBTerms]] == 0} {
                remove_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Stitching
set buffer_master [$db findMaster $scan_out_buffer]
set chain 0
foreach order $chains {
    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach inst $order {
        set data [$inst findITerm $scan_data_pin]
        $data disconnect
        $data connect $previous
        set previous [q_net $inst]
    }
    set out_net [port_net "$scan_out_port\[$chain\]"]
    remove_driver $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set last [lindex $order end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    puts "scan: chain $chain of [llength $order] flops from [[lindex $order 0] getName] to [$last getName]"
    incr chain
}

# Trace each chain back from its port to check order, balance and coverage
set seen 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [port_net "$scan_in_port\[$chain\]"]
    set length 0
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $scan_data_pin && [lsearch -exact $scan_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        incr length
        set net [[$next findITerm Q] getNet]
    }
    lappend lengths $length
    incr seen $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$seen != $count || $spread > 1} {
    error "scan: chains of $lengths hold $seen of $count flops"
}
puts "scan: chain lengths $lengths"

global_connect
estimate_parasitics -placement
report_setup scan_stitch
check_unconstrained
check_supply_pins

write_stage 4_scan_stitch 1
