SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BUILD ?= build
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

PLANE := $(BUILD)/btt_plane
TOP := $(BUILD)/btt_top

PLANE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/plane/*.sv))
TOP_RTL ?= $(PLANE_RTL) $(sort $(wildcard rtl/top/*.sv))
PLANE_SDC ?= constraints/btt_plane/func.sdc
# every constraint file that a partition stage reads: its mode file and the common file it sources
PLANE_SDC_FILES = $(PLANE_SDC) constraints/btt_plane/common.sdc
TOP_SDC ?= constraints/btt_top/func.sdc
TOP_SDC_FILES = $(TOP_SDC) constraints/btt_top/common.sdc

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PLANE_MEMORIES := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PLANE_LIBS := $(CELL_LIB) $(foreach memory,$(PLANE_MEMORIES),$(KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
PLANE_LEFS := $(foreach memory,$(PLANE_MEMORIES),$(KIT)/sg13g2_sram/lef/$(memory).lef)
TOP_LEFS := $(foreach memory,$(TOP_MEMORIES),$(KIT)/sg13g2_sram/lef/$(memory).lef) $(PLANE)/btt_plane.lef

COMMON_FLOW := flow/common/kit.tcl flow/common/open.tcl tools/tools.mk

# Each stage depends on a stamp that holds the hash of its inputs' content. The stamp is
# rewritten only when that hash changes, so a new checkout with new file dates redoes nothing.
# arguments: stamp file, input files, further words that the stage depends on
define stamp
$(shell mkdir -p $(dir $(1)); \
  hash=$$( { echo '$(strip $(3))'; for file in $(2); do echo "$$file"; cat "$$file" 2>/dev/null || echo missing; done; } \
    | sha256sum | cut -d' ' -f1 ); \
  [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] || echo "$$hash" > $(1))$(1)
endef

.PHONY: all synth synth-plane synth-top place-plane place-top equivalence-plane \
  cts-plane route-plane gds-plane views-plane signoff-plane signoff-top check-clock-tree-plane check-clock-tree-bad \
  check-floorplan check-floorplan-plane check-floorplan-top check-floorplan-bad cells pictures clean-plane clean-top \
  cts-top route-top gds-top views-top congestion-top

all: place-plane place-top

synth: synth-plane synth-top
synth-plane: $(PLANE)/1_synth.v
synth-top: $(TOP)/1_synth.v
place-plane: $(PLANE)/5_place.odb $(PLANE)/btt_plane.lef $(PLANE)/btt_plane_slow.lib
cts-plane: $(PLANE)/6_1_cts.odb
route-plane: $(PLANE)/6_4_eco.odb
gds-plane: $(PLANE)/6_final.gds
views-plane: $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(PLANE)/views/btt_plane$(view))
place-top: $(TOP)/5_place.odb
cts-top: $(TOP)/6_1_cts.odb
route-top: $(TOP)/6_4_eco.odb
gds-top: $(TOP)/6_final.gds
congestion-top: runs/pictures/btt_top_congestion.png

# plane partition
$(PLANE)/1_synth.v: $(call stamp,$(PLANE)/stamps/1_synth,$(PLANE_RTL) $(PLANE_SDC_FILES) tools/synth.tcl flow/plane/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call synthesize,btt_plane,$(PLANE),$(PLANE_RTL),$(PLANE_SDC),flow/plane/settings.tcl,)

$(PLANE)/2_floorplan.odb: $(PLANE)/1_synth.v $(call stamp,$(PLANE)/stamps/2_floorplan,$(PLANE_SDC_FILES) flow/plane/floorplan.tcl flow/plane/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/floorplan.tcl,2_floorplan)

$(PLANE)/3_pdn.odb: $(PLANE)/2_floorplan.odb $(call stamp,$(PLANE)/stamps/3_pdn,$(PLANE_SDC_FILES) flow/plane/pdn.tcl flow/plane/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/pdn.tcl,3_pdn)

$(PLANE)/4_scan.odb: $(PLANE)/3_pdn.odb $(call stamp,$(PLANE)/stamps/4_scan,$(PLANE_SDC_FILES) flow/plane/scan.tcl flow/common/scan_swap.tcl flow/plane/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/scan.tcl,4_scan)

$(PLANE)/5_place.odb: $(PLANE)/4_scan.odb $(call stamp,$(PLANE)/stamps/5_place,$(PLANE_SDC_FILES) flow/plane/place.tcl flow/common/scan_stitch.tcl flow/common/trace.tcl flow/common/gates.tcl flow/plane/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/place.tcl,5_place)
	grep -E '^(wns|tns|worst slack|scan chain)' $(PLANE)/logs/5_place.log

$(PLANE)/btt_plane.lef: $(PLANE)/3_pdn.odb $(call stamp,$(PLANE)/stamps/abstract,$(PLANE_SDC_FILES) flow/plane/abstract.tcl flow/plane/abstract_straps.tcl flow/plane/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/abstract.tcl,abstract)

$(PLANE)/btt_plane_slow.lib: $(PLANE)/5_place.odb $(call stamp,$(PLANE)/stamps/timing_model,$(PLANE_SDC_FILES) flow/plane/timing_model.tcl flow/plane/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/timing_model.tcl,timing_model)

# plane partition after placement
PLANE_LATE_FLOW := flow/plane/settings.tcl flow/plane/route_settings.tcl flow/plane/corners.tcl $(COMMON_FLOW)

$(PLANE)/6_1_cts.odb: $(PLANE)/5_place.odb $(call stamp,$(PLANE)/stamps/6_1_cts,$(PLANE_SDC_FILES) flow/plane/cts.tcl $(PLANE_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/cts.tcl,6_1_cts)
	grep -E '^(root point|fixed|u_ring_|tns|worst slack)' $(PLANE)/logs/6_1_cts.log

$(PLANE)/6_2_grt.odb: $(PLANE)/6_1_cts.odb $(call stamp,$(PLANE)/stamps/6_2_grt,$(PLANE_SDC_FILES) flow/plane/groute.tcl $(PLANE_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/groute.tcl,6_2_grt)
	grep -E '^(wns|tns|worst slack)|GRT-0096|overflow' $(PLANE)/logs/6_2_grt.log

$(PLANE)/6_3_route.odb: $(PLANE)/6_2_grt.odb $(call stamp,$(PLANE)/stamps/6_3_route,$(PLANE_SDC_FILES) flow/plane/route.tcl $(PLANE_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/route.tcl,6_3_route)

$(PLANE)/6_4_eco.odb: $(PLANE)/6_3_route.odb $(call stamp,$(PLANE)/stamps/6_4_eco,$(PLANE_SDC_FILES) flow/plane/eco.tcl $(PLANE_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/eco.tcl,6_4_eco)
	grep -E '^(setup|eco:)' $(PLANE)/logs/6_4_eco.log

# filler cells, then the fill: the routed layout with its fillers, the fill worked out on it
# (decap cells, metal fill for the database, Activ fill and the outline for the GDS), and the
# final database with the fill applied
$(PLANE)/6_5_finish.odb: $(PLANE)/6_4_eco.odb $(call stamp,$(PLANE)/stamps/6_5_finish,$(PLANE_SDC_FILES) flow/plane/finish.tcl flow/common/fill_query.tcl $(PLANE_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/finish.tcl,6_5_finish)

$(PLANE)/6_5_finish.def $(PLANE)/fill/facts.txt: $(PLANE)/6_5_finish.odb ;

# The memories' GDS holds empty placeholders for the cells of its bit array.
PLANE_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach memory,$(PLANE_MEMORIES),$(KIT)/sg13g2_sram/gds/$(memory).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
PLANE_FINAL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(PLANE_LEFS)

# arguments: build folder, settings, LEF files, GDS files
define fill_geometry
klayout -zz -r flow/common/fill.py -rd def_file=$(1)/6_5_finish.def -rd facts_file=$(1)/fill/facts.txt \
  -rd settings=$(2) -rd out_dir=$(1)/fill -rd lef_files="$(3)" -rd gds_files="$(4)" -rd map_file=$(LAYER_MAP) \
  > $(1)/logs/fill_geometry.log 2>&1 || { tail -20 $(1)/logs/fill_geometry.log; false; }
cat $(1)/fill/fill.rpt
endef

$(PLANE)/fill/metal.txt: $(PLANE)/6_5_finish.odb $(call stamp,$(PLANE)/stamps/fill_geometry,flow/common/fill.py flow/plane/fill.json $(PLANE_GDS) $(PLANE_FINAL_LEFS) $(LAYER_MAP),$(PDK_ROOT))
	$(call fill_geometry,$(PLANE),flow/plane/fill.json,$(PLANE_FINAL_LEFS),$(PLANE_GDS))

$(PLANE)/fill/decaps.txt $(PLANE)/fill/front.gds: $(PLANE)/fill/metal.txt ;

$(PLANE)/6_final.odb: $(PLANE)/6_5_finish.odb $(PLANE)/fill/metal.txt $(call stamp,$(PLANE)/stamps/6_final,$(PLANE_SDC_FILES) flow/plane/fill.tcl flow/common/fill_apply.tcl $(PLANE_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/fill.tcl,6_final)
	grep -E '^fill:|Found|violations' $(PLANE)/logs/6_final.log

$(PLANE)/6_final.def $(PLANE)/6_final.v: $(PLANE)/6_final.odb ;

$(PLANE)/6_final.gds: $(PLANE)/6_final.odb $(PLANE)/fill/front.gds $(call stamp,$(PLANE)/stamps/6_final_gds,flow/plane/merge_gds.py $(PLANE_GDS) $(LAYER_MAP),$(PDK_ROOT))
	klayout -zz -r flow/plane/merge_gds.py -rd def_file=$(PLANE)/6_final.def -rd out_file=$@ \
	  -rd lef_files="$(PLANE_FINAL_LEFS)" -rd extra_gds=$(PLANE)/fill/front.gds \
	  -rd gds_files="$(PLANE_GDS)" -rd map_file=$(LAYER_MAP) -rd allow_empty='RM_IHPSG13_[12]P_BITKIT_.*' \
	  > $(PLANE)/logs/6_final_gds.log 2>&1 || { tail -20 $(PLANE)/logs/6_final_gds.log; false; }
	tail -1 $(PLANE)/logs/6_final_gds.log

# hand-off views, each timing corner in a session of its own
PLANE_VIEWS := $(PLANE)/views
PLANE_VIEW_FLOW := flow/plane/views.tcl flow/common/fill_apply.tcl flow/plane/abstract_straps.tcl flow/common/abstract.tcl $(PLANE_LATE_FLOW)

$(PLANE_VIEWS)/btt_plane.lef: export FLOW_VIEW := layout
$(PLANE_VIEWS)/btt_plane.lef: $(PLANE)/6_final.odb $(call stamp,$(PLANE)/stamps/views_layout,$(PLANE_SDC_FILES) $(PLANE_VIEW_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/views.tcl,views_layout)

$(PLANE_VIEWS)/btt_plane_slow.lib: export FLOW_VIEW := slow
$(PLANE_VIEWS)/btt_plane_slow.lib: $(PLANE)/6_final.odb $(call stamp,$(PLANE)/stamps/views_slow,$(PLANE_SDC_FILES) $(PLANE_VIEW_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/views.tcl,views_slow)

$(PLANE_VIEWS)/btt_plane_typ.lib: export FLOW_VIEW := typ
$(PLANE_VIEWS)/btt_plane_typ.lib: $(PLANE)/6_final.odb $(call stamp,$(PLANE)/stamps/views_typ,$(PLANE_SDC_FILES) $(PLANE_VIEW_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/views.tcl,views_typ)

$(PLANE_VIEWS)/btt_plane_fast.lib: export FLOW_VIEW := fast
$(PLANE_VIEWS)/btt_plane_fast.lib: $(PLANE)/6_final.odb $(call stamp,$(PLANE)/stamps/views_fast,$(PLANE_SDC_FILES) $(PLANE_VIEW_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(PLANE),$(PLANE_SDC),flow/plane/views.tcl,views_fast)

# clock tree of the final layout, each mode at every corner
CLOCK_TREE_CHECK = openroad -no_splash -no_init -exit scripts/clock_tree.tcl
PLANE_MODES := func shift bist

check-clock-tree-plane: gds-plane views-plane
	status=0; for mode in $(PLANE_MODES); do \
	  CHECK_LEVEL=plane CHECK_MODE=$$mode CHECK_CLOCK=clk CHECK_DEF=$(PLANE)/6_final.def \
	    CHECK_SDC=constraints/btt_plane/$$mode.sdc CHECK_SPEF=$(PLANE_VIEWS)/btt_plane \
	    CHECK_REPORT=$(PLANE)/reports/clock_tree_$$mode.rpt $(CLOCK_TREE_CHECK) \
	    > $(PLANE)/logs/clock_tree_$$mode.log 2>&1 || status=1; \
	  tail -1 $(PLANE)/logs/clock_tree_$$mode.log; \
	done; exit $$status

# A clock-path limit that no tree meets must fail the check.
check-clock-tree-bad: gds-plane views-plane
	CHECK_LEVEL=plane CHECK_MODE=func CHECK_CLOCK=clk CHECK_DEF=$(PLANE)/6_final.def \
	  CHECK_SDC="constraints/btt_plane/func.sdc tests/cases/clock_slew_tight.sdc" CHECK_SPEF=$(PLANE_VIEWS)/btt_plane \
	  CHECK_REPORT=$(BUILD)/clock_tree_bad.rpt $(CLOCK_TREE_CHECK) > $(BUILD)/clock_tree_bad.log 2>&1 \
	  && { tail -5 $(BUILD)/clock_tree_bad.log; echo "the check passed a clock-path limit of 20 ps"; exit 1; } || true
	grep -q '^FAIL clock_tree func' $(BUILD)/clock_tree_bad.log
	grep -c '^FAIL slew' $(BUILD)/clock_tree_bad.log

# SIGNOFF_FLAGS=--record renews the partition's row of the sign-off record
PLANE_SIGNOFF ?= $(BUILD)/signoff/btt_plane
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= $(THREADS)

signoff-plane: check-clock-tree-plane gds-plane views-plane
	signoff run signoff/btt_plane.toml --out $(PLANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The top's levels check reads the partition's whole run, so that run comes first.
TOP_SIGNOFF ?= $(BUILD)/signoff/btt_top

signoff-top: gds-top views-plane
	test -f $(PLANE_SIGNOFF)/report.json || { echo "no sign-off run of btt_plane in $(PLANE_SIGNOFF)"; exit 1; }
	signoff run signoff/btt_top.toml --out $(TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The top's sign-off runs the deck's main rules, so its extra rules run on their own.
signoff-top-extra: gds-top views-plane
	test -f $(PLANE_SIGNOFF)/report.json || { echo "no sign-off run of btt_plane in $(PLANE_SIGNOFF)"; exit 1; }
	signoff run signoff/btt_top_drc_extra.toml --only drc --out $(BUILD)/signoff/btt_top_drc_extra -j $(SIGNOFF_CORES)

# The whole sign-off: both levels rebuilt to GDS, the sign-off command on each with the
# record renewed, the top's extra rules, and the project's own checks. The partition's run
# comes first, since the top's runs trust the partition's GDS by it. The top's runs and the
# own checks then run side by side, the own checks one after the other, on layouts that are
# built beforehand. The density-window and current-density checks read the sign-off runs, so
# they come last. Every step runs even when an earlier one fails, and the summary lists each.
# The gate at the end passes a top that is open only on items of signoff/pending.
SIGNOFF_CHECKS := check-floorplan check-clock-tree-plane check-flat hold-paths port-margins \
  check-scan netlist-sim power-ratio ir-maps check-notch check-cell-loads bench-extra check-fill-drc
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
TOP_STEPS ?= signoff-top
SIDE_STEPS ?= signoff-top-extra
SIDE_CORES ?= 4
# The timing simulation's release subset starts beside the partition's sign-off run, on the
# cores that it leaves free, and the gate waits for it.
TIMING_SIM_SIGNOFF_JOBS ?= 3
TOP_CORES ?= $(SIGNOFF_CORES)
GATE_RUNS ?= --plane $(PLANE_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json
# Steps that fail as listed misses. The partition keeps five inverters that drive nothing
# (run record Plane partition, cells that drive nothing).
OPEN_STEPS := check-cell-loads
GATE = python3 scripts/release_gate.py --pending signoff/pending --steps $(SIGNOFF_SUMMARY) $(GATE_RUNS) \
  $(foreach step,$(OPEN_STEPS),--open $(step))

# arguments: step, its log's name, make arguments
define signoff_step
if $(MAKE) --no-print-directory $(1) $(3) > $(BUILD)/signoff_logs/$(2).log 2>&1; \
  then echo "PASS $(2)"; else echo "FAIL $(2) (log $(BUILD)/signoff_logs/$(2).log)"; fi | tee -a $(SIGNOFF_SUMMARY)
endef

.PHONY: signoff signoff-top-extra signoff-plane-release
signoff:
	mkdir -p $(BUILD)/signoff_logs
	: > $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory gds-plane views-plane gds-top views-top > $(BUILD)/signoff_logs/layout.log 2>&1
	$(MAKE) --no-print-directory gds-plane views-plane gds-top views-top >> $(BUILD)/signoff_logs/layout.log 2>&1
	rm -f $(BUILD)/signoff_logs/timing-sim.done
	{ $(call signoff_step,timing-sim-release,timing-sim-release,TIMING_SIM_JOBS=$(TIMING_SIM_SIGNOFF_JOBS)) || true; \
	  touch $(BUILD)/signoff_logs/timing-sim.done; } > /dev/null 2>&1 &
	$(call signoff_step,signoff-plane,signoff-plane,SIGNOFF_FLAGS=--record)
	{ { for step in $(TOP_STEPS); do $(call signoff_step,$$step,$$step,SIGNOFF_FLAGS=--record SIGNOFF_CORES=$(TOP_CORES)); done; } & \
	  for step in $(SIDE_STEPS); do $(call signoff_step,$$step,$$step,SIGNOFF_CORES=$(SIDE_CORES)) & done; \
	  for step in $(SIGNOFF_CHECKS); do $(call signoff_step,$$step,$$step,); done; \
	  wait; }
	for wait in $$(seq 540); do test -f $(BUILD)/signoff_logs/timing-sim.done && break; sleep 20; done; \
	  test -f $(BUILD)/signoff_logs/timing-sim.done || echo "FAIL timing-sim-release (no result after 3 hours)" | tee -a $(SIGNOFF_SUMMARY)
	$(call signoff_step,check-density-windows,check-density-windows,)
	$(call signoff_step,check-em,check-em,)
	grep -h '^SIGNOFF ' $(BUILD)/signoff_logs/signoff-*.log | tee -a $(SIGNOFF_SUMMARY) || true
	$(GATE) | tee $(BUILD)/signoff_gate.txt

# The kit's density deck counts the notch as empty in the 800 um windows that straddle the
# top's inner corner, so those rules stand in signoff/pending. Within the outline, by the
# deck's own figures in the top's run, every flagged window must meet its minimum.
DENSITY_REPORT ?= $(TOP_SIGNOFF)/drc/density.lyrdb

check-density-windows:
	python3 scripts/density_windows.py $(DENSITY_REPORT)

# a window under its minimum within the outline must fail
check-density-windows-bad:
	! python3 scripts/density_windows.py tests/cases/density_windows_bad.lyrdb

.PHONY: check-density-windows check-density-windows-bad

# The gate passes cut-down reports whose failures are all listed, and fails the same with
# one more failed item.
release-gate-bad:
	mkdir -p $(BUILD)
	python3 scripts/release_gate.py --pending signoff/pending --plane-release tests/cases/release_gate_plane.json \
	  --top tests/cases/release_gate_top.json --top-release tests/cases/release_gate_bars.json
	python3 scripts/release_gate.py --pending signoff/pending --plane-release tests/cases/release_gate_plane.json \
	  --top tests/cases/release_gate_top.json --top-release tests/cases/release_gate_bars_extra.json \
	  > $(BUILD)/release_gate_bad.txt && { cat $(BUILD)/release_gate_bad.txt; echo "the gate passed an unlisted failure"; exit 1; } || true
	grep '^FAIL' $(BUILD)/release_gate_bad.txt | diff - tests/cases/release_gate_bad.expected

.PHONY: release-gate-bad

# the partition at the release bars
signoff-plane-release: gds-plane views-plane
	signoff run signoff/btt_plane.toml --out $(BUILD)/signoff/release/btt_plane -j $(SIGNOFF_CORES) --release

# The top at the release bars, beside its own sign-off run, so that its DRC and density
# rules run twice, once in each. A failure here is judged by the gate from the run's report.
TOP_RELEASE_SIGNOFF := $(BUILD)/signoff/release/btt_top

signoff-top-bars: gds-top views-plane
	test -f $(PLANE_SIGNOFF)/report.json || { echo "no sign-off run of btt_plane in $(PLANE_SIGNOFF)"; exit 1; }
	signoff run signoff/btt_top.toml --out $(TOP_RELEASE_SIGNOFF) -j $(SIGNOFF_CORES) --release

# A release: the whole sign-off, with the partition's release-bar run beside the top's sign-off
# run and the top's release-bar run after it, since the bars compare the top's figures with
# the record that its sign-off run renews; the gate on all three, then the hand-off.
.PHONY: release signoff-top-bars
release:
	$(MAKE) --no-print-directory signoff TOP_STEPS="signoff-top signoff-top-bars" TOP_CORES=6 \
	  SIDE_STEPS="signoff-top-extra signoff-plane-release" \
	  GATE_RUNS="--plane-release $(BUILD)/signoff/release/btt_plane/report.json --top $(TOP_SIGNOFF)/report.json \
	  --top-release $(TOP_RELEASE_SIGNOFF)/report.json --judged signoff-top-bars"
	$(MAKE) --no-print-directory handoff PLANE_SIGNOFF=$(BUILD)/signoff/release/btt_plane \
	  TOP_RELEASE_REPORT=$(TOP_RELEASE_SIGNOFF)/report.json

equivalence-plane: $(PLANE)/5_place.odb
	$(call equivalence,btt_plane,$(PLANE),$(PLANE_RTL),$(PLANE)/5_place.v,$(PLANE_LIBS))

# top
$(TOP)/1_synth.v: $(call stamp,$(TOP)/stamps/1_synth,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl flow/top/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call synthesize,btt_top,$(TOP),$(TOP_RTL),$(TOP_SDC),flow/top/settings.tcl,btt_plane)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(PLANE)/btt_plane.lef $(PLANE)/btt_plane_slow.lib $(call stamp,$(TOP)/stamps/2_floorplan,$(TOP_SDC_FILES) flow/top/floorplan.tcl flow/top/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/floorplan.tcl,2_floorplan)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(call stamp,$(TOP)/stamps/3_pdn,$(TOP_SDC_FILES) flow/top/pdn.tcl flow/top/supplies.tcl flow/top/settings.tcl flow/plane/fill.json $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/pdn.tcl,3_pdn)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb $(call stamp,$(TOP)/stamps/4_scan,$(TOP_SDC_FILES) flow/top/scan.tcl flow/common/scan_swap.tcl flow/top/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/scan.tcl,4_scan)

$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(call stamp,$(TOP)/stamps/5_place,$(TOP_SDC_FILES) flow/top/place.tcl flow/common/scan_stitch.tcl flow/common/trace.tcl flow/common/gates.tcl flow/top/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/place.tcl,5_place)
	grep -E '^(wns|tns|worst slack|scan chain)' $(TOP)/logs/5_place.log

# top after placement, on the partition's routed views
TOP_LATE_FLOW := flow/top/settings.tcl flow/top/route_settings.tcl flow/top/corners.tcl flow/top/supplies.tcl \
  flow/top/balance.tcl $(COMMON_FLOW)
TOP_PARTITION_VIEWS := $(PLANE_VIEWS)/btt_plane.lef $(PLANE_VIEWS)/btt_plane_slow.lib $(PLANE_VIEWS)/btt_plane_fast.lib

# the partition's own insertion delay, for the balance of the top's tree
$(TOP)/partition_insertion.tcl: $(PLANE)/6_final.odb $(PLANE_VIEWS)/btt_plane_slow.lib $(PLANE_VIEWS)/btt_plane_fast.lib \
  $(call stamp,$(TOP)/stamps/partition_insertion,flow/top/partition_insertion.tcl $(PLANE_SDC_FILES) flow/plane/settings.tcl $(COMMON_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/partition_insertion.tcl,partition_insertion)

$(TOP)/6_1_cts.odb: $(TOP)/5_place.odb $(TOP_PARTITION_VIEWS) $(TOP)/partition_insertion.tcl $(call stamp,$(TOP)/stamps/6_1_cts,$(TOP_SDC_FILES) flow/top/cts.tcl $(TOP_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/cts.tcl,6_1_cts)
	grep -E '^(balance: +mean|aclk:|tns|worst slack)' $(TOP)/logs/6_1_cts.log

$(TOP)/6_2_grt.odb: $(TOP)/6_1_cts.odb $(call stamp,$(TOP)/stamps/6_2_grt,$(TOP_SDC_FILES) flow/top/groute.tcl $(TOP_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/groute.tcl,6_2_grt)
	grep -E '^(tns|worst slack)|GRT-9010|overflow' $(TOP)/logs/6_2_grt.log

$(TOP)/6_3_route.odb: $(TOP)/6_2_grt.odb $(call stamp,$(TOP)/stamps/6_3_route,$(TOP_SDC_FILES) flow/top/route.tcl $(TOP_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/route.tcl,6_3_route)

$(TOP)/6_4_eco.odb: $(TOP)/6_3_route.odb $(TOP)/partition_insertion.tcl $(call stamp,$(TOP)/stamps/6_4_eco,$(TOP_SDC_FILES) flow/top/eco.tcl $(TOP_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/eco.tcl,6_4_eco)
	grep -E '^(setup|eco:|balance: +mean|balance: .*(added|within))' $(TOP)/logs/6_4_eco.log

TOP_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach memory,$(TOP_MEMORIES),$(KIT)/sg13g2_sram/gds/$(memory).gds)
TOP_FINAL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach memory,$(TOP_MEMORIES),$(KIT)/sg13g2_sram/lef/$(memory).lef) $(abspath $(PLANE_VIEWS)/btt_plane.lef)

$(TOP)/6_5_finish.odb: $(TOP)/6_4_eco.odb $(call stamp,$(TOP)/stamps/6_5_finish,$(TOP_SDC_FILES) flow/top/finish.tcl flow/common/fill_query.tcl $(TOP_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/finish.tcl,6_5_finish)

$(TOP)/6_5_finish.def $(TOP)/fill/facts.txt: $(TOP)/6_5_finish.odb ;

# The partition's abstract and GDS are built in the same make run, so they are prerequisites
# by date, and the stamp hashes only files that exist before the run.
$(TOP)/fill/metal.txt: $(TOP)/6_5_finish.odb $(PLANE)/6_final.gds $(PLANE_VIEWS)/btt_plane.lef \
  $(call stamp,$(TOP)/stamps/fill_geometry,flow/common/fill.py flow/top/fill.json $(TOP_GDS) $(filter-out $(abspath $(PLANE_VIEWS))/%,$(TOP_FINAL_LEFS)) $(LAYER_MAP),$(PDK_ROOT))
	$(call fill_geometry,$(TOP),flow/top/fill.json,$(TOP_FINAL_LEFS),$(TOP_GDS) $(abspath $(PLANE)/6_final.gds))

$(TOP)/fill/decaps.txt $(TOP)/fill/front.gds: $(TOP)/fill/metal.txt ;

$(TOP)/6_final.odb: $(TOP)/6_5_finish.odb $(TOP)/fill/metal.txt $(call stamp,$(TOP)/stamps/6_final,$(TOP_SDC_FILES) flow/top/fill.tcl flow/common/fill_apply.tcl $(TOP_LATE_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/fill.tcl,6_final)
	grep -E '^fill:|Found|violations' $(TOP)/logs/6_final.log

# the top's hand-off views, each timing corner in a session of its own
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FLOW := flow/top/views.tcl flow/common/fill_apply.tcl flow/common/abstract.tcl constraints/btt_top/common.sdc $(TOP_LATE_FLOW)

views-top: $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(TOP_VIEWS)/btt_top$(view))

$(TOP_VIEWS)/btt_top.lef: export FLOW_VIEW := layout
$(TOP_VIEWS)/btt_top.lef: $(TOP)/6_final.odb $(call stamp,$(TOP)/stamps/views_layout,$(TOP_SDC_FILES) $(TOP_VIEW_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/views.tcl,views_layout)

$(TOP_VIEWS)/btt_top_slow.lib: export FLOW_VIEW := slow
$(TOP_VIEWS)/btt_top_slow.lib: $(TOP)/6_final.odb $(PLANE_VIEWS)/btt_plane_slow.lib $(call stamp,$(TOP)/stamps/views_slow,$(TOP_SDC_FILES) $(TOP_VIEW_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/views.tcl,views_slow)

$(TOP_VIEWS)/btt_top_typ.lib: export FLOW_VIEW := typ
$(TOP_VIEWS)/btt_top_typ.lib: $(TOP)/6_final.odb $(PLANE_VIEWS)/btt_plane_typ.lib $(call stamp,$(TOP)/stamps/views_typ,$(TOP_SDC_FILES) $(TOP_VIEW_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/views.tcl,views_typ)

$(TOP_VIEWS)/btt_top_fast.lib: export FLOW_VIEW := fast
$(TOP_VIEWS)/btt_top_fast.lib: $(TOP)/6_final.odb $(PLANE_VIEWS)/btt_plane_fast.lib $(call stamp,$(TOP)/stamps/views_fast,$(TOP_SDC_FILES) $(TOP_VIEW_FLOW),$(TOOL_VERSIONS) $(PDK_ROOT) $(FLOW_HOME))
	$(call layout_stage,$(TOP),$(TOP_SDC),flow/top/views.tcl,views_fast)

# The partitions come into the top's GDS from their own routed GDS.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PLANE)/6_final.gds $(TOP)/fill/front.gds $(PLANE_VIEWS)/btt_plane.lef \
  $(call stamp,$(TOP)/stamps/6_final_gds,flow/plane/merge_gds.py $(TOP_GDS) $(filter-out $(abspath $(PLANE_VIEWS))/%,$(TOP_FINAL_LEFS)) $(LAYER_MAP),$(PDK_ROOT))
	klayout -zz -r flow/plane/merge_gds.py -rd def_file=$(TOP)/6_final.def -rd out_file=$@ \
	  -rd lef_files="$(TOP_FINAL_LEFS)" -rd gds_files="$(TOP_GDS) $(abspath $(PLANE)/6_final.gds)" -rd extra_gds=$(TOP)/fill/front.gds \
	  -rd map_file=$(LAYER_MAP) -rd allow_empty='RM_IHPSG13_[12]P_BITKIT_.*' \
	  > $(TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_final_gds.log; false; }
	tail -1 $(TOP)/logs/6_final_gds.log

# Congestion of the placed top as a heat map. After the tree, with the clock nets' wider
# rules, the same route had not ended after 50 minutes, so the later stages rely on the
# router's own global route.
TOP_CONGESTION := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -no_init -exit flow/top/congestion.tcl

runs/pictures/btt_top_congestion.png: $(TOP)/5_place.odb flow/top/congestion.tcl flow/top/route_settings.tcl
	mkdir -p runs/pictures
	FLOW_BUILD=$(TOP) CONGESTION_LEFS="$(TOP_FINAL_LEFS)" CONGESTION_DEF=$(TOP)/5_place.def CONGESTION_PNG=$(abspath $@) \
	  CONGESTION_REPORT=$(TOP)/reports/5_place_congestion.rpt $(TOP_CONGESTION) > $(TOP)/logs/congestion.log 2>&1
	grep -A12 GRT-0096 $(TOP)/logs/congestion.log

# reports and checks
cells: synth
	@$(call count_cells,$(PLANE))
	@$(call count_cells,$(TOP))

FLOORPLAN_CHECK = openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-plane check-floorplan-top

check-floorplan-plane: place-plane
	CHECK_LEVEL=plane CHECK_FLOORPLAN=$(PLANE)/2_floorplan.def CHECK_PLACED=$(PLANE)/5_place.def \
	  CHECK_LEFS="$(PLANE_LEFS)" $(FLOORPLAN_CHECK)

check-floorplan-top: place-top
	CHECK_LEVEL=top CHECK_FLOORPLAN=$(TOP)/2_floorplan.def CHECK_PLACED=$(TOP)/5_place.def \
	  CHECK_LEFS="$(TOP_LEFS)" $(FLOORPLAN_CHECK)

# The bad floorplans must fail the check, and for exactly the reasons listed beside them.
check-floorplan-bad: $(PLANE)/btt_plane.lef $(TOP)/5_place.def
	mkdir -p $(BUILD)
	$(call expect_misses,plane,tests/cases/floorplan_bad.def,$(PLANE_LEFS),tests/cases/floorplan_bad.expected)
	$(call expect_misses,top,tests/cases/floorplan_bad_top.def,$(TOP_LEFS),tests/cases/floorplan_bad_top.expected)
	CHECK_LEFS="$(TOP_LEFS)" BAD_INPUT=$(TOP)/5_place.def BAD_OUTPUT=$(BUILD)/scan_lockup_bad.def \
	  openroad -no_splash -no_init -exit tests/cases/scan_lockup_bad.tcl > $(BUILD)/scan_lockup_bypass.log 2>&1 \
	  || { tail -20 $(BUILD)/scan_lockup_bypass.log; false; }
	$(call expect_misses,top,$(BUILD)/scan_lockup_bad.def,$(TOP_LEFS),tests/cases/scan_lockup_bad.expected)

# arguments: level, DEF, LEF files, list of the checks that must fail
define expect_misses
CHECK_LEVEL=$(1) CHECK_FLOORPLAN=$(2) CHECK_PLACED=$(2) CHECK_LEFS="$(3)" $(FLOORPLAN_CHECK) \
  > $(BUILD)/$(notdir $(basename $(4))).log 2>&1 \
  && { cat $(BUILD)/$(notdir $(basename $(4))).log; echo "the check passed $(2)"; exit 1; } || true
diff <(grep -o '^FAIL [a-z_0-9]*' $(BUILD)/$(notdir $(basename $(4))).log | sort -u) $(4)
endef

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/common/picture.tcl

pictures: place-plane place-top
	mkdir -p runs/pictures
	PICTURE_LEFS="$(PLANE_LEFS)" PICTURE_DEF=$(PLANE)/5_place.def PICTURE_PNG=runs/pictures/btt_plane_placed.png \
	  PICTURE_WIDTH=600 $(PICTURE) > $(PLANE)/logs/picture.log 2>&1
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/5_place.def PICTURE_PNG=runs/pictures/btt_top_placed.png \
	  PICTURE_WIDTH=600 $(PICTURE) > $(TOP)/logs/picture.log 2>&1
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/5_place.def PICTURE_PNG=runs/pictures/btt_top_corner.png \
	  PICTURE_WIDTH=600 PICTURE_AREA="1450 1650 2650 2350" $(PICTURE) >> $(TOP)/logs/picture.log 2>&1

runs/pictures/btt_plane_routed.png: $(PLANE)/6_final.def flow/common/picture.tcl
	mkdir -p runs/pictures
	PICTURE_LEFS="$(PLANE_LEFS)" PICTURE_DEF=$(PLANE)/6_final.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=600 $(PICTURE) > $(PLANE)/logs/picture_routed.log 2>&1

runs/pictures/btt_top_routed.png: $(TOP)/6_final.def flow/common/picture.tcl
	mkdir -p runs/pictures
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=600 $(PICTURE) > $(TOP)/logs/picture_routed.log 2>&1

# TopMetal2 straps over the fill of u_plane1 and of the top at the first place where TM2Fil.c once
# failed, 60 um square
runs/pictures/btt_top_tm2_fill.png: $(TOP)/6_final.gds scripts/tm2_fill_picture.py
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/tm2_fill_picture.py -rd gds=$(TOP)/6_final.gds \
	  -rd x=48.92 -rd y=2153.43 -rd out=$@ > $(TOP)/logs/picture_tm2_fill.log 2>&1 \
	  || { tail -5 $(TOP)/logs/picture_tm2_fill.log; false; }
	grep '^window' $(TOP)/logs/picture_tm2_fill.log

# Metal2 and Metal3 with their fill where a partition's edge meets the top's logic
runs/pictures/btt_top_fill_edge.png: $(TOP)/6_final.gds scripts/fill_picture.py
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/fill_picture.py -rd gds=$(TOP)/6_final.gds \
	  -rd def_file=$(TOP)/6_final.def -rd out=$@ > $(TOP)/logs/picture_fill.log 2>&1 || { tail -5 $(TOP)/logs/picture_fill.log; false; }
	tail -3 $(TOP)/logs/picture_fill.log

clean-plane:
	rm -rf $(PLANE)

clean-top:
	rm -rf $(TOP)

# bench runs in the simulators
-include tools/bench.mk

# netlist simulation: four-state reset check and memory BIST on the final netlist
NETSIM := $(BUILD)/netlist_sim
NETSIM_SRAM = $(foreach memory,$(PLANE_MEMORIES) $(TOP_MEMORIES),$(BENCH_SRAM)/$(memory).v)
NETSIM_CORES := RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
NETSIM_CELLS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NETSIM_RTL = $(call bench_json,"\n".join(d["files"]))
NETSIM_BENCH := rtl/common/btt_coeff_pkg.sv model/btt_model_pkg.sv tb/btt_tb.sv tb/btt_bist_tb.sv

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad bist-netlist bist-netlist-bad netlist-sim netlist-sim-bad

netlist-sim: xcheck bist-netlist
netlist-sim-bad: xcheck-bad bist-netlist-bad
xcheck: xcheck-rtl xcheck-netlist

# File lists. The testbench comes first, because the cell models set a time precision of 10 ps
# for every file that follows them.
# arguments: SRAM core folder, RTL or netlist files, testbench files
define netsim_list
printf '%s\n' $(3) $(NETSIM_SRAM) $(foreach core,$(NETSIM_CORES),$(1)/$(core)) $(2)
endef

$(NETSIM)/rtl_xcheck.f: design.json tb/btt_reset_xcheck_tb.sv tb/sg13g2_slgcp_1.v
	mkdir -p $(NETSIM)
	$(call netsim_list,$(BENCH_SRAM),tb/sg13g2_slgcp_1.v $(NETSIM_RTL),tb/btt_reset_xcheck_tb.sv) > $@

$(NETSIM)/gate_xcheck.f: $(PLANE)/6_final.v $(TOP)/6_final.v tb/btt_reset_xcheck_tb.sv
	mkdir -p $(NETSIM)
	$(call netsim_list,$(BENCH_SRAM),$(NETSIM_CELLS) $(PLANE)/6_final.v $(TOP)/6_final.v,tb/btt_reset_xcheck_tb.sv) > $@

$(NETSIM)/gate_bist.f: $(PLANE)/6_final.v $(TOP)/6_final.v $(NETSIM_BENCH)
	mkdir -p $(NETSIM)
	$(call netsim_list,$(BENCH_SRAM),$(NETSIM_CELLS) $(PLANE)/6_final.v $(TOP)/6_final.v,$(NETSIM_BENCH)) > $@

# four-state reset check from X, every reset at its minimum length, together and one after another
# arguments: file list, log name, simulate or simulate_gates
define xcheck_run
for order in together alone; do \
  log=$(NETSIM)/$(2)_$$order.log; status=0; \
  $(call $(3),$(1),btt_reset_xcheck_tb,+order=$$order,$$log) || status=$$?; \
  grep -E '^(resets|XCHECK)' $$log || tail -20 $$log; \
  { test $$status -eq 0 && grep -q '^XCHECK PASS' $$log && ! grep -q '^XCHECK FAIL' $$log; } || exit 1; \
done
endef

xcheck-rtl: $(NETSIM)/rtl_xcheck.f
	$(call xcheck_run,$<,xcheck_rtl,simulate)

xcheck-netlist: $(NETSIM)/gate_xcheck.f
	$(call xcheck_run,$<,xcheck_netlist,simulate_gates)

# RTL with the reset of s_axi_rvalid taken out must fail, and name that port
xcheck-bad: $(NETSIM)/rtl_xcheck.f tests/cases/reset_xcheck_rvalid.patch
	rm -rf $(NETSIM)/bad_rtl
	mkdir -p $(NETSIM)/bad_rtl
	cp -r rtl $(NETSIM)/bad_rtl/
	patch -s -p1 -d $(NETSIM)/bad_rtl < tests/cases/reset_xcheck_rvalid.patch
	sed 's|^rtl/|$(NETSIM)/bad_rtl/rtl/|' $< > $(NETSIM)/bad_xcheck.f
	$(call simulate,$(NETSIM)/bad_xcheck.f,btt_reset_xcheck_tb,,$(NETSIM)/xcheck_bad.log) \
	  && { grep '^XCHECK' $(NETSIM)/xcheck_bad.log; echo "the check passed RTL without the reset of s_axi_rvalid"; exit 1; } || true
	grep -F -f tests/cases/reset_xcheck_rvalid.expected $(NETSIM)/xcheck_bad.log

# memory BIST of all 18 SRAMs on the flat final netlist, through the bench's bist run
NETSIM_BIST_RUN := +test=bist +seed=10 +period_ns=8.333

bist-netlist: $(NETSIM)/gate_bist.f
	planes=$$(grep -cE '^ *btt_plane ' $(TOP)/6_final.v); \
	  inside=$$(grep -cE '^ *RM_IHPSG13_' $(PLANE)/6_final.v); \
	  outside=$$(grep -cE '^ *RM_IHPSG13_' $(TOP)/6_final.v); \
	  echo "memories in the flat netlist: $$planes x $$inside + $$outside"; \
	  test $$((planes * inside + outside)) -eq 18
	status=0; $(call simulate_gates,$<,btt_bist_tb,$(NETSIM_BIST_RUN),$(NETSIM)/bist_netlist.log) || status=$$?; \
	  grep -E '^(BENCH|BIST|simulated)' $(NETSIM)/bist_netlist.log || tail -20 $(NETSIM)/bist_netlist.log; \
	  test $$status -eq 0
	grep -qx 'BENCH PASS' $(NETSIM)/bist_netlist.log
	grep -qx 'BIST PASS 18 of 18 memories' $(NETSIM)/bist_netlist.log
	! grep -qE '^(BENCH|BIST) FAIL' $(NETSIM)/bist_netlist.log

# A data bit stuck at 0 in either SRAM core must fail BIST, in exactly the memories built on it.
# Between them the two cases drop each of the 18 pass bits once.
bist-netlist-bad: $(NETSIM)/gate_bist.f
	for core in 1p 2p; do \
	  rm -rf $(NETSIM)/stuck_$$core; mkdir -p $(NETSIM)/stuck_$$core; \
	  cp $(foreach core,$(NETSIM_CORES),$(BENCH_SRAM)/$(core)) $(NETSIM)/stuck_$$core/; \
	  patch -s -p1 -d $(NETSIM)/stuck_$$core < tests/cases/bist_stuck_bit_$$core.patch; \
	  sed 's|^$(BENCH_SRAM)/\(RM_IHPSG13_.P_core\)|$(NETSIM)/stuck_'$$core'/\1|' $< > $(NETSIM)/stuck_$$core.f; \
	done
	for core in 1p 2p; do \
	  log=$(NETSIM)/bist_stuck_$$core.log; \
	  $(call simulate_gates,$(NETSIM)/stuck_$$core.f,btt_bist_tb,$(NETSIM_BIST_RUN),$$log) || true; \
	  grep -E '^(BIST|simulated)' $$log || tail -20 $$log; \
	  ! grep -qx 'BIST PASS 18 of 18 memories' $$log || { echo "BIST passed a stuck bit in $$core"; exit 1; }; \
	  grep -qxF -f tests/cases/bist_stuck_bit_$$core.expected $$log || exit 1; \
	done

.PHONY: check-scan check-scan-plane check-scan-top check-scan-bad

# scan shift through every chain of the final netlists, the top's flat with its partitions
SCAN := $(BUILD)/scan_check
SCAN_SEED ?= 1
SCAN_TRACE = openroad -no_splash -no_init -exit scripts/scan_chains.tcl
SCAN_SRAM := $(KIT)/sg13g2_sram/verilog
SCAN_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_PLANE_MODELS := $(SCAN_CELLS) $(foreach memory,$(PLANE_MEMORIES),$(SCAN_SRAM)/$(memory).v)
SCAN_TOP_MODELS := $(SCAN_PLANE_MODELS) $(foreach memory,$(TOP_MEMORIES),$(SCAN_SRAM)/$(memory).v)

# a clock's period in a level's shift constraints
# arguments: level, clock
shift_period = $(shell sed -n 's/^create_clock -name $(2) -period \([0-9.]*\) .*/\1/p' constraints/$(1)/shift.sdc)

