# Hand-off set for chip integration, from the signed-off databases (include from the Makefile)

HANDOFF ?= build/handoff
HANDOFF_LANE ?= build/sif_lane
HANDOFF_TOP ?= build/sif
HANDOFF_LANE_RUN ?= build/signoff/sif_lane
HANDOFF_TOP_RUN ?= build/signoff/sif
HANDOFF_RUNS ?=
HANDOFF_ROOT ?= .
HANDOFF_CONFIG ?= signoff/sif.toml
HANDOFF_TOP_LEVEL ?= sif
HANDOFF_LEF_SUFFIX ?=
HANDOFF_RELEASE ?=
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist

# Timing read-back sessions as mode:corner, which read every SPEF and SDC once
HANDOFF_TIMING ?= func:slow shift:typ bist:fast

HANDOFF_STA := sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_PROVENANCE := python3 scripts/handoff/manifest.py --handoff $(HANDOFF) --root $(HANDOFF_ROOT) \
  --lane $(HANDOFF_LANE) --top $(HANDOFF_TOP) --lane-run $(HANDOFF_LANE_RUN) --top-run $(HANDOFF_TOP_RUN) \
  --config $(HANDOFF_CONFIG) --top-level $(HANDOFF_TOP_LEVEL) $(addprefix --lef-suffix ,$(HANDOFF_LEF_SUFFIX)) \
  $(addprefix --release ,$(HANDOFF_RELEASE)) $(addprefix --run ,$(HANDOFF_RUNS))

handoff_mode_sdc = $(shell python3 -c 'import sys, tomllib; print(" ".join(next(m["sdc"] for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"] == sys.argv[2])))' $(HANDOFF_ROOT)/$(HANDOFF_CONFIG) $(1))

# A step passes only with exit 0 and its PASS line, and its log stays in $(HANDOFF)/logs.
define handoff_run
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff $(1)"
	@$(2) > $(HANDOFF)/logs/$(1).log 2>&1; status=$$?; \
	  grep -h '^PASS\|^FAIL' $(HANDOFF)/logs/$(1).log || echo "FAIL $(1): no verdict, see $(HANDOFF)/logs/$(1).log"; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(HANDOFF)/logs/$(1).log; then exit 1; fi
endef

define handoff_check
$(call handoff_run,$(1),$(2))
	@touch $@
endef

# Copies of the views
# Sources are named by absolute path, so that the stage rules of the Makefile,
# which name them relative, never apply: a missing file stops the target, and
# no layout stage is run again.
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp -p $$< $$@
HANDOFF_VIEWS += $(HANDOFF)/$(1)
endef

handoff_level_files = $(1).gds:final.gds $(1).lef:$(1)$(HANDOFF_LEF_SUFFIX).lef $(1).v:final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:$(1)_$(corner).lib $(1)_$(corner).spef:$(1)_$(corner).spef)

# The pattern rule of the annotated abstracts matches their absolute names
# too. An empty rule holds them as they are, and a missing one stops the copy.
ifneq ($(HANDOFF_LEF_SUFFIX),)
$(abspath $(HANDOFF_LANE)/sif_lane$(HANDOFF_LEF_SUFFIX).lef $(HANDOFF_TOP)/sif$(HANDOFF_LEF_SUFFIX).lef): ;
endif

$(foreach pair,$(call handoff_level_files,sif_lane),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(abspath $(HANDOFF_LANE)/$(word 2,$(subst :, ,$(pair)))))))
$(foreach pair,$(call handoff_level_files,sif),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(abspath $(HANDOFF_TOP)/$(word 2,$(subst :, ,$(pair)))))))

# Constraints of the top by mode
# The constraint files must be those that the top's sign-off run read, and
# each mode is written out on the top's own extraction at the slow corner.
$(HANDOFF)/logs/sources.pass: $(abspath $(HANDOFF_TOP_RUN)/report.json) scripts/handoff/manifest.py
	$(call handoff_check,sources,$(HANDOFF_PROVENANCE) sources)

