# Tool commands for synthesis, layout, simulation and equivalence

THREADS ?= 8
SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
export PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl
# Hooks for a trial of the clock tree stage with the tree built without timing the data paths,
# and the layout tool's lines that sum up a tree (levels, depth, latency, the pairing of far cells)
PNR_HOOKS_UNTIMED_TREE = $(CURDIR)/tools/pnr_hooks_untimed_tree.tcl
PNR_TREE_LINES = CTS-0995\|CTS-0017\|CTS-0102\|CTS-0901
SIM = poppy
EQUIV = eqcheck

comma = ,
space = $(empty) $(empty)

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SIZES = 512x64 256x32 256x16 64x64
SRAM_LIBS = $(foreach size,$(SRAM_SIZES),$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# Synthesis
SYNTH_KEEP_ALSO ?=
SYNTH_ENV = PDK_ROOT=$(PDK_ROOT) TOP=$(TOP) RTL_FILES='$(RTL_FILES)' RTL_INC='$(RTL_INC)' \
	SDC=$(SDC_FUNC) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) SYNTH_KEEP_ALSO=$(SYNTH_KEEP_ALSO)

$(SYNTH_DIR)/ocu.v: tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) constraints/ocu_ports.sdc constraints/ocu_func_body.sdc $(SYNTH_KEEP_ALSO)
	@test -n "$(TOP)" || { echo "$(DESIGN_JSON) names no top"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) /usr/bin/time -f '%e s' -o $(SYNTH_DIR)/time.txt \
		$(SYNTH) tools/synth.tcl netlist > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_ENV) $(SYNTH) tools/synth.tcl units > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }
	@grep -h 'FLOW-040\|ERROR' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.txt

# Equivalence of the last netlist against the RTL
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with every input one level below. The scan outputs are taken off both sides.
EQ_BUDGET ?= 3600
EQ_DROP_SCAN = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, _, body = text.partition(";"); \
	head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head); \
	body = re.sub(r"\boutput(\s*\[[^]]*\])?\s*scan_out\s*;", r"wire\1 scan_out;", body); \
	sys.stdout.write(head + ";" + body)'

# Two jobs, each with its own keys
# The placed netlist holds copies of the clock gates, which the paired job takes with
# cloned_gates: allow and the free job does not relate at all.
# The paired job pairs every register one to one with the RTL, but has to run without the control
# rule, because the checker seems to take u_passthru.stage_west (raw_in straight off the port) for
# the first stage of a crossing and refuses the scan data pin that reads it. The free job keeps the
# rule. Neither job holds the pairs to their names.
EQ_JOBS ?= paired free
EQ_KEYS_paired = registers: paired\ncontrol_rule: off\ncloned_gates: allow
EQ_KEYS_free = mode: replace

eq: $(EQ_NETLIST) $(SYNTH_DIR)/ocu.v
	@test -n "$(TOP)" || { echo "$(DESIGN_JSON) names no top"; exit 1; }
	@test -n "$(EQ_JOBS)" || { echo "EQ_JOBS names no job"; exit 1; }
	@$(foreach job,$(EQ_JOBS),test -n '$(EQ_KEYS_$(job))' || { echo "no keys for equivalence job $(job)"; exit 1; };)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(STDCELL_LIB) $(SRAM_LIBS)) --remove-port scan_out \
		$(addprefix -I ,$(RTL_INC)) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v \
		$(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(EQ_DROP_SCAN) $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(foreach job,$(EQ_JOBS),sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(STDCELL_LIB) $(SRAM_LIBS)))|" \
		-e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' -e 's|@JOB@|$(job)|g' -e 's|@KEYS@|$(EQ_KEYS_$(job))|' \
		tools/eq_job.yaml > $(EQ_DIR)/$(job).yaml;)
	cd $$(realpath $(EQ_DIR)) || exit 1; failed=0; for job in $(EQ_JOBS); do \
		$(EQUIV) --config $$job.yaml > out/$$job.txt 2>&1; status=$$?; \
		tail -2 out/$$job.txt; echo "equivalence of $(EQ_NETLIST), $$job registers: exit $$status"; \
		[ $$status -eq 0 ] || failed=1; \
		done; exit $$failed