# Both logs must end on their pass line. A tool that stops early leaves none.
SCAN_VERDICT = awk '/^SCAN (CHAINS )?PASS$$/ {passes++} /^SCAN (CHAINS )?FAIL/ {bad = 1} \
  END {if (bad || passes != ARGC - 1) {print "scan check failed"; exit 1} print "scan check passed"}'

# chain trace of one netlist
# arguments: level, folder, netlist, layout log, further settings
define scan_trace
mkdir -p $(2)
CHAIN_LEVEL=$(1) CHAIN_NETLIST=$(3) CHAIN_LOG=$(4) CHAIN_LIST=$(2)/chains.txt CHAIN_EXPECTED=$(2)/expected.txt $(5) \
  $(SCAN_TRACE) > $(2)/trace.log 2>&1 || echo "SCAN CHAINS FAIL exit $$?" >> $(2)/trace.log
grep -E '^(FAIL|chain|scan flops|SCAN)' $(2)/trace.log
endef

# shift simulation of one netlist
# arguments: folder, netlists, models, defines and timing
define scan_simulate
printf '%s\n' $(3) $(2) tb/scan_shift_tb.sv > $(1)/sources.f
$(SCAN_SIMULATE) $(4) -f $(1)/sources.f --top scan_shift_tb +chains=$(1)/expected.txt +seed=$(SCAN_SEED) \
  > $(1)/shift.log 2>&1 || echo "SCAN FAIL simulator exit $$?" >> $(1)/shift.log
