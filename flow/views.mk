# Hand-off views for the chip integrator, and their read-back in the open tools

VIEWS_BUILD ?= build/views
VIEWS_SOURCE ?= $(FLOW_BUILD)/final.odb
VIEWS_FILL_SOURCE ?= $(FLOW_PLATFORM)/fill.json
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/ocu_$(corner).lib)
VIEWS_SHIFT_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/ocu_shift_$(corner).lib)
VIEWS_MODES = func shift
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/ocu_$(mode).sdc)
VIEWS_SESSION = $(VIEWS_BUILD)/ocu.spef $(VIEWS_BUILD)/ocu.v $(VIEWS_BUILD)/ocu_lvs.v \
	$(VIEWS_BUILD)/ocu_abstract.lef $(VIEWS_BUILD)/ocu_port_pins.tsv $(VIEWS_BUILD)/ocu.def $(VIEWS_BUILD)/ocu_filled.def
VIEWS_ENV = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_BUILD=$(VIEWS_BUILD)
VIEWS_COMMITTED = views

# A layout session runs its script and keeps its log; on failure it shows the log's end.
# $(call views_run,SCRIPT,LOG,ENVIRONMENT)
define views_run
	$(if $(PNR),,$(error PNR is not set: the tools' make include defines it))
	@mkdir -p $(VIEWS_BUILD)
	$(VIEWS_ENV) $(3) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: views views-commit
views: $(VIEWS_BUILD)/ocu.gds $(VIEWS_BUILD)/ocu.lef $(VIEWS_LIBS) $(VIEWS_SHIFT_LIBS) $(VIEWS_SDCS) $(VIEWS_SESSION)

# Fill rules
# TopMetal2 belongs to the chip, so the block gets no fill there. The platform's one shape of
# 2 x 5 um at 1.0 to 1.2 um left Metal2 to Metal5 at 23 to 32% and ten 800 um windows under the
# kit's 25%. Square shapes of 5, 2 and 1 um, at 0.6 um from fill and metal, stay within the kit's
# filler rules (1 to 5 um wide, 0.42 um from metal) and gave 36 to 48% on every metal.
VIEWS_FILL_SIZES = 5.0,2.0,1.0
VIEWS_FILL_SPACING = 0.6

$(VIEWS_BUILD)/fill_rules.json: flow/views_post.py $(VIEWS_FILL_SOURCE)
	@mkdir -p $(VIEWS_BUILD)
	$(PYTHON) flow/views_post.py fill --rules $(VIEWS_FILL_SOURCE) --drop TopMetal2 \
	    $(addprefix --dense ,Metal1 Metal2 Metal3 Metal4 Metal5) --sizes $(VIEWS_FILL_SIZES) \
	    --spacing $(VIEWS_FILL_SPACING) --out $@

$(VIEWS_SESSION) &: flow/views.tcl flow/settings.tcl flow/common.tcl $(VIEWS_SOURCE) $(VIEWS_BUILD)/fill_rules.json
	@rm -f $(VIEWS_SESSION)
	$(call views_run,flow/views.tcl,$(VIEWS_BUILD)/views.log,VIEWS_FILL_RULES=$(VIEWS_BUILD)/fill_rules.json)

# Abstract with the antenna areas of each pin
VIEWS_CELL_LEFS = $(filter-out %_tech.lef,$(GDS_LEFS))

$(VIEWS_BUILD)/ocu.lef: flow/views_post.py $(VIEWS_BUILD)/ocu_abstract.lef $(VIEWS_BUILD)/ocu_port_pins.tsv
	$(PYTHON) flow/views_post.py lef --abstract $(VIEWS_BUILD)/ocu_abstract.lef --port-pins $(VIEWS_BUILD)/ocu_port_pins.tsv \
	    $(addprefix --cell-lef ,$(VIEWS_CELL_LEFS)) --report $(VIEWS_BUILD)/ocu_antenna.tsv --out $@

# Filled GDS
# The merge reads the layout without fill, because the DEF reader would put the fill into a
# cell of its own, and the fill shapes are then added to the top cell.
$(VIEWS_BUILD)/ocu_unfilled.gds: flow/gds.py $(VIEWS_BUILD)/ocu.def
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/gds.py --def $(VIEWS_BUILD)/ocu.def $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --lyt $(FLOW_PLATFORM)/sg13g2.lyt --map $(FLOW_PLATFORM)/sg13g2.map \
	    --top ocu --out $@ > $(VIEWS_BUILD)/gds.log 2>&1 || { tail -20 $(VIEWS_BUILD)/gds.log; exit 1; }
	@grep -h '^gds:' $(VIEWS_BUILD)/gds.log

# Squares of Activ filler (layer 1, datatype 22) of 3.4 um at a 5 um pitch, as the kit's own fill
# draws them, go where no instance lies, 1.2 um clear of every instance's outline and 1 um inside
# the block's. The keep-out is wider than the kit's filler spacings to Activ, GatPoly, contacts
# and wells (0.42 to 1.1 um), so no shape of a cell or macro need be read.
VIEWS_ACTIV_FILL = --activ-layer 1/22 --activ-size 3.4 --activ-pitch 5.0 --activ-keepout 1.2 --activ-edge 1.0

$(VIEWS_BUILD)/ocu.gds: flow/views_gds.py $(VIEWS_BUILD)/ocu_unfilled.gds $(VIEWS_BUILD)/ocu_filled.def
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/views_gds.py --gds $(VIEWS_BUILD)/ocu_unfilled.gds --def $(VIEWS_BUILD)/ocu_filled.def \
	    --map $(FLOW_PLATFORM)/sg13g2.map --top ocu $(VIEWS_ACTIV_FILL) --out $@

# Timing models, one session for each mode and corner
# Both modes take their drivers from constraints/ocu_ports.sdc, which leaves them out with
# OCU_VIEWS=1. A model writer that counts the clock port's driver into every arc would otherwise
# shift them all, though the present layout tool writes the same models either way.
VIEWS_TIMING_INPUTS = flow/views_timing.tcl flow/views_post.py flow/settings.tcl flow/common.tcl \
	constraints/ocu_ports.sdc constraints/ocu_func_body.sdc $(VIEWS_SOURCE) $(VIEWS_BUILD)/ocu.spef

$(VIEWS_LIBS): $(VIEWS_BUILD)/ocu_%.lib: $(VIEWS_TIMING_INPUTS) $(SDC_FUNC)
	$(call views_run,flow/views_timing.tcl,$(VIEWS_BUILD)/timing_$*.log,OCU_VIEWS=1 VIEWS_CORNER=$* VIEWS_SDC=$(SDC_FUNC) VIEWS_LIBRARY=ocu_$*)
	$(PYTHON) flow/views_post.py lib --source $(VIEWS_BUILD)/written/ocu_$*.lib --out $@ \
	    --note "Functional mode at $*, on nominal parasitics, since the platform's rules hold one RC model"

$(VIEWS_SHIFT_LIBS): $(VIEWS_BUILD)/ocu_shift_%.lib: $(VIEWS_TIMING_INPUTS) $(SDC_SHIFT)
	$(call views_run,flow/views_timing.tcl,$(VIEWS_BUILD)/timing_shift_$*.log,OCU_VIEWS=1 VIEWS_CORNER=$* VIEWS_SDC=$(SDC_SHIFT) VIEWS_LIBRARY=ocu_shift_$*)
	$(PYTHON) flow/views_post.py lib --source $(VIEWS_BUILD)/written/ocu_shift_$*.lib --out $@ \
	    --note "Scan shift mode at 25 MHz (scan_mode high, scan_en timed) at $*, on nominal parasitics, since the platform's rules hold one RC model"

# Hand-off constraints, one session for each mode, with every value written out. Each mode takes
# the SDC that the layout was timed with, so a speed grade's views carry its own period.
VIEWS_MODE_SDC_func = $(SDC_FUNC)
VIEWS_MODE_SDC_shift = $(SDC_SHIFT)

define views_sdc_rule
$(VIEWS_BUILD)/ocu_$(1).sdc: flow/views_sdc.tcl flow/views_post.py flow/settings.tcl flow/common.tcl $(VIEWS_MODE_SDC_$(1)) \
	    constraints/ocu_ports.sdc constraints/ocu_func_body.sdc $(VIEWS_SOURCE) $(VIEWS_BUILD)/ocu.spef
	$$(call views_run,flow/views_sdc.tcl,$(VIEWS_BUILD)/sdc_$(1).log,VIEWS_SDC=$(VIEWS_MODE_SDC_$(1)))
	$(PYTHON) flow/views_post.py sdc --source $(VIEWS_BUILD)/written/$(notdir $(VIEWS_MODE_SDC_$(1))) --out $$@ \
	    --note "Mode $(1) from $(VIEWS_MODE_SDC_$(1)), read on the routed layout with its clock tree"
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(mode))))

