# Worst setup and hold slack of each path class, for the run records of a layout

set check_name "path classes"
set result_tag PATH_CLASSES
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] path_class_list.tcl]

set faults {}
puts [format "PATH_CLASS %-13s %8s %8s  %s" class setup hold "worst setup path (slow), worst hold path (fast)"]
foreach {class start_patterns end_patterns} $path_classes {
    lassign [class_objects $class $start_patterns $end_patterns] from to class_faults
    lappend faults {*}$class_faults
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
