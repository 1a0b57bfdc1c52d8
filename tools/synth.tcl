# Synthesis of the OCU at the slow corner, run by gatesyn from make

set out $::env(SYNTH_DIR)
set pass [lindex $argv 0]
set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first, because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 256x32 256x16 64x64} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
# Without the LEF the estimate falls back on the Liberty wire load model, which about doubles the logic.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells left to the layout
# Scan flops are swapped in after the floorplan, so the netlist holds plain flops only.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# The sign-off RTL check pairs flops by name, so constant and equal registers stay and each
# stores its own value, never the complement.
# A speed grade also keeps every register of the part that it grades from, listed in
# SYNTH_KEEP_ALSO, because the paired equivalence of its final netlist needs a partner for each
# register of the RTL. Left alone, the 7.5 ns run proved one of them unread and dropped it.
set policy_options {}
if {[info exists ::env(SYNTH_KEEP_ALSO)] && $::env(SYNTH_KEEP_ALSO) ne ""} {
    lappend policy_options -also $::env(SYNTH_KEEP_ALSO)
}
set_register_policy {*}$policy_options keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates are instantiated in the RTL behind ocu_clock_gate, so none are inferred
set_clock_gating -off

# Design
set includes {}
foreach folder $::env(RTL_INC) {
    lappend includes -include $folder
}
read_rtl -top $::env(TOP) {*}$includes {*}$::env(RTL_FILES)
if {$pass eq "units"} {
    set_keep_hierarchy -all
}
read_sdc -read_dir /opt/signoff $::env(SDC)

# Per-unit counts
# This pass keeps every module so that cells can be counted by instance. Its netlist is not
# used, because the kept borders add a few percent of buffers.
if {$pass eq "units"} {
    synthesize

    # Module of each kept instance, from the written hierarchy
    write_netlist $out/units.v
    set text [read [set channel [open $out/units.v]]]
    close $channel
    set children {}
    foreach body [split [string map [list endmodule \x01] $text] \x01] {
        if {![regexp {module\s+\\?([^\s(]+)} $body -> name]} continue
        foreach {line type instance} [regexp -all -inline -line {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $body] {
            dict lappend children $name [list $instance $type]
        }
    }
    set modules {}
    set pending [list [list "" $::env(TOP)]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry path module
        dict set modules $path $module
        if {![dict exists $children $module]} continue
        foreach child [dict get $children $module] {
            lassign $child instance type
            if {![dict exists $children $type]} continue
            lappend pending [list [string trimleft "$path/$instance" /] $type]
        }
    }

    # Cells, registers and area of each instance, children included
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set totals {}
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        set area [get_property $cell area]
        set is_register [dict exists $registers $name]
        set is_macro [get_property $cell is_macro]
        if {$is_macro} {
            set is_register 0
        }
        set parts [split $name /]
        for {set depth 0} {$depth < [llength $parts]} {incr depth} {
            set path [join [lrange $parts 0 [expr {$depth - 1}]] /]
            if {![dict exists $modules $path]} break
            if {![dict exists $totals $path]} {
                dict set totals $path {cells 0 registers 0 area 0.0 macros 0}
            }
            foreach {key value} [list cells 1 registers $is_register area $area macros $is_macro] {
                dict set totals $path $key [expr {[dict get $totals $path $key] + $value}]
            }
        }
    }

    set report [open $out/counts.txt a]
    puts $report "\nBy instance, from a build that keeps every module ([dict get $totals "" cells] cells)\n"
    puts $report [format "%-44s %-26s %8s %9s %6s %12s" instance module cells registers macros "area um2"]
    foreach path [lsort [dict keys $totals]] {
        set label [expr {$path eq "" ? $::env(TOP) : $path}]
        set module [regsub {(\$\d+|__\w+)$} [dict get $modules $path] ""]
        puts $report [format "%-44s %-26s %8d %9d %6d %12.1f" $label $module \
            [dict get $totals $path cells] [dict get $totals $path registers] \
            [dict get $totals $path macros] [dict get $totals $path area]]
    }
    close $report
    exit 0
}

# Netlist for the layout, with the stages that guide the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages

# Flat totals
set cell_count 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}
set flop_count [expr {[llength [all_registers -cells]] - $macro_count}]
set report [open $out/counts.txt w]
puts $report "Flat netlist $out/ocu.v\n"
puts $report [format "%-28s %12d" "standard cells" $cell_count]
puts $report [format "%-28s %12d" "flops" $flop_count]
puts $report [format "%-28s %12d" "SRAM macros" $macro_count]
puts $report [format "%-28s %12.1f" "standard-cell area um2" $cell_area]
puts $report [format "%-28s %12.1f" "macro area um2" $macro_area]
puts $report [format "%-28s %12.3f" "setup slack ns, ideal clock" [worst_slack -max]]
close $report

# Every SRAM must survive, since a macro whose outputs nothing reads is removed without an error
if {$macro_count != 8} {
    puts stderr "ERROR: the netlist holds $macro_count SRAM macros, not 8"
    exit 1
}

write_netlist $out/ocu.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/limits.txt
