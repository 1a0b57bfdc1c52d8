# Worst setup and hold slack of each path class, for the run records of a layout

set check_name "path classes"
set result_tag PATH_CLASSES
source [file join [file dirname [info script]] load_timing.tcl]

# Class: name, start patterns, end patterns. Patterns with a slash name pins, "port:" names
# ports, and the rest name registers. An empty list means any start or end.
set record_macros u_back.u_record.u_rec*.u_macro
set path_classes [list \
    results_out {} {port:m_axis_tdata* port:m_axis_tlast port:m_axis_tvalid} \
    record_read [list $record_macros/A_CLK] {} \
    record_write {} [list $record_macros/A_*] \
    runs_read {u_matcher.u_runs*.u_macro/A_CLK} {} \
    runs_write {} {u_matcher.u_runs*.u_macro/A_*} \
    links_read {u_matcher.u_links.u_macro/A_CLK} {} \
    links_write {} {u_matcher.u_links.u_macro/A_*} \
    coef_read {u_back.u_scorer.u_coef.u_macro/A_CLK} {} \
    coef_write {} {u_back.u_scorer.u_coef.u_macro/A_*} \
    item7_loop {u_back.u_record.g_slice*.u_slice.capture* u_back.u_record.g_slice*.u_slice.g_word*.last_word*} \
        [list u_back.u_record.g_slice*.u_slice.g_word*.last_word* $record_macros/A_DIN*] \
    run_acc {} {u_front.u_run_acc.* u_front.u_pixel.group_valid* u_front.u_pixel.group_start*} \
    tready {} {u_front.u_axis_in.s_axis_tready* port:s_axis_tready} \
    pixel_in {port:s_axis_*} {} \
    raw_in {port:raw_in*} {} \
    raw_out {} {port:raw_out*} \
    scorer {} {u_back.u_scorer.*} \
    all {} {} \
]

set faults {}
puts [format "PATH_CLASS %-13s %8s %8s  %s" class setup hold "worst setup path (slow), worst hold path (fast)"]
foreach {class start_patterns end_patterns} $path_classes {
    set from {}
    set to {}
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
    lassign [worst_path slow max $from $to] setup setup_path
    lassign [worst_path fast min $from $to] hold hold_path
    if {$setup eq "" || $hold eq ""} {
        lappend faults "$class: no timed path"
        continue
    }
    puts [format "PATH_CLASS %-13s %8.3f %8.3f  %s; %s" $class $setup $hold $setup_path $hold_path]
}

foreach fault $faults {
    puts "path classes: $fault"
}
if {[llength $faults] > 0} {
    puts "PATH_CLASSES FAIL"
    exit 1
}
puts "PATH_CLASSES PASS"
