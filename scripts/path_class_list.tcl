# Path classes of the run records: name, start patterns, end patterns. Patterns with a slash name
# pins, "port:" names ports, and the rest name registers. An empty list means any start or end.
# Sourced after load_timing.tcl, whose class_objects reads the patterns.

set record_macros u_back.u_record.u_rec*.u_macro
set path_classes [list \
    results_out {} {port:m_axis_tdata* port:m_axis_tlast port:m_axis_tvalid} \
    record_read [list $record_macros/A_CLK] {} \
    record_write {} [list $record_macros/A_*] \
    runs_read {u_matcher.u_runs*.u_macro/A_CLK} {} \
    runs_write {} {u_matcher.u_runs*.u_macro/A_*} \
    links_read {u_matcher.u_links.u_macro/A_CLK} {} \
    links_write {} {u_matcher.u_links.u_macro/A_*} \
    coef_read {u_back.u_scorer.u_coef.u_macro/A_CLK} {} \
    coef_write {} {u_back.u_scorer.u_coef.u_macro/A_*} \
    item7_loop {u_back.u_record.g_slice*.u_slice.capture* u_back.u_record.g_slice*.u_slice.g_word*.last_word*} \
        [list u_back.u_record.g_slice*.u_slice.g_word*.last_word* $record_macros/A_DIN*] \
    run_acc {} {u_front.u_run_acc.* u_front.u_pixel.group_valid* u_front.u_pixel.group_start*} \
    tready {} {u_front.u_axis_in.s_axis_tready* port:s_axis_tready} \
    pixel_in {port:s_axis_*} {} \
    raw_in {port:raw_in*} {} \
    raw_out {} {port:raw_out*} \
    scorer {} {u_back.u_scorer.*} \
    all {} {} \
]