grep -E '^(MISMATCH|chain|SCAN)' $(1)/shift.log
endef

check-scan: check-scan-plane check-scan-top

check-scan-plane: $(PLANE)/6_final.v
	$(call scan_trace,plane,$(SCAN)/plane,$(PLANE)/6_final.v,$(PLANE)/logs/5_place.log)
	$(call scan_simulate,$(SCAN)/plane,$(PLANE)/6_final.v,$(SCAN_PLANE_MODELS),+period_ns=$(call shift_period,btt_plane,clk))
	$(SCAN_VERDICT) $(SCAN)/plane/trace.log $(SCAN)/plane/shift.log

# The top's trace enters each partition by its pins and takes that chain from the
# partition's own list, so the partition goes first.
check-scan-top: check-scan-plane $(TOP)/6_final.v $(PLANE_VIEWS)/btt_plane.lef
	$(call scan_trace,top,$(SCAN)/top,$(TOP)/6_final.v,$(TOP)/logs/5_place.log, \
	  CHAIN_PARTITION_LEF=$(PLANE_VIEWS)/btt_plane.lef CHAIN_PARTITION_LIST=$(SCAN)/plane/chains.txt \
	  CHAIN_PARTITION_LOG=$(PLANE)/logs/5_place.log)
	$(call scan_simulate,$(SCAN)/top,$(PLANE)/6_final.v $(TOP)/6_final.v,$(SCAN_TOP_MODELS),-DSCAN_TOP \
	  +period_ns=$(call shift_period,btt_top,clk) +aclk_period_ns=$(call shift_period,btt_top,aclk) \
	  +tck_period_ns=$(call shift_period,btt_top,tck))
	$(SCAN_VERDICT) $(SCAN)/top/trace.log $(SCAN)/top/shift.log