# Testbench runs
# Each entry of the bench's plusargs is one run. It passes only if it exits cleanly, prints no
# BENCH FAIL and ends with BENCH PASS before the simulator's own closing lines.
SIM_MODELS = +define+FUNCTIONAL $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach size,$(SRAM_SIZES),$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_SOURCES = $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(SIM_MODELS) $(if $(NETLIST),$(filter %_pkg.sv,$(RTL_FILES)) $(NETLIST),$(RTL_FILES)) $(BENCH_FILES)
BENCH_RUNS = python3 -c 'import json; bench = json.load(open("$(DESIGN_JSON)"))["bench"]; print("\n".join(bench["plusargs"]))'
CHECK_RUNS = failed=0; while read -r run; do \
	log=$(SIM_DIR)/$(2)/$$(echo "$$run" | tr -d '+' | tr ' /' ',_').log; \
	$(1) $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $$log && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; \
	then echo "PASS $$run"; else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; exit $$failed

bench: $(RTL_FILES) $(BENCH_FILES)
	@test -n "$(BENCH_TOP)" || { echo "$(DESIGN_JSON) names no bench"; exit 1; }
	rm -rf $(SIM_DIR)/bench
	mkdir -p $(SIM_DIR)/bench
	$(SIM) verilate --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/bench/obj \
		-j $(THREADS) $(SIM_SOURCES) > $(SIM_DIR)/bench/build.log 2>&1 || { tail -20 $(SIM_DIR)/bench/build.log; exit 1; }
	@$(BENCH_RUNS) | { $(call CHECK_RUNS,$(SIM_DIR)/bench/obj/V$(BENCH_TOP),bench); }

# The bench built as a program of its own, which runs the throughput sweep's cases
BENCH_PROGRAM = $(SIM_DIR)/program/obj/V$(BENCH_TOP)

$(BENCH_PROGRAM): $(RTL_FILES) $(BENCH_FILES)
	@test -n "$(BENCH_TOP)" || { echo "$(DESIGN_JSON) names no bench"; exit 1; }
	rm -rf $(SIM_DIR)/program
	mkdir -p $(SIM_DIR)/program
	$(SIM) verilate --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/program/obj \
		-j $(THREADS) $(SIM_SOURCES) > $(SIM_DIR)/program/build.log 2>&1 || { tail -20 $(SIM_DIR)/program/build.log; exit 1; }

# Load counts of every clock gate and of the ungated register groups, from the workload run
LOADS_DIR = $(SIM_DIR)/loads
LOADS_LOG = $(LOADS_DIR)/workload.log

$(LOADS_LOG): $(RTL_FILES) $(BENCH_FILES) scripts/gate_duty.sv
	rm -rf $(LOADS_DIR)
	mkdir -p $(LOADS_DIR)
	$(SIM) verilate --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(LOADS_DIR)/obj \
		-j $(THREADS) $(SIM_SOURCES) scripts/gate_duty.sv > $(LOADS_DIR)/build.log 2>&1 || { tail -20 $(LOADS_DIR)/build.log; exit 1; }
	$(LOADS_DIR)/obj/V$(BENCH_TOP) +test=workload +period_ns=$(PERIOD_NS) > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	@grep -q '^BENCH PASS' $@.tmp || { echo "the workload run did not pass"; exit 1; }
	mv $@.tmp $@

# Four-state runs, on the RTL or on NETLIST with the kit's cell models
sim-poppy: $(RTL_FILES) $(BENCH_FILES) $(NETLIST)
	@test -n "$(BENCH_TOP)" || { echo "$(DESIGN_JSON) names no bench"; exit 1; }
	rm -rf $(SIM_DIR)/poppy
	mkdir -p $(SIM_DIR)/poppy
	@$(BENCH_RUNS) | { $(call CHECK_RUNS,$(SIM) sim --threads $(THREADS) -nospecify --top $(BENCH_TOP) $(SIM_SOURCES),poppy); }

# Four-state run of one bench top: $(call SIM_RUN,TOP) FILES...
SIM_RUN = $(SIM) sim --threads $(THREADS) -nospecify --top $(1)