define handoff_sdc
$(HANDOFF)/sif_$(1).sdc: $(HANDOFF)/logs/sources.pass $(HANDOFF)/sif.v $(HANDOFF)/sif_slow.spef $(HANDOFF)/sif_lane_slow.lib \
  $(abspath $(addprefix $(HANDOFF_ROOT)/,$(call handoff_mode_sdc,$(1)))) scripts/handoff/sdc.tcl
	$$(call handoff_run,sdc_$(1),HANDOFF=$(HANDOFF) MODE=$(1) SDC="$(abspath $(addprefix $(HANDOFF_ROOT)/,$(call handoff_mode_sdc,$(1))))" $(HANDOFF_STA) scripts/handoff/sdc.tcl)
HANDOFF_VIEWS += $(HANDOFF)/sif_$(1).sdc
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# Read-back, each view once by the tool that uses it
$(HANDOFF)/logs/gds_sif_lane.pass: $(HANDOFF)/sif_lane.gds scripts/handoff/gds.py
	$(call handoff_check,gds_sif_lane,$(PYTHON_EXE) scripts/handoff/gds.py $(HANDOFF)/sif_lane.gds sif_lane)

$(HANDOFF)/logs/gds_sif.pass: $(HANDOFF)/sif.gds $(HANDOFF)/sif_lane.gds scripts/handoff/gds.py
	$(call handoff_check,gds_sif,$(PYTHON_EXE) scripts/handoff/gds.py $(HANDOFF)/sif.gds sif $(HANDOFF)/sif_lane.gds sif_lane)

$(HANDOFF)/logs/abstracts.pass: $(filter %.lef %.lib,$(HANDOFF_VIEWS)) scripts/handoff/abstracts.tcl
	$(call handoff_check,abstracts,HANDOFF=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff/abstracts.tcl)

define handoff_timing
$(HANDOFF)/logs/timing_$(1)_$(2).pass: $(HANDOFF)/sif_lane.v $(HANDOFF)/sif.v $(HANDOFF)/sif_$(1).sdc \
  $(HANDOFF)/sif_$(2).spef $(HANDOFF)/sif_lane_$(2).spef scripts/handoff/timing.tcl scripts/flat_design.tcl
	$$(call handoff_check,timing_$(1)_$(2),HANDOFF=$(HANDOFF) MODE=$(1) CORNER=$(2) $(HANDOFF_STA) scripts/handoff/timing.tcl)
HANDOFF_CHECKS += $(HANDOFF)/logs/timing_$(1)_$(2).pass
endef
$(foreach session,$(HANDOFF_TIMING),$(eval $(call handoff_timing,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))))))

HANDOFF_CHECKS += $(HANDOFF)/logs/gds_sif_lane.pass $(HANDOFF)/logs/gds_sif.pass $(HANDOFF)/logs/abstracts.pass

# Antenna data of the abstracts, where the set hands off the annotated ones
# under the plain names, each against its level's plain abstract
ifneq ($(HANDOFF_LEF_SUFFIX),)
define handoff_antenna
$(HANDOFF)/logs/antenna_$(1).pass: $(HANDOFF)/$(1).lef $(abspath $(2)/$(1).lef) scripts/antenna_lef_check.py
	$$(call handoff_check,antenna_$(1),python3 scripts/antenna_lef_check.py $(abspath $(2)/$(1).lef) $(HANDOFF)/$(1).lef)
HANDOFF_CHECKS += $(HANDOFF)/logs/antenna_$(1).pass
endef
$(eval $(call handoff_antenna,sif_lane,$(HANDOFF_LANE)))
$(eval $(call handoff_antenna,sif,$(HANDOFF_TOP)))
endif

# Manifest, written again on every call since it records the checkout
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	$(call handoff_run,manifest,$(HANDOFF_PROVENANCE) write)
	@echo "handoff: $(HANDOFF)/manifest.txt"

.PHONY: handoff