# A partition netlist with two scan inputs swapped and one left open must fail both the
# trace and the simulation, on exactly the chains and reasons listed beside the case.
check-scan-bad: check-scan-plane
	mkdir -p $(SCAN)/bad
	BAD_NETLIST_IN=$(PLANE)/6_final.v BAD_CHAIN_LIST=$(SCAN)/plane/chains.txt BAD_NETLIST_OUT=$(SCAN)/bad/btt_plane.v \
	  openroad -no_splash -no_init -exit tests/cases/scan_bad_plane.tcl > $(SCAN)/bad/netlist.log 2>&1 \
	  || { tail -20 $(SCAN)/bad/netlist.log; false; }
	$(call scan_trace,plane,$(SCAN)/bad,$(SCAN)/bad/btt_plane.v,$(PLANE)/logs/5_place.log)
	$(call scan_simulate,$(SCAN)/bad,$(SCAN)/bad/btt_plane.v,$(SCAN_PLANE_MODELS),+period_ns=$(call shift_period,btt_plane,clk))
	$(SCAN_VERDICT) $(SCAN)/bad/trace.log $(SCAN)/bad/shift.log \
	  && { echo "the check passed a netlist with broken chains"; exit 1; } || true
	{ grep -oE '^FAIL [a-z_]+( chain [0-9]+)?' $(SCAN)/bad/trace.log; \
	  sed -nE 's/^chain ([0-9]+): length .* ([1-9][0-9]*) mismatches$$/mismatch chain \1/p' $(SCAN)/bad/shift.log; } \
	  | LC_ALL=C sort -u > $(SCAN)/bad/reasons.txt
	diff $(SCAN)/bad/reasons.txt tests/cases/scan_bad_plane.expected

# every cell of both final netlists drives a load
LOADS := $(BUILD)/cell_loads
CELL_LOADS = sta -no_splash -exit scripts/cell_loads.tcl
LOADS_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
loads_libs = $(LOADS_CELL_LIB) $(foreach memory,$(1),$(KIT)/sg13g2_sram/lib/$(memory)_typ_1p20V_25C.lib)

.PHONY: check-cell-loads check-cell-loads-bad

