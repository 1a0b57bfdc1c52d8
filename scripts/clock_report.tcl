# Clock tree figures, SRAM clock offsets and clock gates at each corner, and the utilization of the core

set check_name "clock report"
set result_tag CLOCK_REPORT
source [file join [file dirname [info script]] load_timing.tcl]

set max_buffer_fanout 8

if {!$::clock_tree_built} {
    fail "no clock tree in $db_file"
}

proc is_macro {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Sinks
# Clock gates drive the clock themselves, so they belong to the tree and not to its sinks.
set sinks {}
set macro_sinks 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]

    # Spare flops have their clock pin tied, and no other register may lack the clock.
    if {![sta::is_clock $pin]} {
        if {[string match spare_* [get_full_name $cell]]} {
            incr spare_flops
            continue
        }
        fail "[get_full_name $pin] is not on the clock"
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        continue
    }
    if {[is_macro $cell]} {
        incr macro_sinks
    }
    lappend sinks $pin
}
if {[llength $sinks] == 0 || $macro_sinks == 0} {
    fail "found [llength $sinks] clock sinks, $macro_sinks of them macros"
}
puts "CLOCK_SINKS [llength $sinks] macros $macro_sinks, $spare_flops spare flops left out"

# Arrival at a clock pin is taken midway between the early and late values, which takes the OCV
# derates back out. A pin off the clock network is refused, because a data net's arrival is
# reported against the clock edge as well.
set arrival_cache [dict create]

proc clock_arrival {corner pin} {
    set key [list $corner [get_full_name $pin]]
    if {[dict exists $::arrival_cache $key]} {
        return [dict get $::arrival_cache $key]
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![sta::is_clock $pin] || ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
        fail "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict set ::arrival_cache $key $arrival
    return $arrival
}

proc sink_arrivals {corner pins} {
    return [lmap pin $pins {clock_arrival $corner $pin}]
}

# Count, lowest, mean and highest arrival over a set of clock pins
proc arrival_spread {corner pins} {
    set arrivals [sink_arrivals $corner $pins]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

# SRAM clocks
# The SRAMs hang on the register tree one level above the leaf buffers. We compare each SRAM's
# clock with the registers that launch its address, data and enables and with those that capture
# its read data. An offset is the SRAM's arrival less the mean of those registers, so a negative
# offset means that the SRAM is clocked earlier.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_pin A_CLK
set sram_input_pins {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}
set sram_output_pins {A_DOUT*}

set srams {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
        lappend srams [$inst getName]
    }
}
set srams [lsort $srams]
set expected_srams [expr {([llength $record_slots] + [llength $bottom_west_slots] + [llength $bottom_east_slots]) / 3}]
if {[llength $srams] == 0 || [llength $srams] != $expected_srams} {
    fail "found [llength $srams] SRAMs, the floorplan places $expected_srams"
}

# Register clock pins by pin and by instance, without the SRAMs
set register_pins [dict create]
set register_of_instance [dict create]
foreach pin $sinks {
    set cell [$pin instance]
    if {![is_macro $cell]} {
        dict set register_pins [get_full_name $pin] $pin
        dict set register_of_instance [get_full_name $cell] $pin
    }
}
if {[dict size $register_pins] == 0} {
    fail "no register among the [llength $sinks] clock sinks"
}

set sram_rows {}
foreach sram $srams {
    set clock_pin [get_pins -quiet $sram/$sram_clock_pin]
    if {[llength $clock_pin] != 1} {
        fail "$sram has no $sram_clock_pin pin"
    }

    # Launch and capture registers
    # Only register clock pins are kept, because the fanin also gives each tied input as a start
    # point of its own.
    set inputs [get_pins -quiet [lmap pattern $sram_input_pins {string cat $sram/$pattern}]]
    set outputs [get_pins -quiet [lmap pattern $sram_output_pins {string cat $sram/$pattern}]]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        fail "$sram has [llength $inputs] address, data and enable pins and [llength $outputs] data outputs"
    }
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $register_pins $name]} {
            lappend launch [dict get $register_pins $name]
        }
    }
    set captured [dict create]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $register_of_instance $cell]} {
            dict set captured $cell [dict get $register_of_instance $cell]
        }
    }
    set capture [dict values $captured]
    if {[llength $launch] == 0 || [llength $capture] == 0} {
        fail "$sram has [llength $launch] launch and [llength $capture] capture registers"
    }

    # Timing at each corner
    set timing {}
    foreach corner $corners {
        set arrival [clock_arrival $corner $clock_pin]
        with_output_to_variable text [list report_slews -scenes $corner -digits 6 $clock_pin]
        if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+)} $text match slew_early slew]} {
            fail "no rising slew at $sram/$sram_clock_pin at $corner"
        }
        dict set timing $corner [list $arrival [arrival_spread $corner $launch] [arrival_spread $corner $capture] $slew]
    }

    # Net, routed length and driver
    set iterm [[$block findInst $sram] findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "$sram/$sram_clock_pin is on no net"
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] == 0} {
        fail "no routed wire on [$net getName], the clock net of $sram"
    }
    set length [expr {[$wire getLength] / double($dbu)}]
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq "NULL"} {
        fail "no cell drives [$net getName], the clock net of $sram"
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]

    # Leaf buffer beside the SRAM, measured to its output as the clock tree stage placed it.
    # An SRAM that the tree builder clocked itself can share its net with registers alone, and
    # then it has none.
    set leaf NULL
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$other isOutputSignal] || [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lassign [$output getAvgXY] found leaf_x leaf_y
                set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
                if {$leaf eq "NULL" || $distance < $leaf_distance} {
                    set leaf $inst
                    set leaf_distance $distance
                }
            }
        }
    }
    if {$leaf eq "NULL"} {
        set leaf_name -
        set leaf_distance -
    } else {
        set leaf_name [$leaf getName]
        set leaf_distance [format %.1f $leaf_distance]
    }

    dict for {corner figures} $timing {
        lappend sram_rows [list $sram $corner {*}$figures [$net getName] $length \
            [[$driver getInst] getName] $driver_distance $leaf_name $leaf_distance]
    }
}

