.PHONY: handoff handoff-bad

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_LOADS := idle partial full
HANDOFF_COPIES := u_plane0 u_plane1 u_plane2 u_plane3

# files that a stage writes beside its target
$(PLANE_VIEWS)/btt_plane.v: $(PLANE_VIEWS)/btt_plane.lef ;
$(TOP_VIEWS)/btt_top.v: $(TOP_VIEWS)/btt_top.lef ;
$(PLANE_VIEWS)/%.spef: $(PLANE_VIEWS)/%.lib ;
$(TOP_VIEWS)/%.spef: $(TOP_VIEWS)/%.lib ;
$(POWER)/power_%.rpt: $(POWER)/power_ratio.log ;
$(POWER)/ir_%.png: $(POWER)/ir_top.log ;
$(POWER)/ir_%.txt: $(POWER)/ir_top.log ;

# The drop analysis's log is kept when the drop fails, since the manifest reads its verdict.
.PRECIOUS: $(POWER)/ir_top.log

# reports of the current-density check, which make signoff runs ahead of the hand-off
$(EM)/grid_plane.txt $(EM)/grid_top.txt $(EM)/signal.txt:
	@echo "no current-density report $@: run make check-em first"; exit 1

# file in the hand-off, the target that builds it and its source
HANDOFF_PLANE := btt_plane.gds:gds-plane:$(PLANE)/6_final.gds \
  btt_plane.lef:views-plane:$(PLANE_VIEWS)/btt_plane.lef \
  btt_plane.v:views-plane:$(PLANE_VIEWS)/btt_plane.v \
  $(foreach corner,$(HANDOFF_CORNERS),btt_plane_$(corner).lib:views-plane:$(PLANE_VIEWS)/btt_plane_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),btt_plane_$(corner).spef:views-plane:$(PLANE_VIEWS)/btt_plane_$(corner).spef) \
  $(foreach load,$(HANDOFF_LOADS),$(foreach copy,$(HANDOFF_COPIES),power_$(load)_$(copy).rpt:power-ratio:$(POWER)/power_$(load)_$(copy).rpt)) \
  $(foreach rail,VDD VSS,ir_plane_$(rail)_Metal1.png:ir-maps:$(POWER)/ir_plane_$(rail)_Metal1.png) \
  ir_plane.txt:ir-maps:$(POWER)/ir_plane.txt \
  em_grid_plane.txt:check-em:$(EM)/grid_plane.txt \
  $(foreach corner,slow fast,btt_plane_$(corner).sdf:sdf:$(SDF)/btt_plane_$(corner).sdf)

HANDOFF_TOP := btt_top.gds:gds-top:$(TOP)/6_final.gds \
  btt_top.lef:views-top:$(TOP_VIEWS)/btt_top.lef \
  btt_top.v:views-top:$(TOP_VIEWS)/btt_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),btt_top_$(corner).lib:views-top:$(TOP_VIEWS)/btt_top_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),btt_top_$(corner).spef:views-top:$(TOP_VIEWS)/btt_top_$(corner).spef) \
  $(foreach load,$(HANDOFF_LOADS),power_$(load).rpt:power-ratio:$(POWER)/power_$(load).rpt) \
  $(foreach rail,VDD VSS,$(foreach layer,Metal1 TopMetal1,ir_top_$(rail)_$(layer).png:ir-maps:$(POWER)/ir_top_$(rail)_$(layer).png)) \
  ir_top.txt:ir-maps:$(POWER)/ir_top.txt \
  em_grid_top.txt:check-em:$(EM)/grid_top.txt \
  em_signal.txt:check-em:$(EM)/signal.txt \
  $(foreach corner,slow fast,btt_top_$(corner).sdf:sdf:$(SDF)/btt_top_$(corner).sdf)

# Files are copied, never linked, so that the folder can be handed on alone.
# arguments: level, entry
define handoff_copy
$(HANDOFF)/$(1)/$(word 1,$(subst :, ,$(2))): $(word 3,$(subst :, ,$(2)))
	mkdir -p $$(@D)
	cp -L $$< $$@
endef

$(foreach entry,$(HANDOFF_PLANE),$(eval $(call handoff_copy,btt_plane,$(entry))))
$(foreach entry,$(HANDOFF_TOP),$(eval $(call handoff_copy,btt_top,$(entry))))

# constraints of each mode
# The mode files source a common file and the port budget procedures of the sign-off
# command, so each is read on the final layout at every corner and written out whole.
HANDOFF_PLANE_SDC := $(foreach mode,$(HANDOFF_MODES),btt_plane_$(mode).sdc:handoff:constraints/btt_plane/$(mode).sdc)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_MODES),btt_top_$(mode).sdc:handoff:constraints/btt_top/$(mode).sdc)
HANDOFF_SDC_FLOW := flow/common/mode_sdc.tcl flow/common/kit.tcl

