# Decap in every gap of the routed release layout, and the densest logic window (run by tests/decap/decap.mk)
source flow/settings.tcl
source flow/common.tcl

set decap_build [expr {[info exists ::env(DECAP_BUILD)] ? $::env(DECAP_BUILD) : "build/decap"}]
set routed_odb [expr {[info exists ::env(DECAP_ROUTED)] ? $::env(DECAP_ROUTED) : "build/flow-rel/8_detail_route.odb"}]
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set window_size 100.0
file mkdir $decap_build

load_libraries
read_db $routed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Fill as a stock flow places it
puts "decap: [count_masters sg13g2_fill_*] fill cells before"
remove_fillers
puts "decap: [count_masters sg13g2_fill_*] fill cells after remove_fillers"
filler_placement [concat $decap_cells $fill_cells]
global_connect
puts "decap: [count_masters sg13g2_decap_8] sg13g2_decap_8, [count_masters sg13g2_decap_4] sg13g2_decap_4, [count_masters sg13g2_fill_*] fill"
write_def $decap_build/after_route.def

# Densest window
# Tiles that touch a macro's halo are skipped, so the window holds logic only.
set core [$block getCoreArea]
set tile [expr {round($window_size * $dbu)}]
set columns [expr {([$core dx]) / $tile}]
set rows [expr {([$core dy]) / $tile}]
set used [dict create]
set blocked [dict create]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set column0 [expr {max(0, ([$box xMin] - $halo - [$core xMin]) / $tile)}]
        set column1 [expr {min($columns - 1, ([$box xMax] + $halo - [$core xMin]) / $tile)}]
        set row0 [expr {max(0, ([$box yMin] - $halo - [$core yMin]) / $tile)}]
        set row1 [expr {min($rows - 1, ([$box yMax] + $halo - [$core yMin]) / $tile)}]
        for {set column $column0} {$column <= $column1} {incr column} {
            for {set row $row0} {$row <= $row1} {incr row} {
                dict set blocked "$column $row" 1
            }
        }
        continue
    }
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    set column [expr {([$box xMin] - [$core xMin]) / $tile}]
    set row [expr {([$box yMin] - [$core yMin]) / $tile}]
    if {$column < $columns && $row < $rows} {
        dict incr used "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set best ""
set best_area 0
dict for {key area} $used {
    if {![dict exists $blocked $key] && $area > $best_area} {
        set best $key
        set best_area $area
    }
}
lassign $best column row
set x0 [expr {([$core xMin] + $column * $tile) / double($dbu)}]
set y0 [expr {([$core yMin] + $row * $tile) / double($dbu)}]
set density [expr {100.0 * $best_area / double($tile) / $tile}]
puts [format "decap: window %.2f %.2f %.2f %.2f, %.1f%% cell area" $x0 $y0 [expr {$x0 + $window_size}] [expr {$y0 + $window_size}] $density]
set handle [open $decap_build/window.txt w]
puts $handle [format "%.3f %.3f %.3f %.3f" $x0 $y0 [expr {$x0 + $window_size}] [expr {$y0 + $window_size}]]
close $handle
