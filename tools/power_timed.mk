.PHONY: power-ratio-timed power-timed-windows power-timed-bad

# power windows from a timing simulation of the flat netlist, typical corner
POWER_TIMED := $(BUILD)/power_timed
POWER_TIMED_SDF := $(BUILD)/sdf/btt_top_typ.sdf
POWER_TIMED_THREADS ?= 4

# The simulator refuses two states together with SDF or -initreg, so these runs are in four
# states. -initreg gives the registers a random start, and the module below draws the
# memories' contents and output registers, which it leaves unknown. A register whose data
# changes while its clock is still unknown after time 0 turns unknown all the same, and
# where nothing loads it again it stays so, so each window's unknown values are counted.
$(POWER_TIMED)/sram_start.sv: $(PLANE)/6_final.v $(TOP)/6_final.v
	mkdir -p $(POWER_TIMED)
	awk 'FNR == 1 {file++} \
	  file == 2 && $$1 == "btt_plane" {planes[++partitions] = $$2} \
	  $$1 ~ /^RM_IHPSG13_/ {count++; level[count] = file; cell[count] = $$1; name[count] = $$2} \
	  END {print "module sram_start;"; print "  initial begin"; \
	    for (i = 1; i <= count; i++) { \
	      core = cell[i] ~ /_1P_/ ? "i_SRAM_1P_behavioral_bm_bist" : "i_SRAM_2P_behavioral_bm_bist"; \
	      split(cell[i] ~ /_1P_/ ? "memory dr_r" : "mem_arr dr_a_r dr_b_r", state, " "); \
	      copies = level[i] == 1 ? partitions : 1; \
	      for (j = 1; j <= copies; j++) { \
	        path = "btt_activity.bench.dut." (level[i] == 1 ? planes[j] "." : "") name[i] " ." core; \
	        print "    foreach (" path "." state[1] "[word]) " path "." state[1] "[word] = {$$urandom, $$urandom};"; \
	        for (k = 2; k in state; k++) print "    " path "." state[k] " = {$$urandom, $$urandom};"}} \
	    print "  end"; print "endmodule"; \
	    if (partitions != 4 || count != 6) {print "expected 4 partitions and 6 memory masters" > "/dev/stderr"; exit 1}}' \
	  $(PLANE)/6_final.v $(TOP)/6_final.v > $@

# The delays are the SDF's maximum values of the typical corner. The timing checks only
# report, and their report is kept.
# arguments: scope of the SDF, plusargs, log, further options
define timed_simulate
poppy sim --threads $(POWER_TIMED_THREADS) --build-threads $(POWER_TIMED_THREADS) --timescale 1ns/1ps \
  -sdf max:$(1)=$(POWER_TIMED_SDF) -initreg random:1 --seed 1 $(4) \
  -f $(POWER)/activity.f $(POWER_TIMED)/sram_start.sv --top btt_activity --top sram_start $(2) > $(3) 2>&1
endef

# The simulator's summary of the SDF must show every cell matched, every path applied and
# no parse error.
# arguments: log
define timed_annotation
awk '/^\[sdf\] / {summaries++; line = $$0} \
  END {if (summaries != 1 || !match(line, /cells [0-9]+\/[0-9]+ /)) {print "FAIL SDF summary not found or not understood"; exit 1} \
    split(substr(line, RSTART + 6, RLENGTH - 7), cells, "/"); \
    if (!match(line, /IOPATH [0-9]+ \([0-9]+ applied\)/)) {print "FAIL SDF summary not understood"; exit 1} \
    split(substr(line, RSTART + 7, RLENGTH - 16), paths, " \\("); \
    if (cells[1] != cells[2]) print "FAIL SDF cells not matched: " cells[2] - cells[1] " of " cells[2]; \
    if (paths[1] != paths[2]) print "FAIL SDF paths not applied: " paths[1] - paths[2] " of " paths[1]; \
    if (line !~ /parse errors 0;/) print "FAIL SDF parse errors"; \
    exit cells[1] != cells[2] || paths[1] != paths[2] || line !~ /parse errors 0;/}' $(1)
endef

# One window, checked as the activity runs are.
# arguments: window, test, seed, start in ns, length in ns, figure of the steady state
define timed_window
$(call timed_simulate,btt_activity.bench.dut,+test=$(2) +seed=$(3) $(BENCH_PERIOD) +window_from_ns=$(4) +window_ns=$(5) \
  +vcd=$(POWER_TIMED)/$(1)_run.vcd,$(POWER_TIMED)/$(1).log,-tchk_report $(POWER_TIMED)/$(1)_checks.tsv)