check-cell-loads: $(PLANE)/6_final.v $(TOP)/6_final.v $(PLANE_VIEWS)/btt_plane_typ.lib scripts/cell_loads.tcl
	mkdir -p $(LOADS)
	status=0; \
	LOADS_NETLIST=$(PLANE)/6_final.v LOADS_DESIGN=btt_plane LOADS_REPORT=$(LOADS)/btt_plane.txt \
	  LOADS_LIBERTY="$(call loads_libs,$(PLANE_MEMORIES))" $(CELL_LOADS) > $(LOADS)/btt_plane.log 2>&1 || status=1; \
	LOADS_NETLIST=$(TOP)/6_final.v LOADS_DESIGN=btt_top LOADS_REPORT=$(LOADS)/btt_top.txt \
	  LOADS_LIBERTY="$(call loads_libs,$(TOP_MEMORIES)) $(PLANE_VIEWS)/btt_plane_typ.lib" $(CELL_LOADS) > $(LOADS)/btt_top.log 2>&1 || status=1; \
	cat $(LOADS)/btt_plane.txt $(LOADS)/btt_top.txt; exit $$status

# an inverter, a register and a tie cell that drive nothing must fail, and nothing else
check-cell-loads-bad: tests/cases/cell_loads_bad.v tests/cases/cell_loads_bad.expected scripts/cell_loads.tcl
	mkdir -p $(LOADS)
	LOADS_NETLIST=$< LOADS_DESIGN=loads_case LOADS_REPORT=$(LOADS)/bad.txt LOADS_LIBERTY="$(LOADS_CELL_LIB)" \
	  $(CELL_LOADS) > $(LOADS)/bad.log 2>&1 && { cat $(LOADS)/bad.log; echo "the check passed cells that drive nothing"; exit 1; } || true
	diff <(grep '^FAIL' $(LOADS)/bad.txt | LC_ALL=C sort) tests/cases/cell_loads_bad.expected

# flat timing across the hierarchy, and the clock trees of the top and of the flat design
FLAT := $(BUILD)/flat
FLAT_TIMING = sta -no_splash -no_init -exit scripts/flat_timing.tcl
FLAT_CLOCK_TREE_CHECK = sta -no_splash -no_init -exit scripts/clock_tree.tcl
TOP_MODES := func shift bist
TOP_CORNERS := slow fast
FLAT_INPUTS = CHECK_TOP_NETLIST=$(TOP)/6_final.v CHECK_PLANE_NETLIST=$(PLANE)/6_final.v \
  CHECK_SPEF=$(TOP)/6_final_routed CHECK_PLANE_SPEF=$(PLANE_VIEWS)/btt_plane

.PHONY: check-flat check-flat-timing check-flat-timing-bad check-clock-tree-top check-clock-tree-flat \
  check-clock-tree-bad-top check-clock-tree-bad-flat

check-flat: check-flat-timing check-clock-tree-top check-clock-tree-flat

# One session for each mode and corner, the three modes of a corner side by side. The
# summary fails on a session that failed or left no result.
check-flat-timing: gds-top views-plane
	mkdir -p $(FLAT)
	rm -f $(FLAT)/timing_*
	for corner in $(TOP_CORNERS); do \
	  start=$$(date +%s); \
	  for mode in $(TOP_MODES); do \
	    $(FLAT_INPUTS) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/btt_top/$$mode.sdc \
	      CHECK_REPORT=$(FLAT)/timing_$${mode}_$$corner.rpt $(FLAT_TIMING) > $(FLAT)/timing_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	  echo "corner $$corner: $$(( $$(date +%s) - start )) s"; \
	done
	CHECK_SUMMARY="$(foreach corner,$(TOP_CORNERS),$(foreach mode,$(TOP_MODES),$(FLAT)/timing_$(mode)_$(corner).rpt))" \
	  CHECK_RECORD=runs/signoff.csv CHECK_REPORT=$(FLAT)/timing.rpt $(FLAT_TIMING)

# A core clock of 7.0 ns must fail flat timing.
check-flat-timing-bad: gds-top views-plane
	mkdir -p $(FLAT)
	$(FLAT_INPUTS) CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=tests/cases/flat_clock_fast.sdc \
	  CHECK_REPORT=$(FLAT)/timing_bad.rpt $(FLAT_TIMING) > $(FLAT)/timing_bad.log 2>&1 \
	  && { tail -5 $(FLAT)/timing_bad.log; echo "flat timing passed a core clock of 7.0 ns"; exit 1; } || true
	grep '^FAIL flat_timing func slow: setup slack' $(FLAT)/timing_bad.log

# Delays of the flat design for the timing simulation, from the flat timing session of each
# corner. The slow corner takes the extraction with fill, which has the more capacitance; the
# fast corner takes the one without fill, on which flat hold is least (run record Fill in the
# flow's extraction). The typical corner serves the power run.
SDF := $(BUILD)/sdf
SDF_CORNERS := slow fast typ
SDF_SPEF_slow := $(TOP)/6_final_routed $(PLANE_VIEWS)/btt_plane
SDF_SPEF_fast := $(TOP)/6_5_finish_routed $(PLANE)/6_5_finish_routed
SDF_SPEF_typ := $(TOP_VIEWS)/btt_top $(PLANE_VIEWS)/btt_plane

.PHONY: sdf

sdf: $(foreach corner,$(SDF_CORNERS),$(SDF)/btt_top_$(corner).sdf) $(foreach corner,slow fast,$(SDF)/btt_plane_$(corner).sdf)

$(SDF)/btt_top_%.sdf: scripts/flat_timing.tcl constraints/btt_top/func.sdc constraints/btt_top/common.sdc $(PLANE)/6_final.v \
  $(TOP)/6_final.v $(foreach corner,slow typ,$(PLANE_VIEWS)/btt_plane_$(corner).lib) $(TOP_VIEWS)/btt_top_typ.lib
	mkdir -p $(SDF)
	$(FLAT_INPUTS) CHECK_SPEF=$(word 1,$(SDF_SPEF_$*)) CHECK_PLANE_SPEF=$(word 2,$(SDF_SPEF_$*)) \
	  CHECK_MODE=func CHECK_CORNER=$* CHECK_SDC=constraints/btt_top/func.sdc CHECK_REPORT=$(SDF)/timing_$*.rpt \
	  CHECK_SDF=$@.part $(FLAT_TIMING) > $(SDF)/timing_$*.log 2>&1 || { tail -20 $(SDF)/timing_$*.log; false; }
	grep -E '^(RESULT|PASS|wrote)' $(SDF)/timing_$*.log
	mv $@.part $@

# the partition alone, for its hand-off, from the same extraction as the flat file
$(SDF)/btt_plane_%.sdf: scripts/partition_sdf.tcl constraints/btt_plane/func.sdc constraints/btt_plane/common.sdc \
  $(PLANE)/6_final.v $(foreach corner,slow typ,$(PLANE_VIEWS)/btt_plane_$(corner).lib)
	mkdir -p $(SDF)
	SDF_CORNER=$* SDF_NETLIST=$(PLANE)/6_final.v SDF_SPEF=$(word 2,$(SDF_SPEF_$*))_$*.spef \
	  SDF_SDC=constraints/btt_plane/func.sdc SDF_OUT=$@.part sta -no_splash -no_init -exit scripts/partition_sdf.tcl \
	  > $(SDF)/partition_$*.log 2>&1 || { tail -20 $(SDF)/partition_$*.log; false; }
	mv $@.part $@

# worst hold paths at the fast corner, the top on the partition's timing view and the flat design
HOLD := $(BUILD)/hold
HOLD_PATHS = sta -no_splash -no_init -exit scripts/hold_paths.tcl
HOLD_LEVELS := top flat

.PHONY: hold-paths hold-paths-bad

# One session for each level and mode, the three modes of a level side by side. The
# summary fails on a session that failed or left no table.
hold-paths: gds-top views-plane
	mkdir -p $(HOLD)
	rm -f $(HOLD)/hold_*
	for level in $(HOLD_LEVELS); do \
	  for mode in $(TOP_MODES); do \
	    $(FLAT_INPUTS) CHECK_VIEWS=$(PLANE_VIEWS) CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=fast \
	      CHECK_SDC=constraints/btt_top/$$mode.sdc CHECK_REPORT=$(HOLD)/hold_$${level}_$$mode.rpt \
	      $(HOLD_PATHS) > $(HOLD)/hold_$${level}_$$mode.log 2>&1 & \
	  done; \
	  wait; \
	done
	CHECK_SUMMARY="$(foreach level,$(HOLD_LEVELS),$(foreach mode,$(TOP_MODES),$(HOLD)/hold_$(level)_$(mode).rpt))" \
	  CHECK_REPORT=$(HOLD)/hold_paths.rpt $(HOLD_PATHS)

# A hold uncertainty of 0.3 ns must fail the session, and its report the summary.
hold-paths-bad: gds-top views-plane
	mkdir -p $(HOLD)
	rm -f $(HOLD)/bad_*
	$(FLAT_INPUTS) CHECK_VIEWS=$(PLANE_VIEWS) CHECK_LEVEL=top CHECK_MODE=func CHECK_CORNER=fast \
	  CHECK_SDC="constraints/btt_top/func.sdc tests/cases/hold_uncertainty_high.sdc" CHECK_REPORT=$(HOLD)/bad_top_func.rpt \
	  $(HOLD_PATHS) > $(HOLD)/bad_top_func.log 2>&1 \
	  && { tail -5 $(HOLD)/bad_top_func.log; echo "the hold paths passed a hold uncertainty of 0.3 ns"; exit 1; } || true
	grep '^FAIL hold_paths top func fast: worst slack -' $(HOLD)/bad_top_func.log
	CHECK_SUMMARY="$(HOLD)/bad_top_func.rpt $(HOLD)/bad_missing.rpt" CHECK_REPORT=$(HOLD)/bad_summary.rpt \
	  $(HOLD_PATHS) > $(HOLD)/bad_summary.log 2>&1 \
	  && { echo "the summary passed a failed session and a missing report"; exit 1; } || true
	grep '^FAIL hold_paths: top func fast did not pass' $(HOLD)/bad_summary.log
	grep '^FAIL hold_paths: no report $(HOLD)/bad_missing.rpt' $(HOLD)/bad_summary.log

# ports of the top alone and flat
PORTS := $(BUILD)/ports
PORT_MARGINS = sta -threads 1 -no_splash -no_init -exit scripts/port_margins.tcl
PORT_HOLD_LIMIT := 0.05
# The flat sessions start first, since they take four times as long.
PORT_LEVELS := flat top
PORT_SESSIONS := $(foreach level,$(PORT_LEVELS),$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(level)_$(mode)_$(corner))))

.PHONY: port-margins port-margins-bad

# One session for each level, mode and corner, four at a time on one thread each. The
# summary fails on a session that failed or left no table, on a flat hold under
# PORT_HOLD_LIMIT and on any negative setup.
port-margins: gds-top views-plane
	mkdir -p $(PORTS)
	rm -f $(PORTS)/ports_*
	echo $(PORT_SESSIONS) | tr ' _' '\n ' | xargs -P 4 -L 1 sh -c '$(FLAT_INPUTS) CHECK_VIEWS=$(PLANE_VIEWS) \
	  PORT_LEVEL=$$0 PORT_MODE=$$1 PORT_CORNER=$$2 PORT_OUT=$(PORTS)/ports_$$0_$$1_$$2.txt \
	  $(PORT_MARGINS) > $(PORTS)/ports_$$0_$$1_$$2.log 2>&1' || true
	PORT_SUMMARY="$(foreach session,$(PORT_SESSIONS),$(PORTS)/ports_$(session).txt)" PORT_HOLD_LIMIT=$(PORT_HOLD_LIMIT) \
	  PORT_OUT=$(PORTS)/port_margins.rpt $(PORT_MARGINS)

# A hold uncertainty of 0.3 ns must fail the summary of the func tables, and so must a
# missing table.
port-margins-bad: gds-top views-plane
	mkdir -p $(PORTS)
	rm -f $(PORTS)/bad_*
	echo $(foreach level,$(PORT_LEVELS),$(foreach corner,$(TOP_CORNERS),$(level)_$(corner))) | tr ' _' '\n ' \
	  | xargs -P 4 -L 1 sh -c '$(FLAT_INPUTS) CHECK_VIEWS=$(PLANE_VIEWS) PORT_LEVEL=$$0 PORT_MODE=func PORT_CORNER=$$1 \
	  CHECK_SDC="constraints/btt_top/func.sdc tests/cases/hold_uncertainty_high.sdc" PORT_OUT=$(PORTS)/bad_$$0_$$1.txt \
	  $(PORT_MARGINS) > $(PORTS)/bad_$$0_$$1.log 2>&1'
	PORT_SUMMARY="$(foreach level,$(PORT_LEVELS),$(foreach corner,$(TOP_CORNERS),$(PORTS)/bad_$(level)_$(corner).txt)) \
	  $(PORTS)/bad_missing.txt" PORT_MODES=func PORT_OUT=$(PORTS)/bad_summary.rpt $(PORT_MARGINS) > $(PORTS)/bad_summary.log 2>&1 \
	  && { tail -5 $(PORTS)/bad_summary.log; echo "the port margins passed a hold uncertainty of 0.3 ns and a missing table"; exit 1; } || true
	grep -E '^FAIL port_margins: [a-z0-9_]+ flat hold -' $(PORTS)/bad_summary.log
	grep '^FAIL port_margins: no table $(PORTS)/bad_missing.txt' $(PORTS)/bad_summary.log

