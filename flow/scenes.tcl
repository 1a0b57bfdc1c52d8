# Both modes at the slow and fast corners, for the stages from the clock tree on

proc read_mode_constraints {mode sdc} {
    tee -variable sdc_log [list read_sdc -mode $mode $sdc]
    # STA-1556 only says that the mode has two scenes, one for each corner.
    set warnings [regexp -all -line {^\[WARNING (?!STA-1556\])[A-Z]+-[0-9]+\]} $sdc_log]
    if {$warnings > 0} {
        error "constraints: $warnings warnings while reading $sdc for $mode"
    }
}

# Every mode's constraints are read again once the tree stands, so that the port budgets count
# from the registers' mean arrival (the SDC adds -reference_pin once ::clock_tree_built is set).
proc read_all_constraints {} {
    foreach {mode sdc} $::timing_modes {
        read_mode_constraints $mode $sdc
    }
    foreach {mode sdc} $::timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc load_scenes {odb} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    set slow [concat [list $::cell_lib_slow] $::macro_libs_slow]
    set fast [concat [list $::cell_lib_fast] $::macro_libs_fast]
    foreach lib [concat $slow $fast] {
        read_liberty $lib
    }
    read_db $odb

    foreach {mode sdc} $::timing_modes {
        set_mode $mode
    }
    foreach {mode sdc} $::timing_modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow
        define_scene ${mode}_fast -mode $mode -liberty $fast
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        read_all_constraints
    } else {
        foreach {mode sdc} $::timing_modes {
            read_mode_constraints $mode $sdc
        }
        set_mode func
    }

    source $::wire_rc_file
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::repair_dont_use
}

# Worst setup and hold slack of each scene, one line each, as the run table takes them
proc report_scenes {stage} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set line "timing at $stage: $scene"
        foreach {side name} {max setup min hold} {
            with_output_to_variable text {
                report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end
            }
            set slacks [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text]
            set worst {}
            foreach {match slack} $slacks {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                error "timing: no $name path found at $scene"
            }
            append line " $name $worst"
        }
        puts $line
    }
    puts "timing at $stage: tns [format %.3f [sta::total_negative_slack_cmd max]] hold tns [format %.3f [sta::total_negative_slack_cmd min]]"
}

# Global route with the stage's own layer adjustments. The stage stops on overflow over the limit,
# read from the last column of the congestion report's total line.
proc route_globally {stage args} {
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    tee -variable text [list global_route -verbose -congestion_report_file $::build_dir/${stage}_congestion.rpt {*}$args]
    if {![regexp -line {^Total\s.*/\s*([0-9]+)\s*$} $text -> overflow]} {
        error "route: no congestion total in the global route's report"
    }
    puts "route: overflow $overflow at $stage"
    if {$overflow > $::overflow_limit} {
        error "route: global route overflows by $overflow tracks, see $::build_dir/${stage}_congestion.rpt"
    }
}

# Detailed route, then the router's markers and the antenna check. The router writes the markers
# left at its end, and an empty file when none are. With route 0 only the checks run.
proc route_in_detail {stage {route 1}} {
    set markers 0
    if {$route} {
        set drc_report $::build_dir/${stage}_route_drc.rpt
        detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations -or_seed $::route_seed -verbose 1
        if {![file exists $drc_report]} {
            error "route: the router wrote no DRC report"
        }
        set report [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "route: $markers DRC markers from the router at $stage"
    set antenna_nets [check_antennas]
    puts "route: $antenna_nets antenna violations at $stage"
    if {$markers > 0 || $antenna_nets > 0} {
        error "route: $markers DRC markers and $antenna_nets antenna violations left"
    }
}

# Decap cells and their capacitance
proc report_decap {stage} {
    set cells 0
    set capacitance 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $::decap_cells $master]
        if {$index >= 0 && $index % 2 == 0} {
            incr cells
            set capacitance [expr {$capacitance + [lindex $::decap_cells $index+1]}]
        }
    }
    puts [format "decap: %d cells, %.1f pF at %s" $cells $capacitance $stage]
}
