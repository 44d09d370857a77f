# Corncrake-SIF implementation flow
#
# A stage runs again when the content of its inputs changes: its hash file is
# rewritten only when the digest differs, and the stage depends on that file.

SHELL := /bin/bash
NUM_THREADS ?= 8
export NUM_THREADS

BUILD := build
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RUN := flow/run_stage.sh
FLOW_COMMON := flow/kit.tcl flow/open.tcl flow/run_stage.sh

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Levels
sif_lane_DESIGN := designs/sif_lane.json
sif_lane_accumulate_DESIGN := designs/sif_lane_accumulate.json
sif_DESIGN := design.json
sif_lane_SDC := constraints/sif_lane/flow.sdc
sif_lane_accumulate_SDC := constraints/sif_lane_accumulate/flow.sdc
# Files of another level that a level's own constraints and scripts source
sif_lane_accumulate_SOURCES := constraints/sif_lane/clocks.sdc constraints/sif_lane/func.sdc flow/sif_lane/pdn.tcl
sif_lane_ECO := flow/eco.tcl
sif_lane_POST_ECO := flow/post_eco.tcl
sif_SDC := constraints/sif/flow.sdc
sif_POST_ECO := flow/post_eco.tcl

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

# stamp: hash file, the settings arrays it covers, and its input files
define stamp
	@mkdir -p $(dir $(1))
	@{ tclsh flow/settings.tcl $(2); cat $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Stages of one level
define level_stages
$(1)_RTL := $$(call json_files,$$($(1)_DESIGN))
$(1)_CONSTRAINTS := $$($(1)_SDC) constraints/$(1)/clocks.sdc constraints/$(1)/io.sdc $$($(1)_SOURCES)
$(1)_OUT := $(BUILD)/$(1)

$$($(1)_OUT)/synth.hash: FORCE
	$$(call stamp,$$@,$(1) settings synth,$$($(1)_RTL) flow/synth.tcl flow/abc.script flow/kit.tcl)
$$($(1)_OUT)/synth.v: $$($(1)_OUT)/synth.hash
	RTL_FILES="$$($(1)_RTL)" $(RUN) $(1) synth yosys flow/synth.tcl

$$($(1)_OUT)/floorplan.hash: $$($(1)_OUT)/synth.v $$($(1)_BLOCK_VIEWS) FORCE
	$$(call stamp,$$@,$(1) settings floorplan scan,$$< flow/$(1)/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/2_floorplan.odb: $$($(1)_OUT)/floorplan.hash
	$(RUN) $(1) floorplan openroad flow/$(1)/floorplan.tcl $$($(1)_OUT)/synth.v

$$($(1)_OUT)/pdn.hash: $$($(1)_OUT)/2_floorplan.odb FORCE
	$$(call stamp,$$@,$(1) settings floorplan pdn,$$< flow/$(1)/pdn.tcl $$(wildcard flow/$(1)/tm2_spacing.tcl) $$($(1)_SOURCES) $(FLOW_COMMON) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/3_pdn.odb: $$($(1)_OUT)/pdn.hash
	$(RUN) $(1) pdn openroad flow/$(1)/pdn.tcl $$($(1)_OUT)/2_floorplan.odb

$$($(1)_OUT)/place.hash: $$($(1)_OUT)/3_pdn.odb FORCE
	$$(call stamp,$$@,$(1) settings place scan spare route,$$< flow/place.tcl flow/scan.tcl flow/spares.tcl flow/report.tcl $$(wildcard $$(foreach hook,scan spares memory_hold repeaters,flow/$(1)/$$(hook).tcl)) $(FLOW_COMMON) $$($(1)_CONSTRAINTS) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/4_place.odb: $$($(1)_OUT)/place.hash
	SDC=$$($(1)_SDC) $(RUN) $(1) place openroad flow/place.tcl $$($(1)_OUT)/3_pdn.odb

$$($(1)_OUT)/cts.hash: $$($(1)_OUT)/4_place.odb FORCE
	$$(call stamp,$$@,$(1) settings place cts route decap,$$< flow/cts.tcl flow/decap.tcl flow/report.tcl $$(wildcard flow/$(1)/clock.tcl flow/$(1)/clock_procs.tcl) $(FLOW_COMMON) $$($(1)_CONSTRAINTS) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/5_cts.odb: $$($(1)_OUT)/cts.hash
	SDC=$$($(1)_SDC) $(RUN) $(1) cts openroad flow/cts.tcl $$($(1)_OUT)/4_place.odb

$$($(1)_OUT)/groute.hash: $$($(1)_OUT)/5_cts.odb FORCE
	$$(call stamp,$$@,$(1) settings place route decap groute,$$< flow/groute.tcl flow/decap.tcl flow/repair.tcl flow/report.tcl $$(wildcard flow/$(1)/block_antennas.tcl flow/$(1)/groute.tcl) $(FLOW_COMMON) $$($(1)_CONSTRAINTS) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/6_groute.odb: $$($(1)_OUT)/groute.hash
	SDC=$$($(1)_SDC) $(RUN) $(1) groute openroad flow/groute.tcl $$($(1)_OUT)/5_cts.odb

$$($(1)_OUT)/droute.hash: $$($(1)_OUT)/6_groute.odb FORCE
	$$(call stamp,$$@,$(1) settings route,$$< flow/droute.tcl $(FLOW_COMMON) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/6_route.odb: $$($(1)_OUT)/droute.hash
	$(RUN) $(1) droute openroad flow/droute.tcl $$($(1)_OUT)/6_groute.odb

# ECO, for a level that names its script in NAME_ECO: the edits go into the
# global-route database, judged on the extraction of its first detailed
# route, and the result is routed again in full.
$(1)_ROUTED := $$(if $$($(1)_ECO),$$($(1)_OUT)/6_eco_route.odb,$$($(1)_OUT)/6_route.odb)
ifneq ($$($(1)_ECO),)
$$($(1)_OUT)/extract.hash: $$($(1)_OUT)/6_route.odb FORCE
	$$(call stamp,$$@,$(1) settings views,$$< flow/extract.tcl flow/routed.tcl $(FLOW_COMMON))
$$($(1)_OUT)/6_route.spef: $$($(1)_OUT)/extract.hash
	$(RUN) $(1) extract openroad flow/extract.tcl $$($(1)_OUT)/6_route.odb
$$($(1)_OUT)/eco.hash: $$($(1)_OUT)/6_groute.odb $$($(1)_OUT)/6_route.spef FORCE
	$$(call stamp,$$@,$(1) settings place route eco views,$$< $$($(1)_OUT)/6_route.spef $$($(1)_ECO) flow/routed.tcl $(FLOW_COMMON) $$($(1)_CONSTRAINTS) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/6_eco.odb: $$($(1)_OUT)/eco.hash
	SDC=$$($(1)_SDC) SPEF=$$($(1)_OUT)/6_route.spef $(RUN) $(1) eco openroad $$($(1)_ECO) $$($(1)_OUT)/6_groute.odb
$$($(1)_OUT)/eco_route.hash: $$($(1)_OUT)/6_eco.odb FORCE
	$$(call stamp,$$@,$(1) settings route,$$< flow/droute.tcl $(FLOW_COMMON) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/6_eco_route.odb: $$($(1)_OUT)/eco_route.hash
	ROUTED=6_eco_route $(RUN) $(1) eco_route openroad flow/droute.tcl $$($(1)_OUT)/6_eco.odb
endif

# Last repairs on the routed database, for a level that names its script in
# NAME_POST_ECO: judged on its own extraction, and routed again on its guides.
$(1)_FINAL_ROUTED := $$(if $$($(1)_POST_ECO),$$($(1)_OUT)/6_post_eco.odb,$$($(1)_ROUTED))
ifneq ($$($(1)_POST_ECO),)
$$($(1)_OUT)/post_eco.hash: $$($(1)_ROUTED) FORCE
	$$(call stamp,$$@,$(1) settings place route cts post_eco views,$$< $$($(1)_POST_ECO) flow/routed.tcl $$(wildcard flow/$(1)/post_eco.tcl flow/$(1)/clock_procs.tcl) $$(if $$(wildcard flow/$(1)/post_eco.tcl),flow/repair.tcl flow/reset.tcl) $(FLOW_COMMON) $$($(1)_CONSTRAINTS) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/6_post_eco.odb: $$($(1)_OUT)/post_eco.hash
	SDC=$$($(1)_SDC) $(RUN) $(1) post_eco openroad $$($(1)_POST_ECO) $$($(1)_ROUTED)
endif

$$($(1)_OUT)/finish.hash: $$($(1)_FINAL_ROUTED) FORCE
	$$(call stamp,$$@,$(1) settings finish,$$< flow/finish.tcl flow/$(1)/fill.json $$(wildcard flow/$(1)/fill.tcl) $(FLOW_COMMON) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/final.odb: $$($(1)_OUT)/finish.hash
	$(RUN) $(1) finish openroad flow/finish.tcl $$($(1)_FINAL_ROUTED)

# Stream: the kit's layer map, with the LEF paths counted from the DEF's folder
$$($(1)_OUT)/klayout.lyt: flow/kit.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt --output $$@ \
	  --lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM)/lef/$(2).lef $(3) \
	  --reference-dir $$($(1)_OUT) --map-files $(KIT)/sg13g2.map
$$($(1)_OUT)/gds.hash: $$($(1)_OUT)/final.odb $$($(1)_OUT)/klayout.lyt $(4) FORCE
	$$(call stamp,$$@,$(1) settings finish,$$< $$($(1)_OUT)/klayout.lyt flow/stream.sh $$(wildcard flow/$(1)/gds_fill.py flow/$(1)/fill.json) $(4))
$$($(1)_OUT)/final.gds: $$($(1)_OUT)/gds.hash
	flow/stream.sh $(1) $$($(1)_OUT) "$(KIT)/gds/sg13g2_stdcell.gds $(SRAM)/gds/$(2).gds $(4)"

# Hand-off views, each corner in a session of its own
$$($(1)_OUT)/views.hash: $$($(1)_OUT)/final.odb FORCE
	$$(call stamp,$$@,$(1) settings views,$$< flow/views.tcl flow/routed.tcl $(FLOW_COMMON) $$($(1)_CONSTRAINTS) $$($(1)_BLOCK_VIEWS))
$$($(1)_OUT)/$(1).lef: $$($(1)_OUT)/views.hash
	VIEW=abstract SDC=$$($(1)_SDC) $(RUN) $(1) views_abstract openroad flow/views.tcl $$($(1)_OUT)/final.odb
$$($(1)_OUT)/$(1)_%.lib: $$($(1)_OUT)/views.hash
	VIEW=$$* $(RUN) $(1) views_$$* openroad flow/views.tcl $$($(1)_OUT)/final.odb
$$($(1)_OUT)/$(1)_%.sdc: $$($(1)_OUT)/views.hash
	VIEW=$$* $(RUN) $(1) views_$$* openroad flow/views.tcl $$($(1)_OUT)/final.odb

$(1)-synth: $$($(1)_OUT)/synth.v
$(1)-floorplan: $$($(1)_OUT)/2_floorplan.odb
$(1)-pdn: $$($(1)_OUT)/3_pdn.odb
$(1)-place: $$($(1)_OUT)/4_place.odb
$(1)-cts: $$($(1)_OUT)/5_cts.odb
$(1)-groute: $$($(1)_OUT)/6_groute.odb
$(1)-route: $$($(1)_OUT)/6_route.odb
$(1)-eco: $$($(1)_ROUTED)
$(1)-post-eco: $$($(1)_FINAL_ROUTED)
$(1)-finish: $$($(1)_OUT)/final.odb
$(1)-gds: $$($(1)_OUT)/final.gds
$(1)-views: $$($(1)_OUT)/final.gds $$($(1)_OUT)/$(1).lef $$($(1)_OUT)/$(1)_slow.lib $$($(1)_OUT)/$(1)_typ.lib $$($(1)_OUT)/$(1)_fast.lib \
  $$($(1)_OUT)/$(1)_func.sdc $$($(1)_OUT)/$(1)_shift.sdc $$($(1)_OUT)/$(1)_bist.sdc

# Placed-design checks: constraints, macros, supplies, floorplan and scan targets
$(1)-check-place: $$($(1)_OUT)/4_place.odb
	SDC=$$($(1)_SDC) $(RUN) $(1) check_place openroad flow/check.tcl $$<
	$(RUN) $(1) check_floorplan openroad scripts/check_floorplan.tcl $$<

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-post-eco $(1)-finish $(1)-gds $(1)-views $(1)-check-place
endef

$(eval $(call level_stages,sif_lane,RM_IHPSG13_2P_512x32_c2_bm_bist))

# The lane's accumulate slice alone, for trial placements of the accumulate step
$(eval $(call level_stages,sif_lane_accumulate,RM_IHPSG13_2P_512x32_c2_bm_bist))

# Top, on the routed lane's views, which lane-views makes first: every stage
# of the top after synthesis, which keeps the lane a black box, hashes the
# lane's abstract and Liberty, and its stream follows the lane's GDS.
sif_BLOCK_VIEWS := $(BUILD)/sif_lane/sif_lane.lef $(BUILD)/sif_lane/sif_lane_slow.lib $(BUILD)/sif_lane/sif_lane_typ.lib $(BUILD)/sif_lane/sif_lane_fast.lib
$(eval $(call level_stages,sif,RM_IHPSG13_1P_512x64_c2_bm_bist,$(BUILD)/sif_lane/sif_lane.lef,$(BUILD)/sif_lane/final.gds))

# Short names
lane-synth: sif_lane-synth
lane-floorplan: sif_lane-floorplan
lane-pdn: sif_lane-pdn
lane-place: sif_lane-place
lane-cts: sif_lane-cts
lane-groute: sif_lane-groute
lane-route: sif_lane-route
lane-eco: sif_lane-eco
lane-finish: sif_lane-finish
lane-gds: sif_lane-gds
lane-views: sif_lane-views

# CI: the lane through global placement, its checks, and sign-off's early
# checks of its constraints on the placed database
ci-lane-place: sif_lane-check-place

ci-lane-early: sif_lane-place
	signoff run signoff/sif_lane.toml --early $(BUILD)/sif_lane/4_place.odb --out $(BUILD)/ci/early_lane

# CI: function checks of both levels, from the RTL and the testbench
SIGNOFF_JOBS ?= 4
ci-function-lane:
	signoff run signoff/sif_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function_lane -j $(SIGNOFF_JOBS)

ci-function-top:
	signoff run signoff/sif.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function_top -j $(SIGNOFF_JOBS)

# CI: the top's constraints on its synthesized netlist, and the four-state check
ci-top-early: sif-synth
	signoff run signoff/sif.toml --early $(BUILD)/sif/synth.v --out $(BUILD)/ci/early_top

ci-xcheck:
	scripts/xcheck

ci: ci-lane-place ci-lane-early ci-function-lane ci-function-top ci-top-early ci-xcheck

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-groute lane-route lane-eco lane-finish lane-gds lane-views ci-lane-place ci-lane-early ci-function-lane ci-function-top ci-top-early ci-xcheck ci

clean-lane:
	rm -rf $(BUILD)/sif_lane

.PHONY: clean-lane

# Sign-off: both levels from a clean checkout to filled GDS and views, the
# command's whole run of each, then the project's own checks. The lane's run
# starts once its views exist and goes on beside the top's flow (make -j 2).
# The top's run waits for the lane's, since the top's levels check reads it.
# Every part runs whatever another gave, each run's exit status is kept beside
# its folder, and the target fails if any part failed. SIGNOFF_ARGS passes
# --record or --release to both runs.
SIGNOFF_ARGS ?=
include scripts/checks.mk
include scripts/handoff.mk
include scripts/antenna_lef.mk

signoff-lane: sif_lane-views
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/sif_lane.status
	signoff run signoff/sif_lane.toml --out $(BUILD)/signoff/sif_lane -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	  echo $$? > $(BUILD)/signoff/sif_lane.status

signoff-top: sif-views signoff-lane
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/sif.status
	signoff run signoff/sif.toml --out $(BUILD)/signoff/sif -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	  echo $$? > $(BUILD)/signoff/sif.status

# Own checks, after the runs that they read, their status kept
checks-release: signoff-top
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/checks.status
	$(MAKE) -k checks; echo $$? > $(CHECKS)/checks.status

signoff: checks-release
	@status=0; \
	  for level in sif_lane sif; do \
	    rc=$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null || echo missing); \
	    echo "signoff run of $$level: exit $$rc"; [ "$$rc" = 0 ] || status=1; \
	  done; \
	  rc=$$(cat $(CHECKS)/checks.status 2>/dev/null || echo missing); \
	  echo "own checks: exit $$rc"; [ "$$rc" = 0 ] || status=1; \
	  exit $$status

.PHONY: signoff signoff-lane signoff-top checks-release
