# Procedures that several stages use

# Options of a particular tool for a command, from the tools' hook file when one is named
set ::tool_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc tool_options {command} {
    if {[dict exists $::tool_options $command]} {
        return [dict get $::tool_options $command]
    }
    return {}
}

proc load_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_liberty $::cell_lib_slow
    foreach lib $::macro_libs_slow {
        read_liberty $lib
    }
}

# Any warning while the constraints are read means a command matched nothing or was dropped.
proc read_constraints {sdc} {
    tee -variable sdc_log [list read_sdc $sdc]
    set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $sdc_log]
    if {$warnings > 0} {
        error "constraints: $warnings warnings while reading $sdc"
    }
}

proc load_stage {odb} {
    load_libraries
    read_db $odb
    read_constraints $::sdc_file
    source $::wire_rc_file
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc check_unconstrained {} {
    tee -variable report {check_setup -unconstrained_endpoints -no_clock -verbose}

    # Spare flops have their clock pin tied on purpose, and are the only unclocked registers allowed.
    set spares [regexp -all -line {^\s+spare_\w+_flop/CLK$} $report]
    if {[regexp {There are (\d+) unclocked register/latch pins\.} $report -> unclocked] && $unclocked == $spares} {
        regsub {Warning: There are \d+ unclocked register/latch pins\.} $report {} report
    }
    if {[regexp -nocase {unconstrained|unclocked|no clock} $report]} {
        error "constraints: unconstrained or unclocked endpoints"
    }
    tee -quiet -variable paths {report_checks -unconstrained -path_delay max -format end -group_path_count 1000000}
    set untimed [regexp -all -line {\s\(unconstrained\)|\sunconstrained\s*$} $paths]
    if {$untimed > 0} {
        error "constraints: $untimed unconstrained endpoints"
    }
}

proc check_supply_pins {} {
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins] > 0} {
        error "supply: [llength $open_pins] unconnected supply pins, such as [lrange $open_pins 0 4]"
    }
}

proc check_supply_grid {args} {
    foreach net [list $::supply_net $::ground_net] {
        check_power_grid -net $net {*}$args
    }
}

# Macros must be R0 or MX, fixed, on the manufacturing grid, inside the core, with halos that
# neither overlap another macro nor leave a strip under the edge clearance to the core edge.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set halo [expr {round($::macro_halo * $dbu)}]
    set clearance [expr {round($::macro_edge_clearance * $dbu)}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[lsearch {R0 MX} [$inst getOrient]] < 0} {
            lappend faults "$name is [$inst getOrient]"
        }
        if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {$grid > 0 && ($x0 % $grid != 0 || $y0 % $grid != 0)} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach gap [list [expr {$x0 - [$core xMin]}] [expr {$y0 - [$core yMin]}] \
                         [expr {[$core xMax] - $x1}] [expr {[$core yMax] - $y1}]] {
            if {$gap > 0 && $gap < $clearance} {
                lappend faults "$name is [expr {$gap / double($dbu)}] um from a core edge"
            }
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            set dx [expr {max($ox0 - $x1, $x0 - $ox1)}]
            set dy [expr {max($oy0 - $y1, $y0 - $oy1)}]
            if {max($dx, $dy) < 2 * $halo} {
                lappend faults "$name and $other_name are closer than two halos"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {[llength $boxes] == 0} {
        lappend faults "no macro found"
    }
    if {[llength $faults] > 0} {
        error "macros: [join $faults {; }]"
    }
}

proc write_stage {name {netlist 0}} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    if {$netlist} {
        write_verilog $::build_dir/$name.v
    }
}

proc report_setup {name} {
    set slack [sta::worst_slack -max]
    puts "worst setup slack at $name: [format %.3f $slack] ns (target $::setup_slack_target)"
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
    return $slack
}

# Settings that a test or an experiment puts over the team's own
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
    source $::env(FLOW_OVERRIDES)
}
