# Stage 1: outline, macros, pins and power grid
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# Netlist and constraints
load_libraries
read_verilog $netlist_file
link_design $top
read_constraints $sdc_file
check_unconstrained

# Cell area as it will be after the scan swap
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
array set twin $scan_twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists twin([$master getName])]} {
        set master [$db findMaster $twin([$master getName])]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core and die
# The core must hold whole sites and rows, because the rows start at its corner.
set site_master NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set core_width [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {$die_height - 2.0 * $core_margin_y}]
foreach {name length step} [list "core margin x" $core_margin_x $site_width "core margin y" $core_margin_y $row_height \
                                "core width" $core_width $site_width "core height" $core_height $row_height] {
    set steps [expr {$length / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "outline: $name of $length um is not a whole number of $step um steps"
    }
}
set fill [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.4f), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * $fill}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] -site $site

# Tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro placement
# A slot takes the one instance of its master whose hierarchical name holds the slot's wrapper
# name as a whole level (u_rec0 in u_back/u_record/u_rec0/...).
proc find_macro {pattern master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])${pattern}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set x [expr {round($x * $dbu / $grid) * $grid / double($dbu)}]
    set y [expr {round($y * $dbu / $grid) * $grid / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]

# Record block, flush with the north and east core edges, two columns with the slice channel
# between the rows and the gap between the columns.
set record {}
foreach {pattern master orient} $record_slots {
    lappend record [find_macro $pattern $master] $orient
}
lassign [macro_size [lindex $record 0]] record_width record_height
set record_x0 [expr {$core_x1 - 2.0 * $record_width - $record_gap}]
set record_x1 [expr {$record_x0 + $record_width + $record_gap}]
set record_top_y [expr {$core_y1 - $record_height}]
set record_low_y [expr {$record_top_y - $record_channel - $record_height}]
if {$record_x0 - $core_x0 < $macro_edge_clearance} {
    error "macros: core of $core_width um is too narrow for the record block"
}
foreach {inst orient} $record x [list $record_x0 $record_x1 $record_x0 $record_x1] \
        y [list $record_top_y $record_top_y $record_low_y $record_low_y] {
    put_macro $inst $x $y $orient
}

# South edge: run lists and links from the west corner, coefficients flush with the east corner.
set coef [find_macro {*}[lrange $bottom_east_slots 0 1]]
lassign [macro_size $coef] coef_width coef_height
set coef_x [expr {$core_x1 - $coef_width}]
put_macro $coef $coef_x $core_y0 [lindex $bottom_east_slots 2]

set west_width 0.0
set west {}
foreach {pattern master orient} $bottom_west_slots {
    set inst [find_macro $pattern $master]
    lappend west $inst $orient
    set west_width [expr {$west_width + [lindex [macro_size $inst] 0]}]
}
# The spacing between the west macros shrinks from bottom_spacing down to two halos when the
# core is narrower than planned, and the last gap, to u_coef, gets what is left.
set free [expr {$coef_x - $core_x0 - $west_width}]
set spacing [expr {min($bottom_spacing, ($free - 2.0 * $macro_halo) / 2.0)}]
if {$spacing < 2.0 * $macro_halo} {
    error "macros: core of $core_width um is too narrow for the south row"
}
set x $core_x0
set west_top $core_y0
foreach {inst orient} $west {
    put_macro $inst $x $core_y0 $orient
    lassign [macro_size $inst] width height
    set x [expr {$x + $width + $spacing}]
    set west_top [expr {max($west_top, $core_y0 + $height)}]
}

# Rows and keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Soft blockages keep the placer out of the gap between the record columns, which carries the
# channel's wires south, and out of the narrow channels of the south row, whose mouths congest.
create_blockage -soft -region [list [expr {$record_x0 + $record_width + $macro_halo}] [expr {$record_low_y - $macro_halo}] \
    [expr {$record_x1 - $macro_halo}] $core_y1]
set x $core_x0
foreach {inst orient} $west {
    set x [expr {$x + [lindex [macro_size $inst] 0]}]
    set next_x [expr {$x + $spacing}]
    if {$inst eq [lindex $west end-1]} {
        set next_x $coef_x
    }
    if {$next_x - $x > 2.0 * $macro_halo} {
        create_blockage -soft -region [list [expr {$x + $macro_halo}] $core_y0 [expr {$next_x - $macro_halo}] \
            [expr {$west_top + $macro_halo}]]
    }
    set x $next_x
}

check_macros

# Pins
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# A column of pins on the west or east edge, from y downwards
proc place_side_pins {names x y} {
    foreach name $names {
        place_pin -pin_name $name -layer $::side_pin_layer -location [list $x [on_track $y $::track_pitch_y]] \
            -force_to_die_boundary
        set y [expr {$y - $::side_pin_pitch}]
    }
    return $y
}

set raw_in [port_names {^raw_in}]
set raw_out [port_names {^raw_out}]
set middle [expr {$die_height / 2.0}]
set raw_top [expr {$middle + ([llength $raw_in] - 1) * $side_pin_pitch / 2.0}]

# West: pass-through in the middle, pixels below it
set y [place_side_pins $raw_in 0 $raw_top]
set pixel_pins [concat [port_names {^s_axis_tvalid$}] [port_names {^s_axis_tready$}] \
    [port_names {^s_axis_tlast$}] [port_names {^s_axis_tuser}] [port_names {^s_axis_tdata}]]
set lowest [place_side_pins $pixel_pins 0 [expr {$y - $pin_group_gap}]]
if {$lowest < $west_top + $macro_halo} {
    error "pins: the pixel pins reach down to the south macros"
}

# East: pass-through in the middle, results below it towards the scorer
set y [place_side_pins $raw_out $die_width $raw_top]
set result_pins [concat [port_names {^m_axis_tvalid$}] [port_names {^m_axis_tready$}] \
    [port_names {^m_axis_tlast$}] [port_names {^m_axis_tdata}]]
place_side_pins $result_pins $die_width [expr {$y - $pin_group_gap}]

# North-west corner: clock and reset between the scan inputs and the scan outputs
set north_pins [concat [port_names {^scan_in}] [port_names {^scan_en$}] [port_names {^scan_mode$}] \
    [port_names {^clk$}] [port_names {^rst_n$}] [port_names {^scan_out}]]
set x [expr {$core_x0 + $north_pin_start}]
foreach name $north_pins {
    place_pin -pin_name $name -layer $north_pin_layer -location [list [on_track $x $track_pitch_x] $die_height] \
        -force_to_die_boundary
    set x [expr {$x + $north_pin_pitch}]
}
if {$x > $record_x0 - $macro_halo} {
    error "pins: the north pins run over the record block"
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: no place for [lrange $unplaced 0 9]"
}

# Supply connections
foreach pattern $supply_pin_patterns {
    add_global_connection -net $supply_net -pin_pattern $pattern -power
}
foreach pattern $ground_pin_patterns {
    add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Core grid: Metal1 rails under TopMetal1 straps, which are the block pins, inside a ring of
# Metal5 and TopMetal1. Metal5 runs parallel to the rails, and Metal5 straps over the rows left
# 15 um bands of rails whose via stacks to TopMetal1 they blocked, so Metal5 straps are kept to
# the ring and the macros.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset $topmetal1_strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Band of a macro's supply pin, in the master's own y, from the span that most of its shapes share
proc pin_band {master pin_name} {
    set mterm [$master findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        error "supply: [$master getName] has no pin $pin_name"
    }
    array set count {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "Metal4"} {
                set span "[$box yMin] [$box yMax]"
                set count($span) [expr {[info exists count($span)] ? $count($span) + 1 : 1}]
            }
        }
    }
    set best {}
    set most 0
    foreach span [array names count] {
        if {$count($span) > $most} {
            set best $span
            set most $count($span)
        }
    }
    return $best
}

