# Options of laypnr that OpenROAD's commands lack, sourced by the layout scripts through
# PNR_HOOKS. Another tool that takes OpenROAD's commands runs the scripts without this file.

# The tree builder trades skew for timing unless the skew is bounded. At 0.10 ns the tree stage
# needed 477 hold buffers against 614 at 0.15 ns, and met setup by 0.46 ns against 0.12 ns.
dict set ::tool_options clock_tree_synthesis {-max_skew 0.10}

# A pin latency set before the tree is built into it as skew, and then removed.
dict set ::tool_options clock_tree_synthesis_lead {-latency_as_skew}

# scan_en is held by case analysis in the functional constraints, and repair_design leaves such
# a net unbuffered unless asked for a tree to every SCE pin.
dict set ::tool_options repair_design {-case_ports}
