# Project checks: scan shift, four-state reset, loop slack, clock tree and SRAM clock figures,
# and the clock-gating table

SCRIPTS_BUILD = build/scripts
CHECK_TIMEOUT ?= 600

# The simulator command for one bench top comes from the tools' include.
check_sim_run = @test -n '$(call SIM_RUN,top)' || { echo "SIM_RUN is not set: the tools' make include defines it"; exit 1; }

.PHONY: scan-sim reset-check reset-check-rtl reset-check-netlist loop-slack clock-report clock-report-shift empty-layers test-scripts power-table spare-table density-table \
	mask-compare

# Scan shift through every chain
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_OUT ?= $(SCRIPTS_BUILD)/scan

scan-sim:
	$(check_sim_run)
	rm -rf $(SCAN_OUT)
	$(PYTHON) scripts/scan_chains.py prepare --netlist $(SCAN_NETLIST) --out $(SCAN_OUT)
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,scan_shift_tb) $(SIM_MODELS) $(SCAN_NETLIST) scripts/scan_shift_tb.sv \
	    +stimulus=$(SCAN_OUT)/stimulus.mem +response=$(SCAN_OUT)/response.txt +cycles=$$(cat $(SCAN_OUT)/cycles.txt) \
	    > $(SCAN_OUT)/sim.log 2>&1 || { tail -5 $(SCAN_OUT)/sim.log; echo "SCAN_SIM FAIL: the simulation stopped"; exit 1; }
	$(PYTHON) scripts/scan_chains.py check --out $(SCAN_OUT)

# Four-state reset of the RTL and of the netlist
RESET_RTL ?= $(RTL_FILES)
RESET_NETLIST ?= $(FLOW_BUILD)/final.v
RESET_OUT ?= $(SCRIPTS_BUILD)/reset

# A run passes when the simulator exits cleanly and the bench reports RESET_CHECK PASS.
define reset_run
	$(check_sim_run)
	@mkdir -p $(RESET_OUT)
	@test -n '$(2)' || { echo "RESET_CHECK FAIL: no $(1) sources"; exit 1; }
	@for file in $(2); do test -f $$file || { echo "RESET_CHECK FAIL: $$file does not exist"; exit 1; }; done
	@timeout $(CHECK_TIMEOUT) $(call SIM_RUN,reset_check_tb) $(addprefix -I,$(RTL_INC)) $(SIM_MODELS) $(2) \
	    scripts/reset_check_tb.sv > $(RESET_OUT)/$(1).log 2>&1; status=$$?; \
	grep -h 'RESET_CHECK' $(RESET_OUT)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET_CHECK PASS' $(RESET_OUT)/$(1).log; then \
	    echo "reset check of the $(1) failed (exit $$status, $(RESET_OUT)/$(1).log)"; exit 1; \
	fi
endef

reset-check:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-check-rtl || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-check-netlist || status=1; \
	exit $$status

reset-check-rtl:
	$(call reset_run,rtl,$(RESET_RTL))

reset-check-netlist:
	$(call reset_run,netlist,$(RESET_NETLIST))

