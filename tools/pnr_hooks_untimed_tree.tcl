# The layout hooks of tools/pnr_hooks.tcl, with the tree builder told not to time the data paths
# while it builds (laypnr's -no_timing). Only the trial of the clock tree stage reads this file
# (make tree-trial TRIAL_UNTIMED=1); no layout of the project is built with it.

source [file join [file dirname [info script]] pnr_hooks.tcl]
dict set ::tool_options clock_tree_synthesis [concat [dict get $::tool_options clock_tree_synthesis] -no_timing]
