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
