# Small picture of the placed layout for the README
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set layout [expr {[info exists ::env(FLOW_PICTURE_DEF)] ? $::env(FLOW_PICTURE_DEF) : "$build_dir/5_detail_place.def"}]
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "$build_dir/layout.png"}]
read_def $layout

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {([$die xMax] - [$die xMin]) / double($dbu) / 1200.0}]
save_image -area $area -resolution $resolution [file normalize $picture]
exit
