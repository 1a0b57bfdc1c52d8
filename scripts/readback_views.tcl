# One read-back session of the hand-off views, in OpenROAD (lef) or OpenSTA (the rest)

set step $::env(READBACK_STEP)
set out $::env(READBACK_OUT)

proc fail {message} {
    puts "readback: $message"
    exit 1
}

proc env_files {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    foreach path $::env($name) {
        if {![file isfile $path]} {
            fail "$path does not exist"
        }
    }
    return $::env($name)
}

proc read_libraries {} {
    foreach lib [env_files READBACK_LIBS] {
        read_liberty $lib
    }
}

# Port timing under the hand-off constraints of one mode, with every port delay at
# zero and no driving cell, which are the conditions the timing model was written for. The
# derates stay on both sides, since the model keeps them in its checks and the cell's arcs
# take them again where it is instantiated. A model has no place for the bound on the reset
# wire (set_max_delay), so both sides time rst_n by its plain recovery check instead.
set kept_commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
    set_load set_timing_derate set_false_path set_max_fanout}
set dropped_commands {current_design set_input_delay set_output_delay set_driving_cell set_max_delay}
set constant_ports {}

proc read_conditions {} {
    set sdc [env_files READBACK_SDC]
    set handle [open $sdc]
    set ::conditions_text [read $handle]
    close $handle
    foreach line [split [string map [list "\\\n" " "] $::conditions_text] "\n"] {
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command eq "" || [string index $command 0] eq "#" || $command in $::dropped_commands} {
            continue
        }
        if {$command ni $::kept_commands} {
            fail "no rule for '$command' of $sdc in the port conditions"
        }
        if {$command eq "set_case_analysis" && [regexp {get_ports \{?([^\]\}]+)} $line -> names]} {
            lappend ::constant_ports {*}$names
        }
        uplevel #0 $line
    }
    if {[llength [get_clocks *]] != 1} {
        fail "the port figures need exactly one clock in $sdc"
    }
    set clock_sources {}
    foreach source [get_property [get_clocks *] sources] {
        lappend clock_sources [get_full_name $source]
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_sources} {
            lappend data_inputs $port
        }
    }
    set clock [get_clocks *]
    set_input_delay 0.0 -clock $clock $data_inputs
    set_output_delay 0.0 -clock $clock [all_outputs]
    return $data_inputs
}

# Setup and hold of an input, and the latest and earliest clock-to-output of an output, in ns
# from the clock edge at the clk port. Uncertainty counts in the slack, not in these figures.
proc write_port_figures {data_inputs path} {
    set clock [get_clocks *]
    set period [get_property $clock period]
    set setup_uncertainty 0.0
    set hold_uncertainty 0.0
    regexp {set_clock_uncertainty -setup ([0-9.]+)} $::conditions_text -> setup_uncertainty
    regexp {set_clock_uncertainty -hold ([0-9.]+)} $::conditions_text -> hold_uncertainty
    set handle [open $path w]
    foreach port [concat $data_inputs [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $::constant_ports} {
            puts $handle "$name\tconstant\tcase analysis"
            continue
        }
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {[get_property $port direction] eq "input"} {
            set kinds [list setup $late hold $early]
        } else {
            set kinds [list clock_to_output_max $late clock_to_output_min $early]
        }
        foreach {kind slack} $kinds {
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                puts $handle "$name\t$kind\tuntimed"
                continue
            }
            switch $kind {
                setup - clock_to_output_max {
                    set figure [expr {$period - $setup_uncertainty - $slack}]
                }
                hold {
                    set figure [expr {-$slack - $hold_uncertainty}]
                }
                clock_to_output_min {
                    set figure [expr {$slack + $hold_uncertainty}]
                }
            }
            puts $handle [format "%s\t%s\t%.4f" $name $kind $figure]
        }
    }
    close $handle
}

switch $step {
    lef {
        # Abstract on the kit's technology LEF
        read_lef [env_files READBACK_TECH_LEF]
        read_lef [env_files READBACK_LEF]
        set master [[ord::get_db] findMaster ocu]
        if {$master eq "NULL"} {
            fail "the abstract has no macro ocu"
        }
        if {[$master getType] ne "BLOCK"} {
            fail "ocu is of class [$master getType], not BLOCK"
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [$master getWidth]
        set height [$master getHeight]
        set handle [open $out w]
        puts $handle "size\t[expr {$width / double($dbu)}]\t[expr {$height / double($dbu)}]"
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set signal [expr {[$mterm getSigType] eq "SIGNAL"}]
            set layers {}
            set on_edge 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                    if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
                        set on_edge 1
                    }
                }
            }
            if {[llength $layers] == 0} {
                fail "pin $name has no shape"
            }
            if {$signal && !$on_edge} {
                fail "pin $name does not reach the edge of the block"
            }
            puts $handle "pin\t$name\t[string tolower [$mterm getIoType]]\t[$mterm getSigType]\t[join [lsort -unique $layers] ,]"
        }
        set blocked {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
                lappend blocked $layer
            }
        }
        puts $handle "blocked\t[join [lsort -unique $blocked] ,]"
        close $handle
    }
    flat {
        # Netlist, parasitics and the block's own port timing
        read_libraries
        read_verilog [env_files READBACK_NETLIST]
        link_design ocu
        read_spef [env_files READBACK_SPEF]
        # A driver without parasitics is allowed only on a net that reaches no load.
        with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
            fail "no annotation report for the SPEF"
        }
        set loaded 0
        foreach line [split $report "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                fail "unread line of the annotation report: $line"
            }
            # An output left open (a spare cell's) has no net at all.
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                incr loaded
            }
        }
        puts "readback: $unannotated drivers without parasitics, $loaded of them with loads"
        if {$loaded > 0} {
            fail "the SPEF leaves $loaded loaded nets without parasitics"
        }
        write_port_figures [read_conditions] $out
    }
    model {
        # Timing model in a wrapper of the same ports
        read_libraries
        read_verilog [env_files READBACK_NETLIST]
        link_design ocu_model_top
        write_port_figures [read_conditions] $out
    }
    sdc {
        # Hand-off constraints on the netlist. The session's log must show no warning.
        read_libraries
        read_verilog [env_files READBACK_NETLIST]
        link_design ocu
        read_sdc [env_files READBACK_SDC]
        report_checks -path_delay min_max -format end
    }
    default {
        fail "no step $step"
    }
}
puts "readback: $step done"
