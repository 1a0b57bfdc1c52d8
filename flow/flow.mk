# Layout stages through detailed placement, the floorplan check and the layout picture

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/ocu.v
FLOW_SDC ?= constraints/ocu_func.sdc
FLOW_OVERRIDES ?=
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_OVERRIDES=$(FLOW_OVERRIDES)
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(FLOW_SDC) $(wildcard constraints/ocu_ports.sdc)

# A stage runs its script, the first prerequisite, and keeps its log beside its checkpoint.
# Its outputs are removed first, so a failed stage leaves none behind.
define run_stage
	$(if $(PNR),,$(error PNR is not set: the tools' make include defines it))
	@mkdir -p $(FLOW_BUILD)
	@rm -f $@ $(basename $@).def $(basename $@).v
	$(FLOW_ENV) $(PNR) $< > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
	@grep -h '^outline:\|^scan:\|^worst setup' $(basename $@).log || true
endef

$(FLOW_BUILD)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)
	$(run_stage)

$(FLOW_BUILD)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb
	$(run_stage)

$(FLOW_BUILD)/3_global_place.odb: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_scan_swap.odb
	$(run_stage)

$(FLOW_BUILD)/4_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_global_place.odb
	$(run_stage)

$(FLOW_BUILD)/5_detail_place.odb: flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_scan_stitch.odb
	$(run_stage)

.PHONY: floorplan scan_swap global_place scan_stitch detail_place
floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan_swap: $(FLOW_BUILD)/2_scan_swap.odb
global_place: $(FLOW_BUILD)/3_global_place.odb
scan_stitch: $(FLOW_BUILD)/4_scan_stitch.odb
detail_place: $(FLOW_BUILD)/5_detail_place.odb

# Floorplan and scan targets on the placed layout
.PHONY: check_floorplan test_floorplan
check_floorplan: $(FLOW_BUILD)/5_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --placed $(FLOW_BUILD)/3_global_place.def --final $(FLOW_BUILD)/5_detail_place.def

test_floorplan:
	$(PYTHON) -m unittest discover -s tests/floorplan -p 'test_*.py'

# The floorplan stage must stop on each kind of bad input
FLOW_TRAPS = $(FLOW_BUILD)/traps
.PHONY: test_flow_traps
test_flow_traps: $(FLOW_NETLIST)
	@mkdir -p $(FLOW_TRAPS)
	@set -e; for trap in unmatched:constraints: unconstrained:constraints: macro_overlap:macros: open_supply:supply: grid_cut:PSM-; do \
	    name=$${trap%%:*}; expect=$${trap#*:}; \
	    sdc=$(FLOW_SDC); overrides=; \
	    if [ -f tests/floorplan/$$name.sdc ]; then sdc=tests/floorplan/$$name.sdc; fi; \
	    if [ -f tests/floorplan/$$name.tcl ]; then overrides=tests/floorplan/$$name.tcl; fi; \
	    mkdir -p $(FLOW_TRAPS)/$$name; \
	    if FLOW_BUILD=$(FLOW_TRAPS)/$$name FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$$sdc FLOW_OVERRIDES=$$overrides \
	        $(PNR) flow/floorplan.tcl > $(FLOW_TRAPS)/$$name/floorplan.log 2>&1; then \
	        echo "trap $$name: the floorplan passed a bad input"; exit 1; \
	    elif grep -q "$$expect" $(FLOW_TRAPS)/$$name/floorplan.log; then \
	        echo "trap $$name: stopped as expected"; \
	    else \
	        echo "trap $$name: stopped, but not on $$expect"; tail -5 $(FLOW_TRAPS)/$$name/floorplan.log; exit 1; \
	    fi; \
	done

# Picture for the README
.PHONY: layout_picture
layout_picture: $(FLOW_BUILD)/5_detail_place.odb
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -gui -no_splash $(CURDIR)/flow/picture.tcl \
	    > $(FLOW_BUILD)/picture.log 2>&1
	@test -s $(FLOW_BUILD)/layout.png
