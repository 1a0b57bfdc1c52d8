# Depth of the clock tree by level, and what the clock paths cost on the worst path of each class
# under the OCV derates, for the run records of a layout. It judges nothing, but stops where the
# tree holds a cell that it cannot place, or where a class matches nothing.

set check_name "clock depth"
set result_tag CLOCK_DEPTH
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] path_class_list.tcl]

if {!$::clock_tree_built} {
    fail "no clock tree in $db_file"
}

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "no clock port clk in $db_file"
}

# Tree walk from the clock port
# A level is a cell of the tree between the port and a clock pin: a buffer, an inverter or a clock
# gate. A register's depth is the number of such cells above its clock pin.
set gate_master $clock_gate_cell
set cells_by_level [dict create]
set cells_at_level [dict create]
set gates_at_level [dict create]
set loads_at_level [dict create]
set register_depth [dict create]
set register_gate [dict create]
set gate_level [dict create]
set gate_registers [dict create]
set gate_buffers [dict create]
set macro_depth [dict create]
set spare_flops 0
set visited [dict create]

# net, level of its driver (0 for the port), gate above it ("" if none)
set queue [list [list [$clock_port getNet] 0 ""]]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level gate
    if {[dict exists $visited [$net getName]]} {
        fail "the clock net [$net getName] is reached twice"
    }
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            dict set macro_depth [$inst getName] $level
        } elseif {$master_name eq $gate_master} {
            if {$pin_name ne "CLK"} {
                fail "the clock reaches [$inst getName] on its pin $pin_name"
            }
            set output [$inst findITerm $clock_gate_output]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                fail "the clock gate [$inst getName] drives nothing"
            }
            set cell_level [expr {$level + 1}]
            dict incr gates_at_level $cell_level
            dict incr cells_at_level $cell_level
            dict set gate_level [$inst getName] $cell_level
            dict set gate_registers [$inst getName] 0
            dict set gate_buffers [$inst getName] 0
            lappend queue [list [$output getNet] $cell_level [$inst getName]]
        } elseif {[$master isSequential]} {
            if {$pin_name ne "CLK"} {
                fail "the clock reaches the register [$inst getName] on its pin $pin_name"
            }
            if {[string match spare_* [$inst getName]]} {
                incr spare_flops
                continue
            }
            dict set register_depth [$inst getName] $level
            dict set register_gate [$inst getName] $gate
            if {$gate ne ""} {
                dict incr gate_registers $gate
            }
        } else {
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs $other
                }
            }
            set inputs 0
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    incr inputs
                }
            }
            if {[llength $outputs] != 1 || $inputs != 1} {
                fail "the clock reaches [$inst getName] ($master_name), which is no buffer, inverter, gate or register"
            }
            set cell_level [expr {$level + 1}]
            dict incr cells_at_level $cell_level
            if {$gate ne ""} {
                dict incr gate_buffers $gate
            }
            dict lappend cells_by_level $cell_level $inst
            lappend queue [list [[lindex $outputs 0] getNet] $cell_level $gate]
        }
    }
    if {$level > 0} {
        dict lappend loads_at_level $level $loads
    }
}

set register_count [dict size $register_depth]
if {$register_count == 0} {
    fail "no register is reached from the clock port"
}
if {[dict size $macro_depth] == 0} {
    fail "no SRAM is reached from the clock port"
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at the slow corner, midway between the early and late values
proc clock_arrival {pin_name} {
    set pin [get_pins $pin_name]
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
        fail "no rising clock arrival at $pin_name at slow"
    }
    return [expr {($early + $late) / 2.0}]
}

# Levels
puts "CLOCK_LEVEL level  cells  gates  buffers  mean fanout  max fanout"
set max_level [tcl::mathfunc::max {*}[dict keys $cells_at_level]]
for {set level 1} {$level <= $max_level} {incr level} {
    set cells [expr {[dict exists $cells_at_level $level] ? [dict get $cells_at_level $level] : 0}]
    set gates [expr {[dict exists $gates_at_level $level] ? [dict get $gates_at_level $level] : 0}]
    set fanouts [expr {[dict exists $loads_at_level $level] ? [dict get $loads_at_level $level] : {}}]
    puts [format "CLOCK_LEVEL %5d %6d %6d %8d %12.2f %11s" $level $cells $gates [expr {$cells - $gates}] \
        [mean $fanouts] [expr {[llength $fanouts] > 0 ? [tcl::mathfunc::max {*}$fanouts] : "-"}]]
}