$(HANDOFF)/btt_plane/%.sdc: export HANDOFF_LEVEL := plane
$(HANDOFF)/btt_plane/%.sdc: export HANDOFF_BUILD := $(PLANE)
$(HANDOFF)/btt_plane/%.sdc: export HANDOFF_FOLDER := $(HANDOFF)/btt_plane
$(HANDOFF)/btt_plane/btt_plane_%.sdc: constraints/btt_plane/%.sdc constraints/btt_plane/common.sdc $(HANDOFF_SDC_FLOW) \
  flow/plane/settings.tcl $(PLANE)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(PLANE_VIEWS)/btt_plane_$(corner).spef)
	mkdir -p $(@D)
	$(call layout_stage,$(HANDOFF),$<,flow/common/mode_sdc.tcl,sdc_btt_plane_$*)

$(HANDOFF)/btt_top/%.sdc: export HANDOFF_LEVEL := top
$(HANDOFF)/btt_top/%.sdc: export HANDOFF_BUILD := $(TOP)
$(HANDOFF)/btt_top/%.sdc: export HANDOFF_FOLDER := $(HANDOFF)/btt_top
$(HANDOFF)/btt_top/btt_top_%.sdc: constraints/btt_top/%.sdc constraints/btt_top/common.sdc $(HANDOFF_SDC_FLOW) \
  flow/top/settings.tcl $(TOP)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/btt_top_$(corner).spef \
  $(PLANE_VIEWS)/btt_plane_$(corner).lib)
	mkdir -p $(@D)
	$(call layout_stage,$(HANDOFF),$<,flow/common/mode_sdc.tcl,sdc_btt_top_$*)

# Both manifests are written before the verdict, so that each says what is missing. The
# top may be handed off from a run that is open only on items of signoff/pending, and its
# manifest then says that it is not signed off.
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py --power $(POWER)/power_ratio.log --drop $(POWER)/ir_top.log

handoff: $(foreach entry,$(HANDOFF_PLANE) $(HANDOFF_PLANE_SDC),$(HANDOFF)/btt_plane/$(word 1,$(subst :, ,$(entry)))) \
  $(foreach entry,$(HANDOFF_TOP) $(HANDOFF_TOP_SDC),$(HANDOFF)/btt_top/$(word 1,$(subst :, ,$(entry))))
	@status=0; \
	$(HANDOFF_MANIFEST) --level btt_plane --folder $(HANDOFF)/btt_plane --report $(PLANE_SIGNOFF)/report.json \
	  --reader $(TOP_SIGNOFF)/report.json $(HANDOFF_PLANE) $(HANDOFF_PLANE_SDC) || status=1; \
	$(HANDOFF_MANIFEST) --level btt_top --folder $(HANDOFF)/btt_top --report $(TOP_SIGNOFF)/report.json \
	  --pending signoff/pending $(if $(TOP_RELEASE_REPORT),--release-report $(TOP_RELEASE_REPORT)) \
	  $(HANDOFF_TOP) $(HANDOFF_TOP_SDC) || status=1; \
	exit $$status

# A sign-off run that is open, an input changed since it, a missing file and missing
# check logs must each fail the hand-off, and so must a level without a sign-off run and
# a top whose release-bar run fails on an item that the pending list does not hold.
handoff-bad:
	rm -rf $(HANDOFF)_bad
	mkdir -p $(HANDOFF)_bad
	python3 scripts/handoff_manifest.py --level btt_plane --folder $(HANDOFF)_bad/btt_plane --report tests/cases/handoff_open.json \
	  --power tests/cases/handoff_no_power.log --drop tests/cases/handoff_no_drop.log btt_plane.gds:gds-plane:$(PLANE)/6_final.gds \
	  > $(HANDOFF)_bad/open.log && { cat $(HANDOFF)_bad/open.log; echo "the hand-off passed an open sign-off run"; exit 1; } || true
	python3 scripts/handoff_manifest.py --level btt_top --folder $(HANDOFF)_bad/btt_top --report tests/cases/handoff_no_report.json \
	  --power tests/cases/handoff_no_power.log --drop tests/cases/handoff_no_drop.log btt_top.gds:gds-top:$(TOP)/6_final.gds \
	  > $(HANDOFF)_bad/absent.log && { cat $(HANDOFF)_bad/absent.log; echo "the hand-off passed without a sign-off run"; exit 1; } || true
	python3 scripts/handoff_manifest.py --level btt_top --folder $(HANDOFF)_bad/btt_top_open --report tests/cases/release_gate_top.json \
	  --pending signoff/pending --release-report tests/cases/release_gate_bars_extra.json \
	  --power tests/cases/handoff_no_power.log --drop tests/cases/handoff_no_drop.log btt_top.gds:gds-top:$(TOP)/6_final.gds \
	  > $(HANDOFF)_bad/unlisted.log && { cat $(HANDOFF)_bad/unlisted.log; echo "the hand-off passed an unlisted failure"; exit 1; } || true
	diff <(grep -h '^FAIL ' $(HANDOFF)_bad/open.log $(HANDOFF)_bad/absent.log $(HANDOFF)_bad/unlisted.log | LC_ALL=C sort) \
	  tests/cases/handoff_bad.expected