puts "SRAM_CLOCK times in ns, lengths in um, offsets are the SRAM's arrival less the registers' mean"
set row_format "SRAM_CLOCK %-31s %-4s %7s %6s %6s %6s %6s %6s %7s %6s %6s %6s %6s %5s %-19s %6s %-19s %5s %-20s %5s"
puts [format $row_format instance corner arrival launch min mean max offset capture min mean max offset \
    slew net length driver away leaf away]
foreach row $sram_rows {
    lassign $row sram corner arrival launch capture slew net length driver driver_distance leaf leaf_distance
    lassign $launch launch_count launch_min launch_mean launch_max
    lassign $capture capture_count capture_min capture_mean capture_max
    puts [format $row_format $sram $corner [format %.3f $arrival] \
        $launch_count [format %.3f $launch_min] [format %.3f $launch_mean] [format %.3f $launch_max] \
        [format %+.3f [expr {$arrival - $launch_mean}]] \
        $capture_count [format %.3f $capture_min] [format %.3f $capture_mean] [format %.3f $capture_max] \
        [format %+.3f [expr {$arrival - $capture_mean}]] \
        [format %.3f $slew] $net [format %.1f $length] \
        $driver [format %.1f $driver_distance] $leaf $leaf_distance]
}

# SRAM clock windows
# Each SRAM's offset from the mean of every register clock pin at the slow corner is held to the
# bounds of its macro class. Misses are judged at the end, with the other bounds.
set window_corner slow
if {[lsearch -exact $corners $window_corner] < 0} {
    fail "no $window_corner corner for the SRAM clock windows"
}
if {![info exists sram_clock_bounds] || [catch {dict size $sram_clock_bounds}]} {
    fail "the settings give no sram_clock_bounds dictionary"
}
set register_mean [lindex [arrival_spread $window_corner [dict values $register_pins]] 2]
set window_faults {}
foreach sram $srams {
    set master [[[$block findInst $sram] getMaster] getName]
    if {![dict exists $sram_clock_bounds $master]} {
        fail "sram_clock_bounds gives no window for $master ($sram)"
    }
    lassign [dict get $sram_clock_bounds $master] low high
    if {![string is double -strict $low] || ![string is double -strict $high] || $low >= $high} {
        fail "sram_clock_bounds gives '[dict get $sram_clock_bounds $master]' for $master, not a window in ns"
    }
    set offset [expr {[clock_arrival $window_corner [get_pins $sram/$sram_clock_pin]] - $register_mean}]
    puts [format "SRAM_WINDOW %s %s offset %+.3f window %s..%s" $sram $master $offset $low $high]
    if {$offset < $low || $offset > $high} {
        lappend window_faults [format "%s (%s) is clocked %+.3f ns from the registers' mean at %s, outside the window %s..%s ns" \
            $sram $master $offset $window_corner $low $high]
    }
}

