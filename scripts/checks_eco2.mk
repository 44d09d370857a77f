# The project's own checks on release 1.2's top, sif_eco2, with release 1.0's lanes (include from the Makefile after eco/eco2.mk and scripts/checks_eco1.mk)

$(if $(and $(value eco_checks),$(ECO2)),,$(error scripts/checks_eco2.mk needs eco/eco2.mk and scripts/checks_eco1.mk included first))

ECO2_TOML := signoff/sif_eco2.toml
ECO2_OUT := build/signoff/sif_eco2
ECO2_GDS := build/sif_eco2/final.gds
ECO2_USED := build/sif_eco2/spares_used.txt

# Release 1.1's chain lengths, with the new flop on chain 9
ECO2_CHAIN_LENGTHS := 0=1808 1=1808 2=1808 3=1811 4=1808 5=1812 6=1808 7=1811 8=197 9=611

$(eval $(call eco_checks,eco2,ECO2))

# Mask lists, against release 1.1's GDS and against release 1.0's
ECO2_MASK_LISTS := $(ECO2)/mask_layers_1.1.txt $(ECO2)/mask_layers_1.0.txt

$(ECO2)/mask_layers_1.1.txt: $(ECO1_GDS) $(ECO2_GDS) scripts/gds_layers_diff.py
	rm -f $@
	$(GDS_DIFF) $(ECO1_GDS) $(ECO2_GDS) $(GDS_DIFF_TOP) --out $@.new
	mv $@.new $@

$(ECO2)/mask_layers_1.0.txt: $(TOP_GDS) $(ECO2_GDS) scripts/gds_layers_diff.py
	rm -f $@
	$(GDS_DIFF) $(TOP_GDS) $(ECO2_GDS) $(GDS_DIFF_TOP) --out $@.new
	mv $@.new $@

# Clock nets that the ECO routed again: their sinks' arrivals on release
# 1.1's flat design, then on release 1.2's against them
ECO2_CLOCK_NETS := build/sif_eco2/eco_clock_nets.txt
ECO2_CLOCK_BEFORE = $(CHECKS)/clock_nets_before_eco2.txt
checks-clock-nets-eco2:
	$(call run_check,clock_nets_before_eco2,$(ECO1_FLAT) NETS=$(ECO2_CLOCK_NETS) WRITE=$(ECO2_CLOCK_BEFORE) SDC="$(call mode_sdc,$(ECO1_TOML),func)" $(STA) scripts/clock_nets.tcl)
	$(call run_check,clock_nets_eco2,$(ECO2_FLAT) NETS=$(ECO2_CLOCK_NETS) REFERENCE=$(ECO2_CLOCK_BEFORE) SDC="$(call mode_sdc,$(ECO2_TOML),func)" $(STA) scripts/clock_nets.tcl)

checks-eco2: checks-clock-nets-eco2

.PHONY: checks-clock-nets-eco2

# Release 1.0's and 1.1's files of this build against release 1.1's record.
# The record lists release 1.1's top abstract with antenna data, which only
# its hand-off set needs, so it is made first.
checks-digests-1.1: $(ECO1)/sif_antenna.lef
	$(call run_check,digests_1.1,scripts/check_digests scripts/release_1.1.digests $(BUILD))

.PHONY: checks-digests-1.1
