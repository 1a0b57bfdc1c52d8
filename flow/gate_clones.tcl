# Clock gate copies by region, sourced by stage 5
# A gate whose registers lie far apart is copied, and each copy drives the registers of one
# region from the centre of that region. The copies share the gate's clock, enable and test
# enable nets, so they open and close together. Regions come from halving the registers along
# the longer side of their spread until each lies within clock_gate_radius of its centre, with
# the centre clear of the macros, or holds a single register.

proc gate_region_radius {points} {
    set count [llength $points]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set radius 0.0
    foreach point $points {
        lassign $point x y
        set radius [expr {max($radius, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    return [list $centre_x $centre_y $radius]
}

proc gate_regions {points} {
    lassign [gate_region_radius $points] centre_x centre_y radius
    set count [llength $points]
    set on_macro [on_macro [expr {round($centre_x * $::dbu)}] [expr {round($centre_y * $::dbu)}]]
    if {($radius <= $::clock_gate_radius && !$on_macro) || $count < 2 * $::clock_gate_min_registers} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {$count / 2}]
    return [concat [gate_regions [lrange $sorted 0 $half-1]] [gate_regions [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master && ![string match spare_* [$inst getName]]} {
        lappend gates $inst
    }
}

set copies 0
set moved 0
foreach gate $gates {
    set output [$gate findITerm $clock_gate_output]
    set net [$output getNet]
    if {$net eq "NULL"} {
        error "clock gates: [$gate getName] drives no net"
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm]
    }
    if {[llength $points] == 0} {
        error "clock gates: [$gate getName] clocks no register"
    }
    set regions [gate_regions $points]

    set index 0
    foreach region $regions {
        lassign [gate_region_radius $region] centre_x centre_y radius
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block $gate_master "[$gate getName]_region$index"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$target findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set region_net [odb::dbNet_create $block "[$net getName]_region$index"]
            [$target findITerm $clock_gate_output] connect $region_net
            foreach point $region {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $region_net
            }
            incr copies
        }
        # At the centre, or beside the register nearest it where the centre falls on a macro
        set x [expr {round($centre_x * $dbu)}]
        set y [expr {round($centre_y * $dbu)}]
        if {[on_macro $x $y]} {
            set nearest {}
            set nearest_distance {}
            foreach point $region {
                lassign $point point_x point_y
                set distance [expr {abs($point_x - $centre_x) + abs($point_y - $centre_y)}]
                if {$nearest_distance eq "" || $distance < $nearest_distance} {
                    set nearest [lindex $point 2]
                    set nearest_distance $distance
                }
            }
            lassign [[$nearest getInst] getLocation] x y
        }
        $target setLocation $x $y
        $target setPlacementStatus PLACED
        incr moved
        incr index
    }
}
puts "clock gates: [llength $gates] gates, $copies copies added, $moved placed at the centre of their registers"
