BENCH_DIR ?= build/bench
BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_PERIOD := +period_ns=8.333
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

bench_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_SOURCES = $(call bench_json,"\n".join(d["files"] + d["bench"]["files"]))
BENCH_MACROS = $(call bench_json," ".join(m for m in d["macros"] if m.startswith("RM_IHPSG13")))
BENCH_RUNS = $(call bench_json,"\n".join(a.replace(" ", ",") for a in d["bench"]["plusargs"]))
BENCH_MODELS = $(foreach macro,$(BENCH_MACROS),$(BENCH_SRAM)/$(macro).v) \
	$(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/sg13g2_slgcp_1.v

# a run passes when its last line of its own is BENCH PASS and nothing failed
BENCH_VERDICT = awk '/^- (Verilator|S i m u|.*Verilog \$$finish)/ {next} /^FIGURE / {next} /^poppy: / {next} /BENCH FAIL|%Error|%Fatal/ {bad = 1} NF {last = $$0} \
	END {if (bad || last != "BENCH PASS") {print "bench run failed: " FILENAME; exit 1}}'

BENCH_POPPY = poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY= -f $(BENCH_DIR)/sources.f --top btt_tb

$(BENCH_DIR)/sources.f: design.json $(BENCH_SOURCES) tb/sg13g2_slgcp_1.v
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_SOURCES) > $@

$(BENCH_DIR)/verilator/Vbtt_tb: $(BENCH_DIR)/sources.f
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		--top-module btt_tb -Mdir $(BENCH_DIR)/verilator -o Vbtt_tb -f $(BENCH_DIR)/sources.f > $(BENCH_DIR)/verilator-build.log 2>&1 \
		|| (tail -n 30 $(BENCH_DIR)/verilator-build.log; exit 1)

.PHONY: bench-verilator bench-verilator-all bench-sim bench-sim-all

bench-verilator: $(BENCH_DIR)/verilator/Vbtt_tb
	$< +verilator+seed+1 +test=$(BENCH_TEST) +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(BENCH_DIR)/verilator-$(BENCH_TEST).log 2>&1; \
		tail -n 12 $(BENCH_DIR)/verilator-$(BENCH_TEST).log
	$(BENCH_VERDICT) $(BENCH_DIR)/verilator-$(BENCH_TEST).log

bench-verilator-all: $(BENCH_DIR)/verilator/Vbtt_tb
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr '+' ' ' | tr -d ' ' | tr ',' '_'); \
		log=$(BENCH_DIR)/verilator-$$name.log; \
		$< +verilator+seed+1 $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1; \
		cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		total=$$(awk -v a=$$total -v b=$${cpu:-0} 'BEGIN {print a + b}'); \
		if $(BENCH_VERDICT) $$log; then echo "pass $$name $${cpu}s"; else echo "FAIL $$name $${cpu}s"; status=1; fi; \
	done; \
	echo "bench cpu seconds $$total"; \
	exit $$status

bench-sim: $(BENCH_DIR)/sources.f
	$(BENCH_POPPY) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(BENCH_DIR)/poppy-$(BENCH_TEST).log 2>&1; \
		tail -n 12 $(BENCH_DIR)/poppy-$(BENCH_TEST).log
	$(BENCH_VERDICT) $(BENCH_DIR)/poppy-$(BENCH_TEST).log

bench-sim-all: $(BENCH_DIR)/sources.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr '+' ' ' | tr -d ' ' | tr ',' '_'); \
		log=$(BENCH_DIR)/poppy-$$name.log; \
		$(BENCH_POPPY) $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1; \
		if $(BENCH_VERDICT) $$log; then echo "pass $$name"; else echo "FAIL $$name"; status=1; fi; \
	done; \
	exit $$status

# the model's own check: bin-centre tone over 50,000 turns, residue, interpolation at 9.25 bins
.PHONY: model-check
model-check: tests/model_check.sv model/btt_model_pkg.sv rtl/common/btt_coeff_pkg.sv
	mkdir -p $(BENCH_DIR)/model_check
	verilator --binary -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module model_check \
		-Mdir $(BENCH_DIR)/model_check -o Vmodel_check rtl/common/btt_coeff_pkg.sv model/btt_model_pkg.sv tests/model_check.sv \
		> $(BENCH_DIR)/model_check/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/model_check/build.log; exit 1)
	$(BENCH_DIR)/model_check/Vmodel_check | tee $(BENCH_DIR)/model_check/run.log
	grep -q '^MODEL CHECK PASS' $(BENCH_DIR)/model_check/run.log

NETSIM_THREADS ?= 3

# four-state run of a file list from X, with the macros' functional SRAM models
# arguments: file list, top module, plusargs, log
define simulate
poppy sim --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= -f $(1) --top $(2) $(3) > $(4) 2>&1
endef

# the same for a netlist, with the kit's cell models and their timing checks and delays off
# arguments: file list, top module, plusargs, log
define simulate_gates
poppy sim --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify -f $(1) --top $(2) $(3) > $(4) 2>&1
endef

# scan shift check, four states, kit cell models without timing
SCAN_SIMULATE = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify

# Activity run of the flat netlist for power. The design runs in two states from a random
# start, as silicon powers up, because a start from X leaves a quarter of its nets unknown
# through the idle window and the power analysis counts a change to or from X as half a
# transition.
# arguments: file list, plusargs, log
define simulate_activity
poppy sim --threads $(ACTIVITY_THREADS) --build-threads $(ACTIVITY_THREADS) --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1 --two-state=random:1 --two-state-module btt_top \
  -f $(1) --top btt_activity $(2) > $(3) 2>&1
endef
