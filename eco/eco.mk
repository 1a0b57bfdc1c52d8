# Functional change 1 (release 1.3): the patched sources, their synthesis, and the metal-only
# change on the rebuilt 1.2 routed database
# The Makefile no longer includes this file, because rtl/, model/ and tests/ already hold the
# patches. It is read after the Makefile, whose variables and rules it uses.

ECO_BUILD ?= build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = eco/design.json
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# Patched copy
# The sources of 1.2 are copied and patched, and the cases are written again by the patched
# model, so the copy holds the expected results of the new rule.
ECO_COPIED = rtl model tb tests/cases tests/test_model.py
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2>/dev/null)

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_COPIED_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases tests/test_model.py $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py
	python3 $(ECO_SRC)/model/gen_cases.py --check
	touch $@

.PHONY: eco-src eco-test-model eco-synth eco-cone
eco-src: $(ECO_SRC)/.patched

# Model tests on the patched copy. The tests find the model and the cases next to themselves,
# so they check the copy and leave the 1.2 files alone.
eco-test-model: $(ECO_SRC)/.patched
	python3 -m pytest -q $(ECO_SRC)/tests/test_model.py
	python3 $(ECO_SRC)/model/gen_cases.py --check

# Synthesis of the patched copy, with the same script and constraints as the base. The inner
# make takes the synthesis rule itself, with the patched design file.
ifneq ($(SYNTH_DIR),$(ECO_BUILD)/synth)
$(ECO_BUILD)/synth/ocu.v: $(ECO_SRC)/.patched tools/synth.tcl $(SDC_FUNC) constraints/ocu_ports.sdc
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_BUILD)/synth
endif

eco-synth: $(ECO_BUILD)/synth/ocu.v

# The registers that the change alters, found by comparing the base with the patched RTL, and the
# patch held against their cones. eco-cone-check runs the same check on another patch file.
BASE_SYNTH_DIR = build/synth
include tools/eco_diff.mk

ECO_GATES = eco/gates.tcl
ECO_CONE_LOG = $(ECO_BUILD)/diff/cone.log
ECO_CONE_INPUTS = $(ECO_BUILD)/diff/changed.tsv $(FLOW_BUILD)/final.v $(ECO_BUILD)/synth/ocu.v
ECO_CONE_GATES ?= $(ECO_GATES)
eco_cone = $(PYTHON) scripts/eco_cone.py --changed $(ECO_BUILD)/diff/changed.tsv --patch $(1) \
	--base $(FLOW_BUILD)/final.v --patched $(ECO_BUILD)/synth/ocu.v

$(ECO_CONE_LOG): scripts/eco_cone.py $(ECO_GATES) $(ECO_CONE_INPUTS)
	$(call eco_cone,$(ECO_GATES)) > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

.PHONY: eco-cone-check test-eco-cone
eco-cone: $(ECO_CONE_LOG)

eco-cone-check: $(ECO_CONE_INPUTS)
	$(call eco_cone,$(ECO_CONE_GATES))

# The cone check must stop on a patch that leaves out a changed register, on the message given,
# and the same message must be absent from the check of the real patch.
ECO_CONE_TESTS = $(ECO_BUILD)/cone-tests
ECO_CONE_MESSAGE = the patch names

test-eco-cone: $(ECO_CONE_INPUTS)
	rm -rf $(ECO_CONE_TESTS)
	mkdir -p $(ECO_CONE_TESTS)
	sed '/spare_data\[2\]/d' $(ECO_GATES) > $(ECO_CONE_TESTS)/gates_register.tcl
	@$(call eco_cone,$(ECO_GATES)) > $(ECO_CONE_TESTS)/base.log 2>&1; \
	if grep -q '$(ECO_CONE_MESSAGE)' $(ECO_CONE_TESTS)/base.log; then \
	    echo "eco_cone_register: the real patch already fails on '$(ECO_CONE_MESSAGE)'"; exit 1; \
	elif $(call eco_cone,$(ECO_CONE_TESTS)/gates_register.tcl) > $(ECO_CONE_TESTS)/register.log 2>&1; then \
	    echo "eco_cone_register: the check passed a bad patch"; exit 1; \
	elif grep -q '$(ECO_CONE_MESSAGE)' $(ECO_CONE_TESTS)/register.log; then \
	    echo "eco_cone_register: stopped on '$(ECO_CONE_MESSAGE)'"; \
	else \
	    echo "eco_cone_register: stopped, but not on '$(ECO_CONE_MESSAGE)'"; tail -5 $(ECO_CONE_TESTS)/register.log; exit 1; \
	fi

# Metal-only change on the rebuilt 1.2 routed database
ECO_FLOW = $(ECO_BUILD)/flow

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: flow/eco_change.tcl $(ECO_GATES) \
	    $(FLOW_COMMON) $(FLOW_SCENES) $(FLOW_BUILD)/final.odb $(ECO_CONE_LOG)
	$(if $(PNR),,$(error PNR is not set: the tools' make include defines it))
	@mkdir -p $(ECO_FLOW)
	@rm -f $(addprefix $(ECO_FLOW)/final.,odb def v spef)
	ECO_BASE=$(FLOW_BUILD) ECO_PATCH=$(ECO_GATES) FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) \
	    $(PNR) flow/eco_change.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -30 $(ECO_FLOW)/eco.log; exit 1; }
	@grep -h '^eco:\|^route:\|^timing at' $(ECO_FLOW)/eco.log

.PHONY: eco-layout
eco-layout: $(ECO_FLOW)/final.def

# Views of the changed layout, and its own checks and equivalence
.PHONY: eco-views eco-views-commit eco-own-checks mask-record
ECO_VIEWS = $(ECO_BUILD)/views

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

# The comparison of release 1.2 with 1.3, for the run record of the change
mask-record:
	$(MAKE) --no-print-directory mask-compare MASK_OLD=$(VIEWS_BUILD)/ocu.gds MASK_NEW=$(ECO_VIEWS)/ocu.gds \
	    MASK_OUT=runs/eco-1-masks.rst MASK_TSV=$(SCRIPTS_BUILD)/eco-1-masks.tsv

# The case limit_0 of release 1.3 (an exact-limit empty record closed first by a run-free line),
# written by the 1.2 model and run alone in a limit run on the 1.2 RTL
EMPTY_LIMIT_DIR = $(SIM_DIR)/empty_limit
EMPTY_LIMIT_CASE = $(EMPTY_LIMIT_DIR)/cases/limit_0

$(EMPTY_LIMIT_CASE).in $(EMPTY_LIMIT_CASE).out &: model/gen_cases.py model/ocu_model.py
	python3 model/gen_cases.py --only limit_0 --out $(EMPTY_LIMIT_DIR)/cases

.PHONY: bench-empty-limit
bench-empty-limit: $(EMPTY_LIMIT_CASE).in $(EMPTY_LIMIT_CASE).out
	$(MAKE) --no-print-directory bench DESIGN_JSON=design.json SIM_DIR=$(EMPTY_LIMIT_DIR) \
	    BENCH_RUNS='echo +test=limit +cases=$(EMPTY_LIMIT_DIR)/cases'
	@grep -q '^case limit_0: ' $(EMPTY_LIMIT_DIR)/bench/*.log || { echo "limit_0 did not run"; exit 1; }
