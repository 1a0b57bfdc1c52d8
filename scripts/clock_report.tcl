# Clock tree figures at each corner and the utilization of the core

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
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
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
puts "CLOCK_SINKS [llength $sinks] macros $macro_sinks"

# Arrival at each sink is taken midway between the early and late values, which takes the OCV
# derates back out. Skew is the spread of these arrivals over every sink.
proc sink_arrivals {corner pins} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
            fail "no rising clock arrival at [get_full_name $pin] at $corner"
        }
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    return $arrivals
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
    puts [format "CLOCK_TREE %s register skew %.3f" $corner $spread]
}

# Buffers of the tree
# Walk from the clock port through every cell whose output carries the clock. A cell with one
# input and one output counts as a buffer, any other (the clock gates) as a gate.
set block [ord::get_db_block]
set sink_names [dict create]
foreach pin $sinks {
    dict set sink_names [get_full_name [$pin instance]] 1
}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "no clock port net"
}
set pending [list [$clock_port getNet]]
set visited [dict create]
set buffers {}
set gates {}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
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
        set loads 0
        foreach output $outputs {
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            lappend pending $output
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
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
if {[llength $gates] > 0} {
    lassign [lindex [lsort -integer -index 0 -decreasing $gates] 0] gate_fanout gate_name gate_master
    puts "CLOCK_GATES [llength $gates] largest fanout $gate_fanout at $gate_name ($gate_master)"
}

# Utilization
# Fill and decap cells are left out, since they only take up what the placement left free.
set dbu [$block getDbUnitsPerMicron]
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
puts "$result_tag PASS"
