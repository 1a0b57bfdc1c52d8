# Copy of a layout with the clock of its first SRAM cut off (open) or left unrouted (unrouted)

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set damage $::env(SRAM_DAMAGE)

set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] == 0} {
    error "no SRAM in $::env(BASE_DB)"
}
set sram [lindex [lsort $srams] 0]
set clock [[$block findInst $sram] findITerm A_CLK]
set net [$clock getNet]
if {$net eq "NULL"} {
    error "$sram/A_CLK is on no net in $::env(BASE_DB)"
}

if {$damage eq "open"} {
    $clock disconnect
    puts "sram clock: $sram/A_CLK taken off [$net getName]"
} elseif {$damage eq "unrouted"} {
    if {[$net getWire] eq "NULL"} {
        error "[$net getName] has no wire in $::env(BASE_DB)"
    }
    odb::dbWire_destroy [$net getWire]
    puts "sram clock: wire of [$net getName] removed"
} else {
    error "unknown damage $damage"
}

write_db $::env(OUT_DB)
