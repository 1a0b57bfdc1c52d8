# Layout, the three corners, the constraints and parasitics for the timing checks

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "$::check_name: $message"
    puts "$::result_tag FAIL"
    exit 1
}

proc required_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        fail "$::env($variable) does not exist"
    }
    return $::env($variable)
}

# Settings of a speed grade, over the team's own
if {[info exists ::env(TIMING_OVERRIDES)] && $::env(TIMING_OVERRIDES) ne ""} {
    source [required_file TIMING_OVERRIDES]
    puts "$check_name: settings from $::env(TIMING_OVERRIDES)"
}

set db_file [required_file TIMING_DB]
set sdc [required_file TIMING_SDC]
puts "$check_name: $db_file with $sdc"

# Corners
set cell_lib_typ $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs_typ [lmap master $macro_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib}]
set corner_libs [dict create \
    slow [concat [list $cell_lib_slow] $macro_libs_slow] \
    typ [concat [list $cell_lib_typ] $macro_libs_typ] \
    fast [concat [list $cell_lib_fast] $macro_libs_fast]]
set corners [dict keys $corner_libs]

define_corners {*}$corners
read_db $db_file
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        if {![file isfile $lib]} {
            fail "$lib does not exist"
        }
        read_liberty -corner $corner $lib
    }
}

# The tree is taken as built once no register clock pin is left on the clock port net.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set root_sinks 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] {
    if {[dict exists $register_clock_pins [get_full_name $pin]]} {
        incr root_sinks
    }
}
set ::clock_tree_built [expr {$root_sinks == 0}]

# Constraints, read after the tree flag so that port budgets count from the mean arrival
tee -variable sdc_log [list read_sdc $sdc]
if {[regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $sdc_log] > 0} {
    fail "warnings while reading $sdc"
}

# Clock period
# The period is held to the one that the design file or the limits give, because the checks time
# whatever SDC they are handed. A 133 MHz layout read with the 120 MHz SDC would pass on slack
# that it does not have.
set sdc_clock [get_clocks -quiet clk]
if {[llength $sdc_clock] != 1} {
    fail "$sdc defines no clock clk, so its period cannot be checked"
}
set period [get_property $sdc_clock period]
if {![string is double -strict $period]} {
    fail "clock clk in $sdc has the period '$period', not a number"
}
foreach variable {TIMING_PERIOD_NS TIMING_PERIOD_SOURCE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set, so the clock period cannot be checked"
    }
}
set expected_period $::env(TIMING_PERIOD_NS)
set period_source $::env(TIMING_PERIOD_SOURCE)
puts "$check_name: period [format %.3f $period] ns from $sdc, expected $expected_period ns from $period_source"
if {![string is double -strict $expected_period] || !($expected_period > 0 && $expected_period < Inf)} {
    fail "TIMING_PERIOD_NS is '$expected_period', not a clock period in ns"
}
if {abs($period - $expected_period) > 0.0005} {
    fail "period mismatch: clock clk is [format %.3f $period] ns in $sdc, but $period_source gives $expected_period ns"
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    puts "$check_name: clock propagated"
} else {
    puts "$check_name: clock ideal, $root_sinks register clock pins on the clock port net"
}

# Parasitics
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    set spef [required_file TIMING_SPEF]
    read_spef $spef

    # Nets that the file lacks would be timed as ideal wires. Some tie and open nets never carry
    # parasitics, so up to a tenth of the drivers may go without.
    tee -variable annotation report_parasitic_annotation
    if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
        fail "no annotation report for $spef"
    }
    set nets [llength [get_nets *]]
    if {$unannotated > 0.1 * $nets} {
        fail "$spef leaves $unannotated of $nets drivers without parasitics"
    }
    puts "$check_name: parasitics from $spef"
} else {
    source $wire_rc_file
    estimate_parasitics -placement
    puts "$check_name: parasitics estimated from placement, no SPEF given"
}

# Registers by name, and the objects that a pattern names: ports after "port:", pins where the
# pattern has a slash, else registers
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc match_objects {pattern} {
    if {[string match port:* $pattern]} {
        return [get_ports -quiet [string range $pattern 5 end]]
    }
    if {[string first / $pattern] >= 0} {
        return [get_pins -quiet $pattern]
    }
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $::registers [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# Start and end objects of a path class or group, and a fault for each pattern that matches nothing
proc class_objects {class start_patterns end_patterns} {
    set from {}
    set to {}
    set faults {}
    foreach pattern $start_patterns {
        set objects [match_objects $pattern]
        if {[llength $objects] == 0} {
            lappend faults "$class: start pattern $pattern matches nothing"
        }
        lappend from {*}$objects
    }
    foreach pattern $end_patterns {
        set objects [match_objects $pattern]
        if {[llength $objects] == 0} {
            lappend faults "$class: end pattern $pattern matches nothing"
        }
        lappend to {*}$objects
    }
    return [list $from $to $faults]
}

# Worst slack and its path at one corner, from and to the given objects (any where a list is empty)
proc worst_path {corner delay from to} {
    set arguments [list -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $from] > 0} {
        lappend arguments -from $from
    }
    if {[llength $to] > 0} {
        lappend arguments -to $to
    }
    set worst ""
    set where ""
    foreach path_end [find_timing_paths {*}$arguments] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
        }
    }
    return [list $worst $where]
}
