# The 133 MHz speed grade: the 120 MHz part's RTL synthesized and laid out at 7.5 ns in a build
# folder of its own, on the part's outline, pins, macro places and grid.
# Its own files are the SDC (the period), the design file (the period that sign-off holds it to)
# and the layout's override file.

G133_BUILD ?= build/g133
G133_DESIGN = g133/design.json
G133_SDC = constraints/ocu_func_133.sdc
G133_OVERRIDES = g133/flow.tcl
G133_SYNTH = $(G133_BUILD)/synth
G133_FLOW = $(G133_BUILD)/flow
G133_VIEWS = $(G133_BUILD)/views
G133_CHECK_VARS = LOOP_DESIGN=$(G133_DESIGN) CLOCK_DESIGN=$(G133_DESIGN) TIMING_FLOW_OVERRIDES=$(G133_OVERRIDES)
G133_LAYOUT_VARS = FLOW_BUILD=$(G133_FLOW) FLOW_NETLIST=$(G133_SYNTH)/ocu.v FLOW_SDC=$(G133_SDC) FLOW_OVERRIDES=$(G133_OVERRIDES)

.PHONY: g133-synth g133-place g133-layout g133-gds g133-views g133-views-commit

# Synthesis with the grade's SDC, by the same rule as the 120 MHz part. It keeps every register
# that the part's synthesis kept, so that both parts hold the same registers and the grade's final
# netlist pairs one to one with the RTL. The part's folder is named apart from SYNTH_DIR, which
# the inner make sets to the grade's.
G133_PART_SYNTH = build/synth
G133_KEEP = $(G133_BUILD)/registers_120.txt

$(G133_KEEP): $(G133_PART_SYNTH)/ocu.v
	@mkdir -p $(dir $@)
	awk -F '\t' '!/^#/ && $$2 == "kept" { print $$1 }' $(G133_PART_SYNTH)/registers.tsv > $@.tmp
	@test -s $@.tmp || { echo "no kept registers in $(G133_PART_SYNTH)/registers.tsv"; exit 1; }
	@mv $@.tmp $@

ifneq ($(SYNTH_DIR),$(G133_SYNTH))
$(G133_SYNTH)/ocu.v: $(RTL_FILES) tools/synth.tcl $(G133_SDC) constraints/ocu_func_body.sdc constraints/ocu_ports.sdc $(G133_DESIGN) $(G133_KEEP)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(G133_DESIGN) SYNTH_DIR=$(G133_SYNTH) SDC_FUNC=$(G133_SDC) SYNTH_KEEP_ALSO=$(G133_KEEP)
endif

g133-synth: $(G133_SYNTH)/ocu.v

# Layout stages, by the flow's own rules in the grade's folder
g133-place: $(G133_SYNTH)/ocu.v
	$(MAKE) --no-print-directory $(G133_FLOW)/5_detail_place.odb $(G133_LAYOUT_VARS)

g133-layout: $(G133_SYNTH)/ocu.v
	$(MAKE) --no-print-directory $(G133_FLOW)/final.def $(G133_LAYOUT_VARS)

g133-gds: $(G133_SYNTH)/ocu.v
	$(MAKE) --no-print-directory $(G133_FLOW)/final.gds $(G133_LAYOUT_VARS)

# Hand-off views, built in the grade's folder from its routed layout and SDC, and committed apart
G133_VIEWS_VARS = VIEWS_BUILD=$(G133_VIEWS) VIEWS_SOURCE=$(G133_FLOW)/final.odb SDC_FUNC=$(G133_SDC)

g133-views: $(G133_FLOW)/final.odb
	$(MAKE) --no-print-directory views $(G133_VIEWS_VARS)

g133-views-commit: $(G133_FLOW)/final.odb
	$(MAKE) --no-print-directory views-commit $(G133_VIEWS_VARS) VIEWS_COMMITTED=views/g133

# The layout files, made by the flow's own rules in an inner make that names the grade's folder
ifneq ($(FLOW_BUILD),$(G133_FLOW))
$(G133_FLOW)/final.odb $(G133_FLOW)/final.v $(G133_FLOW)/final.def: $(G133_SYNTH)/ocu.v
	$(MAKE) --no-print-directory $@ $(G133_LAYOUT_VARS)
endif

# The project's own checks on the grade, each against its period and its override file, and the
# paired equivalence of its final netlist with the RTL
.PHONY: g133-own-checks g133-picture
g133-own-checks: $(G133_FLOW)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory $(OWN_CHECKS) SCRIPTS_BUILD=$(G133_BUILD)/scripts VIEWS_BUILD=$(G133_VIEWS) \
	    RESET_RTL="$(RTL_FILES)" SCAN_NETLIST=$(G133_FLOW)/final.v RESET_NETLIST=$(G133_FLOW)/final.v \
	    LOOP_DB=$(G133_FLOW)/final.odb LOOP_SDC=$(G133_SDC) CLOCK_DB=$(G133_FLOW)/final.odb CLOCK_SDC=$(G133_SDC) \
	    $(G133_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory eq DESIGN_JSON=$(G133_DESIGN) SYNTH_DIR=$(G133_SYNTH) SDC_FUNC=$(G133_SDC) \
	    EQ_NETLIST=$(G133_FLOW)/final.v EQ_JOBS=paired EQ_DIR=$(G133_BUILD)/eq || status=1; \
	exit $$status

g133-picture: $(G133_FLOW)/final.def
	$(MAKE) --no-print-directory layout_picture PICTURE_BUILD=$(G133_FLOW) PICTURE_OUT=runs/layout-133.png

# The grade's design file must match design.json in every key but the period and the SDC
.PHONY: g133-design-check
g133-design-check:
	@$(PYTHON) -c 'import json, sys; part, grade = (json.load(open(name)) for name in sys.argv[1:]); \
	    grade["clocks"] = [dict(clock, period_ns=own["period_ns"], target_ns=own["target_ns"]) for clock, own in zip(grade["clocks"], part["clocks"])]; \
	    grade["flow"]["sdc"] = part["flow"]["sdc"]; keys = sorted(key for key in part.keys() | grade.keys() if part.get(key) != grade.get(key)); \
	    sys.exit("%s differs from %s in: %s" % (sys.argv[2], sys.argv[1], ", ".join(keys)) if keys else None)' design.json $(G133_DESIGN)
