# Constraints of one mode as the routed block reads them, with every value written out
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set sdc $::env(VIEWS_SDC)
set out_dir $::env(VIEWS_BUILD)
file mkdir $out_dir/written

load_libraries
read_db $::env(VIEWS_SOURCE)

# The port budgets take the register nearest the mean clock arrival as their reference pin, as
# sign-off does once the tree is built and the parasitics are extracted.
read_spef $out_dir/ocu.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

write_sdc $out_dir/written/[file tail $sdc]