# hold buffers of the top by the path that each one fixes, the two corners side by side
HOLD_BUFFERS = openroad -no_splash -no_init -exit scripts/hold_buffers.tcl

.PHONY: hold-buffers

hold-buffers: gds-top views-plane
	mkdir -p $(HOLD)
	status=0; pids=""; for corner in $(TOP_CORNERS); do \
	  CHECK_DEF=$(TOP)/6_final.def CHECK_VIEWS=$(PLANE_VIEWS) CHECK_SPEF=$(TOP)/6_final_routed \
	    CHECK_SDC=constraints/btt_top/func.sdc CHECK_CORNER=$$corner CHECK_REPORT=$(HOLD)/buffers_$$corner.rpt \
	    $(HOLD_BUFFERS) > $(HOLD)/buffers_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(TOP_CORNERS); do tail -1 $(HOLD)/buffers_$$corner.log; done; \
	exit $$status

# the top's tree on the partition's timing views, every clock at both corners
check-clock-tree-top: gds-top views-plane
	mkdir -p $(FLAT)
	status=0; for mode in $(TOP_MODES); do \
	  CHECK_LEVEL=top CHECK_MODE=$$mode CHECK_CLOCK="clk aclk tck" CHECK_CORNERS="$(TOP_CORNERS)" \
	    CHECK_DEF=$(TOP)/6_final.def CHECK_VIEWS=$(PLANE_VIEWS) CHECK_SDC=constraints/btt_top/$$mode.sdc \
	    CHECK_SPEF=$(TOP)/6_final_routed CHECK_REPORT=$(FLAT)/clock_tree_top_$$mode.rpt $(CLOCK_TREE_CHECK) \
	    > $(FLAT)/clock_tree_top_$$mode.log 2>&1 || status=1; \
	  tail -1 $(FLAT)/clock_tree_top_$$mode.log; \
	done; exit $$status

# The whole tree down to the partitions' registers, one session for each mode and
# corner, the three modes of a corner side by side. In func mode the mean arrivals of the
# partitions' registers and of aclk's must lie within CLOCK_BALANCE_LIMIT of the top's
# registers and of all clk registers, and the spread of clk at the slow corner within
# CLOCK_SPREAD_LIMIT.
CLOCK_BALANCE_LIMIT := 0.05
CLOCK_SPREAD_LIMIT := 0.30

# arguments: corner, mode
flat_clock_limits = $(if $(filter func,$(2)),CHECK_BALANCE_LIMIT=$(CLOCK_BALANCE_LIMIT) CHECK_ALIGN_LIMIT=$(CLOCK_BALANCE_LIMIT) \
  $(if $(filter slow,$(1)),CHECK_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT)))

check-clock-tree-flat: gds-top views-plane
	mkdir -p $(FLAT)
	status=0; $(foreach corner,$(TOP_CORNERS), \
	  pids=""; $(foreach mode,$(TOP_MODES), \
	    CHECK_LEVEL=flat CHECK_MODE=$(mode) CHECK_CLOCK="clk aclk tck" CHECK_CORNERS=$(corner) $(call flat_clock_limits,$(corner),$(mode)) \
	      CHECK_SDC=constraints/btt_top/$(mode).sdc $(FLAT_INPUTS) CHECK_REPORT=$(FLAT)/clock_tree_flat_$(mode)_$(corner).rpt \
	      $(FLAT_CLOCK_TREE_CHECK) > $(FLAT)/clock_tree_flat_$(mode)_$(corner).log 2>&1 & pids="$$pids $$!";) \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  $(foreach mode,$(TOP_MODES),echo "$(corner): $$(tail -1 $(FLAT)/clock_tree_flat_$(mode)_$(corner).log)";) \
	  grep -hE '^(FAIL )?(balance|spread|align) ' $(FLAT)/clock_tree_flat_func_$(corner).log || status=1;) \
	exit $$status

# A partition clocked late or a partition spread wide must fail the flat limits.
check-clock-tree-bad-flat: gds-top views-plane
	mkdir -p $(FLAT)
	$(foreach case,balance spread, \
	  CHECK_LEVEL=flat CHECK_MODE=func CHECK_CLOCK="clk aclk" CHECK_CORNERS=slow $(call flat_clock_limits,slow,func) \
	    CHECK_SDC="constraints/btt_top/func.sdc tests/cases/clock_$(case)_bad.sdc" $(FLAT_INPUTS) \
	    CHECK_REPORT=$(FLAT)/clock_tree_bad_$(case).rpt $(FLAT_CLOCK_TREE_CHECK) > $(FLAT)/clock_tree_bad_$(case).log 2>&1 \
	    && { tail -5 $(FLAT)/clock_tree_bad_$(case).log; echo "the flat limits passed tests/cases/clock_$(case)_bad.sdc"; exit 1; } || true; \
	  grep '^FAIL $(case) slow' $(FLAT)/clock_tree_bad_$(case).log;)

# A clock-path limit that no tree meets must fail the check at the top too.
check-clock-tree-bad-top: gds-top views-plane
	mkdir -p $(FLAT)
	CHECK_LEVEL=top CHECK_MODE=func CHECK_CLOCK=clk CHECK_CORNERS="$(TOP_CORNERS)" CHECK_DEF=$(TOP)/6_final.def \
	  CHECK_VIEWS=$(PLANE_VIEWS) CHECK_SDC="constraints/btt_top/func.sdc tests/cases/clock_slew_tight.sdc" \
	  CHECK_SPEF=$(TOP)/6_final_routed CHECK_REPORT=$(FLAT)/clock_tree_bad_top.rpt $(CLOCK_TREE_CHECK) \
	  > $(FLAT)/clock_tree_bad_top.log 2>&1 \
	  && { tail -5 $(FLAT)/clock_tree_bad_top.log; echo "the check passed a clock-path limit of 20 ps"; exit 1; } || true
	grep -q '^FAIL clock_tree func' $(FLAT)/clock_tree_bad_top.log
	grep -c '^FAIL slew' $(FLAT)/clock_tree_bad_top.log

.PHONY: power-ratio power-ratio-bad power-ratio-unannotated-bad ir-maps ir-maps-bad ir-maps-unannotated-bad

# threads of the activity runs and the drop analysis
ACTIVITY_THREADS ?= 3

# power ratios and static drop of the final layouts
POWER := $(BUILD)/power
POWER_SCOPE := btt_activity/bench/dut
POWER_INPUTS := $(PLANE)/6_final.odb $(TOP)/6_final.odb $(PLANE_VIEWS)/btt_plane_typ.lib $(PLANE_VIEWS)/btt_plane.lef
POWER_BENCH := rtl/common/btt_coeff_pkg.sv model/btt_model_pkg.sv tb/btt_tb.sv tb/btt_activity.sv

# the flat netlist with the kit's cell models, listed as for the netlist simulations
$(POWER)/activity.f: $(POWER_INPUTS) $(POWER_BENCH)
	mkdir -p $(POWER)
	$(call netsim_list,$(BENCH_SRAM),$(NETSIM_CELLS) $(PLANE)/6_final.v $(TOP)/6_final.v,$(POWER_BENCH)) > $@

# The dump is cut at the end of the window, before the $dumpoff block, whose unknown values
# would count as transitions. The timing tool reads a bus value shorter than its width as
# that one character repeated, so that a value of 1 sets every bit, and the cut writes
# every bus value at its full width.
# arguments: dump of the run, end in ns, cut dump
define cut_dump
awk -v end=$$(( ($(2)) * 1000 )) '$$1 == "$$var" {width[$$4] = $$3} /^\$$dumpoff/ {exit} \
  /^#[0-9]/ && substr($$0, 2) + 0 > end {exit} \
  /^b/ && length($$1) <= width[$$2] {fill = substr($$1, 2, 1) ~ /[xXzZ]/ ? substr($$1, 2, 1) : "0"; \
    value = substr($$1, 2); while (length(value) < width[$$2]) value = fill value; $$1 = "b" value} \
  {print}' $(1) > $(3)
endef

# One window of a bench run. The run must pass, the window must close before the run ends
# and start after the figure that marks the steady state.
# arguments: window, test, seed, start in ns, length in ns, figure of the steady state
define activity_window
$(call simulate_activity,$(POWER)/activity.f,+test=$(2) +seed=$(3) $(BENCH_PERIOD) \
  +window_from_ns=$(4) +window_ns=$(5) +vcd=$(POWER)/$(1)_run.vcd,$(POWER)/$(1).log)
$(BENCH_VERDICT) $(POWER)/$(1).log
awk -v from=$(4) -v figure=$(6) '$$1 == "FIGURE" && $$2 == figure {start = $$3} $$1 == "WINDOW" && $$2 == "to_ns" {closed = 1} \
  END {if (!closed) {print "window not closed before the run ended"; exit 1} \
       if (figure != "" && (start == "" || start > from)) {print "window starts before " figure; exit 1}}' $(POWER)/$(1).log
grep -qE '^\$$timescale 1 ?ps' $(POWER)/$(1)_run.vcd
$(call cut_dump,$(POWER)/$(1)_run.vcd,$(4) + $(5),$(POWER)/$(1).vcd)
rm $(POWER)/$(1)_run.vcd
endef

# Three turns (576 cycles each) per window: full load after the trackers settle, idle and
# partial load after their runs' FIGURE lines.
$(POWER)/full.vcd: $(POWER)/activity.f
	$(call activity_window,full,workload,1,168000,14400,)

$(POWER)/idle.vcd: $(POWER)/activity.f
	$(call activity_window,idle,idle,3,10000,14400,idle_from_ns)

$(POWER)/partial.vcd: $(POWER)/activity.f
	$(call activity_window,partial,partial,4,20000,14400,partial_from_ns)

# The typical extractions of both levels come from their typical timing-view stages.
# The stage writes the SPEF ahead of the Liberty, so the SPEF takes the Liberty's date.
TOP_TYP_SPEF := $(TOP_VIEWS)/btt_top_typ.spef
$(TOP_TYP_SPEF): $(TOP_VIEWS)/btt_top_typ.lib
	test -s $@
	touch -r $< $@

