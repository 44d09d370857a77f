# Hand-off set of release 1.2 (include from the Makefile)

# Release 1.1's set with the top's views from sif_eco2, made by a make of its
# own as in scripts/handoff_eco1.mk
HANDOFF_ECO2 ?= $(BUILD)/handoff_1.2
HANDOFF_ECO2_SETTINGS := HANDOFF=$(HANDOFF_ECO2) HANDOFF_RELEASE=1.2 \
  HANDOFF_LANE=$(BUILD)/sif_lane HANDOFF_LANE_RUN=$(BUILD)/signoff/sif_lane \
  HANDOFF_TOP=$(BUILD)/sif_eco2 HANDOFF_TOP_RUN=$(BUILD)/signoff/sif_eco2 \
  HANDOFF_TOP_LEVEL=sif_eco2 HANDOFF_CONFIG=signoff/sif_eco2.toml HANDOFF_LEF_SUFFIX=_antenna HANDOFF_RUNS=

handoff-1.2:
	$(MAKE) --no-print-directory handoff $(HANDOFF_ECO2_SETTINGS)

.PHONY: handoff-1.2
