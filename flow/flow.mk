# Layout stages, the floorplan check, the GDS and the layout picture

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/ocu.v
FLOW_SDC ?= constraints/ocu_func.sdc
FLOW_OVERRIDES ?=
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_OVERRIDES=$(FLOW_OVERRIDES)
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(PNR_HOOKS) $(FLOW_SDC) $(wildcard constraints/ocu_ports.sdc constraints/ocu_func_body.sdc) \
	$(FLOW_OVERRIDES)

# A stage runs its script, the first prerequisite, and keeps its log beside its checkpoint.
# Its outputs are removed first, so a failed stage leaves none behind.
define run_stage
	$(if $(PNR),,$(error PNR is not set: the tools' make include defines it))
	@mkdir -p $(FLOW_BUILD)
	@rm -f $@ $(basename $@).def $(basename $@).v
	$(FLOW_ENV) $(PNR) $< > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
	@grep -h '^outline:\|^scan:\|^spares:\|^worst setup\|^timing at\|^route:\|^clock:\|^eco:' $(basename $@).log || true
endef

$(FLOW_BUILD)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)
	$(run_stage)

$(FLOW_BUILD)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb
	$(run_stage)

$(FLOW_BUILD)/3_global_place.odb: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_scan_swap.odb
	$(run_stage)

$(FLOW_BUILD)/4_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_global_place.odb
	$(run_stage)

$(FLOW_BUILD)/5_detail_place.odb: flow/detail_place.tcl flow/gate_clones.tcl flow/spares.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_scan_stitch.odb
	$(run_stage)

FLOW_SCENES = flow/scenes.tcl $(wildcard constraints/ocu_shift.sdc)

$(FLOW_BUILD)/6_clock_tree.odb: flow/clock_tree.tcl $(FLOW_COMMON) $(FLOW_SCENES) $(FLOW_BUILD)/5_detail_place.odb
	$(run_stage)

$(FLOW_BUILD)/7_global_route.odb: flow/global_route.tcl $(FLOW_COMMON) $(FLOW_SCENES) $(FLOW_BUILD)/6_clock_tree.odb
	$(run_stage)

$(FLOW_BUILD)/8_detail_route.odb: flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_SCENES) $(FLOW_BUILD)/7_global_route.odb
	$(run_stage)

# The repair on extracted parasitics runs in every build. It also writes final.odb, final.def,
# final.v and final.spef, which sign-off and the project's checks read.
$(FLOW_BUILD)/9_eco.odb: flow/eco.tcl $(FLOW_COMMON) $(FLOW_SCENES) $(FLOW_BUILD)/8_detail_route.odb
	@rm -f $(addprefix $(FLOW_BUILD)/final.,odb def v spef)
	$(run_stage)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/9_eco.odb
	@test -s $@

.PHONY: floorplan scan_swap global_place scan_stitch detail_place clock_tree global_route detail_route eco
floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan_swap: $(FLOW_BUILD)/2_scan_swap.odb
global_place: $(FLOW_BUILD)/3_global_place.odb
scan_stitch: $(FLOW_BUILD)/4_scan_stitch.odb
detail_place: $(FLOW_BUILD)/5_detail_place.odb
clock_tree: $(FLOW_BUILD)/6_clock_tree.odb
global_route: $(FLOW_BUILD)/7_global_route.odb
detail_route: $(FLOW_BUILD)/8_detail_route.odb
eco: $(FLOW_BUILD)/9_eco.odb

# GDS
# KLayout merges the kit's cell and SRAM layouts into the routed DEF. It finds the LEFs by full
# path, because the platform's layer file would look for them beside the DEF.
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRAM_MASTERS = $(foreach size,512x64 256x32 256x16 64x64,RM_IHPSG13_1P_$(size)_c2_bm_bist)
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(FLOW_PLATFORM)/lef/$(master).lef) $(KIT_SRAM)/lef/$(master).lef))
GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),$(KIT_SRAM)/gds/$(master).gds)

$(FLOW_BUILD)/final.gds: flow/gds.py $(FLOW_BUILD)/final.def
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW_BUILD)/final.def $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --lyt $(FLOW_PLATFORM)/sg13g2.lyt --map $(FLOW_PLATFORM)/sg13g2.map \
	    --top ocu --out $@ > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }
	@grep -h '^gds:' $(FLOW_BUILD)/gds.log

.PHONY: gds
gds: $(FLOW_BUILD)/final.gds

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

# Picture of the routed layout, and a small copy of it for the repository
PICTURE_BUILD ?= $(FLOW_BUILD)
PICTURE_OUT ?= runs/layout.png

.PHONY: layout_picture
layout_picture: $(PICTURE_BUILD)/final.def
	FLOW_BUILD=$(PICTURE_BUILD) FLOW_PICTURE_DEF=$(PICTURE_BUILD)/final.def QT_QPA_PLATFORM=offscreen timeout 600 \
	    $(OPENROAD) -gui -no_splash $(CURDIR)/flow/picture.tcl > $(PICTURE_BUILD)/picture.log 2>&1
	@test -s $(PICTURE_BUILD)/layout.png
	convert $(PICTURE_BUILD)/layout.png -resize 800x800 -colors 128 $(PICTURE_OUT)
	@test $$(stat -c %s $(PICTURE_OUT)) -lt 300000 || { echo "$(PICTURE_OUT) is over 300 KB"; exit 1; }
