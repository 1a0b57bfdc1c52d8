# Copy of a layout in which one leaf clock buffer takes over the registers of a second one

read_db $::env(BASE_DB)
set block [ord::get_db_block]

# Leaf nets: nets on register clock pins that a buffer drives
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaves [$net getName] $clock
        }
    }
}
if {[dict size $leaves] < 2} {
    error "fewer than two leaf clock nets in $::env(BASE_DB)"
}

# The two fullest leaves, so that the one left holds more registers than any buffer may drive
set sizes {}
dict for {name clocks} $leaves {
    lappend sizes [list $name [llength $clocks]]
}
lassign [lsort -integer -decreasing -index 1 $sizes] kept emptied
set kept [lindex $kept 0]
set emptied [lindex $emptied 0]
set kept_net [$block findNet $kept]
foreach clock [dict get $leaves $emptied] {
    $clock disconnect
    $clock connect $kept_net
}
puts "clock fanout: registers of $emptied moved onto $kept"

write_db $::env(OUT_DB)