# Skew over every sink and over the registers alone
if {![info exists register_spread_bound] || ![string is double -strict $register_spread_bound] || $register_spread_bound <= 0} {
    fail "the settings give no register_spread_bound in ns"
}
set is_register {}
foreach pin $sinks {
    lappend is_register [expr {![is_macro [$pin instance]]}]
}

foreach corner $corners {
    set arrivals [sink_arrivals $corner $sinks]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "CLOCK_TREE %s skew %.3f insertion %.3f %.3f %.3f" $corner [expr {$high - $low}] $low $mean $high]

    set register_arrivals [lmap arrival $arrivals register $is_register {
        if {!$register} continue
        set arrival
    }]
    set spread [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
    if {$corner eq $window_corner} {
        set register_spread $spread
        puts [format "CLOCK_TREE %s register skew %.3f bound %s" $corner $spread $register_spread_bound]
    } else {
        puts [format "CLOCK_TREE %s register skew %.3f" $corner $spread]
    }
}

# Buffers of the tree
# Walk from the clock port through every cell whose output carries the clock. A cell with one
# input and one output counts as a buffer, any other (the clock gates) as a gate.
set sink_names [dict create]
foreach pin $sinks {
    dict set sink_names [get_full_name [$pin instance]] 1
}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "no clock port net"
}
set pending [list [list [$clock_port getNet] -]]
set visited [dict create]
set buffers {}
set gates {}
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net net_gate
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] $net_gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $sink_names [$inst getName]]} {
            continue
        }
        set inputs 0
        set outputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                incr inputs
            } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$other getName]]]} {
                lappend outputs [$other getNet]
            }
        }
        if {[llength $outputs] == 0} {
            continue
        }
        set is_buffer [expr {$inputs == 1 && [llength $outputs] == 1}]
        set loads 0
        foreach output $outputs {
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            lappend pending [list $output [expr {$is_buffer ? $net_gate : [$inst getName]}]]
        }
        if {$is_buffer} {
            lappend buffers [list $loads [$inst getName] [[$inst getMaster] getName]]
        } else {
            lappend gates [list $loads [$inst getName] [[$inst getMaster] getName]]
        }
    }
}
if {[llength $buffers] == 0} {
    fail "no clock buffer found from the clock port"
}
lassign [lindex [lsort -integer -index 0 -decreasing $buffers] 0] fanout name master
puts "CLOCK_BUFFERS [llength $buffers] largest fanout $fanout at $name ($master)"
if {[llength $gates] == 0} {
    fail "no clock gate found from the clock port"
}
lassign [lindex [lsort -integer -index 0 -decreasing $gates] 0] gate_fanout gate_name gate_master
puts "CLOCK_GATES [llength $gates] largest fanout $gate_fanout at $gate_name ($gate_master)"

# Clock gates
# Each gate is measured from the centre of the registers below it, along x plus y between cell
# origins. Gates are told apart by instance, not by enable, because a cloned gate shares its
# enable with the others of its group. The registers behind gates and those without are compared
# by their mean arrival, and the gates' enable checks by their worst slack at each corner.
set gate_members [dict create]
set register_gate {}
foreach pin $sinks register $is_register {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    if {$net eq "NULL" || ![dict exists $visited [$net getName]]} {
        fail "[get_full_name $pin] is not reached from the clock port"
    }
    set owner [dict get $visited [$net getName]]
    lappend register_gate $owner
    if {$register && $owner ne "-"} {
        dict lappend gate_members $owner [list $pin {*}[$inst getLocation]]
    }
}