# Copies of the memories' Liberty, and of the partition's for the top's signal nets, without
# their clock-to-output arcs, through which the timing tool passes no activity.
POWER_LIBERTY := $(POWER)/liberty
STRIP_CLOCK_OUTPUTS = awk '/^[ \t]*timing[ \t]*\([ \t]*\)[ \t]*\{/ && !depth {held = $$0 "\n"; depth = 1; edge = 0; next} \
  depth {held = held $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
    if ($$0 ~ /timing_type[ \t]*:[ \t]*"?(rising|falling)_edge/) edge = 1; \
    if (!depth) {if (edge) dropped++; else printf "%s", held}; next} \
  {print} END {if (!dropped) {print "no clock-to-output arc in " FILENAME > "/dev/stderr"; exit 1}}'
activity_libs = $(foreach memory,$(1),$(POWER_LIBERTY)/$(memory)_$(2).lib)

$(POWER_LIBERTY)/%.lib: $(KIT)/sg13g2_sram/lib/%.lib
	mkdir -p $(POWER_LIBERTY)
	$(STRIP_CLOCK_OUTPUTS) $< > $@

$(POWER_LIBERTY)/btt_plane_slow.lib: $(PLANE_VIEWS)/btt_plane_slow.lib
	mkdir -p $(POWER_LIBERTY)
	$(STRIP_CLOCK_OUTPUTS) $< > $@

POWER_LIBS := $(call activity_libs,$(PLANE_MEMORIES) $(TOP_MEMORIES),typ_1p20V_25C)
POWER_RATIO = POWER_NETLISTS="$(PLANE)/6_final.v $(TOP)/6_final.v" POWER_SDC=constraints/btt_top/func.sdc \
	POWER_TOP_SPEF=$(TOP_TYP_SPEF) POWER_PLANE_SPEF=$(PLANE_VIEWS)/btt_plane_typ.spef POWER_MEMORY_LIBS="$(POWER_LIBS)" \
	POWER_SCOPE=$(POWER_SCOPE) nice sta -no_splash -exit scripts/power_ratio.tcl

# The log keeps the script's exit status, so that the drop analysis can use the partition
# powers of a run whose ratios fail.
$(POWER)/power_ratio.log: $(POWER)/full.vcd $(POWER)/idle.vcd $(POWER)/partial.vcd $(TOP_TYP_SPEF) $(PLANE_VIEWS)/btt_plane_typ.lib \
  $(POWER_LIBS) scripts/power_ratio.tcl
	POWER_FULL_VCD=$(POWER)/full.vcd POWER_IDLE_VCD=$(POWER)/idle.vcd POWER_PARTIAL_VCD=$(POWER)/partial.vcd \
	  POWER_REPORTS=$(POWER) $(POWER_RATIO) > $@.run 2>&1 && status=0 || status=$$?; echo "exit $$status" >> $@.run
	mv $@.run $@

power-ratio: $(POWER)/power_ratio.log
	grep -E '^(idle|partial|full|FAIL|power ratios)' $<
	tail -1 $< | grep -qx 'exit 0'

# the full-load window given as idle must fail both the ratio and the memory check
power-ratio-bad: $(POWER)/full.vcd $(POWER)/partial.vcd $(TOP_TYP_SPEF) $(PLANE_VIEWS)/btt_plane_typ.lib $(POWER_LIBS) \
  scripts/power_ratio.tcl
	POWER_FULL_VCD=$(POWER)/full.vcd POWER_IDLE_VCD=$(POWER)/full.vcd POWER_PARTIAL_VCD=$(POWER)/partial.vcd \
	  POWER_REPORTS=$(POWER)/bad $(POWER_RATIO) > $(POWER)/power_ratio_bad.log 2>&1 \
	  && { tail -5 $(POWER)/power_ratio_bad.log; echo "the check passed full load as idle"; exit 1; } || true
	diff <(grep -o '^FAIL .*' $(POWER)/power_ratio_bad.log | sort -u) tests/cases/power_idle_full.expected

# The idle dump without the tune memory's outputs and the rst_n port must fail on exactly
# those nets. They keep the full-load window's activity in the tool, which only the check
# against the dump finds.
power-ratio-unannotated-bad: $(POWER)/full.vcd $(POWER)/idle.vcd $(POWER)/partial.vcd $(TOP_TYP_SPEF) \
  $(PLANE_VIEWS)/btt_plane_typ.lib $(POWER_LIBS) scripts/power_ratio.tcl
	mkdir -p $(POWER)/unannotated
	awk '$$1 == "$$scope" {depth++; scope[depth] = $$3} $$1 == "$$upscope" {depth--} \
	  $$1 == "$$var" && depth == 3 && $$5 == "rst_n" {next} \
	  $$1 == "$$var" && depth == 4 && scope[4] == "u_history.u_tune_sram.u_macro" && $$5 == "A_DOUT" {next} \
	  {print}' $(POWER)/idle.vcd > $(POWER)/unannotated/idle.vcd
	POWER_FULL_VCD=$(POWER)/full.vcd POWER_IDLE_VCD=$(POWER)/unannotated/idle.vcd POWER_PARTIAL_VCD=$(POWER)/partial.vcd \
	  POWER_REPORTS=$(POWER)/unannotated $(POWER_RATIO) > $(POWER)/power_ratio_unannotated.log 2>&1 \
	  && { tail -5 $(POWER)/power_ratio_unannotated.log; echo "the check passed an idle dump without some nets"; exit 1; } || true
	diff <(grep -o '^FAIL .*' $(POWER)/power_ratio_unannotated.log | sort -u) tests/cases/power_unannotated.expected

IR_ANALYSIS = QT_QPA_PLATFORM=offscreen nice openroad -threads $(ACTIVITY_THREADS) -no_splash -no_init -exit scripts/ir_maps.tcl

# arguments: report folder, multiple of full-load power, the memories' Liberty
define ir_plane
mkdir -p $(1)
IR_LEVEL=plane IR_REPORTS=$(1) IR_SCALE=$(2) IR_MEMORIES="$(PLANE_MEMORIES)" IR_BLOCK_LEFS= IR_MEMORY_LIBS="$(3)" \
  IR_DEF=$(PLANE)/6_final.def IR_SDC=constraints/btt_plane/func.sdc IR_SPEF=$(PLANE_VIEWS)/btt_plane_typ.spef \
  IR_PARTITIONS=$(POWER)/partition_power.txt IR_SCOPE=$(POWER_SCOPE) IR_VCD=$(POWER)/full.vcd IR_MAP_LAYERS=Metal1 \
  $(IR_ANALYSIS) > $(1)/ir_plane.log 2>&1
endef

# Static drop of the partition from its TopMetal1 pins and of the top from its taps, at a
# multiple of full-load power, and their sum. The top's log holds the verdict.
# arguments: report folder, multiple of full-load power
define ir_levels
$(call ir_plane,$(1),$(2),$(call activity_libs,$(PLANE_MEMORIES),typ_1p20V_25C)) || { tail -20 $(1)/ir_plane.log; false; }
grep -E '^(plane|partition) ' $(1)/ir_plane.log
IR_LEVEL=top IR_REPORTS=$(1) IR_SCALE=$(2) IR_MEMORIES="$(TOP_MEMORIES)" IR_BLOCK_LEFS=$(PLANE_VIEWS)/btt_plane.lef \
  IR_MEMORY_LIBS="$(call activity_libs,$(TOP_MEMORIES),typ_1p20V_25C)" \
  IR_DEF=$(TOP)/6_final.def IR_SDC=constraints/btt_top/func.sdc IR_SPEF=$(TOP_TYP_SPEF) \
  IR_PARTITIONS=$(POWER)/partition_power.txt IR_SCOPE=$(POWER_SCOPE) IR_VCD=$(POWER)/full.vcd \
  IR_MAP_LAYERS="Metal1 TopMetal1" IR_LOWER=$(1)/ir_plane.txt $(IR_ANALYSIS) > $(1)/ir_top.log 2>&1 || true
grep -E '^(top|VDD|VSS|FAIL|static) ' $(1)/ir_top.log || tail -20 $(1)/ir_top.log
endef

# The analysis also writes each rail's wire currents and supply geometry for check-em. Its
# logs stay when the drop fails, and ir-maps gives the verdict.
IR_SCRIPTS := scripts/ir_maps.tcl scripts/em_geometry.tcl $(POWER_LIBS)

$(POWER)/ir_top.log: $(POWER)/power_ratio.log $(IR_SCRIPTS)
	$(call ir_levels,$(POWER),1.25)

ir-maps: $(POWER)/ir_top.log
	grep -hE '^(plane|partition|top|VDD|VSS|FAIL|static) ' $(POWER)/ir_plane.log $<
	grep -q '^static drop passes' $<

# With the kit's own memory Liberty the partition's analysis must stop on the nets that
# memory outputs drive, which then have no activity from the dump.
ir-maps-unannotated-bad: $(POWER)/power_ratio.log $(IR_SCRIPTS)
	$(call ir_plane,$(POWER)/unannotated,1.25,$(foreach memory,$(PLANE_MEMORIES),$(KIT)/sg13g2_sram/lib/$(memory)_typ_1p20V_25C.lib)) \
	  && { tail -5 $(POWER)/unannotated/ir_plane.log; echo "the drop analysis passed without the memories' activity"; exit 1; } || true
	grep -o '[0-9]* driven nets without activity from the dump' $(POWER)/unannotated/ir_plane.log \
	  | diff - tests/cases/power_ir_memory_arcs.expected

# 40 times full-load power must break the limit on both rails
ir-maps-bad: $(POWER)/power_ratio.log $(IR_SCRIPTS)
	$(call ir_levels,$(POWER)/bad,40)
	! grep -q '^static drop passes' $(POWER)/bad/ir_top.log
	diff <(grep -o '^FAIL .*' $(POWER)/bad/ir_top.log | sort -u) tests/cases/ir_scale_high.expected

.PHONY: check-em check-em-grid check-em-signal check-em-bad check-em-cases

# Current density against the kit's limits. The supply grids come from the drop analysis of
# ir-maps at 1.25 times full load; the signal nets from the sign-off runs' extraction,
# which must exist.
EM := $(BUILD)/em

check-em: check-em-grid check-em-signal

check-em-grid: $(POWER)/ir_top.log scripts/em_grid.py
	mkdir -p $(EM)
	status=0; for level in plane top; do \
	  python3 scripts/em_grid.py $$level $(POWER) | tee $(EM)/grid_$$level.txt || status=1; \
	done; exit $$status

# Each signal net's switched capacitance comes from the sign-off run's extraction at the slow
# corner, which has the most, and its activity from the full-load window.
EM_SPEF := parasitics/slow_1p08V_125C.spef
EM_SIGNAL = python3 scripts/em_signal.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_TABLE = EM_SCOPE=$(POWER_SCOPE) EM_VCD=$(POWER)/full.vcd EM_PARTITIONS=$(POWER)/partition_power.txt \
  EM_SCAN_PORT=scan_en nice sta -no_splash -exit scripts/em_signal.tcl
EM_TABLES = $(EM)/signal_plane.table $(PLANE)/6_final.def $(EM)/signal_top.table $(TOP)/6_final.def

EM_LIBS := $(call activity_libs,$(PLANE_MEMORIES) $(TOP_MEMORIES),slow_1p08V_125C) $(POWER_LIBERTY)/btt_plane_slow.lib

check-em-signal: gds-plane gds-top views-plane $(POWER)/power_ratio.log $(EM_LIBS) scripts/em_signal.tcl scripts/em_signal.py
	mkdir -p $(EM)
	for run in $(PLANE_SIGNOFF) $(TOP_SIGNOFF); do \
	  test -f $$run/$(EM_SPEF) || { echo "no sign-off extraction in $$run"; exit 1; }; \
	done
	EM_LEVEL=plane EM_DESIGN=btt_plane EM_MEMORIES="$(PLANE_MEMORIES)" EM_BLOCK_LIBS= EM_NETLIST=$(PLANE)/6_final.v \
	  EM_MEMORY_LIBS="$(call activity_libs,$(PLANE_MEMORIES),slow_1p08V_125C)" \
	  EM_SDC=$(PLANE_SDC) EM_SPEF=$(PLANE_SIGNOFF)/$(EM_SPEF) EM_TABLE=$(EM)/signal_plane.table $(EM_TABLE) \
	  > $(EM)/signal_plane.log 2>&1 || { tail -20 $(EM)/signal_plane.log; false; }
	EM_LEVEL=top EM_DESIGN=btt_top EM_MEMORIES="$(TOP_MEMORIES)" EM_BLOCK_LIBS=$(POWER_LIBERTY)/btt_plane_slow.lib \
	  EM_MEMORY_LIBS="$(call activity_libs,$(TOP_MEMORIES),slow_1p08V_125C)" \
	  EM_NETLIST=$(TOP)/6_final.v EM_SDC=$(TOP_SDC) EM_SPEF=$(TOP_SIGNOFF)/$(EM_SPEF) EM_TABLE=$(EM)/signal_top.table \
	  $(EM_TABLE) > $(EM)/signal_top.log 2>&1 || { tail -20 $(EM)/signal_top.log; false; }
	$(EM_SIGNAL) $(EM_TABLES) | tee $(EM)/signal.txt

# Eight times the currents take the worst piece or net of each level over its limit (0.148
# and 0.400 of the grids', 0.145 and 0.322 of the signal nets' on the layouts of release 1.2).
EM_BAD_SCALE := 8

check-em-bad: $(POWER)/ir_top.log scripts/em_grid.py scripts/em_signal.py
	mkdir -p $(EM)/bad
	for level in plane top; do \
	  python3 scripts/em_grid.py $$level $(POWER) --current-scale $(EM_BAD_SCALE) > $(EM)/bad/grid_$$level.txt \
	    && { cat $(EM)/bad/grid_$$level.txt; echo "the grid check passed $$level at $(EM_BAD_SCALE) times its currents"; exit 1; }; \
	  grep '^FAIL .* over the limit' $(EM)/bad/grid_$$level.txt; \
	done
	test -f $(EM)/signal_top.table || { echo "no signal-net tables: run make check-em-signal first"; exit 1; }
	$(EM_SIGNAL) --scale $(EM_BAD_SCALE) $(EM_TABLES) > $(EM)/bad/signal.txt \
	  && { cat $(EM)/bad/signal.txt; echo "the signal check passed at $(EM_BAD_SCALE) times its currents"; exit 1; } || true
	grep '^FAIL plane net .* ratio' $(EM)/bad/signal.txt | head -3
	grep '^FAIL top net .* ratio' $(EM)/bad/signal.txt | head -3

# cases that need no layout: one that must pass and one that must fail with the listed messages
EM_GRID_CASE = python3 scripts/em_grid.py $(1) tests/cases/em_grid --geometry tests/cases/em_grid/geometry.txt --nets VDD

check-em-cases:
	mkdir -p $(BUILD)
	$(call EM_GRID_CASE,good)
	$(call EM_GRID_CASE,bad) > $(BUILD)/em_grid_bad.txt \
	  && { cat $(BUILD)/em_grid_bad.txt; echo "the grid check passed tests/cases/em_grid"; exit 1; } || true
	grep '^FAIL' $(BUILD)/em_grid_bad.txt | diff - tests/cases/em_grid_bad.expected
	$(EM_SIGNAL) tests/cases/em_signal_good.table tests/cases/em_signal_good.def | tail -1 | grep -qx 'em signal nets pass'
	$(EM_SIGNAL) --scale 20 tests/cases/em_signal_good.table tests/cases/em_signal_good.def > $(BUILD)/em_signal_scaled.txt 2>&1 \
	  && { cat $(BUILD)/em_signal_scaled.txt; echo "the signal check passed tests/cases/em_signal_good at 20 times"; exit 1; } || true
	grep '^FAIL' $(BUILD)/em_signal_scaled.txt | diff - tests/cases/em_signal_scaled.expected
	$(EM_SIGNAL) tests/cases/em_signal_bad.table tests/cases/em_signal_bad.def > $(BUILD)/em_signal_bad.txt 2>&1 \
	  && { cat $(BUILD)/em_signal_bad.txt; echo "the signal check passed tests/cases/em_signal_bad"; exit 1; } || true
	grep '^FAIL' $(BUILD)/em_signal_bad.txt | diff - tests/cases/em_signal_bad.expected

# the top's L outline: abstract, final DEF and merged layout must leave the notch free
NOTCH_CHECK = klayout -b -r scripts/check_notch.py -rd map_file=$(LAYER_MAP) -rd def_file=$(TOP)/6_final.def
NOTCH_BAD := $(BUILD)/notch_bad

.PHONY: check-notch check-notch-bad

check-notch: gds-top views-top
	$(NOTCH_CHECK) -rd gds_file=$(TOP)/6_final.gds -rd lef_file=$(TOP_VIEWS)/btt_top.lef

# Two shapes in the notch, one of them a level down, and an obstruction and a pin moved into it
# must fail the check with exactly the listed messages. A shape that only touches the notch's
# edge must not.
check-notch-bad: gds-top views-top
	mkdir -p $(NOTCH_BAD)
	klayout -b -r tests/cases/notch_bad.py -rd gds_in=$(TOP)/6_final.gds -rd lef_in=$(TOP_VIEWS)/btt_top.lef \
	  -rd gds_out=$(NOTCH_BAD)/btt_top.gds -rd lef_out=$(NOTCH_BAD)/btt_top.lef
	$(NOTCH_CHECK) -rd gds_file=$(NOTCH_BAD)/btt_top.gds -rd lef_file=$(NOTCH_BAD)/btt_top.lef > $(NOTCH_BAD)/check.log 2>&1 \
	  && { cat $(NOTCH_BAD)/check.log; echo "the check passed shapes in the notch"; exit 1; } || true
	diff <(grep '^FAIL' $(NOTCH_BAD)/check.log) tests/cases/notch_bad.expected

# antennas of the merged top, a diffusion protecting only from the metal that joins it
ANTENNA := $(BUILD)/antenna
ANTENNA_THREADS ?= 2

.PHONY: check-antenna check-antenna-bad

check-antenna: gds-top
	python3 scripts/antenna_strict.py $(TOP)/6_final.gds btt_top $(ANTENNA)/btt_top $(ANTENNA_THREADS)

# A Metal1 plate of 385 times its gate's area must fail when its diffusion joins through
# Metal2, and pass when the diffusion joins on Metal1.
check-antenna-bad:
	mkdir -p $(ANTENNA)/bad
	for metal in 1 2; do \
	  klayout -b -r tests/cases/antenna_upper_diode.py -rd gds_out=$(ANTENNA)/bad/diode_metal$$metal.gds \
	    -rd diode_metal=$$metal || exit 1; \
	done
	python3 scripts/antenna_strict.py $(ANTENNA)/bad/diode_metal1.gds antenna_case $(ANTENNA)/bad/metal1
	python3 scripts/antenna_strict.py $(ANTENNA)/bad/diode_metal2.gds antenna_case $(ANTENNA)/bad/metal2 \
	  > $(ANTENNA)/bad/metal2.log 2>&1 \
	  && { cat $(ANTENNA)/bad/metal2.log; echo "the check passed a gate protected only from Metal2"; exit 1; } || true
	diff <(grep -E '^(  Ant|FAIL)' $(ANTENNA)/bad/metal2.log) tests/cases/antenna_upper_diode.expected

# The kit's filler tables on the top's whole GDS, the partitions' fill included, which the
# top's sign-off DRC leaves unjudged across the levels: it checks the top without the
# partitions' shapes.
FILL_DRC := $(BUILD)/fill_drc
FILL_DRC_THREADS ?= 4

.PHONY: check-fill-drc check-fill-drc-bad

check-fill-drc: gds-top
	python3 scripts/fill_drc.py $(TOP)/6_final.gds btt_top $(FILL_DRC)/btt_top $(FILL_DRC_THREADS)

# A TopMetal2 strap 2.86 um from a block's TopMetal2 fill must fail on TM2Fil.c, and the same
# at 3 um must pass.
check-fill-drc-bad:
	mkdir -p $(FILL_DRC)/bad
	for space in 2.86 3.0; do \
	  klayout -b -r tests/cases/fill_space_case.py -rd gds_out=$(FILL_DRC)/bad/space_$$space.gds \
	    -rd space=$$space || exit 1; \
	done
	python3 scripts/fill_drc.py $(FILL_DRC)/bad/space_3.0.gds fill_case $(FILL_DRC)/bad/space_3.0
	python3 scripts/fill_drc.py $(FILL_DRC)/bad/space_2.86.gds fill_case $(FILL_DRC)/bad/space_2.86 2 \
	  > $(FILL_DRC)/bad/space_2.86.log 2>&1 \
	  && { cat $(FILL_DRC)/bad/space_2.86.log; echo "the check passed a strap 2.86 um from fill"; exit 1; } || true
	diff <(grep -E '^(  [A-Z]|FAIL)' $(FILL_DRC)/bad/space_2.86.log) tests/cases/fill_space_case.expected

# The kit's main and extra rules on 100 um windows of the top's GDS where the top's shapes
# meet the partitions' shapes, with the partitions' own shapes in them: each partition's
# corners and edge middles, each supply tap, and the points of KIT_DRC_POINTS. The points
# given are where the kit's TM2Fil.c once failed between the top's straps and the fill.
KIT_DRC := $(BUILD)/kit_drc_windows
KIT_DRC_THREADS ?= 4
KIT_DRC_POINTS := 48.920,2153.430 1244.920,2753.430 2490.920,2453.430

.PHONY: kit-drc-windows kit-drc-windows-bad

kit-drc-windows: gds-top
	python3 scripts/kit_drc_windows.py $(TOP)/6_final.gds btt_top btt_plane $(KIT_DRC)/btt_top $(KIT_DRC_THREADS) \
	  $(KIT_DRC_POINTS)

# The case of check-fill-drc-bad: with the strap 2.86 um from the block's fill the windows must
# fail on TM2Fil.c alone, and at 3 um pass.
kit-drc-windows-bad:
	mkdir -p $(KIT_DRC)/bad
	for space in 2.86 3.0; do \
	  klayout -b -r tests/cases/fill_space_case.py -rd gds_out=$(KIT_DRC)/bad/space_$$space.gds \
	    -rd space=$$space || exit 1; \
	done
	python3 scripts/kit_drc_windows.py $(KIT_DRC)/bad/space_3.0.gds fill_case fill_block $(KIT_DRC)/bad/space_3.0 2
	python3 scripts/kit_drc_windows.py $(KIT_DRC)/bad/space_2.86.gds fill_case fill_block $(KIT_DRC)/bad/space_2.86 2 \
	  > $(KIT_DRC)/bad/space_2.86.log 2>&1 \
	  && { cat $(KIT_DRC)/bad/space_2.86.log; echo "the windows passed a strap 2.86 um from fill"; exit 1; } || true
	diff <(grep -E '^(markers|  [A-Za-z]|FAIL)' $(KIT_DRC)/bad/space_2.86.log | sed -E 's/, first at .*//') \
	  tests/cases/kit_drc_windows_case.expected

.PHONY: pin-table pin-table-bad tap-table tap-table-bad

# the top's pins and supply taps for the integration notes
GENERATED_AT = --commit $$(git describe --always --dirty)

pin-table: $(TOP)/6_final.odb
	mkdir -p doc/generated
	python3 scripts/pin_table.py $(TOP)/6_final.def doc/generated/btt_top_pins.rst $(GENERATED_AT)

# A pin off every edge and a line that the reader does not know must both fail.
pin-table-bad:
	mkdir -p $(BUILD)
	python3 scripts/pin_table.py tests/cases/pins_bad.def $(BUILD)/pins_bad.rst --commit test > $(BUILD)/pins_bad.log 2>&1 \
	  && { cat $(BUILD)/pins_bad.log; echo "the pin table passed tests/cases/pins_bad.def"; exit 1; } || true
	diff <(grep '^FAIL' $(BUILD)/pins_bad.log) tests/cases/pins_bad.expected

# The currents come from the top's sign-off run, which must have read the same layout.
tap-table: $(TOP)/6_final.odb
	mkdir -p doc/generated
	python3 scripts/tap_table.py $(TOP)/6_final.def $(TOP_SIGNOFF)/ir $(TOP_SIGNOFF)/report.json \
	  doc/generated/btt_top_taps.rst $(GENERATED_AT)

# The partition's sign-off run given for the top's must fail on the layout and on both rails.
tap-table-bad: $(TOP)/6_final.odb
	mkdir -p $(BUILD)
	python3 scripts/tap_table.py $(TOP)/6_final.def $(PLANE_SIGNOFF)/ir $(PLANE_SIGNOFF)/report.json \
	  $(BUILD)/taps_bad.rst --commit test > $(BUILD)/taps_bad.log 2>&1 \
	  && { cat $(BUILD)/taps_bad.log; echo "the tap table passed the partition's sign-off run"; exit 1; } || true
	diff <(grep '^FAIL' $(BUILD)/taps_bad.log | sed -E 's#$(BUILD)/#build/#g; s/\b[0-9]+(\.[0-9]+)?\b/N/g') \
	  tests/cases/taps_wrong_run.expected

include handoff.mk
include fill_extraction.mk
include tools/timing_sim.mk
include tools/timing_scan.mk
include tools/power_timed.mk

# Timing simulation of the flat final netlist with the SDF of the slow and fast corners: every
# bench run, the reset check, and scan shift and capture. The scan runs take the chains from
# the scan trace, so that comes first.
.PHONY: timing-sim timing-sim-release timing-sim-bad

timing-sim: sdf
	$(MAKE) --no-print-directory check-scan
	status=0; \
	$(MAKE) --no-print-directory timing-sim-bench || status=1; \
	$(MAKE) --no-print-directory timing-sim-reset || status=1; \
	$(MAKE) --no-print-directory timing-sim-scan || status=1; \
	exit $$status

# The subset that make signoff and make release run beside the partition's sign-off run, on
# the cores that it leaves free: the testbench's runs but the three longest (workload, settle
# and errors), the reset check with every reset together, and scan shift, at both corners.
# The rest of the set takes about as long again as the partition's run, so it runs with
# make timing-sim on the release's own build once the release is cut. The reset check and
# the shift share their SDF copies, which are made first, so that the two can run side by side.
TIMING_SIM_RELEASE_RUNS := latency idle partial resets stall axi bist interp

timing-sim-release: sdf
	$(MAKE) --no-print-directory check-scan
	status=0; \
	$(MAKE) --no-print-directory timing-sim-bench TIMING_SIM_RUNS="$(TIMING_SIM_RELEASE_RUNS)" || status=1; \
	$(MAKE) --no-print-directory $(foreach corner,slow fast,$(BUILD)/timing_sim/scan/btt_top_$(corner).sdf) || status=1; \
	$(MAKE) --no-print-directory -j2 timing-sim-reset timing-sim-scan TIMED_ORDERS=together \
	  TIMED_SCAN_RUNS="$(foreach corner,slow fast,$(BUILD)/timing_sim/scan/shift-$(corner))" || status=1; \
	exit $$status

timing-sim-bad: sdf
	$(MAKE) --no-print-directory check-scan
	$(MAKE) --no-print-directory -k timing-sim-bench-bad timing-sim-reset-bad timing-sim-scan-bad