grep -E '^(poppy: warning|\[sdf\]|\[tchk\])' $(POWER_TIMED)/$(1).log
$(call timed_annotation,$(POWER_TIMED)/$(1).log)
grep -vE '^\[(sdf|tchk)\] ' $(POWER_TIMED)/$(1).log > $(POWER_TIMED)/$(1)_bench.log
$(BENCH_VERDICT) $(POWER_TIMED)/$(1)_bench.log
awk -v from=$(4) -v figure=$(6) '$$1 == "FIGURE" && $$2 == figure {start = $$3} $$1 == "WINDOW" && $$2 == "to_ns" {closed = 1} \
  END {if (!closed) {print "window not closed before the run ended"; exit 1} \
       if (figure != "" && (start == "" || start > from)) {print "window starts before " figure; exit 1}}' $(POWER_TIMED)/$(1).log
awk -F '\t' -v from=$$(( $(4) * 1000 )) -v end=$$(( ($(4) + $(5)) * 1000 )) 'FNR > 1 && $$1 >= from && $$1 <= end {count[$$3 " " $$4]++} \
  END {for (key in count) {print "$(1) window timing check " key ": " count[key]; total += count[key]} \
       print "$(1) window timing checks missed: " total + 0}' $(POWER_TIMED)/$(1)_checks.tsv
grep -qE '^\$$timescale 1 ?ps' $(POWER_TIMED)/$(1)_run.vcd
$(call cut_dump,$(POWER_TIMED)/$(1)_run.vcd,$(4) + $(5),$(POWER_TIMED)/$(1).vcd)
rm $(POWER_TIMED)/$(1)_run.vcd
awk '/^\$$dumpvars/ {start = 1; next} start && /^\$$end/ {start = 0; next} /^[#$$]/ {next} \
  {value = $$0 ~ /^b/ ? $$1 : substr($$0, 1, 1); unknown = value ~ /[xXzZ]/} \
  unknown && start {first++} unknown && !start {later++} \
  END {printf "$(1) window unknown values: %d at its start, %d changes to unknown in it\n", first, later}' $(POWER_TIMED)/$(1).vcd
endef

POWER_TIMED_INPUTS := $(POWER)/activity.f $(POWER_TIMED)/sram_start.sv $(POWER_TIMED_SDF)

$(POWER_TIMED)/full.vcd: $(POWER_TIMED_INPUTS)
	$(call timed_window,full,workload,1,168000,14400,)

$(POWER_TIMED)/idle.vcd: $(POWER_TIMED_INPUTS)
	$(call timed_window,idle,idle,3,10000,14400,idle_from_ns)

$(POWER_TIMED)/partial.vcd: $(POWER_TIMED_INPUTS)
	$(call timed_window,partial,partial,4,20000,14400,partial_from_ns)

power-timed-windows: $(POWER_TIMED)/full.vcd $(POWER_TIMED)/idle.vcd $(POWER_TIMED)/partial.vcd

$(POWER_TIMED)/power_ratio.log: $(POWER_TIMED)/full.vcd $(POWER_TIMED)/idle.vcd $(POWER_TIMED)/partial.vcd $(TOP_TYP_SPEF) \
  $(PLANE_VIEWS)/btt_plane_typ.lib $(POWER_LIBS) scripts/power_ratio.tcl
	POWER_FULL_VCD=$(POWER_TIMED)/full.vcd POWER_IDLE_VCD=$(POWER_TIMED)/idle.vcd POWER_PARTIAL_VCD=$(POWER_TIMED)/partial.vcd \
	  POWER_REPORTS=$(POWER_TIMED) $(POWER_RATIO) > $@.run 2>&1 && status=0 || status=$$?; echo "exit $$status" >> $@.run
	mv $@.run $@

power-ratio-timed: $(POWER_TIMED)/power_ratio.log
	grep -E '^(idle|partial|full|FAIL|power ratios)' $<
	tail -1 $< | grep -qx 'exit 0'

# The SDF given one level too high must fail the annotation check. The run stops after
# 0.1 us, once the SDF has been read.
power-timed-bad: $(POWER_TIMED_INPUTS)
	mkdir -p $(POWER_TIMED)/bad
	$(call timed_simulate,btt_activity.bench,+test=idle +seed=3 $(BENCH_PERIOD) +window_from_ns=10000 +window_ns=14400 \
	  +vcd=$(POWER_TIMED)/bad/idle_run.vcd,$(POWER_TIMED)/bad/idle.log,-timeout 100000) || true
	$(call timed_annotation,$(POWER_TIMED)/bad/idle.log) > $(POWER_TIMED)/bad/annotation.txt \
	  && { cat $(POWER_TIMED)/bad/annotation.txt; echo "the annotation check passed an SDF on the wrong scope"; exit 1; } || true
	diff $(POWER_TIMED)/bad/annotation.txt tests/cases/power_timed_scope.expected
