# timing simulation of the flat final netlist
TIMING_SIM := $(BUILD)/timing_sim
TIMING_SIM_THREADS := 2
TIMING_SIM_JOBS := 4
TIMING_SIM_TIMEOUT := 3600
TIMING_SIM_CORNERS := slow fast
TIMING_SIM_PERIOD := $(patsubst +period_ns=%,%,$(BENCH_PERIOD))
TIMING_SIM_BAD_PERIOD := 6.5
TIMING_SIM_BAD_RUN := latency

# The SDF of each corner comes from the flat timing sessions (make sdf). Where make takes the
# layouts behind them as out of date, TIMING_SIM_SDF_FILES=$PWD/build/sdf lies outside that
# rule and takes the files as they are.
TIMING_SIM_SDF_FILES := $(BUILD)/sdf

# Each corner takes the late values of its SDF at the slow corner and the early ones at the
# fast corner, where hold is closest.
timing_sim_side_slow := max
timing_sim_side_fast := min

TIMING_SIM_SDC := constraints/btt_top/func.sdc constraints/btt_top/common.sdc
TIMING_SIM_NETLISTS := $(PLANE)/6_final.v $(TOP)/6_final.v
TIMING_SIM_HARNESS := tb/timing/btt_timed_input.sv tb/timing/btt_timed_output.sv tb/timing/btt_clock_alignment.sv \
  tb/timing/btt_top.sv
TIMING_SIM_BENCH := rtl/common/btt_coeff_pkg.sv model/btt_model_pkg.sv tb/btt_tb.sv
TIMING_SIM_MODELS = $(foreach memory,$(PLANE_MEMORIES) $(TOP_MEMORIES),$(BENCH_SRAM)/$(memory).v) \
  $(foreach core,$(NETSIM_CORES),$(BENCH_SRAM)/$(core)) $(NETSIM_CELLS)
TIMING_SIM_RTL := $(call bench_json,"\n".join(d["files"]))
TIMING_SIM_WRAPPERS := btt_sync btt_reset_sync btt_tap_reset_sync
TIMING_SIM_CHECKERS := tools/sdf_annotation_check.py tools/sdf_annotation_allowed.tsv tools/tchk_verdict.py \
  tools/timing_sim_verdict.py

# the bench's runs by test name, and the plusargs of one
TIMING_SIM_RUNS := $(call bench_json," ".join(a.split()[0].split("=")[1] for a in d["bench"]["plusargs"]))
timing_sim_plusargs = $(call bench_json," ".join(a for a in d["bench"]["plusargs"] if a.split()[0] == "+test=$(1)"))

# The SDF as the simulator takes it. The top cell is named as the renamed netlist. The timing
# checks lose their conditions, since the kit's Liberty conditions the memories' checks on both
# events, and those of the mask pins on other signals than the memory models do, so that none of
# them would apply. The memories' read delays from their BIST clocks, which the Liberty lacks and
# the models set to 1 ns, take the values from the functional clock on the same net. The data
# checks of the synchronizers' first stages are zeroed. The nets of the tie cells and the
# buffers fed from them alone take no delay: they never switch, but from the simulation's
# unknown start they would settle only after the first clock edges (up to 6.7 ns through the
# reset pins' buffer trees of the top at the slow corner), where the recovery checks of those
# pins would see a release. Every timing check stays on.
TIMING_SIM_SDF_OPTIONS = --top-celltype btt_top_timed --strip-check-conditions \
  --copy-path 'RM_IHPSG13_*:A_CLK:A_BIST_CLK' --copy-path 'RM_IHPSG13_*:B_CLK:B_BIST_CLK' \
  --quiet-checks $(TIMING_SIM)/synchronizers.tsv --settle-constants

# one run of the bench on the timed netlist
# arguments: corner folder, SDF, SDF side, plusargs, run folder
define timing_simulate
timeout $(TIMING_SIM_TIMEOUT) poppy sim --threads $(TIMING_SIM_THREADS) --build-threads $(TIMING_SIM_THREADS) \
  --timescale 1ns/1ps +neg_tchk -tchk_xgen -sdf_port_wires -sdf $(3):btt_tb.dut.u_netlist=$(2) -I $(1) \
  -f $(TIMING_SIM)/files.f --top btt_tb $(4) -tchk_report $(5)/tchk.rpt > $(5)/sim.log 2>&1
endef