# Timing checks on a layout database, run by the router's Tcl
# A run passes when the router exits cleanly and the script reports PASS. The eighth argument is a
# command that prints the clock period that the SDC must give, and the ninth names its source.
define timing_run
	$(if $(PNR),,$(error PNR is not set: the tools' make include defines it))
	$(if $(8),,$(error $(1) is given no expected clock period))
	@mkdir -p $(dir $(3))
	@period=$$($(8)) || { echo "$(1): no clock period from $(9)"; exit 1; }; \
	TIMING_DB=$(4) TIMING_SDC=$(5) TIMING_SPEF=$(6) TIMING_PERIOD_NS="$$period" TIMING_PERIOD_SOURCE="$(9)" \
	    TIMING_OVERRIDES=$(TIMING_FLOW_OVERRIDES) $(7) \
	    timeout $(CHECK_TIMEOUT) $(PNR) $(1) > $(3) 2>&1; status=$$?; \
	grep -E '^([A-Z_]+ |[a-z ]+: |  )' $(3); \
	if [ $$status -ne 0 ] || ! grep -q '^$(2) PASS' $(3); then \
	    grep -q '^$(2) FAIL' $(3) || tail -3 $(3); \
	    echo "$(1) failed (exit $$status, $(3))"; exit 1; \
	fi
endef

# Clock period of the functional mode from a design file, and of another mode from the limits
design_period = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)
limits_period = $(PYTHON) -c 'import sys, tomllib; (period,) = [clock["period_ns"] for clock in tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"] if sys.argv[2] in clock["modes"]]; print(period)' $(1) $(2)
TIMING_LIMITS ?= signoff/ocu.limits.toml

# A speed grade's layout override file, sourced by the timing checks over flow/settings.tcl
# (LOOP_OVERRIDES only replaces the loop's path groups)
TIMING_FLOW_OVERRIDES ?=

LOOP_DB ?= $(FLOW_BUILD)/final.odb
LOOP_SDC ?= $(SDC_FUNC)
LOOP_DESIGN ?= $(DESIGN_JSON)
LOOP_SPEF ?= $(wildcard $(basename $(LOOP_DB)).spef)
LOOP_OVERRIDES ?=
LOOP_LOG ?= $(SCRIPTS_BUILD)/loop_slack.log

loop-slack:
	$(call timing_run,scripts/loop_slack.tcl,LOOP_SLACK_RESULT,$(LOOP_LOG),$(LOOP_DB),$(LOOP_SDC),$(LOOP_SPEF),LOOP_OVERRIDES=$(LOOP_OVERRIDES),$(call design_period,$(LOOP_DESIGN)),$(LOOP_DESIGN))

CLOCK_DB ?= $(FLOW_BUILD)/final.odb
CLOCK_SDC ?= $(SDC_FUNC)
CLOCK_DESIGN ?= $(DESIGN_JSON)
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DB)).spef)
CLOCK_LOG ?= $(SCRIPTS_BUILD)/clock_report.log

# Farthest a clock gate may sit from the centre of its registers, in um
CLOCK_GATE_DISTANCE_UM ?= 100

clock-report:
	$(call timing_run,scripts/clock_report.tcl,CLOCK_REPORT,$(CLOCK_LOG),$(CLOCK_DB),$(CLOCK_SDC),$(CLOCK_SPEF),CLOCK_GATE_DISTANCE_UM='$(CLOCK_GATE_DISTANCE_UM)',$(call design_period,$(CLOCK_DESIGN)),$(CLOCK_DESIGN))

# The same report with the shift constraints, for the clock gates' enable checks in that mode
clock-report-shift:
	$(call timing_run,scripts/clock_report.tcl,CLOCK_REPORT,$(SCRIPTS_BUILD)/clock_report_shift.log,$(CLOCK_DB),$(SDC_SHIFT),$(CLOCK_SPEF),CLOCK_GATE_DISTANCE_UM='$(CLOCK_GATE_DISTANCE_UM)',$(call limits_period,$(TIMING_LIMITS),shift),$(TIMING_LIMITS) mode shift)

# TopMetal2 over the block belongs to the chip, so the hand-off GDS must draw nothing there. This
# stands in for the kit's TopMetal2 density rule, which the chip meets over the whole die.
EMPTY_GDS ?= $(VIEWS_BUILD)/ocu.gds

empty-layers:
	$(KLAYOUT_PYTHON) scripts/empty_layers.py --gds $(EMPTY_GDS) --top ocu --layer TopMetal2=134/0 --layer TopMetal2.filler=134/22

# Density of each layer over the die and in the kit's 800 um windows, for the run records. The
# verdicts are sign-off's. DENSITY_BASE_GDS adds a table for an earlier release's filled GDS.
DENSITY_GDS ?= $(VIEWS_BUILD)/ocu.gds
DENSITY_TITLE ?= This layout
DENSITY_BASE_GDS ?=
DENSITY_BASE_TITLE ?= Earlier layout
DENSITY_OUT ?= runs/density-tables.rst