# Placement and arrival range of each gate's registers
set gate_corner slow
set gate_rows {}
foreach entry [lsort -index 1 $gates] {
    set gate_name [lindex $entry 1]
    if {![dict exists $gate_members $gate_name]} {
        fail "clock gate $gate_name has no register below it"
    }
    set members [dict get $gate_members $gate_name]
    set count [llength $members]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member pin x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]

    set radius 0.0
    set arrivals {}
    foreach member $members {
        lassign $member pin x y
        set radius [expr {max($radius, abs($x - $centre_x) + abs($y - $centre_y))}]
        lappend arrivals [clock_arrival $gate_corner $pin]
    }
    lassign [[$block findInst $gate_name] getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) / double($dbu)}]
    lappend gate_rows [list $distance $gate_name $count [expr {$radius / $dbu}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set gate_rows [lsort -real -decreasing -index 0 $gate_rows]

puts "CLOCK_GATE distances in um from the centre of the gate's registers, arrivals in ns at $gate_corner"
set name_width [tcl::mathfunc::max {*}[lmap row $gate_rows {string length [lindex $row 1]}]]
set gate_format "CLOCK_GATE %-${name_width}s %9s %8s %6s %6s %6s %6s"
puts [format $gate_format instance registers distance radius min max range]
set total 0.0
foreach row $gate_rows {
    lassign $row distance gate_name count radius earliest latest
    set total [expr {$total + $distance}]
    puts [format $gate_format $gate_name $count [format %.1f $distance] [format %.1f $radius] \
        [format %.3f $earliest] [format %.3f $latest] [format %.3f [expr {$latest - $earliest}]]]
}
puts [format "CLOCK_GATES placement mean %.1f um from the centre of their registers" [expr {$total / [llength $gate_rows]}]]

# Distance bound
set gate_bound [expr {[info exists ::env(CLOCK_GATE_DISTANCE_UM)] ? $::env(CLOCK_GATE_DISTANCE_UM) : ""}]
if {![string is double -strict $gate_bound] || !($gate_bound > 0 && $gate_bound < Inf)} {
    fail "CLOCK_GATE_DISTANCE_UM is '$gate_bound', not a distance in um"
}
lassign [lindex $gate_rows 0] far_distance far_gate far_count
puts [format "CLOCK_GATES farthest %s, %.1f um from the centre of its %d registers, bound %s um" \
    $far_gate $far_distance $far_count $gate_bound]

# Enable checks
set gate_pins [get_pins -quiet [lmap entry $gates {string cat [lindex $entry 1] /GATE}]]
if {[llength $gate_pins] != [llength $gates]} {
    fail "found [llength $gate_pins] enable pins on [llength $gates] clock gates"
}
foreach corner $corners {
    set gated_arrivals {}
    set ungated_arrivals {}
    foreach arrival [sink_arrivals $corner $sinks] register $is_register owner $register_gate {
        if {!$register} {
            continue
        }
        if {$owner eq "-"} {
            lappend ungated_arrivals $arrival
        } else {
            lappend gated_arrivals $arrival
        }
    }
    set gated_mean [expr {[tcl::mathop::+ {*}$gated_arrivals] / double([llength $gated_arrivals])}]
    set ungated_mean [expr {[tcl::mathop::+ {*}$ungated_arrivals] / double([llength $ungated_arrivals])}]
    set slacks {}
    foreach side {max min} {
        with_output_to_variable text [list report_checks -scene $corner -path_delay $side -to $gate_pins -format end]
        if {![regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} $text match slack]} {
            fail "no enable check of the clock gates at $corner"
        }
        lappend slacks $slack
    }
    puts [format "CLOCK_GATES %s registers %d gated, mean %.3f, %d ungated, mean %.3f; enable setup %.3f hold %.3f" \
        $corner [llength $gated_arrivals] $gated_mean [llength $ungated_arrivals] $ungated_mean {*}$slacks]
    if {[lindex $slacks 0] < 0 || [lindex $slacks 1] < 0} {
        fail "negative slack at the clock gates' enables at $corner"
    }
}

# Utilization
# Fill and decap cells are left out, since they only take up what the placement left free.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $macro_area <= 0 || $cell_area <= 0} {
    fail "utilization cannot be computed (cells $cell_area, macros $macro_area, core $core_area um2)"
}
puts [format "UTILIZATION %.3f cells %.0f um2 macros %.0f um2 core %.0f um2" \
    [expr {($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

if {$fanout > $max_buffer_fanout} {
    fail "a clock buffer drives $fanout loads, over $max_buffer_fanout"
}

# The bounds are judged after every other check, so that a layout that misses one still prints
# all its figures and stops on any other fault first.
if {$far_distance > $gate_bound} {
    fail [format "clock gate %s sits %.1f um from the centre of its registers, over the bound of %s um" \
        $far_gate $far_distance $gate_bound]
}
foreach fault $window_faults {
    puts "$check_name: $fault"
}
if {[llength $window_faults] > 0} {
    fail "[llength $window_faults] SRAM clocks outside their window"
}
if {$register_spread > $register_spread_bound} {
    fail [format "the registers' clock spread of %.3f ns at %s exceeds %s ns" $register_spread $window_corner $register_spread_bound]
}
puts "$result_tag PASS"