# One run, its exit status and wall time. The run's folder starts empty.
# arguments: corner folder, SDF, SDF side, plusargs, run folder
define timing_sim_run
rm -rf $(5)
mkdir -p $(5)
start=$$(date +%s.%N); status=0; \
  $(call timing_simulate,$(1),$(2),$(3),$(4),$(5)) || status=$$?; \
  echo $$status > $(5)/status; \
  echo "$$(date +%s.%N) $$start" | awk '{printf "%.0f\n", $$1 - $$2}' > $(5)/wall
endef

# The checks of one run and its verdict row, which is written whether the run passes or not.
# arguments: corner folder, SDF, run folder, RTL log, corner, run name
define timing_sim_verdict
python3 tools/sdf_annotation_check.py --log $(3)/sim.log --allowed tools/sdf_annotation_allowed.tsv \
  --coverage $(1)/coverage.tsv --sdf $(2) > $(3)/annotation.txt || true
python3 tools/tchk_verdict.py $(3)/tchk.rpt --log $(3)/sim.log --xgen > $(3)/tchk.txt || true
python3 tools/timing_sim_verdict.py run --corner $(5) --name $(6) --log $(3)/sim.log --rtl $(4) \
  --annotation $(3)/annotation.txt --tchk $(3)/tchk.txt --status $(3)/status --wall $(3)/wall \
  --threads $(TIMING_SIM_THREADS) --row $(3)/row.tsv || true
endef

.PHONY: timing-sim-bench timing-sim-bench-bad timing-sim-bad-period timing-sim-bad-annotation timing-sim-bad-harness \
  timing-sim-synchronizers

