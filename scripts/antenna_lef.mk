# Abstracts with antenna data for the chip's antenna check (include from the Makefile)

BUILD ?= build
ANTENNA_LEF := openroad -python -no_init -no_splash scripts/antenna_lef.py
ANTENNA_LEF_CHECK := python3 scripts/antenna_lef_check.py
ANTENNA_LANE_LEF := $(BUILD)/sif_lane/sif_lane_antenna.lef
ANTENNA_TOP_LEF := $(BUILD)/sif/sif_antenna.lef

.DELETE_ON_ERROR:

# antenna_lef: database, abstract
define antenna_lef
	$(ANTENNA_LEF) $(1) $(2) $@
	$(ANTENNA_LEF_CHECK) $(2) $@
endef

# Lane, from its final database and abstract
$(ANTENNA_LANE_LEF): $(BUILD)/sif_lane/final.odb $(BUILD)/sif_lane/sif_lane.lef scripts/antenna_lef.py scripts/antenna_lef_check.py
	$(call antenna_lef,$(word 1,$^),$(word 2,$^))

# Top, from its final database and abstract
$(ANTENNA_TOP_LEF): $(BUILD)/sif/final.odb $(BUILD)/sif/sif.lef scripts/antenna_lef.py scripts/antenna_lef_check.py
	$(call antenna_lef,$(word 1,$^),$(word 2,$^))

antenna-lef-lane: $(ANTENNA_LANE_LEF)

antenna-lef-top: $(ANTENNA_TOP_LEF)

# The hand-off set with the abstracts that carry antenna data, under the
# plain names
handoff-antenna: $(ANTENNA_LANE_LEF) $(ANTENNA_TOP_LEF)
	$(MAKE) handoff HANDOFF_LEF_SUFFIX=_antenna

.PHONY: antenna-lef-lane antenna-lef-top handoff-antenna