density-table:
	@test -s $(DENSITY_GDS) || { echo "$(DENSITY_GDS) does not exist"; exit 1; }
	{ echo ".. Generated by make density-table (scripts/density_table.py) from the filled GDS."; echo; \
	  $(if $(DENSITY_BASE_GDS),$(KLAYOUT_PYTHON) scripts/density_table.py --gds $(DENSITY_BASE_GDS) --title "$(DENSITY_BASE_TITLE)" && echo &&) \
	  $(KLAYOUT_PYTHON) scripts/density_table.py --gds $(DENSITY_GDS) --title "$(DENSITY_TITLE)"; } > $(DENSITY_OUT).new
	mv $(DENSITY_OUT).new $(DENSITY_OUT)

# Per-layer comparison of two filled GDS files, for the masks that a release changes: shapes in
# each, area of old XOR new and a verdict per layer, and the placements in the top cell.
MASK_OLD ?= $(VIEWS_BUILD)/ocu.gds
MASK_NEW ?=
MASK_OUT ?= $(SCRIPTS_BUILD)/mask_compare.rst
MASK_TOP ?= ocu
MASK_MAP ?= $(FLOW_PLATFORM)/sg13g2.map
MASK_LYP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS ?= $(THREADS)
MASK_TSV ?= $(basename $(MASK_OUT)).tsv

mask-compare:
	@test -n "$(MASK_NEW)" || { echo "mask compare: MASK_NEW names no GDS"; exit 1; }
	@mkdir -p $(dir $(MASK_OUT)) $(dir $(MASK_TSV))
	$(KLAYOUT_PYTHON) scripts/gds_compare.py --old $(MASK_OLD) --new $(MASK_NEW) --top $(MASK_TOP) \
	    --map $(MASK_MAP) --lyp $(MASK_LYP) --threads $(MASK_THREADS) --out $(MASK_OUT) --tsv $(MASK_TSV)

# Sustained throughput of the belt case at other seeds and closes a line, on the RTL, for the
# specification's margin. It fails when a run gives no figure or results that differ from the model.
BELT_PROGRAM ?= $(BENCH_PROGRAM)
BELT_OUT ?= $(SIM_DIR)/belt_sweep
BELT_SEEDS ?= 1-12
BELT_CLOSES ?= 16 26 30 34 35 36 37 38
BELT_JOBS ?= 4

.PHONY: belt-sweep
belt-sweep: $(BELT_PROGRAM) model/gen_cases.py model/ocu_model.py
	rm -rf $(BELT_OUT)
	$(PYTHON) scripts/belt_sweep.py --program $(BELT_PROGRAM) --out $(BELT_OUT) --seeds $(BELT_SEEDS) \
	    --closes "$(BELT_CLOSES)" --period $(PERIOD_NS) --jobs $(BELT_JOBS)

# Each check must stop on a damaged copy of its input, on the message given. The same message
# must be absent from the check of the undamaged input, or the case would prove nothing.
SCRIPT_TESTS = $(SCRIPTS_BUILD)/tests
script_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

base_run = $(script_make) $(2) > $(SCRIPT_TESTS)/base_$(1).log 2>&1;

expect_failure = if grep -q '$(3)' $(SCRIPT_TESTS)/base_$(4).log; then \
	    echo "$(1): the good input already fails on '$(3)'"; failed=$$((failed + 1)); \
	elif $(script_make) $(2) > $(SCRIPT_TESTS)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input"; failed=$$((failed + 1)); \
	elif grep -q '$(3)' $(SCRIPT_TESTS)/$(1).log; then \
	    echo "$(1): stopped on '$(3)'"; passed=$$((passed + 1)); \
	else \
	    echo "$(1): stopped, but not on '$(3)'"; tail -5 $(SCRIPT_TESTS)/$(1).log; failed=$$((failed + 1)); \
	fi;