# The abstract and the timing models of both modes are committed, and sign-off holds them equal to a new build.
views-commit: $(VIEWS_BUILD)/ocu.lef $(VIEWS_LIBS) $(VIEWS_SHIFT_LIBS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# Read-back of every view in the open tools
# The SRAMs have no fast view at -40 C, so their -55 C one stands in, as in the layout flow.
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_KIT_TECH_LEF = $(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
views_sram_corner = $(if $(filter fast_1p32V_m40C,$(1)),fast_1p32V_m55C,$(1))
views_kit_libs = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
	$(foreach master,$(SRAM_MASTERS),$(VIEWS_KIT)/sg13g2_sram/lib/$(master)_$(call views_sram_corner,$(1)).lib)

READBACK_DIR ?= $(VIEWS_BUILD)/readback
READBACK_LEF ?= $(VIEWS_BUILD)/ocu.lef
READBACK_GDS ?= $(VIEWS_BUILD)/ocu.gds
READBACK_NETLIST ?= $(VIEWS_BUILD)/ocu.v
READBACK_LVS_NETLIST ?= $(VIEWS_BUILD)/ocu_lvs.v
READBACK_SPEF ?= $(VIEWS_BUILD)/ocu.spef
READBACK_SDC_FUNC ?= $(VIEWS_BUILD)/ocu_func.sdc
READBACK_SDC_SHIFT ?= $(VIEWS_BUILD)/ocu_shift.sdc
READBACK_LIB_DIR ?= $(VIEWS_BUILD)
READBACK_ARGS = --tech-lef $(VIEWS_KIT_TECH_LEF) --lef $(READBACK_LEF) --gds $(READBACK_GDS) \
	--netlist $(READBACK_NETLIST) --lvs-netlist $(READBACK_LVS_NETLIST) --spef $(READBACK_SPEF) \
	--sdc func=$(READBACK_SDC_FUNC) --sdc shift=$(READBACK_SDC_SHIFT) \
	$(foreach corner,$(VIEWS_CORNERS),--model func:$(corner)=$(READBACK_LIB_DIR)/ocu_$(corner).lib \
	    --model shift:$(corner)=$(READBACK_LIB_DIR)/ocu_shift_$(corner).lib \
	    $(addprefix --kit $(corner)=,$(call views_kit_libs,$(corner)))) \
	--cell-lef $(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),--cell-lef $(VIEWS_KIT)/sg13g2_sram/lef/$(master).lef) \
	--openroad $(OPENROAD) --out $(READBACK_DIR)

.PHONY: views-readback
views-readback:
	$(PYTHON) scripts/readback_views.py $(READBACK_ARGS)

# The read-back must refuse each damaged view, on the message given, and the same message must
# be absent from the read-back of the good views.
VIEWS_TEST = build/views-test
views_readback_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-readback \
	READBACK_DIR=$(VIEWS_TEST)/$(1)/readback $(2) > $(VIEWS_TEST)/$(1).log 2>&1
views_expect_failure = if grep -q '$(3)' $(VIEWS_TEST)/good.log; then \
	    echo "$(1): the good views already fail on '$(3)'"; failed=$$((failed + 1)); \
	elif $(call views_readback_case,$(1),$(2)); then \
	    echo "$(1): the read-back passed a bad input"; failed=$$((failed + 1)); \
	elif grep -q '$(3)' $(VIEWS_TEST)/$(1).log; then \
	    echo "$(1): refused on '$(3)'"; passed=$$((passed + 1)); \
	else \
	    echo "$(1): refused, but not on '$(3)'"; grep 'FAIL' $(VIEWS_TEST)/$(1).log | head -5; failed=$$((failed + 1)); \
	fi;

.PHONY: views-readback-test
views-readback-test: $(VIEWS_BUILD)/ocu.gds $(VIEWS_BUILD)/ocu.lef $(VIEWS_LIBS) $(VIEWS_SHIFT_LIBS) $(VIEWS_SDCS) $(VIEWS_SESSION)
	rm -rf $(VIEWS_TEST)
	mkdir -p $(VIEWS_TEST)/lib_figure $(VIEWS_TEST)/shift_figure
	$(PYTHON) tests/views/make_bad_views.py lib-figure $(VIEWS_BUILD)/ocu_slow_1p08V_125C.lib --name s_axis_tvalid \
	    --out $(VIEWS_TEST)/lib_figure/ocu_slow_1p08V_125C.lib
	ln -s $(abspath $(filter-out %/ocu_slow_1p08V_125C.lib,$(VIEWS_LIBS) $(VIEWS_SHIFT_LIBS))) $(VIEWS_TEST)/lib_figure/
	$(PYTHON) tests/views/make_bad_views.py lib-figure $(VIEWS_BUILD)/ocu_shift_slow_1p08V_125C.lib --name scan_en \
	    --out $(VIEWS_TEST)/shift_figure/ocu_shift_slow_1p08V_125C.lib
	ln -s $(abspath $(filter-out %/ocu_shift_slow_1p08V_125C.lib,$(VIEWS_LIBS) $(VIEWS_SHIFT_LIBS))) $(VIEWS_TEST)/shift_figure/
	$(PYTHON) tests/views/make_bad_views.py sdc-port $(VIEWS_BUILD)/ocu_func.sdc --name m_axis_tuser --out $(VIEWS_TEST)/missing_port.sdc
	$(PYTHON) tests/views/make_bad_views.py spef-cut $(VIEWS_BUILD)/ocu.spef --out $(VIEWS_TEST)/cut.spef
	$(PYTHON) tests/views/make_bad_views.py lef-antenna $(VIEWS_BUILD)/ocu.lef --name s_axis_tvalid --out $(VIEWS_TEST)/bare_pin.lef
	$(PYTHON) tests/views/make_bad_views.py supply-open $(VIEWS_BUILD)/ocu_lvs.v --out $(VIEWS_TEST)/supply_open.v

	@$(call views_readback_case,good,) || { tail -5 $(VIEWS_TEST)/good.log; echo "the read-back fails on the good views"; exit 1; }
	@passed=0; failed=0; \
	$(call views_expect_failure,lib_figure,READBACK_LIB_DIR=$(VIEWS_TEST)/lib_figure,func slow_1p08V_125C setup of s_axis_tvalid) \
	$(call views_expect_failure,shift_figure,READBACK_LIB_DIR=$(VIEWS_TEST)/shift_figure,shift slow_1p08V_125C setup of scan_en) \
	$(call views_expect_failure,missing_port,READBACK_SDC_FUNC=$(VIEWS_TEST)/missing_port.sdc,sdc_func: 1 warnings) \
	$(call views_expect_failure,cut_spef,READBACK_SPEF=$(VIEWS_TEST)/cut.spef,loaded nets without parasitics) \
	$(call views_expect_failure,bare_pin,READBACK_LEF=$(VIEWS_TEST)/bare_pin.lef,without their antenna area) \
	$(call views_expect_failure,supply_open,READBACK_LVS_NETLIST=$(VIEWS_TEST)/supply_open.v,supply pins not on VDD or VSS) \
	$(call views_expect_failure,unfilled,READBACK_GDS=$(VIEWS_BUILD)/ocu_unfilled.gds,the GDS has no fill) \
	$(call views_expect_failure,missing_file,READBACK_NETLIST=$(VIEWS_TEST)/missing.v,does not exist) \
	echo "views read-back: $$passed bad inputs refused, $$failed not"; \
	test $$failed -eq 0
