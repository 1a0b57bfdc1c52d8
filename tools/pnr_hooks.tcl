# Options of laypnr that OpenROAD's commands lack, sourced by the layout scripts through
# PNR_HOOKS. Another tool that takes OpenROAD's commands runs the scripts without this file.

# The tree builder trades skew for timing unless the skew is bounded.
dict set ::tool_options clock_tree_synthesis {-max_skew 0.15}

# scan_en is held by case analysis in the functional constraints, and repair_design leaves such
# a net unbuffered unless asked for a tree to every SCE pin.
dict set ::tool_options repair_design {-case_ports}
