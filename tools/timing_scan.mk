TIMED_RESET := $(BUILD)/timing_sim/reset
TIMED_SCAN := $(BUILD)/timing_sim/scan
TIMED_CORNERS := slow fast
TIMED_ORDERS := together rst_n aresetn trst_n
TIMED_SEED ?= 1
TIMED_MAKEFILES ?= Makefile

# late delays at the slow corner, early ones at the fast corner
TIMED_DELAYS_slow := max
TIMED_DELAYS_fast := min

# Two runs of two threads side by side, whatever -j the caller gave.
TIMED_THREADS := 2
TIMED_JOBS := 2
TIMED_MAKE = $(MAKE) --no-print-directory -k -j$(TIMED_JOBS) $(addprefix -f ,$(TIMED_MAKEFILES))

# Inputs that other rules build, by the hash of their content, so that asking for these
# runs never asks for the layouts behind them. The hashes are taken only for these goals.
TIMED_GOALS := $(filter timing-sim-reset% timing-sim-scan% $(TIMED_RESET)/% $(TIMED_SCAN)/%,$(MAKECMDGOALS))
timed_input = $(if $(TIMED_GOALS),$(call stamp,$(TIMED_SCAN)/inputs/$(1),$(2)),$(TIMED_SCAN)/inputs/$(1))
TIMED_NETLISTS := $(call timed_input,netlists,$(PLANE)/6_final.v $(TOP)/6_final.v)
TIMED_CHAINS := $(call timed_input,chains,$(SCAN)/top/expected.txt)
$(foreach corner,$(TIMED_CORNERS),$(eval TIMED_INPUTS_$(corner) := $(call timed_input,$(corner), \
  $(SDF)/btt_top_$(corner).sdf $(BUILD)/timing_sim/synchronizers.tsv $(BUILD)/timing_sim/$(corner)/coverage.tsv \
  $(BUILD)/timing_sim/$(corner)/port_timing.svh)))

# The clock's mean arrival at the registers and the scan ports' windows at each corner, as
# the bench's timed runs read them from the constraints, and the periods of the modes.
timed_define = $(shell sed -n 's/^`define $(2) \([-0-9.]*\)$$/\1/p' $(BUILD)/timing_sim/$(1)/port_timing.svh 2>/dev/null)
timed_ports = +clock_latency_ns=$(call timed_define,$(1),CLOCK_LATENCY_clk) \
  $(foreach port,scan_en scan_in scan_out,+$(port)_min_ns=$(call timed_define,$(1),PORT_MIN_$(port)) \
    +$(port)_max_ns=$(call timed_define,$(1),PORT_MAX_$(port))) \
  +test_mode_max_ns=$(call timed_define,$(1),PORT_MAX_test_mode)
func_period = $(shell sed -n 's/^create_clock -name $(1) -period \([0-9.]*\) .*/\1/p' constraints/btt_top/func.sdc)
TIMED_PERIODS := +shift_period_ns=$(call shift_period,btt_top,clk) +tck_period_ns=$(call shift_period,btt_top,tck) \
  +capture_period_ns=$(call func_period,clk) +capture_aclk_period_ns=$(call func_period,aclk)

# a plusarg without a value fails the run before it starts
# arguments: plusargs
define timed_arguments
for argument in $(1); do case $$argument in *=) echo "no value for $$argument"; exit 1;; esac; done
endef

# file lists
TIMED_BENCH := tb/timing/btt_timing_pkg.sv tb/timing/btt_sram_1p_bench.sv tb/timing/btt_sram_2p_bench.sv \
  tb/timing/btt_register_count.sv tb/timing/btt_timing_binds.sv
TIMED_DESIGN = $(SCAN_TOP_MODELS) $(PLANE)/6_final.v $(TOP)/6_final.v

$(TIMED_RESET)/sources.f: $(TIMED_BENCH) tb/timing/btt_reset_timing_tb.sv $(TIMED_NETLISTS)
	mkdir -p $(@D)
	printf '%s\n' $(TIMED_BENCH) tb/timing/btt_reset_timing_tb.sv $(TIMED_DESIGN) > $@

$(TIMED_SCAN)/shift.f: tb/scan_shift_tb.sv $(TIMED_NETLISTS)
	mkdir -p $(@D)
	printf '%s\n' $(TIMED_DESIGN) tb/scan_shift_tb.sv > $@

$(TIMED_SCAN)/capture.f: $(TIMED_BENCH) tb/timing/scan_capture_tb.sv $(TIMED_NETLISTS)
	mkdir -p $(@D)
	printf '%s\n' $(TIMED_BENCH) tb/timing/scan_capture_tb.sv $(TIMED_DESIGN) > $@

