# Registers that a functional change alters, for eco/eco.mk, which includes this file

# A register is listed when its next state differs between the base's synthesized netlist and the
# patched RTL, with the base's own synthesis stages as hints. The final netlist is not used,
# because the checker pairs no register behind a copied clock gate and then reports their
# neighbours as differing too. Register names are the same in both netlists. The base's folder
# is named apart from SYNTH_DIR, which an inner make for the patched design sets to its own.
ECO_DIFF_DIR = $(ECO_BUILD)/diff
ECO_DIFF_KEYS = $(EQ_KEYS_paired)

$(ECO_DIFF_DIR)/changed.tsv: $(BASE_SYNTH_DIR)/ocu.v $(ECO_SRC)/.patched tools/eq_job.yaml tools/eq_points.py
	@test -n "$(ECO_RTL_FILES)" || { echo "$(ECO_DESIGN) names no RTL"; exit 1; }
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)/in $(ECO_DIFF_DIR)/out
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(STDCELL_LIB) $(SRAM_LIBS)) --remove-port scan_out \
		--findings $(ECO_DIFF_DIR)/in/ref.findings -o $(ECO_DIFF_DIR)/in/ref.v \
		$(ECO_RTL_FILES) > $(ECO_DIFF_DIR)/ref.log 2>&1 || { tail -20 $(ECO_DIFF_DIR)/ref.log; exit 1; }
	$(EQ_DROP_SCAN) $(BASE_SYNTH_DIR)/ocu.v > $(ECO_DIFF_DIR)/in/net.v
	cp -r $(BASE_SYNTH_DIR)/stages $(ECO_DIFF_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(STDCELL_LIB) $(SRAM_LIBS)))|" \
		-e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' -e 's|@JOB@|diff|g' -e 's|@KEYS@|$(ECO_DIFF_KEYS)|' \
		tools/eq_job.yaml > $(ECO_DIFF_DIR)/diff.yaml
	cd $$(realpath $(ECO_DIFF_DIR)) && { $(EQUIV) --config diff.yaml > out/diff.txt 2>&1; echo "equivalence run against the patched RTL: exit $$?"; }
	$(PYTHON) tools/eq_points.py --report $(ECO_DIFF_DIR)/out/diff.json --out $@
