# Options of laypnr that OpenROAD's commands lack, sourced by the layout scripts through
# PNR_HOOKS. Another tool that takes OpenROAD's commands runs the scripts without this file.

# The tree builder trades skew for timing unless the skew is bounded. Any bound below what it
# keeps back for routing (about 0.19 ns, CTS-0911) gives the same, fully balanced tree: 0.07 and
# 0.10 ns built identical layouts. With the gates copied by region, 0.10 against 0.15 ns took the
# registers' clock spread after routing from 0.227 to 0.208 ns at the slow corner, with setup
# slack 0.29 ns better at the end of the layout stages.
dict set ::tool_options clock_tree_synthesis {-max_skew 0.10}

# A pin latency set before the tree is built into it as skew, and then removed.
dict set ::tool_options clock_tree_synthesis_lead {-latency_as_skew}

# scan_en is held by case analysis in the functional constraints, and repair_design leaves such
# a net unbuffered unless asked for a tree to every SCE pin.
dict set ::tool_options repair_design {-case_ports}
