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

# Case benches in Verilator: the partition at its own ports, the top at its ports, and the BIST
# status crossing as the units wired as in the top. bench-extra-bad runs each case on a copy of
# the RTL in which a patch from tests/cases reverts the fix of that case, and the case must fail.
EXTRA_DIR = $(BENCH_DIR)/extra
EXTRA_THREADS ?= 3
EXTRA_BENCHES := btt_plane_tb btt_top_cases_tb btt_status_handshake_tb
EXTRA_RUNS_btt_plane_tb := +test=short_disable,+seed=1 +test=short_disable,+seed=2 +test=overflow_once,+seed=3
EXTRA_RUNS_btt_top_cases_tb := +test=mask_strobes,+seed=1 +test=bist_aresetn,+seed=2 +test=counter_clears,+seed=3
EXTRA_RUNS_btt_status_handshake_tb := +seed=1
EXTRA_HANDSHAKE_RTL := rtl/common/btt_sync.sv rtl/top/btt_bist_control.sv rtl/top/btt_jtag_tap.sv rtl/top/btt_tap_reset_sync.sv
EXTRA_BAD := mask_strobe_dropped:btt_top_cases_tb:+test=mask_strobes,+seed=1 \
	short_disable_replay:btt_plane_tb:+test=short_disable,+seed=1 \
	overflow_counted_twice:btt_plane_tb:+test=overflow_once,+seed=3 \
	bist_runs_through_aresetn:btt_top_cases_tb:+test=bist_aresetn,+seed=2 \
	bist_status_reset_race:btt_status_handshake_tb:+seed=1

EXTRA_RTL = $(call bench_json,"\n".join(d["files"]))
extra_rtl = $(if $(filter btt_status_handshake_tb,$(1)),$(EXTRA_HANDSHAKE_RTL),$(EXTRA_RTL))
extra_models = $(if $(filter btt_status_handshake_tb,$(1)),,$(BENCH_MODELS))

# one bench against the RTL under a folder
# arguments: bench, folder holding rtl/, build folder
define extra_build
mkdir -p $(3)
printf '%s\n' $(call extra_models,$(1)) $(addprefix $(2)/,$(call extra_rtl,$(1))) tb/$(1).sv > $(3)/sources.f
verilator --binary --timing -j $(EXTRA_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--top-module $(1) -Mdir $(3) -o bench -f $(3)/sources.f > $(3)/build.log 2>&1 \
	|| (tail -n 30 $(3)/build.log; exit 1)
endef

$(EXTRA_DIR)/%/bench: tb/%.sv design.json $(EXTRA_RTL) tb/sg13g2_slgcp_1.v
	$(call extra_build,$*,.,$(@D))

.PHONY: bench-extra bench-extra-bad extra-build

# a build for bench-extra-bad, with EXTRA_BENCH, EXTRA_ROOT and EXTRA_OUT given
extra-build:
	$(call extra_build,$(EXTRA_BENCH),$(EXTRA_ROOT),$(EXTRA_OUT))

bench-extra: $(foreach bench,$(EXTRA_BENCHES),$(EXTRA_DIR)/$(bench)/bench)
	@status=0; total=0; \
	for bench in $(EXTRA_BENCHES); do \
		case $$bench in \
			btt_plane_tb) runs="$(EXTRA_RUNS_btt_plane_tb)";; \
			btt_top_cases_tb) runs="$(EXTRA_RUNS_btt_top_cases_tb)";; \
			*) runs="$(EXTRA_RUNS_btt_status_handshake_tb)";; \
		esac; \
		for run in $$runs; do \
			name=$$bench-$$(echo $$run | tr -d '+' | tr ',' '_'); \
			log=$(EXTRA_DIR)/$$name.log; \
			$(EXTRA_DIR)/$$bench/bench +verilator+seed+1 $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1 || true; \
			cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
			total=$$(awk -v a=$$total -v b=$${cpu:-0} 'BEGIN {print a + b}'); \
			if $(BENCH_VERDICT) $$log; then echo "pass $$name $${cpu}s"; \
			else echo "FAIL $$name $${cpu}s"; grep -m 5 'BENCH FAIL' $$log || tail -n 5 $$log; status=1; fi; \
		done; \
	done; \
	echo "extra bench cpu seconds $$total"; \
	exit $$status

# each case must fail with a message of its bench
bench-extra-bad:
	@status=0; \
	for case in $(EXTRA_BAD); do \
		name=$${case%%:*}; rest=$${case#*:}; bench=$${rest%%:*}; run=$${rest#*:}; \
		folder=$(EXTRA_DIR)/bad/$$name; \
		log=$$folder/run.log; \
		rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
		if ! patch -s -p1 -d $$folder < tests/cases/$$name.patch; then \
			echo "FAIL $$name: tests/cases/$$name.patch does not apply"; status=1; continue; fi; \
		if ! $(MAKE) -s --no-print-directory extra-build EXTRA_BENCH=$$bench EXTRA_ROOT=$$folder EXTRA_OUT=$$folder/obj; then \
			echo "FAIL $$name: $$bench does not build"; status=1; continue; fi; \
		$$folder/obj/bench +verilator+seed+1 $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1 || true; \
		if $(BENCH_VERDICT) $$log > /dev/null; then \
			echo "FAIL $$name: $$bench $$run passes with its fix reverted"; status=1; \
		elif grep -q 'BENCH FAIL' $$log; then \
			echo "pass $$name: $$bench $$run fails as it must"; grep -m 3 'BENCH FAIL' $$log | sed 's/^/  /'; \
		else \
			echo "FAIL $$name: $$bench $$run ended without a verdict"; tail -n 5 $$log; status=1; fi; \
	done; \
	exit $$status
