# make -f tests/decap/decap.mk (from the repository root)

export PDK_ROOT ?= /opt/pdk
THREADS = 4
include tools/tools.mk
include flow/flow.mk
.DEFAULT_GOAL := decap

DECAP_BUILD ?= build/decap
RELEASE_BUILD ?= build/flow-rel
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DECAP_ENV = DECAP_BUILD=$(DECAP_BUILD) DECAP_ROUTED=$(RELEASE_BUILD)/8_detail_route.odb \
	DECAP_PLACED=$(RELEASE_BUILD)/7_global_route.odb
WINDOW = $(DECAP_BUILD)/window.txt
MERGE_ARGS = $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	--lyt $(FLOW_PLATFORM)/sg13g2.lyt --map $(FLOW_PLATFORM)/sg13g2.map --top ocu

# Layouts
# after_route: the routed release layout with decap in every gap after routing
# route: decap placed by IR drop before detailed routing
# release: the release layout as it is
$(DECAP_BUILD)/after_route.def $(WINDOW) &: tests/decap/fill_after_route.tcl $(RELEASE_BUILD)/8_detail_route.odb
	@mkdir -p $(DECAP_BUILD)
	$(DECAP_ENV) $(PNR) $< > $(DECAP_BUILD)/fill_after_route.log 2>&1 || { tail -20 $(DECAP_BUILD)/fill_after_route.log; exit 1; }
	@grep -h '^decap:' $(DECAP_BUILD)/fill_after_route.log

$(DECAP_BUILD)/route.def: tests/decap/route_decap.tcl $(RELEASE_BUILD)/7_global_route.odb
	@mkdir -p $(DECAP_BUILD)
	$(DECAP_ENV) $(PNR) $< > $(DECAP_BUILD)/route_decap.log 2>&1 || { tail -20 $(DECAP_BUILD)/route_decap.log; exit 1; }
	@grep -h '^decap:\|^route:' $(DECAP_BUILD)/route_decap.log
	cp $(DECAP_BUILD)/route/8_detail_route.def $@

$(DECAP_BUILD)/release.def: $(RELEASE_BUILD)/final.def
	@mkdir -p $(DECAP_BUILD)
	cp $< $@

# Windows and their DRC
# The kit's deck exits non-zero on any marker, and the cut always leaves some, so its exit
# status is replaced by a test for its report. markers.py fails on an M1.b marker away from the cut.
$(DECAP_BUILD)/%_window.gds: $(DECAP_BUILD)/%.def $(WINDOW) tests/decap/window_gds.py flow/gds.py
	$(KLAYOUT_PYTHON) tests/decap/window_gds.py --def $< $(MERGE_ARGS) --window $(WINDOW) --out $@ > $(DECAP_BUILD)/$*_window.log 2>&1 \
		|| { tail -5 $(DECAP_BUILD)/$*_window.log; exit 1; }

$(DECAP_BUILD)/%_markers.txt: $(DECAP_BUILD)/%_window.gds tests/decap/markers.py
	rm -rf $(DECAP_BUILD)/drc_$*
	cd $(DECAP_BUILD) && { $(PYTHON) $(KIT_DRC) --path=$*_window.gds --topcell=ocu_window --mp=$(THREADS) \
		--disable_extra_rules --run_mode=flat --run_dir=drc_$* > drc_$*.log 2>&1 || test -s drc_$*/$*_window_ocu_window_full.lyrdb; }
	$(PYTHON) tests/decap/markers.py --lyrdb $(DECAP_BUILD)/drc_$*/$*_window_ocu_window_full.lyrdb --top ocu_window \
		--window $(WINDOW) --rule M1.b --def $(DECAP_BUILD)/$*.def --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef > $@.part; \
		status=$$?; mv $@.part $@; grep -h '^total\|^chosen\|^marker' $@; exit $$status

# The stock fill is recorded whatever it shows, and the placement before routing must be clean.
.PHONY: decap decap_evidence decap_route decap_bad decap_cap
decap_evidence: $(DECAP_BUILD)/release_window.gds $(DECAP_BUILD)/after_route_window.gds
	-$(MAKE) -f tests/decap/decap.mk $(DECAP_BUILD)/release_markers.txt
	-$(MAKE) -f tests/decap/decap.mk $(DECAP_BUILD)/after_route_markers.txt

decap_route: $(DECAP_BUILD)/route_markers.txt

# The window check must see a bar drawn 0.1 um from a decap finger.
decap_bad: $(DECAP_BUILD)/route_window.gds tests/decap/make_bad_window.py
	$(KLAYOUT_PYTHON) tests/decap/make_bad_window.py --gds $< --def $(DECAP_BUILD)/route.def --window $(WINDOW) \
		--out $(DECAP_BUILD)/bad_window.gds
	rm -rf $(DECAP_BUILD)/drc_bad
	cd $(DECAP_BUILD) && { $(PYTHON) $(KIT_DRC) --path=bad_window.gds --topcell=ocu_window --mp=$(THREADS) \
		--table=metal1 --run_mode=flat --run_dir=drc_bad > drc_bad.log 2>&1 || test -s drc_bad/bad_window_ocu_window_metal1.lyrdb; }
	@if $(PYTHON) tests/decap/markers.py --lyrdb $(DECAP_BUILD)/drc_bad/bad_window_ocu_window_metal1.lyrdb --top ocu_window \
		--window $(WINDOW) --rule M1.b --def $(DECAP_BUILD)/route.def --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
		> $(DECAP_BUILD)/bad_markers.txt; then echo "decap_bad: the check passed a window with an M1.b fault"; exit 1; \
		elif grep -q '^marker M1.b' $(DECAP_BUILD)/bad_markers.txt; then grep '^marker' $(DECAP_BUILD)/bad_markers.txt; \
		else echo "decap_bad: the check failed without an M1.b marker"; cat $(DECAP_BUILD)/bad_markers.txt; exit 1; fi

decap_cap: tests/decap/decap_cap.spice
	@mkdir -p $(DECAP_BUILD)/spice
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_BUILD)/spice/
	cp $< $(DECAP_BUILD)/spice/
	cd $(DECAP_BUILD)/spice && PDK=ihp-sg13g2 ngspice -b decap_cap.spice > decap_cap.log 2>&1 || { tail -20 decap_cap.log; exit 1; }
	@grep -A4 '^Index' $(DECAP_BUILD)/spice/decap_cap.log | grep '^0'

decap: decap_cap decap_evidence decap_route decap_bad

# Whole die, Metal1 table only, a few minutes for each layout
$(DECAP_BUILD)/%_die_metal1.txt: $(DECAP_BUILD)/%.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< $(MERGE_ARGS) --out $(DECAP_BUILD)/$*.gds > $(DECAP_BUILD)/$*_gds.log 2>&1 \
		|| { tail -5 $(DECAP_BUILD)/$*_gds.log; exit 1; }
	rm -rf $(DECAP_BUILD)/drc_$*_die
	cd $(DECAP_BUILD) && $(PYTHON) $(KIT_DRC) --path=$*.gds --topcell=ocu --mp=$(THREADS) --table=metal1 \
		--run_dir=drc_$*_die > drc_$*_die.log 2>&1; status=$$?; grep -h 'Violated rules\|Check Passed' drc_$*_die.log > $*_die_metal1.txt; \
		cat $*_die_metal1.txt; exit $$status

.PHONY: decap_die
decap_die: $(DECAP_BUILD)/after_route_die_metal1.txt $(DECAP_BUILD)/route_die_metal1.txt
