# Hand-off views of the routed layout: parasitics, netlists, abstract and filled layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set source_db $::env(VIEWS_SOURCE)
set out_dir $::env(VIEWS_BUILD)
file mkdir $out_dir

load_libraries
read_db $source_db

# Parasitics
# The platform has one rules file with one model, so this is the only extraction corner.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/ocu.spef

# Netlists
write_verilog -remove_cells $fill_cells $out_dir/ocu.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/ocu_lvs.v

# Abstract
# Every layer that the block uses is blocked over the whole die, which leaves TopMetal2 free.
write_abstract_lef -bloat_occupied_layers $out_dir/ocu_abstract.lef

# Cell pins on each port net, from which the antenna areas of the abstract are summed
set block [ord::get_db_block]
set table [open $out_dir/ocu_port_pins.tsv w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "views: port [$bterm getName] has no net"
    }
    set rows {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend rows [join [list [$bterm getName] [$bterm getIoType] [$inst getName] \
            [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]] "\t"]
    }
    if {[llength $rows] == 0} {
        error "views: port [$bterm getName] reaches no cell pin"
    }
    foreach row [lsort $rows] {
        puts $table $row
    }
}
close $table

# Metal fill
# Fill is added last, so that the abstract and the netlists never see it. The layout without it
# is kept for the GDS merge, which takes the fill shapes over afterwards.
write_def $out_dir/ocu.def
density_fill -rules $::env(VIEWS_FILL_RULES)
write_def $out_dir/ocu_filled.def