# Each corner's delays as the bench's timed runs take them, for the netlist under its own
# name: the checks' conditions off, the memories' test clocks with the read delays of their
# functional clocks and the data checks of the synchronizers' first stages zeroed.
$(TIMED_SCAN)/btt_top_%.sdf: $(TIMED_SCAN)/inputs/% tools/timing_sim_sdf.py
	mkdir -p $(@D)
	test -n "$(findstring --strip-check-conditions,$(TIMING_SIM_SDF_OPTIONS))" \
	  || { echo "the bench's timed SDF options are not defined"; false; }
	python3 tools/timing_sim_sdf.py $(SDF)/btt_top_$*.sdf $@.part $(filter-out --top-celltype btt_top_timed,$(TIMING_SIM_SDF_OPTIONS)) \
	  --summary $(TIMED_SCAN)/btt_top_$*.txt
	mv $@.part $@

# One run of the flat netlist at a corner's delays, with every check of the cell and memory
# models on and a violation making its register unknown. The wall time ends the log.
# arguments: corner, design scope, file list, top, plusargs, run without extension
define timed_run
mkdir -p $(dir $(6))
start=$$(date +%s); status=0; \
poppy sim --threads $(TIMED_THREADS) --build-threads $(TIMED_THREADS) --timescale 1ns/1ps +neg_tchk -tchk_xgen \
  -sdf_port_wires -sdf $(TIMED_DELAYS_$(1)):$(2)=$(TIMED_SCAN)/btt_top_$(1).sdf -f $(3) --top $(4) $(5) \
  -tchk_report $(6).tchk > $(6).log 2>&1 || status=$$?; \
echo "wall $$(( $$(date +%s) - start )) s, $(TIMED_THREADS) threads, exit $$status" >> $(6).log
endef

# the same without delays or checks
# arguments: file list, top, plusargs, run without extension
define untimed_run
mkdir -p $(dir $(4))
start=$$(date +%s); status=0; \
poppy sim --threads $(TIMED_THREADS) --build-threads $(TIMED_THREADS) --timescale 1ns/1ps -nospecify \
  -f $(1) --top $(2) $(3) > $(4).log 2>&1 || status=$$?; \
echo "wall $$(( $$(date +%s) - start )) s, $(TIMED_THREADS) threads, exit $$status" >> $(4).log
endef

# A timed run passes when the simulator ended well, the testbench passed, the annotation
# check passed and no timing check was violated. The summary stays beside the log.
# arguments: corner, run without extension, log, pass line, fail lines, lines to show
define timed_verdict
status=0; \
grep -qE '^wall .* exit 0$$' $(3) || status=1; \
grep -qE '$(4)' $(3) || status=1; \
! grep -qE '$(5)' $(3) || status=1; \
python3 tools/sdf_annotation_check.py --log $(3) --allowed tools/sdf_annotation_allowed.tsv \
  --coverage $(BUILD)/timing_sim/$(1)/coverage.tsv --sdf $(TIMED_SCAN)/btt_top_$(1).sdf > $(2).annotation 2>&1 || status=1; \
python3 tools/tchk_verdict.py $(2).tchk --log $(3) --xgen > $(2).checks 2>&1 || status=1; \
{ echo "$(notdir $(2)): $$(test $$status -eq 0 && echo PASS || echo FAIL), $$(sed -n 's/^wall //p' $(3))"; \
  grep -E '$(6)' $(3) || true; grep -E '^(SDF|allowed)' $(2).annotation || cat $(2).annotation; \
  grep -vE '^first violations|^  [0-9]' $(2).checks; } > $(2).summary; \
cat $(2).summary; exit $$status
endef

.PHONY: timing-sim-reset timing-sim-scan timing-sim-scan-bad timing-sim-reset-bad

# reset check from a random start state, each reset alone and all together
TIMED_RESET_RUNS := $(foreach corner,$(TIMED_CORNERS),$(foreach order,$(TIMED_ORDERS),$(TIMED_RESET)/$(corner)-$(order)))
TIMED_RESET_ARGS = +seed=$(TIMED_SEED) +timed +chains=$(SCAN)/top/expected.txt \
  +shift_period_ns=$(call shift_period,btt_top,clk) $(call timed_ports,$(1))
TIMED_RESET_SHOW := ^(resets|XCHECK (start|[0-9]|PASS|FAIL|[a-z_]+ unknown))