# Trunk: the cells above the first level that holds a clock gate, with their places and loads
set first_gate_level [tcl::mathfunc::min {*}[dict keys $gates_at_level]]
set dbu [$block getDbUnitsPerMicron]
puts "CLOCK_TRUNK level  cell                            master          x (um)   y (um)  loads"
for {set level 1} {$level < $first_gate_level} {incr level} {
    foreach inst [dict get $cells_by_level $level] {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isOutputSignal]} {
                        incr loads
                    }
                }
            }
        }
        lassign [$inst getLocation] x y
        puts [format "CLOCK_TRUNK %5d  %-31s %-14s %8.1f %8.1f %6d" $level [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads]
    }
}

# Registers by depth, with their mean arrival at the slow corner
puts "CLOCK_DEPTH depth  registers  gated  ungated  mean arrival (slow, ns)"
set by_depth [dict create]
dict for {name depth} $register_depth {
    dict lappend by_depth $depth $name
}
set all_arrivals {}
foreach depth [lsort -integer [dict keys $by_depth]] {
    set names [dict get $by_depth $depth]
    set gated 0
    set arrivals {}
    foreach name $names {
        if {[dict get $register_gate $name] ne ""} {
            incr gated
        }
        lappend arrivals [clock_arrival $name/CLK]
    }
    lappend all_arrivals {*}$arrivals
    puts [format "CLOCK_DEPTH %5d %10d %6d %8d %8.3f" $depth [llength $names] $gated \
        [expr {[llength $names] - $gated}] [mean $arrivals]]
}

# Gates: cells above and below them
set above {}
set below {}
set gated_registers 0
set buffers_below 0
dict for {name depth} $register_depth {
    set gate [dict get $register_gate $name]
    if {$gate eq ""} {
        continue
    }
    incr gated_registers
    lappend above [expr {[dict get $gate_level $gate] - 1}]
    lappend below [expr {$depth - [dict get $gate_level $gate]}]
}
set gate_sizes [dict values $gate_registers]
set gates_with_buffers 0
dict for {gate count} $gate_buffers {
    incr buffers_below $count
    if {$count > 0} {
        incr gates_with_buffers
    }
}
set depths [dict values $register_depth]
puts [format "clock depth: %d registers, depth %d to %d, mean %.2f; mean arrival %.3f ns at slow" \
    $register_count [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [mean $depths] [mean $all_arrivals]]
puts [format "clock depth: %d clock gates over %d registers, %.1f registers a gate (at most %d); %d buffers below gates, under %d of them" \
    [dict size $gate_level] $gated_registers [mean $gate_sizes] [tcl::mathfunc::max {*}$gate_sizes] $buffers_below $gates_with_buffers]
puts [format "clock depth: gated registers have %.2f cells above their gate and %.2f from the gate down (the gate included)" \
    [mean $above] [expr {[mean $below] + 1}]]
puts [format "clock depth: %d SRAM clock pins at depth %s; %d spare flops left out" [dict size $macro_depth] \
    [join [lsort -integer -unique [dict values $macro_depth]] ,] $spare_flops]

# OCV on the clock paths
# Each class's worst setup path at the slow corner is timed with the SDC's derates, then with the
# clock paths underated and the data paths as they were. The difference is what the derates on
# the clock paths take from that class, after the common part of the launch and capture clocks
# has been given back.
set faults {}
set class_rows {}
foreach {class start_patterns end_patterns} $path_classes {
    lassign [class_objects $class $start_patterns $end_patterns] from to class_faults
    lappend faults {*}$class_faults
    if {[llength $class_faults] > 0} {
        continue
    }
    lassign [worst_path slow max $from $to] slack path
    if {$slack eq ""} {
        lappend faults "$class: no timed path"
        continue
    }
    dict set class_rows $class [list $slack $path $from $to]
}
set_timing_derate -clock -early 1.0
set_timing_derate -clock -late 1.0
puts "CLOCK_OCV class         derated  clock underated  cost   worst setup path (slow)"
dict for {class row} $class_rows {
    lassign $row slack path from to
    lassign [worst_path slow max $from $to] plain plain_path
    if {$plain eq ""} {
        lappend faults "$class: no timed path without clock derates"
        continue
    }
    puts [format "CLOCK_OCV %-13s %8.3f %16.3f %6.3f   %s" $class $slack $plain [expr {$plain - $slack}] $path]
}

foreach fault $faults {
    puts "clock depth: $fault"
}
if {[llength $faults] > 0} {
    puts "CLOCK_DEPTH FAIL"
    exit 1
}
puts "CLOCK_DEPTH PASS"