# the RTL's hierarchy with every module kept, for the synchronizers' instances
$(TIMING_SIM)/rtl_hierarchy.v: design.json $(TIMING_SIM_RTL)
	mkdir -p $(TIMING_SIM)
	$(SYNTHESIS) elab --top btt_top --keep-hier --lib $(CELL_LIB) \
	  $(foreach memory,$(PLANE_MEMORIES) $(TOP_MEMORIES),--lib $(KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib) \
	  -o $@ $(TIMING_SIM_RTL) > $(TIMING_SIM)/rtl_hierarchy.log 2>&1 || { tail -20 $(TIMING_SIM)/rtl_hierarchy.log; false; }

$(TIMING_SIM)/synchronizers.tsv: scripts/timing_sim_synchronizers.tcl $(TIMING_SIM)/rtl_hierarchy.v $(TIMING_SIM_NETLISTS) \
  $(TIMING_SIM_SDC)
	TIMING_SIM_HIERARCHY=$(TIMING_SIM)/rtl_hierarchy.v TIMING_SIM_WRAPPERS="$(TIMING_SIM_WRAPPERS)" \
	  TIMING_SIM_SDC=$(word 1,$(TIMING_SIM_SDC)) TIMING_SIM_TOP_NETLIST=$(TOP)/6_final.v \
	  TIMING_SIM_PLANE_NETLIST=$(PLANE)/6_final.v TIMING_SIM_LIST=$@.part \
	  sta -no_splash -no_init -exit scripts/timing_sim_synchronizers.tcl > $(TIMING_SIM)/synchronizers.log 2>&1 \
	  || { tail -20 $(TIMING_SIM)/synchronizers.log; false; }
	mv $@.part $@

timing-sim-synchronizers: $(TIMING_SIM)/synchronizers.tsv
	column -t -s $$'\t' $<

# the top's netlist under another name, so that the harness can stand in its place
$(TIMING_SIM)/netlist/btt_top_timed.v: $(TOP)/6_final.v
	mkdir -p $(@D)
	sed '1s/^module btt_top (/module btt_top_timed (/' $< > $@.part
	head -1 $@.part | grep -q '^module btt_top_timed ('
	mv $@.part $@

# The testbench comes first, because the cell models set a time precision of 10 ps for every
# file that follows them.
$(TIMING_SIM)/files.f: $(TIMING_SIM_BENCH) $(TIMING_SIM_HARNESS) $(TIMING_SIM)/netlist/btt_top_timed.v $(PLANE)/6_final.v
	printf '%s\n' $(TIMING_SIM_BENCH) $(TIMING_SIM_HARNESS) $(TIMING_SIM_MODELS) $(PLANE)/6_final.v \
	  $(TIMING_SIM)/netlist/btt_top_timed.v > $@

# the SDF with the divider that the timer reads
$(TIMING_SIM)/%/timer.sdf: $(TIMING_SIM_SDF_FILES)/btt_top_%.sdf tools/timing_sim_sdf.py
	mkdir -p $(@D)
	python3 tools/timing_sim_sdf.py --timer $< $@.part > $(@D)/timer_sdf.log
	mv $@.part $@

# port delays, clock arrivals and the SDF's coverage of the netlist, from the timer
$(TIMING_SIM)/%/port_timing.svh: $(TIMING_SIM)/%/timer.sdf scripts/timing_sim_corner.tcl $(TIMING_SIM_NETLISTS) \
  $(TIMING_SIM_SDC)
	TIMING_SIM_CORNER=$* TIMING_SIM_SIDE=$(timing_sim_side_$*) TIMING_SIM_SCOPE=u_netlist TIMING_SIM_SDF=$< \
	  TIMING_SIM_SDC=$(word 1,$(TIMING_SIM_SDC)) TIMING_SIM_TOP_NETLIST=$(TOP)/6_final.v \
	  TIMING_SIM_PLANE_NETLIST=$(PLANE)/6_final.v TIMING_SIM_HEADER=$@.part TIMING_SIM_COVERAGE=$(@D)/coverage.tsv \
	  sta -no_splash -no_init -exit scripts/timing_sim_corner.tcl > $(@D)/corner.log 2>&1 \
	  || { tail -20 $(@D)/corner.log; false; }
	grep '^clock' $(@D)/corner.log
	mv $@.part $@
	touch $(@D)/coverage.tsv

$(TIMING_SIM)/%/coverage.tsv: $(TIMING_SIM)/%/port_timing.svh
	test -s $@

$(TIMING_SIM)/%/sim.sdf: $(TIMING_SIM_SDF_FILES)/btt_top_%.sdf $(TIMING_SIM)/synchronizers.tsv tools/timing_sim_sdf.py
	mkdir -p $(@D)
	python3 tools/timing_sim_sdf.py $< $@.part $(TIMING_SIM_SDF_OPTIONS) --summary $(@D)/sim_sdf.txt
	mv $@.part $@

# the same runs on the RTL, as the bench's own simulator runs make them
$(TIMING_SIM)/rtl/%.log: BENCH_THREADS = $(TIMING_SIM_THREADS)
$(TIMING_SIM)/rtl/%.log: $(BENCH_DIR)/sources.f
	mkdir -p $(@D)
	$(BENCH_POPPY) $(call timing_sim_plusargs,$*) $(BENCH_PERIOD) > $@.part 2>&1 || true
	mv $@.part $@

# every run at every corner
# arguments: corner, run
define timing_sim_rules
$(TIMING_SIM)/$(1)/$(2)/sim.log: $(TIMING_SIM)/$(1)/sim.sdf $(TIMING_SIM)/$(1)/port_timing.svh $(TIMING_SIM)/files.f
	$$(call timing_sim_run,$(TIMING_SIM)/$(1),$(TIMING_SIM)/$(1)/sim.sdf,$(timing_sim_side_$(1)),$$(call timing_sim_plusargs,$(2)) +period_ns=$(TIMING_SIM_PERIOD),$$(@D))

$(TIMING_SIM)/$(1)/$(2)/row.tsv: $(TIMING_SIM)/$(1)/$(2)/sim.log $(TIMING_SIM)/rtl/$(2).log $(TIMING_SIM)/$(1)/coverage.tsv \
  $(TIMING_SIM_CHECKERS)
	$$(call timing_sim_verdict,$(TIMING_SIM)/$(1),$(TIMING_SIM)/$(1)/sim.sdf,$$(@D),$(TIMING_SIM)/rtl/$(2).log,$(1),$(2))
endef
$(foreach corner,$(TIMING_SIM_CORNERS),$(foreach run,$(TIMING_SIM_RUNS),$(eval $(call timing_sim_rules,$(corner),$(run)))))

TIMING_SIM_ROWS := $(foreach corner,$(TIMING_SIM_CORNERS),$(foreach run,$(TIMING_SIM_RUNS),$(TIMING_SIM)/$(corner)/$(run)/row.tsv))

# Four runs of two threads side by side. Make forces its own job count here whatever the
# caller gave, so that the runs repeat.
timing-sim-bench:
	$(MAKE) --no-print-directory -j$(TIMING_SIM_JOBS) $(TIMING_SIM_ROWS)
	python3 tools/timing_sim_verdict.py table $(TIMING_SIM_ROWS) | tee $(TIMING_SIM)/summary.txt

# failing cases
TIMING_SIM_BAD := $(TIMING_SIM)/bad

timing-sim-bench-bad: timing-sim-bad-period timing-sim-bad-annotation timing-sim-bad-harness

# A clk period of 6.5 ns must fail on setup checks at the slow corner once the planes run. With
# the SDF's own delays, which carry neither the 5% derate nor the 0.25 ns uncertainty of the
# flat timing, the worst flat path (u_engine.u_rotate.im_out to u_magnitude.middle in each
# plane) meets its setup check down to about 7.09 ns, so 6.5 ns leaves it 0.59 ns short.
$(TIMING_SIM_BAD)/period/rtl.log: BENCH_THREADS = $(TIMING_SIM_THREADS)
$(TIMING_SIM_BAD)/period/rtl.log: $(BENCH_DIR)/sources.f
	mkdir -p $(@D)
	$(BENCH_POPPY) $(call timing_sim_plusargs,$(TIMING_SIM_BAD_RUN)) +period_ns=$(TIMING_SIM_BAD_PERIOD) > $@.part 2>&1 || true
	mv $@.part $@

$(TIMING_SIM_BAD)/period/run/sim.log: $(TIMING_SIM)/slow/sim.sdf $(TIMING_SIM)/slow/port_timing.svh $(TIMING_SIM)/files.f
	$(call timing_sim_run,$(TIMING_SIM)/slow,$(TIMING_SIM)/slow/sim.sdf,max,$(call timing_sim_plusargs,$(TIMING_SIM_BAD_RUN)) \
	  +period_ns=$(TIMING_SIM_BAD_PERIOD),$(@D))

$(TIMING_SIM_BAD)/period/run/row.tsv: $(TIMING_SIM_BAD)/period/run/sim.log $(TIMING_SIM_BAD)/period/rtl.log \
  $(TIMING_SIM)/slow/coverage.tsv $(TIMING_SIM_CHECKERS)
	$(call timing_sim_verdict,$(TIMING_SIM)/slow,$(TIMING_SIM)/slow/sim.sdf,$(@D),$(TIMING_SIM_BAD)/period/rtl.log,slow,$(TIMING_SIM_BAD_RUN))

timing-sim-bad-period: $(TIMING_SIM_BAD)/period/run/row.tsv
	head -24 $(<D)/tchk.txt
	cut -f6 $< | tr ';' '\n' | grep -v '^ *HARNESS FAIL\|^ *BENCH FAIL'
	! grep -q '^TIMING CHECKS PASS' $(<D)/tchk.txt || { echo "timing checks passed a clk period of $(TIMING_SIM_BAD_PERIOD) ns"; exit 1; }
	grep -E '^TIMING CHECKS FAIL [0-9]+ timing-check violations$$' $(<D)/tchk.txt
	awk -F'\t' '$$4 == "$$setup" && $$1 > 1000000 {found++} END {print found + 0 " setup violations after the first microsecond"; exit !found}' \
	  $(<D)/tchk.rpt
	cut -f3 $< | grep -qx FAIL

# An SDF without the entries of u_plane2 must fail the annotation check.
$(TIMING_SIM_BAD)/annotation/sim.sdf: $(TIMING_SIM)/slow/sim.sdf tools/timing_sim_sdf.py
	mkdir -p $(@D)
	python3 tools/timing_sim_sdf.py $< $@.part --drop-instance u_plane2
	mv $@.part $@

$(TIMING_SIM_BAD)/annotation/run/sim.log: $(TIMING_SIM_BAD)/annotation/sim.sdf $(TIMING_SIM)/slow/port_timing.svh \
  $(TIMING_SIM)/files.f
	$(call timing_sim_run,$(TIMING_SIM)/slow,$(TIMING_SIM_BAD)/annotation/sim.sdf,max,$(call timing_sim_plusargs,idle) \
	  +period_ns=$(TIMING_SIM_PERIOD),$(@D))

$(TIMING_SIM_BAD)/annotation/run/row.tsv: $(TIMING_SIM_BAD)/annotation/run/sim.log $(TIMING_SIM)/rtl/idle.log \
  $(TIMING_SIM)/slow/coverage.tsv $(TIMING_SIM_CHECKERS)
	$(call timing_sim_verdict,$(TIMING_SIM)/slow,$(TIMING_SIM_BAD)/annotation/sim.sdf,$(@D),$(TIMING_SIM)/rtl/idle.log,slow,idle)

timing-sim-bad-annotation: $(TIMING_SIM_BAD)/annotation/run/row.tsv
	cat $(<D)/annotation.txt
	! grep -q '^SDF ANNOTATION PASS' $(<D)/annotation.txt || { echo "the annotation check passed an SDF without u_plane2"; exit 1; }
	grep -qE '^SDF ANNOTATION FAIL instances not annotated: [1-9][0-9]*$$' $(<D)/annotation.txt
	grep -qE '^SDF ANNOTATION FAIL [0-9]+ INTERCONNECT entries applied, where the netlist has [0-9]+ net arcs$$' $(<D)/annotation.txt
	grep -qE '^SDF ANNOTATION FAIL [0-9]+ IOPATH entries applied, fewer than the netlist' $(<D)/annotation.txt

# The port timing of the slow corner at the fast corner must fail the harness, whose clocks
# then miss their reference registers by the difference of the arrivals.
$(TIMING_SIM_BAD)/harness/port_timing.svh: $(TIMING_SIM)/slow/port_timing.svh $(TIMING_SIM)/fast/coverage.tsv
	mkdir -p $(@D)
	cp $(TIMING_SIM)/fast/coverage.tsv $(@D)/coverage.tsv
	cp $< $@

$(TIMING_SIM_BAD)/harness/run/sim.log: $(TIMING_SIM)/fast/sim.sdf $(TIMING_SIM_BAD)/harness/port_timing.svh $(TIMING_SIM)/files.f
	$(call timing_sim_run,$(TIMING_SIM_BAD)/harness,$(TIMING_SIM)/fast/sim.sdf,min,$(call timing_sim_plusargs,idle) \
	  +period_ns=$(TIMING_SIM_PERIOD),$(@D))

$(TIMING_SIM_BAD)/harness/run/row.tsv: $(TIMING_SIM_BAD)/harness/run/sim.log $(TIMING_SIM)/rtl/idle.log $(TIMING_SIM_CHECKERS)
	$(call timing_sim_verdict,$(TIMING_SIM_BAD)/harness,$(TIMING_SIM)/fast/sim.sdf,$(@D),$(TIMING_SIM)/rtl/idle.log,fast,idle)

timing-sim-bad-harness: $(TIMING_SIM_BAD)/harness/run/row.tsv
	grep '^HARNESS' $(<D)/sim.log | head -8
	! grep -qx 'HARNESS PASS' $(<D)/sim.log || { echo "the harness passed the slow corner's port timing at the fast corner"; exit 1; }
	grep -qx 'HARNESS FAIL a reference register saw no edge near the one counted from' $(<D)/sim.log

# The constant trees of the SDF copy on a written case: a tie cell through two buffers to a
# register's reset pin and a gate's input, beside a buffer fed from a register. The expected
# difference (tests/cases/constant_tree.expected) zeroes the four net arcs and two buffers of
# the tree, and nothing of the register's buffer, the gate or the check. The same case without
# its tie cell must fail.
.PHONY: timing-sim-sdf-cases
timing-sim-sdf-cases:
	mkdir -p $(TIMING_SIM_BAD)/constants
	python3 tools/timing_sim_sdf.py tests/cases/constant_tree.sdf $(TIMING_SIM_BAD)/constants/settled.sdf --settle-constants \
	  | grep -x '.*; constant buffers zeroed: 2; constant net arcs zeroed: 4; constant tree ends: B 1, RESET_B 1'
	{ diff tests/cases/constant_tree.sdf $(TIMING_SIM_BAD)/constants/settled.sdf || true; } | diff - tests/cases/constant_tree.expected
	grep -v 'L_HI' tests/cases/constant_tree.sdf > $(TIMING_SIM_BAD)/constants/untied.sdf
	! python3 tools/timing_sim_sdf.py $(TIMING_SIM_BAD)/constants/untied.sdf $(TIMING_SIM_BAD)/constants/untied_out.sdf \
	  --settle-constants || { echo "the SDF copy found a constant tree without a tie cell"; exit 1; }