define timed_reset_rule
$(TIMED_RESET)/$(1)-$(2).pass: $(TIMED_RESET)/sources.f $(TIMED_SCAN)/btt_top_$(1).sdf $(TIMED_CHAINS) $(TIMED_SCAN)/inputs/$(1) \
  tools/sdf_annotation_check.py tools/sdf_annotation_allowed.tsv tools/tchk_verdict.py
	$$(call timed_arguments,$$(call TIMED_RESET_ARGS,$(1)))
	$$(call timed_run,$(1),btt_reset_timing_tb.dut,$(TIMED_RESET)/sources.f,btt_reset_timing_tb,+order=$(2) $$(call TIMED_RESET_ARGS,$(1)),$(TIMED_RESET)/$(1)-$(2))
	$$(call timed_verdict,$(1),$(TIMED_RESET)/$(1)-$(2),$(TIMED_RESET)/$(1)-$(2).log,^XCHECK PASS,^XCHECK FAIL,$$(TIMED_RESET_SHOW))
	cp $(TIMED_RESET)/$(1)-$(2).summary $$@
endef
$(foreach corner,$(TIMED_CORNERS),$(foreach order,$(TIMED_ORDERS),$(eval $(call timed_reset_rule,$(corner),$(order)))))

timing-sim-reset:
	$(TIMED_MAKE) $(addsuffix .pass,$(TIMED_RESET_RUNS)) || true
	for run in $(TIMED_RESET_RUNS); do cat $$run.summary 2> /dev/null || echo "$$(basename $$run): no result"; done
	for run in $(TIMED_RESET_RUNS); do test -f $$run.pass || { echo "$$run failed"; exit 1; }; done

# scan shift through every chain at the shift period, with the locked testbench
TIMED_SHIFT_ARGS := -DSCAN_TOP +chains=$(SCAN)/top/expected.txt +seed=$(TIMED_SEED) \
  +period_ns=$(call shift_period,btt_top,clk) +aclk_period_ns=$(call shift_period,btt_top,aclk) \
  +tck_period_ns=$(call shift_period,btt_top,tck)
TIMED_SHIFT_SHOW := ^(chain|MISMATCH|SCAN)

define timed_shift_rule
$(TIMED_SCAN)/shift-$(1).pass: $(TIMED_SCAN)/shift.f $(TIMED_SCAN)/btt_top_$(1).sdf $(TIMED_CHAINS) \
  tools/sdf_annotation_check.py tools/sdf_annotation_allowed.tsv tools/tchk_verdict.py
	$$(call timed_run,$(1),scan_shift_tb.dut,$(TIMED_SCAN)/shift.f,scan_shift_tb,$$(TIMED_SHIFT_ARGS),$(TIMED_SCAN)/shift-$(1))
	$$(call timed_verdict,$(1),$(TIMED_SCAN)/shift-$(1),$(TIMED_SCAN)/shift-$(1).log,^SCAN PASS$$$$,^(SCAN FAIL|MISMATCH),$$(TIMED_SHIFT_SHOW))
	cp $(TIMED_SCAN)/shift-$(1).summary $$@
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_shift_rule,$(corner))))

# Capture: the chains loaded at random, two clk pulses at the core period, then unloaded,
# at each corner, and the same without delays for the reference, with the slow corner's port
# timing, which without delays only orders the ports' changes between the edges.
#
# The random load puts the BIST controllers and memory ports in states that operation never
# reaches: a memory's BIST enable can change at an edge where it is accessed, and the two
# ports of a two-port memory can write and read one word at one edge. No timing check covers
# either, and the timed models settle them by picoseconds of their delayed clocks where the
# models without delays take the old values. The reference of the verdict makes such accesses
# unknown, so their bits are left out and counted; the plain reference is compared beside it.
TIMED_CAPTURE_ARGS = +chains=$(SCAN)/top/expected.txt +seed=$(TIMED_SEED) $(TIMED_PERIODS) $(call timed_ports,$(1))
TIMED_CAPTURE_SHOW := ^(loaded|launch|memories|memory|scan_out|chain|MISMATCH|CAPTURE)
TIMED_REFERENCE_reference := +undefined_unknown
TIMED_REFERENCE_plain :=

define timed_reference_rule
$(TIMED_SCAN)/capture-$(1).unload: $(TIMED_SCAN)/capture.f $(TIMED_CHAINS) $(TIMED_SCAN)/inputs/slow
	$$(call timed_arguments,$$(call TIMED_CAPTURE_ARGS,slow))
	$$(call untimed_run,$(TIMED_SCAN)/capture.f,scan_capture_tb,$$(call TIMED_CAPTURE_ARGS,slow) $(TIMED_REFERENCE_$(1)) +unload=$$@.part,$(TIMED_SCAN)/capture-$(1))
	grep -E '^(loaded|launch|unloaded|memories|memory|CAPTURE|wall)' $(TIMED_SCAN)/capture-$(1).log
	grep -qE '^wall .* exit 0$$$$' $(TIMED_SCAN)/capture-$(1).log
	mv $$@.part $$@
