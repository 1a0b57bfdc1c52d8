# Worst slack of the object update loop and the run accumulators at each corner

set check_name "loop slack"
set result_tag LOOP_SLACK_RESULT
source [file join [file dirname [info script]] load_timing.tcl]

# Path groups: name, start patterns (empty for any start), end patterns.
# A pattern with a slash names pins, else registers.
set path_groups {
    item7_loop
    {u_back.u_record.g_slice*.u_slice.capture* u_back.u_record.g_slice*.u_slice.g_word*.last_word*}
    {u_back.u_record.u_rec*.u_macro/A_DIN* u_back.u_record.g_slice*.u_slice.g_word*.last_word*}
    run_acc
    {}
    {u_front.u_run_acc.* u_front.u_pixel.group_valid* u_front.u_pixel.group_start*}
}
if {[info exists ::env(LOOP_OVERRIDES)] && $::env(LOOP_OVERRIDES) ne ""} {
    source $::env(LOOP_OVERRIDES)
}

set faults {}
foreach {group start_patterns end_patterns} $path_groups {
    lassign [class_objects $group $start_patterns $end_patterns] from to group_faults
    lappend faults {*}$group_faults
    if {[llength $to] == 0 || ([llength $start_patterns] > 0 && [llength $from] == 0)} {
        lappend faults "$group: no path to time"
        continue
    }

    foreach corner $corners {
        lassign [worst_path $corner max $from $to] setup setup_path
        lassign [worst_path $corner min $from $to] hold hold_path
        if {$setup eq "" || $hold eq ""} {
            lappend faults "$group: matches no timed path at $corner"
            puts "LOOP_SLACK $group $corner none none"
            continue
        }
        puts [format "LOOP_SLACK %s %s %.3f %.3f" $group $corner $setup $hold]
        puts "  setup: $setup_path"
        puts "  hold: $hold_path"
        if {$setup < 0} {
            lappend faults "$group: negative setup slack at $corner"
        }
        if {$hold < 0} {
            lappend faults "$group: negative hold slack at $corner"
        }
    }
}

foreach fault $faults {
    puts "loop slack: $fault"
}
if {[llength $faults] > 0} {
    puts "LOOP_SLACK_RESULT FAIL"
    exit 1
}
puts "LOOP_SLACK_RESULT PASS"
