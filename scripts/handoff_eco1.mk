# Hand-off set of release 1.1 (include from the Makefile)

# Release 1.0's lane and the ECO's top, with the abstracts that carry antenna
# data handed off under the plain names sif_lane.lef and sif.lef. The rules of
# scripts/handoff.mk are written out once for the folders in their variables,
# so this set is made by a make of its own with release 1.1's folders.
HANDOFF_ECO1 ?= $(BUILD)/handoff_1.1
HANDOFF_ECO1_SETTINGS := HANDOFF=$(HANDOFF_ECO1) HANDOFF_RELEASE=1.1 \
  HANDOFF_LANE=$(BUILD)/sif_lane HANDOFF_LANE_RUN=$(BUILD)/signoff/sif_lane \
  HANDOFF_TOP=$(BUILD)/sif_eco1 HANDOFF_TOP_RUN=$(BUILD)/signoff/sif_eco1 \
  HANDOFF_TOP_LEVEL=sif_eco1 HANDOFF_CONFIG=signoff/sif_eco1.toml HANDOFF_LEF_SUFFIX=_antenna HANDOFF_RUNS=

handoff-1.1:
	$(MAKE) --no-print-directory handoff $(HANDOFF_ECO1_SETTINGS)

.PHONY: handoff-1.1