endef
$(foreach reference,reference plain,$(eval $(call timed_reference_rule,$(reference))))

# comparison of an unload with a reference
# arguments: unload, reference, log
define capture_compare
poppy sim --threads 1 --timescale 1ns/1ps tb/timing/scan_capture_compare.sv --top scan_capture_compare \
  +unload=$(1) +reference=$(2) > $(3) 2>&1 || echo "CAPTURE FAIL simulator exit $$?" >> $(3)
endef

# the flop at each mismatch that the comparison lists, from the chain trace
# arguments: comparison log, output
define name_mismatches
awk 'FNR == NR { if ($$1 == "flop") flop[$$2 " " $$3] = $$4; next } \
  /^MISMATCH/ { split($$0, word, "[ :,]+"); print $$0, flop[word[3] " " word[5]] }' $(SCAN)/top/chains.txt $(1) > $(2)
endef

# arguments: corner, run name, reference
define timed_capture_rule
$(TIMED_SCAN)/$(2).pass: $(TIMED_SCAN)/capture-$(1).unload $(TIMED_SCAN)/capture-$(3).unload \
  tb/timing/scan_capture_compare.sv tools/sdf_annotation_check.py tools/sdf_annotation_allowed.tsv tools/tchk_verdict.py
	$$(call capture_compare,$$<,$(TIMED_SCAN)/capture-$(3).unload,$(TIMED_SCAN)/$(2).compare)
	$$(call name_mismatches,$(TIMED_SCAN)/$(2).compare,$(TIMED_SCAN)/$(2).mismatches)
	{ cat $(TIMED_SCAN)/capture-$(1).log; echo "against capture-$(3).unload"; cat $(TIMED_SCAN)/$(2).mismatches; \
	  grep -v '^MISMATCH' $(TIMED_SCAN)/$(2).compare; } > $(TIMED_SCAN)/$(2).result
	cp $(TIMED_SCAN)/capture-$(1).tchk $(TIMED_SCAN)/$(2).tchk
	$$(call timed_verdict,$(1),$(TIMED_SCAN)/$(2),$(TIMED_SCAN)/$(2).result,^CAPTURE PASS,^(CAPTURE FAIL|MISMATCH),^against|$$(TIMED_CAPTURE_SHOW))
	cp $(TIMED_SCAN)/$(2).summary $$@
endef

define timed_capture_run_rule
$(TIMED_SCAN)/capture-$(1).unload: $(TIMED_SCAN)/capture.f $(TIMED_SCAN)/btt_top_$(1).sdf $(TIMED_CHAINS) $(TIMED_SCAN)/inputs/$(1)
	$$(call timed_arguments,$$(call TIMED_CAPTURE_ARGS,$(1)))
	$$(call timed_run,$(1),scan_capture_tb.dut,$(TIMED_SCAN)/capture.f,scan_capture_tb,$$(call TIMED_CAPTURE_ARGS,$(1)) +timed +unload=$$@.part,$(TIMED_SCAN)/capture-$(1))
	grep -q '^CAPTURE UNLOADED' $(TIMED_SCAN)/capture-$(1).log
	mv $$@.part $$@
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_capture_run_rule,$(corner))))
$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_capture_rule,$(corner),capture-$(corner)-verdict,reference)))
$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_capture_rule,$(corner),capture-$(corner)-plain,plain)))

TIMED_SCAN_RUNS := $(foreach corner,$(TIMED_CORNERS),$(TIMED_SCAN)/shift-$(corner) $(TIMED_SCAN)/capture-$(corner)-verdict \
  $(TIMED_SCAN)/capture-$(corner)-plain)

timing-sim-scan:
	$(TIMED_MAKE) $(addsuffix .pass,$(TIMED_SCAN_RUNS)) || true
	for run in $(TIMED_SCAN_RUNS); do cat $$run.summary 2> /dev/null || echo "$$(basename $$run): no result"; done
	for run in $(TIMED_SCAN_RUNS); do test -f $$run.pass || { echo "$$run failed"; exit 1; }; done

# Failing cases of the capture comparison, against the reference itself: one known bit
# flipped, one bit of the unload made unknown, and two chains swapped.
TIMED_SCAN_BAD := $(TIMED_SCAN)/bad