# Macro grids: Metal5 straps over each macro's own Metal4 supply pins. VDD straps sit in the
# VDD! band at the pin edge and in the VDDARRAY! band behind it, VSS straps between them.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set height [$master getHeight]
    set straps {}
    foreach pin {VDD! VDDARRAY!} {
        lassign [pin_band $master $pin] low high
        set count [expr {max(1, int(($high - $low) / ($macro_strap_step * $dbu * 2)))}]
        for {set i 0} {$i < $count} {incr i} {
            lappend straps [expr {$low + ($i + 0.5) * ($high - $low) / $count}]
        }
    }
    set straps [lsort -real $straps]
    set vss_straps {}
    foreach a [lrange $straps 0 end-1] b [lrange $straps 1 end] {
        lappend vss_straps [expr {($a + $b) / 2.0}]
    }
    define_pdn_grid -name grid_$name -macro -instances [list "^[string map {[ \\[ ] \\]} $name]\$"] -grid_over_boundary
    foreach net [list $supply_net $ground_net] centres [list $straps $vss_straps] {
        foreach centre $centres {
            if {[$inst getOrient] eq "MX"} {
                set centre [expr {$height - $centre}]
            }
            set grid [[ord::get_db_tech] getManufacturingGrid]
            # The offset of a strap is taken to its centre line.
            set offset [expr {round($centre / $grid) * $grid / double($dbu)}]
            add_pdn_stripe -grid grid_$name -layer Metal5 -width $macro_strap_width -offset $offset \
                -pitch [expr {$height / double($dbu)}] -number_of_straps 1 -nets $net
        }
    }
    add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
    add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}

pdngen

# Checks
check_supply_pins
check_supply_grid -floorplanning
check_macros

write_stage 1_floorplan
