.PHONY: fill-extraction

FILL_PARASITICS := $(BUILD)/fill_extraction
FILL_LEVELS := plane top
FILL_SETS := unfilled filled grounded
FILL_CORNERS := slow fast
LAYOUT_SCRIPT = $(LAYOUT) -threads $(THREADS) -no_splash -exit
CLOCK_ARRIVALS = sta -no_splash -no_init -exit scripts/clock_arrivals.tcl
SPEF_COMPARE = python3 scripts/spef_compare.py

# nets listed by name in the tables
FILL_NETS_plane := clknet_0__00258_ u_ring.u_ring_odd.b_dout_q[31] u_ring.u_ring_even.b_dout_q[24] net5466 \
  clknet_leaf_138__00258_
FILL_NETS_top := clknet_0_clk net3379 clk

# parasitics of each set for the flat sessions, the top's and then the partition's
FILL_SPEF_unfilled = $(TOP)/6_5_finish_routed $(PLANE)/6_5_finish_routed
FILL_SPEF_filled = $(TOP)/6_final_routed $(PLANE_VIEWS)/btt_plane
FILL_SPEF_grounded = $(FILL_PARASITICS)/top/grounded_fill $(FILL_PARASITICS)/plane/grounded_fill

# arguments: log file
define fill_log_tail
|| { tail -20 $(1); false; }
endef

fill-extraction: gds-top views-plane
	rm -rf $(FILL_PARASITICS)
	mkdir -p $(FILL_PARASITICS)
	date +%s > $(FILL_PARASITICS)/start

# each level with its fill, without it, with Metal4 fill alone, with the fill on the ground net, and
# without fill and decap cells
	$(foreach level,$(FILL_LEVELS),FILL_LEVEL=$(level) FLOW_BUILD=$(BUILD)/btt_$(level) FILL_OUT=$(FILL_PARASITICS)/$(level) \
	  $(LAYOUT_SCRIPT) scripts/fill_extraction.tcl > $(FILL_PARASITICS)/extraction_$(level).log 2>&1 \
	  $(call fill_log_tail,$(FILL_PARASITICS)/extraction_$(level).log);)
	$(foreach level,$(FILL_LEVELS), \
	  $(SPEF_COMPARE) $(foreach net,$(FILL_NETS_$(level)),--net '$(net)') --top 5 \
	    --label without_fill --label with_fill --label grounded \
	    $(foreach name,without_fill with_fill grounded_fill,$(FILL_PARASITICS)/$(level)/$(name).spef) \
	    > $(FILL_PARASITICS)/compare_$(level).txt; \
	  $(SPEF_COMPARE) $(foreach net,$(FILL_NETS_$(level)),--net '$(net)') --top 3 \
	    --label before_fill --label without_decaps --label without_fill \
	    $(foreach name,before_fill without_decaps without_fill,$(FILL_PARASITICS)/$(level)/$(name).spef) \
	    > $(FILL_PARASITICS)/decaps_$(level).txt; \
	  python3 scripts/fill_layer_probe.py $(foreach name,without_fill probe_fill probe_grounded,$(FILL_PARASITICS)/$(level)/$(name).spef) \
	    $(FILL_PARASITICS)/$(level)/probe_nets.txt > $(FILL_PARASITICS)/probe_$(level).txt;)

# clock nets, their distance to the fill and their capacitance at the slow corner
	$(foreach level,$(FILL_LEVELS),CLOCK_LEVEL=$(level) CLOCK_BUILD=$(BUILD)/btt_$(level) \
	  CLOCK_REPORT=$(FILL_PARASITICS)/clock_nets_$(level).txt $(LAYOUT_SCRIPT) scripts/clock_fill.tcl \
	  > $(FILL_PARASITICS)/clock_nets_$(level).log 2>&1 $(call fill_log_tail,$(FILL_PARASITICS)/clock_nets_$(level).log); \
	  $(SPEF_COMPARE) --nets $(FILL_PARASITICS)/clock_nets_$(level).txt --table $(FILL_PARASITICS)/clock_caps_$(level).txt \
	    --label before --label after --label grounded $(BUILD)/btt_$(level)/6_5_finish_routed_slow.spef \
	    $(BUILD)/btt_$(level)/6_final_routed_slow.spef $(FILL_PARASITICS)/$(level)/grounded_fill_slow.spef \
	    > $(FILL_PARASITICS)/clock_compare_$(level).txt;)

# flat timing and clock arrivals of each set, one session for each on one thread
	printf '%s %s %s %s %s\n' $(foreach kind,timing arrivals,$(foreach set,$(FILL_SETS),$(foreach corner,$(FILL_CORNERS), \
	  $(kind) $(set) $(corner) $(FILL_SPEF_$(set))))) \
	  | xargs -P $(THREADS) -L 1 sh -c 'if [ $$0 = timing ]; then command="$(FLAT_TIMING)"; else command="$(CLOCK_ARRIVALS)"; fi; \
	    $(FLAT_INPUTS) CHECK_SPEF=$$3 CHECK_PLANE_SPEF=$$4 CHECK_MODE=func CHECK_CORNER=$$2 \
	    CHECK_SDC=constraints/btt_top/func.sdc CHECK_REPORT=$(FILL_PARASITICS)/timing_$$1_$$2.rpt \
	    ARRIVAL_FILE=$(FILL_PARASITICS)/arrivals_$$1_$$2.txt $$command > $(FILL_PARASITICS)/$$0_$$1_$$2.log 2>&1 \
	    || { tail -5 $(FILL_PARASITICS)/$$0_$$1_$$2.log; echo "$$0 $$1 $$2 failed"; exit 1; }'
	$(foreach set,$(FILL_SETS),CHECK_SUMMARY="$(foreach corner,$(FILL_CORNERS),$(FILL_PARASITICS)/timing_$(set)_$(corner).rpt)" \
	  CHECK_RECORD=runs/signoff.csv CHECK_REPORT=$(FILL_PARASITICS)/timing_$(set).rpt $(FLAT_TIMING) \
	  > $(FILL_PARASITICS)/timing_$(set).log 2>&1 $(call fill_log_tail,$(FILL_PARASITICS)/timing_$(set).log);)
	$(foreach set,filled grounded,$(foreach corner,$(FILL_CORNERS), \
	  ARRIVAL_BEFORE=$(FILL_PARASITICS)/arrivals_unfilled_$(corner).txt ARRIVAL_AFTER=$(FILL_PARASITICS)/arrivals_$(set)_$(corner).txt \
	  ARRIVAL_REPORT=$(FILL_PARASITICS)/arrival_changes_$(set)_$(corner).rpt $(CLOCK_ARRIVALS) \
	  > $(FILL_PARASITICS)/arrival_changes_$(set)_$(corner).log 2>&1 \
	  $(call fill_log_tail,$(FILL_PARASITICS)/arrival_changes_$(set)_$(corner).log);))

# summary
	python3 scripts/fill_summary.py $(FILL_PARASITICS)
	cat $(FILL_PARASITICS)/summary.txt