# copy of an unload with one bit changed, which must be known
# arguments: chain, position from scan_in, new value or flip, input, output
define unload_edit
awk -v chain=$(1) -v position=$(2) -v value=$(3) '$$1 == "chain" && $$2 == chain { \
    place = $$3 - position; old = substr($$4, place, 1); \
    if (old != "0" && old != "1") { print "bit " position " of chain " chain " is not known" > "/dev/stderr"; exit 1 } \
    new = value == "flip" ? (old == "0" ? "1" : "0") : value; \
    $$4 = substr($$4, 1, place - 1) new substr($$4, place + 1) } { print }' $(4) > $(5)
endef

timing-sim-scan-bad: $(TIMED_SCAN)/capture-plain.unload tb/timing/scan_capture_compare.sv tests/cases/scan_capture_bad.expected
	mkdir -p $(TIMED_SCAN_BAD)
	$(call unload_edit,3,2000,flip,$<,$(TIMED_SCAN_BAD)/flip.unload)
	$(call unload_edit,5,100,x,$<,$(TIMED_SCAN_BAD)/unknown.unload)
	awk '{ bits[NR] = $$4; line[NR] = $$0 } $$2 == 2 { two = NR } $$2 == 3 { three = NR } \
	  END { for (n = 1; n <= NR; n++) { $$0 = line[n]; if (n == two) $$4 = bits[three]; if (n == three) $$4 = bits[two]; print } }' \
	  $< > $(TIMED_SCAN_BAD)/swap.unload
	$(call capture_compare,$<,$(TIMED_SCAN_BAD)/flip.unload,$(TIMED_SCAN_BAD)/flip.log)
	$(call capture_compare,$(TIMED_SCAN_BAD)/unknown.unload,$<,$(TIMED_SCAN_BAD)/unknown.log)
	$(call capture_compare,$<,$(TIMED_SCAN_BAD)/swap.unload,$(TIMED_SCAN_BAD)/swap.log)
	for case in flip unknown swap; do \
	  ! grep -q '^CAPTURE PASS' $(TIMED_SCAN_BAD)/$$case.log || { echo "the comparison passed the $$case case"; exit 1; }; \
	  sed -nE -e 's/^(MISMATCH chain [0-9]+ position [0-9]+): unloaded x,.*/\1 unloaded x/p' \
	    -e 's/^(MISMATCH chain [0-9]+ position [0-9]+): unloaded [01],.*/\1/p' \
	    -e 's/^chain ([0-9]+): .* ([1-9][0-9]*) mismatches$$/mismatch chain \1/p' \
	    -e 's/^CAPTURE FAIL .* ([0-9]+ mismatches)$$/CAPTURE FAIL \1/p' $(TIMED_SCAN_BAD)/$$case.log \
	    > $(TIMED_SCAN_BAD)/$$case.reasons; \
	  if [ $$case = swap ]; then grep '^mismatch chain' $(TIMED_SCAN_BAD)/$$case.reasons; \
	  else cat $(TIMED_SCAN_BAD)/$$case.reasons; fi | sed "s/^/$$case: /"; \
	done > $(TIMED_SCAN_BAD)/reasons.txt
	cat $(TIMED_SCAN_BAD)/reasons.txt
	diff $(TIMED_SCAN_BAD)/reasons.txt tests/cases/scan_capture_bad.expected

# A reset run without the scan load starts from X, and must fail on its start state alone.
TIMED_RESET_BAD := $(TIMED_RESET)/bad

timing-sim-reset-bad: $(TIMED_RESET)/sources.f $(TIMED_SCAN)/btt_top_fast.sdf tests/cases/reset_timing_bad.expected
	$(call timed_arguments,$(call TIMED_RESET_ARGS,fast))
	$(call timed_run,fast,btt_reset_timing_tb.dut,$(TIMED_RESET)/sources.f,btt_reset_timing_tb,+order=together +load_cycles=0 $(call TIMED_RESET_ARGS,fast),$(TIMED_RESET_BAD)/no_load)
	grep -E '$(TIMED_RESET_SHOW)|^wall' $(TIMED_RESET_BAD)/no_load.log
	! grep -q '^XCHECK PASS' $(TIMED_RESET_BAD)/no_load.log || { echo "the check passed a start from X"; exit 1; }
	grep -oE '^XCHECK FAIL (the start state is not random|[a-z_]+ is [01xz]|no [a-z ]+)' $(TIMED_RESET_BAD)/no_load.log \
	  | sort -u > $(TIMED_RESET_BAD)/reasons.txt
	diff $(TIMED_RESET_BAD)/reasons.txt tests/cases/reset_timing_bad.expected
