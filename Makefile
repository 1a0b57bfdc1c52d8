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

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(SIM_DIR)
