# Options of laypnr that OpenROAD's commands lack, sourced by the layout scripts through
# PNR_HOOKS. Another tool that takes OpenROAD's commands runs the scripts without this file.

# The tree builder trades skew for timing unless the skew is bounded. A bound of 0.10 ns gave
# fewer hold buffers at the tree stage, but at sign-off it cost 1.3 mW of clock power and 0.06 ns
# of setup slack against 0.15 ns, with the same hold slack.
dict set ::tool_options clock_tree_synthesis {-max_skew 0.15}

# A pin latency set before the tree is built into it as skew, and then removed.
dict set ::tool_options clock_tree_synthesis_lead {-latency_as_skew}

# scan_en is held by case analysis in the functional constraints, and repair_design leaves such
# a net unbuffered unless asked for a tree to every SCE pin.
dict set ::tool_options repair_design {-case_ports}
