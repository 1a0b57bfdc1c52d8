# Sustenance-OCU build: synthesis, equivalence, benches and the physical flow

export PDK_ROOT ?= /opt/pdk

# Sources, from the one list in design.json
DESIGN_JSON ?= design.json
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))' 2>/dev/null)
TOP := $(call design,[d["top"]])
RTL_FILES := $(call design,d["files"])
RTL_INC := $(call design,d.get("inc") or [])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_INC := $(call design,d["bench"].get("inc") or [])
PERIOD_NS := $(call design,[str(d["clocks"][0]["period_ns"])])

# Build folders
SYNTH_DIR = build/synth
EQ_DIR = build/eq
SIM_DIR = build/sim
FLOW_BUILD ?= build/flow
BASE_SYNTH_DIR = build/synth
ECO_BUILD ?= build/eco1
ECO_SRC = $(ECO_BUILD)/src

SDC_FUNC = constraints/ocu_func.sdc
SDC_SHIFT = constraints/ocu_shift.sdc

# The netlist that make eq proves against the RTL
EQ_NETLIST ?= $(SYNTH_DIR)/ocu.v

# Gate-level runs of sim-poppy take NETLIST=..., else the RTL runs
NETLIST ?=

.PHONY: synth eq bench sim-poppy clean
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/ocu.v

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/scripts.mk
include eco/eco.mk
include g133/g133.mk

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(SIM_DIR)

# Continuous integration: the model, the function checks of sign-off with mutants, for the base
# and for the patched sources of the metal-only change, the flow through placement with its own
# checks, equivalence and the early sign-off.
# The job with free registers runs on the netlist before the clock gates are copied, since it
# finds no relation between the registers once they are (tools/README.rst).
.PHONY: ci test-model signoff-function signoff-function-eco signoff-function-g133 signoff-early
test-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_cases.py --check

signoff-function:
	signoff run signoff/ocu.toml --only lock,design,bench,mutants,coverage

# The same checks on the patched sources of the metal-only change
signoff-function-eco: $(ECO_SRC)/.patched
	signoff run signoff/ocu_eco1.toml --only design,bench,mutants,coverage

# The 133 MHz grade's design file and bench at its period; its mutants are those of the change
signoff-function-g133: $(ECO_SRC)/.patched
	signoff run signoff/ocu_133.toml --only design,bench --out build/signoff/ocu_133-function

signoff-early: $(FLOW_BUILD)/5_detail_place.odb
	signoff run signoff/ocu.toml --early $(FLOW_BUILD)/5_detail_place.def

ci: test-model signoff-function
	$(MAKE) eco-test-model signoff-function-eco signoff-function-g133 bench-empty-limit
	$(MAKE) detail_place check_floorplan test_floorplan test_flow_traps
	$(MAKE) eq EQ_NETLIST=$(FLOW_BUILD)/5_detail_place.v EQ_JOBS=paired
	$(MAKE) eq EQ_NETLIST=$(FLOW_BUILD)/4_scan_stitch.v EQ_JOBS=free EQ_DIR=build/eq-free
	$(MAKE) signoff-early

# Full sign-off, outside CI: the 1.2 base to GDS from the sources, the metal-only change of 1.3 on
# its routed database, the 133 MHz grade from the patched sources, the hand-off views of each, the
# sign-off command on each, the kit's density rules on the three GDS files, and the project's own
# checks on the two parts that ship (1.3 and the grade)
.PHONY: signoff own-checks eco-views eco-views-commit eco-own-checks
ECO_VIEWS = $(ECO_BUILD)/views
ECO_SIGNOFF_VARS = -D flow=$(ECO_FLOW) -D views=$(ECO_VIEWS)
G133_SIGNOFF_VARS = -D flow=$(G133_FLOW) -D views=$(G133_VIEWS)
DENSITY_RUNS = build/signoff/density

signoff: $(FLOW_BUILD)/final.gds
	$(MAKE) views
	$(MAKE) eco-layout
	$(MAKE) eco-views
	$(MAKE) layout_picture PICTURE_BUILD=$(ECO_FLOW)
	$(MAKE) g133-layout
	$(MAKE) g133-views
	$(MAKE) g133-picture
	@mkdir -p $(DENSITY_RUNS)
	@status=0; \
	signoff run signoff/ocu_density.toml --only drc --out build/signoff/density-1.2 > $(DENSITY_RUNS)/1.2.log 2>&1 & base_density=$$!; \
	signoff run signoff/ocu_density.toml --only drc $(ECO_SIGNOFF_VARS) --out build/signoff/density-1.3 > $(DENSITY_RUNS)/1.3.log 2>&1 & eco_density=$$!; \
	signoff run signoff/ocu.toml --out build/signoff/ocu-full $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ocu_eco1.toml --out build/signoff/ocu_eco1-full $(SIGNOFF_FLAGS) || status=1; \
	wait $$base_density || status=1; cat $(DENSITY_RUNS)/1.2.log; \
	wait $$eco_density || status=1; cat $(DENSITY_RUNS)/1.3.log; \
	signoff run signoff/ocu_density.toml --only drc $(G133_SIGNOFF_VARS) --out build/signoff/density-133 > $(DENSITY_RUNS)/133.log 2>&1 & grade_density=$$!; \
	signoff run signoff/ocu_133.toml --out build/signoff/ocu_133-full $(SIGNOFF_FLAGS) || status=1; \
	wait $$grade_density || status=1; cat $(DENSITY_RUNS)/133.log; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) g133-own-checks || status=1; \
	exit $$status

OWN_CHECKS = scan-sim reset-check loop-slack clock-report clock-report-shift empty-layers views-readback

own-checks: $(FLOW_BUILD)/final.gds
	$(MAKE) $(OWN_CHECKS)

# Views of the changed layout, and its own checks and equivalence
eco-views: $(ECO_FLOW)/final.odb
	$(MAKE) views VIEWS_BUILD=$(ECO_VIEWS) VIEWS_SOURCE=$(ECO_FLOW)/final.odb

eco-views-commit: $(ECO_FLOW)/final.odb
	$(MAKE) views-commit VIEWS_BUILD=$(ECO_VIEWS) VIEWS_SOURCE=$(ECO_FLOW)/final.odb VIEWS_COMMITTED=views/eco1

eco-own-checks: $(ECO_FLOW)/final.odb
	@status=0; \
	$(MAKE) own-checks SCRIPTS_BUILD=build/scripts-eco1 VIEWS_BUILD=$(ECO_VIEWS) RESET_RTL="$(ECO_RTL_FILES)" \
	    SCAN_NETLIST=$(ECO_FLOW)/final.v RESET_NETLIST=$(ECO_FLOW)/final.v LOOP_DB=$(ECO_FLOW)/final.odb \
	    CLOCK_DB=$(ECO_FLOW)/final.odb LOOP_DESIGN=$(ECO_DESIGN) CLOCK_DESIGN=$(ECO_DESIGN) || status=1; \
	$(MAKE) eq DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_BUILD)/synth EQ_NETLIST=$(ECO_FLOW)/final.v \
	    EQ_JOBS=paired EQ_DIR=$(ECO_BUILD)/eq || status=1; \
	$(MAKE) mask-compare MASK_OLD=$(VIEWS_BUILD)/ocu.gds MASK_NEW=$(ECO_VIEWS)/ocu.gds \
	    MASK_OUT=$(ECO_BUILD)/mask_compare.rst || status=1; \
	exit $$status
