# Timing model of the routed block in one mode at one corner, in a session with that corner alone
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_BUILD)
file mkdir $out_dir/written

# A second corner in the session would give every model the slow clock-to-output.
switch -glob -- $corner {
    slow_* {
        set libs [concat [list $cell_lib_slow] $macro_libs_slow]
    }
    fast_* {
        set libs [concat [list $cell_lib_fast] $macro_libs_fast]
    }
    typ_* {
        set libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
        foreach master $macro_masters {
            lappend libs $kit_dir/sg13g2_sram/lib/${master}_$corner.lib
        }
    }
    default {
        error "views: no libraries for the corner $corner"
    }
}
if {![info exists ::env(OCU_VIEWS)] || $::env(OCU_VIEWS) ne "1"} {
    error "views: OCU_VIEWS must be 1, or the ports keep their driving cells"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEWS_SOURCE)

# Parasitics first, so that the port budgets count from the extracted clock arrival
read_spef $out_dir/ocu.spef
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set library $::env(VIEWS_LIBRARY)
write_timing_model -library_name $library -cell_name ocu $out_dir/written/$library.lib