# A check that must pass on a changed copy of its input and print the line given, with no other
# line of its output matching the second pattern. The check of the unchanged input must not print
# the line given.
expect_only = if grep -q '$(3)' $(SCRIPT_TESTS)/base_$(5).log; then \
	    echo "$(1): the good input already prints '$(3)'"; failed=$$((failed + 1)); \
	elif ! $(script_make) $(2) > $(SCRIPT_TESTS)/$(1).log 2>&1; then \
	    echo "$(1): the check stopped"; tail -5 $(SCRIPT_TESTS)/$(1).log; failed=$$((failed + 1)); \
	elif ! grep -q '$(3)' $(SCRIPT_TESTS)/$(1).log; then \
	    echo "$(1): no line '$(3)'"; failed=$$((failed + 1)); \
	elif grep -v '$(3)' $(SCRIPT_TESTS)/$(1).log | grep -q '$(4)'; then \
	    echo "$(1): other lines match '$(4)':"; grep -v '$(3)' $(SCRIPT_TESTS)/$(1).log | grep '$(4)' | head -5; \
	    failed=$$((failed + 1)); \
	else \
	    echo "$(1): '$(3)' and no other line '$(4)'"; passed=$$((passed + 1)); \
	fi;

test-scripts:
	rm -rf $(SCRIPT_TESTS)
	mkdir -p $(SCRIPT_TESTS)
	$(PYTHON) tests/scripts/make_bad_input.py cut $(SCAN_NETLIST) --out $(SCRIPT_TESTS)/scan_cut.v
	$(PYTHON) tests/scripts/make_bad_input.py swap $(SCAN_NETLIST) --out $(SCRIPT_TESTS)/scan_swap.v
	$(PYTHON) tests/scripts/make_bad_input.py enable $(SCAN_NETLIST) --out $(SCRIPT_TESTS)/scan_enable.v
	$(PYTHON) tests/scripts/make_bad_input.py unreset $(RESET_NETLIST) --out $(SCRIPT_TESTS)/unreset.v
	$(PYTHON) tests/scripts/make_bad_input.py unreset-rtl $(RESET_RTL) --out $(SCRIPT_TESTS)/unreset_rtl
	BASE_DB=$(CLOCK_DB) OUT_DB=$(SCRIPT_TESTS)/clock_fanout.odb $(PNR) tests/scripts/clock_fanout.tcl \
	    > $(SCRIPT_TESTS)/clock_fanout_db.log 2>&1 || { tail -5 $(SCRIPT_TESTS)/clock_fanout_db.log; exit 1; }
	for damage in open unrouted; do \
	    BASE_DB=$(CLOCK_DB) OUT_DB=$(SCRIPT_TESTS)/sram_$$damage.odb SRAM_DAMAGE=$$damage $(PNR) tests/scripts/sram_clock.tcl \
	        > $(SCRIPT_TESTS)/sram_$${damage}_db.log 2>&1 || { tail -5 $(SCRIPT_TESTS)/sram_$${damage}_db.log; exit 1; }; \
	done
	$(KLAYOUT_PYTHON) tests/scripts/topmetal2_shape.py --gds $(EMPTY_GDS) --out $(SCRIPT_TESTS)/topmetal2.gds
	$(KLAYOUT_PYTHON) tests/scripts/metal2_shape.py --gds $(MASK_OLD) --top $(MASK_TOP) --out $(SCRIPT_TESTS)/metal2.gds
	for damage in far bypass; do \
	    BASE_DB=$(CLOCK_DB) OUT_DB=$(SCRIPT_TESTS)/gate_$$damage.odb GATE_DAMAGE=$$damage $(PNR) tests/scripts/clock_gate.tcl \
	        > $(SCRIPT_TESTS)/gate_$${damage}_db.log 2>&1 || { tail -5 $(SCRIPT_TESTS)/gate_$${damage}_db.log; exit 1; }; \
	done

	@$(call base_run,scan,scan-sim SCAN_OUT=$(SCRIPT_TESTS)/scan_base) \
	$(call base_run,reset_rtl,reset-check-rtl RESET_OUT=$(SCRIPT_TESTS)/reset_base) \
	$(call base_run,reset_netlist,reset-check-netlist RESET_OUT=$(SCRIPT_TESTS)/reset_base) \
	$(call base_run,loop,loop-slack LOOP_LOG=$(SCRIPT_TESTS)/loop_base/loop.log) \
	$(call base_run,clock,clock-report CLOCK_LOG=$(SCRIPT_TESTS)/clock_base/clock.log) \
	$(call base_run,paths,path-classes PATHS_LOG=$(SCRIPT_TESTS)/paths_base/paths.log) \
	$(call base_run,depth,clock-depth DEPTH_LOG=$(SCRIPT_TESTS)/depth_base/depth.log) \
	$(call base_run,tree,tree-trial TRIAL_BUILD=$(SCRIPT_TESTS)/tree_base) \
	$(call base_run,shift,clock-report-shift SCRIPTS_BUILD=$(SCRIPT_TESTS)/shift_base) \
	$(call base_run,empty,empty-layers) \
	$(call base_run,mask,mask-compare MASK_NEW=$(MASK_OLD) MASK_OUT=$(SCRIPT_TESTS)/mask_base/mask_compare.rst) \
	$(call base_run,belt,belt-sweep BELT_SEEDS=1-1 BELT_CLOSES= BELT_OUT=$(SCRIPT_TESTS)/belt_base) \
	true

	@passed=0; failed=0; \
	$(call expect_failure,scan_missing,scan-sim SCAN_NETLIST=$(SCRIPT_TESTS)/missing.v SCAN_OUT=$(SCRIPT_TESTS)/scan_missing,does not exist,scan) \
	$(call expect_failure,scan_cut,scan-sim SCAN_NETLIST=$(SCRIPT_TESTS)/scan_cut.v SCAN_OUT=$(SCRIPT_TESTS)/scan_cut,reaches nothing,scan) \
	$(call expect_failure,scan_swap,scan-sim SCAN_NETLIST=$(SCRIPT_TESTS)/scan_swap.v SCAN_OUT=$(SCRIPT_TESTS)/scan_swap,ends at scan_out,scan) \
	$(call expect_failure,scan_enable,scan-sim SCAN_NETLIST=$(SCRIPT_TESTS)/scan_enable.v SCAN_OUT=$(SCRIPT_TESTS)/scan_enable,does not give the pattern back,scan) \
	$(call expect_failure,reset_rtl,reset-check-rtl RESET_RTL="$$(cat $(SCRIPT_TESTS)/unreset_rtl/files.txt)" RESET_OUT=$(SCRIPT_TESTS)/reset,RESET_CHECK m_axis_tvalid is unknown,reset_rtl) \
	$(call expect_failure,reset_netlist,reset-check-netlist RESET_NETLIST=$(SCRIPT_TESTS)/unreset.v RESET_OUT=$(SCRIPT_TESTS)/reset,RESET_CHECK m_axis_tvalid is unknown,reset_netlist) \
	$(call expect_failure,reset_missing,reset-check-netlist RESET_NETLIST=$(SCRIPT_TESTS)/missing.v RESET_OUT=$(SCRIPT_TESTS)/reset,does not exist,reset_netlist) \
	$(call expect_failure,loop_period,loop-slack LOOP_SDC=tests/scripts/short_period.sdc LOOP_DESIGN=tests/scripts/short_period.json LOOP_LOG=$(SCRIPT_TESTS)/loop_period/loop.log,negative setup slack,loop) \
	$(call expect_failure,loop_group,loop-slack LOOP_OVERRIDES=tests/scripts/unmatched_group.tcl LOOP_LOG=$(SCRIPT_TESTS)/loop_group/loop.log,matches nothing,loop) \
	$(call expect_failure,loop_spef,loop-slack LOOP_SPEF=tests/scripts/partial.spef LOOP_LOG=$(SCRIPT_TESTS)/loop_spef/loop.log,without parasitics,loop) \
	$(call expect_failure,loop_missing,loop-slack LOOP_DB=$(SCRIPT_TESTS)/missing.odb LOOP_LOG=$(SCRIPT_TESTS)/loop_missing/loop.log,does not exist,loop) \
	$(call expect_failure,loop_grade_period,loop-slack LOOP_DESIGN=$(G133_DESIGN) LOOP_LOG=$(SCRIPT_TESTS)/loop_grade_period/loop.log,period mismatch,loop) \
	$(call expect_failure,paths_grade_period,path-classes PATHS_DESIGN=$(G133_DESIGN) PATHS_LOG=$(SCRIPT_TESTS)/paths_grade_period/paths.log,period mismatch,paths) \
	$(call expect_failure,depth_no_tree,clock-depth DEPTH_DB=$(FLOW_BUILD)/5_detail_place.odb DEPTH_LOG=$(SCRIPT_TESTS)/depth_no_tree/depth.log,no clock tree,depth) \
	$(call expect_failure,depth_grade_period,clock-depth DEPTH_DESIGN=$(G133_DESIGN) DEPTH_LOG=$(SCRIPT_TESTS)/depth_grade_period/depth.log,period mismatch,depth) \
	$(call expect_failure,tree_missing,tree-trial TRIAL_SOURCE=$(SCRIPT_TESTS)/missing.odb TRIAL_BUILD=$(SCRIPT_TESTS)/tree_missing,does not exist,tree) \
	$(call expect_failure,loop_design_missing,loop-slack LOOP_DESIGN=$(SCRIPT_TESTS)/missing.json LOOP_LOG=$(SCRIPT_TESTS)/loop_design_missing/loop.log,no clock period from,loop) \
	$(call expect_failure,loop_overrides_missing,loop-slack TIMING_FLOW_OVERRIDES=$(SCRIPT_TESTS)/missing.tcl LOOP_LOG=$(SCRIPT_TESTS)/loop_overrides_missing/loop.log,missing.tcl does not exist,loop) \
	$(call expect_failure,clock_fanout,clock-report CLOCK_DB=$(SCRIPT_TESTS)/clock_fanout.odb CLOCK_LOG=$(SCRIPT_TESTS)/clock_fanout/clock.log,over 8,clock) \
	$(call expect_failure,clock_sram_open,clock-report CLOCK_DB=$(SCRIPT_TESTS)/sram_open.odb CLOCK_LOG=$(SCRIPT_TESTS)/clock_sram_open/clock.log,A_CLK is not on the clock,clock) \
	$(call expect_failure,clock_sram_unrouted,clock-report CLOCK_DB=$(SCRIPT_TESTS)/sram_unrouted.odb CLOCK_LOG=$(SCRIPT_TESTS)/clock_sram_unrouted/clock.log,no routed wire,clock) \
	$(call expect_failure,clock_gate_period,clock-report CLOCK_SDC=tests/scripts/short_period.sdc CLOCK_DESIGN=tests/scripts/short_period.json CLOCK_LOG=$(SCRIPT_TESTS)/clock_gate_period/clock.log,negative slack at the clock gates,clock) \
	$(call expect_failure,clock_no_tree,clock-report CLOCK_DB=$(FLOW_BUILD)/5_detail_place.odb CLOCK_LOG=$(SCRIPT_TESTS)/clock_no_tree/clock.log,no clock tree,clock) \
	$(call expect_failure,clock_missing,clock-report CLOCK_DB=$(SCRIPT_TESTS)/missing.odb CLOCK_LOG=$(SCRIPT_TESTS)/clock_missing/clock.log,does not exist,clock) \
	$(call expect_failure,clock_gate_far,clock-report CLOCK_DB=$(SCRIPT_TESTS)/gate_far.odb CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_LOG=$(SCRIPT_TESTS)/clock_gate_far/clock.log,over the bound of,clock) \
	$(call expect_failure,clock_gate_bypass,clock-report CLOCK_DB=$(SCRIPT_TESTS)/gate_bypass.odb CLOCK_LOG=$(SCRIPT_TESTS)/clock_gate_bypass/clock.log,no clock gate found,clock) \
	$(call expect_failure,topmetal2_shape,empty-layers EMPTY_GDS=$(SCRIPT_TESTS)/topmetal2.gds,TopMetal2 (134/0) holds 1 shapes,empty) \
	$(call expect_failure,mask_top,mask-compare MASK_NEW=$(MASK_OLD) MASK_TOP=ocu_missing MASK_OUT=$(SCRIPT_TESTS)/mask_top/mask_compare.rst,has no cell ocu_missing,mask) \
	$(call expect_only,mask_metal2,mask-compare MASK_NEW=$(SCRIPT_TESTS)/metal2.gds MASK_OUT=$(SCRIPT_TESTS)/mask_metal2/mask_compare.rst,^mask compare: Metal2.drawing (10/0): .* differs$$,differs$$,mask) \
	$(call expect_failure,clock_gate_bound,clock-report CLOCK_GATE_DISTANCE_UM=none CLOCK_LOG=$(SCRIPT_TESTS)/clock_gate_bound/clock.log,not a distance,clock) \
	$(call expect_failure,clock_sram_window,clock-report TIMING_FLOW_OVERRIDES=tests/scripts/narrow_sram_window.tcl CLOCK_LOG=$(SCRIPT_TESTS)/clock_sram_window/clock.log,outside the window,clock) \
	$(call expect_failure,clock_sram_class,clock-report TIMING_FLOW_OVERRIDES=tests/scripts/missing_sram_class.tcl CLOCK_LOG=$(SCRIPT_TESTS)/clock_sram_class/clock.log,gives no window for,clock) \
	$(call expect_failure,clock_register_spread,clock-report TIMING_FLOW_OVERRIDES=tests/scripts/tight_register_spread.tcl CLOCK_LOG=$(SCRIPT_TESTS)/clock_register_spread/clock.log,clock spread of,clock) \
	$(call expect_failure,belt_no_figure,belt-sweep BELT_PROGRAM=/bin/true BELT_SEEDS=1-1 BELT_CLOSES= BELT_OUT=$(SCRIPT_TESTS)/belt_no_figure,gave no valid figure,belt) \
	$(call expect_failure,clock_shift_limits,clock-report-shift TIMING_LIMITS=$(SCRIPT_TESTS)/missing.toml SCRIPTS_BUILD=$(SCRIPT_TESTS)/clock_shift_limits,no clock period from,shift) \
	echo "scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock-gating table
