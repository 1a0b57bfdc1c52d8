# Spare cell clusters for metal-only changes, placed over each unit's cells before legalization

set block [ord::get_db_block]

# Cluster contents
# Each line gives the kind, the master, the row of the cluster and the tie of each input. Three
# ties keep every tie net under the library's fanout limit of 8, and the flop's own tie can stay
# free of dont_touch with it until the clock tree is built. The flop's reset is held, so every
# spare output sits at a known level.
set spare_kinds {
    flop       sg13g2_sdfrbp_1 0 {D flop_tielo SCD flop_tielo SCE flop_tielo CLK flop_tielo RESET_B flop_tielo}
    mux2       sg13g2_mux2_1   0 {A0 tielo A1 tielo S tielo}
    flop_tielo sg13g2_tielo    0 {}
    nand2_0    sg13g2_nand2_1  1 {A tiehi B tiehi}
    nand2_1    sg13g2_nand2_1  1 {A tiehi B tiehi}
    nor2_0     sg13g2_nor2_1   1 {A tielo B tielo}
    nor2_1     sg13g2_nor2_1   1 {A tielo B tielo}
    inv_0      sg13g2_inv_1    1 {A tiehi}
    inv_1      sg13g2_inv_1    1 {A tiehi}
    buf        sg13g2_buf_2    1 {A tiehi}
    tiehi      sg13g2_tiehi    1 {}
    tielo      sg13g2_tielo    1 {}
}
set tie_outputs {tiehi L_HI tielo L_LO flop_tielo L_LO}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: [$inst getName] already exists"
    }
}

# Logic cells and clusters needed
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match $tie_cell_pattern [$master getName]]} {
        incr logic_cells
    }
}
set cluster_logic 0
foreach {kind master row inputs} $spare_kinds {
    if {![string match $tie_cell_pattern $master]} {
        incr cluster_logic
    }
}
set spare_share 0.01
set clusters [expr {round($spare_share * $logic_cells / double($cluster_logic))}]

# Units by instance name
# Synthesis keeps the hierarchy only in the names of registers and kept cells, so those cells
# mark where each unit was placed.
set unit_points {}
set named_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set dot [string first . $name]
    if {$dot < 0 || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend unit_points [string range $name 0 [expr {$dot - 1}]] [list $x $y]
    incr named_cells
}

# Splits a unit's cells into groups of equal count, always across the longer side
proc split_points {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $points] * $first / double($count))}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Cell width in bins of 30 um
set bin_size [expr {30 * [$block getDbUnitsPerMicron]}]
set bin_width {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        lassign [$inst getLocation] x y
        dict incr bin_width "[expr {$x / $bin_size}] [expr {$y / $bin_size}]" [[$inst getMaster] getWidth]
    }
}

# Cluster sites
# A cluster is put at one of the unit's own cells, so that it never lands in a macro, a halo or
# an empty corner of the unit's bounding box. Of the half of the group nearest its middle, the cell
# in the emptiest bin is taken. The cell nearest the middle had put one cluster in the densest
# part of the record slices, beside the worst path of the update loop and the only overflow of
# global routing.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set sites {}
dict for {unit points} $unit_points {
    set count [expr {round($clusters * [llength $points] / double($named_cells))}]
    if {$count == 0} {
        continue
    }
    foreach group [split_points $points $count] {
        set mean_x 0.0
        set mean_y 0.0
        foreach point $group {
            set mean_x [expr {$mean_x + [lindex $point 0]}]
            set mean_y [expr {$mean_y + [lindex $point 1]}]
        }
        set mean_x [expr {$mean_x / [llength $group]}]
        set mean_y [expr {$mean_y / [llength $group]}]
        set ranked {}
        foreach point $group {
            lassign $point x y
            lappend ranked [list [expr {abs($x - $mean_x) + abs($y - $mean_y)}] $x $y]
        }
        set ranked [lsort -real -index 0 $ranked]
        set best {}
        set best_width {}
        foreach candidate [lrange $ranked 0 [expr {([llength $ranked] - 1) / 2}]] {
            lassign $candidate distance x y
            set bin "[expr {$x / $bin_size}] [expr {$y / $bin_size}]"
            set width [expr {[dict exists $bin_width $bin] ? [dict get $bin_width $bin] : 0}]
            if {$best_width eq "" || $width < $best_width} {
                set best [list $x $y]
                set best_width $width
            }
        }
        lassign $best x y
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        if {$y + 2 * $row_height > [$core yMax]} {
            set y [expr {$y - $row_height}]
        }
        lappend sites [regsub {^u_} $unit {}] $x $y
    }
}

# Cells, ties and placement
set spare_names {}
set tie_nets {}
set unit_counts {}
set master_counts {}
foreach {unit x y} $sites {
    set index [expr {[dict exists $unit_counts $unit] ? [dict get $unit_counts $unit] : 0}]
    dict incr unit_counts $unit
    set prefix spare_${unit}_${index}

    set nets {}
    foreach {kind pin} $tie_outputs {
        dict set nets $kind [odb::dbNet_create $block ${prefix}_${kind}_net]
    }
    set row_x [list $x $x]
    foreach {kind master_name row inputs} $spare_kinds {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setLocation [lindex $row_x $row] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lset row_x $row [expr {[lindex $row_x $row] + [$master getWidth]}]
        if {[dict exists $tie_outputs $kind]} {
            [$inst findITerm [dict get $tie_outputs $kind]] connect [dict get $nets $kind]
        }
        foreach {pin tie} $inputs {
            [$inst findITerm $pin] connect [dict get $nets $tie]
        }
        if {![string match flop* $kind]} {
            lappend spare_names ${prefix}_$kind
        }
        if {![string match $tie_cell_pattern $master_name]} {
            dict incr master_counts $master_name
        }
    }
    lappend tie_nets ${prefix}_tiehi_net ${prefix}_tielo_net
}

# Keep from optimization
# The flops and their ties stay free here, because the tree builder stops on a dont_touch
# register (ODB-0370). The clock tree stage protects them once the tree is built.
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_nets]

set spare_logic [tcl::mathop::+ {*}[dict values $master_counts]]
puts [format "spares: %d clusters, %d logic cells (%.2f%% of %d); %s; %s" [expr {[llength $sites] / 3}] \
    $spare_logic [expr {100.0 * $spare_logic / $logic_cells}] $logic_cells \
    [join [lmap {unit count} $unit_counts {list $unit $count}] ", "] \
    [join [lmap {master count} $master_counts {list $master $count}] ", "]]
