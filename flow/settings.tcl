# Stage settings of the OCU layout flow

# Kit
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit_dir $pdk_root/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/ihp-sg13g2

# Sign-off reads the flow platform's technology and cell LEF, whose via rules differ from the
# kit's copy, so the layout is made with the same views.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs {}
set macro_libs_slow {}
set macro_libs_fast {}
foreach master $macro_masters {
    set lef $platform_dir/lef/$master.lef
    if {![file exists $lef]} {
        set lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    lappend macro_lefs $lef
    lappend macro_libs_slow $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    # The SRAMs have no fast view at -40 C, so their -55 C one stands in at the fast corner.
    lappend macro_libs_fast $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set wire_rc_file $platform_dir/setRC.tcl

# Design
set top ocu
set netlist_file [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/ocu.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/ocu_func.sdc"}]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# Outline
# The die and core were fixed at RTL freeze and stay put, so that no later netlist moves the
# pins or the macros. They gave 52% utilization at the floorplan, at 1.4:1.
set die_width 2217.12
set die_height 1583.82
set core_margin_x 20.16
set core_margin_y 22.68
set utilization 0.52
set die_aspect 1.40
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Metal1 carries the rails and the cells' own pins, so routing starts on Metal2.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Macros
set macro_halo 20.0
# Row pieces narrower than this between macros are removed, since no TopMetal1 strap of each net need cross them
set row_min_width 40.0
set macro_edge_clearance 40.0
set record_channel 150.0
set record_gap 200.0
set bottom_spacing 60.0
# instance pattern, master, orientation
set record_slots {
    u_rec2 RM_IHPSG13_1P_512x64_c2_bm_bist R0
    u_rec3 RM_IHPSG13_1P_512x64_c2_bm_bist R0
    u_rec0 RM_IHPSG13_1P_512x64_c2_bm_bist MX
    u_rec1 RM_IHPSG13_1P_512x64_c2_bm_bist MX
}
set bottom_west_slots {
    u_runs0 RM_IHPSG13_1P_256x32_c2_bm_bist MX
    u_runs1 RM_IHPSG13_1P_256x32_c2_bm_bist MX
    u_links RM_IHPSG13_1P_256x16_c2_bm_bist MX
}
set bottom_east_slots {
    u_coef RM_IHPSG13_1P_64x64_c2_bm_bist MX
}

# Pins
set side_pin_layer Metal3
set north_pin_layer Metal4
set side_pin_pitch 1.68
set north_pin_pitch 4.8
set pin_group_gap 20.0
set north_pin_start 40.0

# Power grid
set supply_net VDD
set ground_net VSS
set supply_pin_patterns {^VDD$ ^VDD!$ ^VDDARRAY!$}
set ground_pin_patterns {^VSS$ ^VSS!$}
set ring_width 5.0
set ring_spacing 2.0
set ring_core_offset 4.0
set rail_width 0.44
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 13.6
set macro_strap_width 4.0
set macro_strap_step 24.0

# Scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer sg13g2_buf_2
set tie_cell_pattern sg13g2_tie*
# Height of the bands in which a chain snakes east and west
set scan_band_height 15.12

# Placement
set place_density 0.62
set setup_slack_target -0.42

# Modes and corners from the clock tree on
set shift_sdc_file constraints/ocu_shift.sdc
set timing_modes [list func $sdc_file shift $shift_sdc_file]
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
# Cells that no repair may add: the kit's bus keeper, clock gates other than those of the RTL,
# and the antenna, fill and decap cells that later stages place themselves
set repair_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Clock tree
# Liberty allows a fanout of 8 on clock nets too, so no leaf cluster may be larger.
# No buffer distance is given. The tree builder takes 40 rows at least, and at 160 um
# it built 35 levels and 4.2 ns of insertion delay, against about 10 levels and 1.8 ns without.
set clock_cluster_size 8
# Clock gates are copied by region before the tree, until the registers of each copy lie within
# the radius (x plus y, in um) of their centre and the centre is clear of the macros and their
# halos, and each copy goes to that centre. At 100 um the 884 gates took the clock tree to
# 14.6 mW, and at 200 um 476 gates took it to 11.4 mW, with the registers' clock spread at
# 0.18 and 0.20 ns at the slow corner.
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_output GCLK
set clock_gate_radius 200.0
set clock_gate_min_registers 1
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# Empty: the SRAMs hang on a net of the register tree, chosen by its arrival. A time in ns: they
# are sinks of the tree, clocked that much ahead of the registers.
set sram_clock_lead ""
# Arrival of an SRAM's clock against the registers' mean at the slow corner, in ns
set sram_clock_window {-0.30 -0.15}
# The same offset in the routed layout, bounded by macro class as the specification derives it.
# The window above is only the target at placement.
set sram_clock_bounds [dict create \
    RM_IHPSG13_1P_512x64_c2_bm_bist {-0.45 0.00} \
    RM_IHPSG13_1P_256x32_c2_bm_bist {-0.45 0.00} \
    RM_IHPSG13_1P_256x16_c2_bm_bist {-0.45 0.00} \
    RM_IHPSG13_1P_64x64_c2_bm_bist {-0.45 0.00}]
# Highest clock spread over the registers at the slow corner, in ns, from the specification
set register_spread_bound 0.20
# Distances in um within which a feed net's driver is looked for, nearest first, to keep the
# SRAM's clock wire and its slew short
set sram_feed_radii {250 400 100000}
# Each SRAM clock pin gets a buffer of its own at the feed net's driver. Hung straight on the feed
# net, the SRAM pin and its long wire slowed that net's driver, and with it every register below,
# by up to 0.12 ns. The window is met at the SRAM pin, with the buffer and its wire taken as
# 0.13 ns and 0.3 ps a micron of distance from the driver (fitted at the slow corner, placement
# parasitics, 260 to 1340 um).
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_delay {0.13 0.0003}
set setup_margin 0.05
# Hold into IHP's SRAMs needs about 0.1 ns in hand at the fast corner to survive routing.
set hold_margin 0.1

# Global route
# Metal2 and Metal3 are cut more than the upper layers, because crowding them slows detailed
# routing. At 0.65 and 0.5 the middle of the die overflowed where the pass-through bus crosses it.
set layer_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1}
# The global router leaves one or two tracks over on a vertical edge or two beside the record
# block, whatever the adjustments (0.1 to 0.65 were seen), and the detailed router clears them.
# A few tracks are let through, and more stop the stage.
set overflow_limit 4
# Hold at global route only keeps what the tree stage gave from the estimates. The last misses
# are repaired on extracted parasitics after detailed routing, where a margin of 0.2 ns here had
# cost 6,446 delay cells, most on scan paths that met hold after routing without them.
set route_hold_margin 0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Detailed route and fill
# Every gap in the rows of four sites or more gets decap, which draws Activ where a plain filler
# draws a little, so the rows alone bring the block to the kit's Activ density (35%). Only the
# narrowest gaps get plain fillers. The values are each cell's capacitance in pF, from ngspice at
# 1.2 V (runs/decap-m1b.rst); its leakage there is 1.0 nA, which Liberty leaves out.
set decap_cells {sg13g2_decap_4 0.0179}
set row_fill_cells {sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4}
set route_iterations 64
set route_seed 0

# Repair on extracted parasitics
set eco_setup_margin 0.0
set eco_hold_margin 0.02