# The base is the release 1.0 layout and the per-instance power table of its sign-off run, both
# from a build of that release. The load fractions come from the current RTL's workload run.
POWER_BASE_DB ?= build/base/final.odb
POWER_BASE_TABLE ?= build/base/instances.tsv
POWER_OUT ?= $(SCRIPTS_BUILD)/power

power-table: $(LOADS_LOG)
	$(if $(PNR),,$(error PNR is not set: the tools' make include defines it))
	@mkdir -p $(POWER_OUT)
	SINKS_DB=$(POWER_BASE_DB) SINKS_OUT=$(POWER_OUT)/sinks.tsv timeout $(CHECK_TIMEOUT) $(PNR) scripts/clock_sinks.tcl \
	    > $(POWER_OUT)/sinks.log 2>&1; grep -h '^CLOCK_SINKS' $(POWER_OUT)/sinks.log; grep -q '^CLOCK_SINKS PASS' $(POWER_OUT)/sinks.log
	$(PYTHON) scripts/power_table.py --power $(POWER_BASE_TABLE) --sinks $(POWER_OUT)/sinks.tsv --loads $(LOADS_LOG) \
	    --out runs/clock-gating-table.rst

# Spare cell table of the specification, from the final layout
SPARE_DEF ?= $(FLOW_BUILD)/final.def

spare-table: $(SPARE_DEF)
	$(PYTHON) scripts/spare_table.py $(SPARE_DEF) --out doc/spare_cells.rst

# Worst slack by path class (ports, SRAM reads and writes by class, the loops, the scorer) on one
# layout database, for the run records. It judges nothing, but stops on a class that matches nothing.
PATHS_DB ?= $(FLOW_BUILD)/final.odb
PATHS_SDC ?= $(SDC_FUNC)
PATHS_SPEF ?= $(wildcard $(basename $(PATHS_DB)).spef)
PATHS_LOG ?= $(SCRIPTS_BUILD)/path_classes.log
PATHS_DESIGN ?= $(DESIGN_JSON)

.PHONY: path-classes clock-depth
path-classes:
	$(call timing_run,scripts/path_classes.tcl,PATH_CLASSES,$(PATHS_LOG),$(PATHS_DB),$(PATHS_SDC),$(PATHS_SPEF),,$(call design_period,$(PATHS_DESIGN)),$(PATHS_DESIGN))

# Trial of the clock tree stage alone: the flow's stage 6 script on a copy of a layout's placed
# database, with the period and settings given, in a folder of its own. It builds no layout of the
# project, and prints the tree builder's figures and the timing after the stage's repair. With
# TRIAL_UNTIMED=1 the tree is built without timing the data paths.
TRIAL_BUILD ?= build/tree-trial
TRIAL_SOURCE ?= $(FLOW_BUILD)/5_detail_place.odb
TRIAL_NETLIST ?= $(FLOW_NETLIST)
TRIAL_SDC ?= $(FLOW_SDC)
TRIAL_OVERRIDES ?= $(FLOW_OVERRIDES)
TRIAL_UNTIMED ?= 0
TRIAL_HOOKS = $(if $(filter 1,$(TRIAL_UNTIMED)),$(PNR_HOOKS_UNTIMED_TREE),$(PNR_HOOKS))

.PHONY: tree-trial
tree-trial:
	$(if $(PNR),,$(error PNR is not set: the tools' make include defines it))
	$(if $(TRIAL_HOOKS),,$(error no layout hooks for the trial: the tools' make include defines them))
	$(if $(PNR_TREE_LINES),,$(error PNR_TREE_LINES is not set: the tools' make include defines it))
	@test -f $(TRIAL_SOURCE) || { echo "tree trial: $(TRIAL_SOURCE) does not exist"; exit 1; }
	rm -rf $(TRIAL_BUILD)
	mkdir -p $(TRIAL_BUILD)
	cp $(TRIAL_SOURCE) $(TRIAL_BUILD)/5_detail_place.odb
	FLOW_BUILD=$(TRIAL_BUILD) FLOW_NETLIST=$(TRIAL_NETLIST) FLOW_SDC=$(TRIAL_SDC) FLOW_OVERRIDES=$(TRIAL_OVERRIDES) \
	    PNR_HOOKS=$(TRIAL_HOOKS) $(PNR) flow/clock_tree.tcl > $(TRIAL_BUILD)/6_clock_tree.log 2>&1 \
	    || { tail -20 $(TRIAL_BUILD)/6_clock_tree.log; exit 1; }
	@grep -h '$(PNR_TREE_LINES)\|^timing at clock_tree:\|^worst setup' $(TRIAL_BUILD)/6_clock_tree.log

# Clock tree depth by level, registers by depth and their mean arrival, and what the derates on the
# clock paths cost the worst setup path of each class, on one routed database, for the run records.
# It judges nothing, but stops on a cell in the tree that it cannot place and on a class that
# matches nothing.
DEPTH_DB ?= $(FLOW_BUILD)/final.odb
DEPTH_SDC ?= $(SDC_FUNC)
DEPTH_SPEF ?= $(wildcard $(basename $(DEPTH_DB)).spef)
DEPTH_LOG ?= $(SCRIPTS_BUILD)/clock_depth.log
DEPTH_DESIGN ?= $(DESIGN_JSON)

clock-depth:
	$(call timing_run,scripts/clock_depth.tcl,CLOCK_DEPTH,$(DEPTH_LOG),$(DEPTH_DB),$(DEPTH_SDC),$(DEPTH_SPEF),,$(call design_period,$(DEPTH_DESIGN)),$(DEPTH_DESIGN))
