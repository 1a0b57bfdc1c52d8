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
include g133/g133.mk

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(SIM_DIR)

# Continuous integration: the model, the function checks of sign-off with mutants, the grade's
# design file and bench, the flow through placement with its own checks, equivalence and the
# early sign-off.
# The job with free registers runs on the netlist before the clock gates are copied, since it
# finds no relation between the registers once they are (tools/README.rst).
.PHONY: ci test-model signoff-function signoff-function-g133 signoff-early
test-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_cases.py --check

signoff-function:
	signoff run signoff/ocu.toml --only lock,design,bench,mutants,coverage

# The 133 MHz grade's design file and bench at its period. The RTL and its mutants are those of
# the 120 MHz part.
signoff-function-g133: g133-design-check
	signoff run signoff/ocu_133.toml --only design,bench --out build/signoff/ocu_133-function

signoff-early: $(FLOW_BUILD)/5_detail_place.odb
	signoff run signoff/ocu.toml --early $(FLOW_BUILD)/5_detail_place.def

ci: test-model signoff-function signoff-function-g133
	$(MAKE) detail_place check_floorplan test_floorplan test_flow_traps
	$(MAKE) eq EQ_NETLIST=$(FLOW_BUILD)/5_detail_place.v EQ_JOBS=paired
	$(MAKE) eq EQ_NETLIST=$(FLOW_BUILD)/4_scan_stitch.v EQ_JOBS=free EQ_DIR=build/eq-free
	$(MAKE) signoff-early

# Full sign-off, outside CI: both parts from the RTL to GDS, their hand-off views and pictures,
# the sign-off command on each, the kit's density rules on both GDS files, and the project's own
# checks on both
.PHONY: signoff own-checks
G133_SIGNOFF_VARS = -D flow=$(G133_FLOW) -D views=$(G133_VIEWS)

# The grade is open on its power goal (signoff/pending), and the release bars allow nothing open,
# so it is signed off without them in a step of its own
G133_SIGNOFF_FLAGS ?= $(filter-out --release,$(SIGNOFF_FLAGS))
DENSITY_RUNS = build/signoff/density

signoff: $(FLOW_BUILD)/final.gds
	$(MAKE) views
	$(MAKE) layout_picture
	$(MAKE) g133-layout
	$(MAKE) g133-views
	$(MAKE) g133-picture
	@mkdir -p $(DENSITY_RUNS)
	@status=0; \
	signoff run signoff/ocu_density.toml --only drc --out build/signoff/density-120 > $(DENSITY_RUNS)/120.log 2>&1 & part_density=$$!; \
	signoff run signoff/ocu_density.toml --only drc $(G133_SIGNOFF_VARS) --out build/signoff/density-133 > $(DENSITY_RUNS)/133.log 2>&1 & grade_density=$$!; \
	signoff run signoff/ocu.toml --out build/signoff/ocu-full $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ocu_133.toml --out build/signoff/ocu_133-full $(G133_SIGNOFF_FLAGS) || status=1; \
	wait $$part_density || status=1; cat $(DENSITY_RUNS)/120.log; \
	wait $$grade_density || status=1; cat $(DENSITY_RUNS)/133.log; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eq EQ_NETLIST=$(FLOW_BUILD)/final.v EQ_JOBS=paired EQ_DIR=build/eq-final || status=1; \
	$(MAKE) g133-own-checks || status=1; \
	exit $$status

OWN_CHECKS = scan-sim reset-check loop-slack clock-report clock-report-shift empty-layers views-readback

own-checks: $(FLOW_BUILD)/final.gds
	$(MAKE) $(OWN_CHECKS)
