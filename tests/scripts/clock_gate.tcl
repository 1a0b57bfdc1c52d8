# Copy of a layout with one clock gate moved to the far corner of the core (far), or with every gate
# taken out of the clock tree (bypass)

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set damage $::env(GATE_DAMAGE)

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
            lappend gates [$inst getName]
        }
    }
}
if {[llength $gates] == 0} {
    error "no clock gate in $::env(BASE_DB)"
}
set dbu [$block getDbUnitsPerMicron]

if {$damage eq "far"} {
    set gate [$block findInst [lindex [lsort $gates] 0]]
    lassign [$gate getLocation] x y
    set core [$block getCoreArea]
    set master [$gate getMaster]
    set corner_x [expr {abs($x - [$core xMin]) > abs($x - [$core xMax]) ? [$core xMin] : [$core xMax] - [$master getWidth]}]
    set corner_y [expr {abs($y - [$core yMin]) > abs($y - [$core yMax]) ? [$core yMin] : [$core yMax] - [$master getHeight]}]
    $gate setLocation $corner_x $corner_y
    puts [format "clock gate: %s moved %.1f um to (%.1f, %.1f)" [$gate getName] \
        [expr {(abs($corner_x - $x) + abs($corner_y - $y)) / double($dbu)}] \
        [expr {$corner_x / double($dbu)}] [expr {$corner_y / double($dbu)}]]
} elseif {$damage eq "bypass"} {
    foreach name $gates {
        set gate [$block findInst $name]
        set input_net [[$gate findITerm CLK] getNet]
        set output [$gate findITerm GCLK]
        set output_net [$output getNet]
        foreach load [$output_net getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $input_net
            }
        }
        $output disconnect
    }
    puts "clock gate: [llength $gates] gates bypassed"
} else {
    error "unknown damage $damage"
}

write_db $::env(OUT_DB)
