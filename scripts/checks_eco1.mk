# The project's own checks on an ECO's top with release 1.0's lanes, and those of release 1.1 (include from the Makefile after scripts/checks.mk)

$(if $(value run_check),,$(error scripts/checks_eco1.mk needs scripts/checks.mk included first))

# Flat timing of one mode and corner
define eco_flat_timing_rule
checks-flat-timing-$(1)-$(3)-$(4):
	$$(call run_check,flat_timing_$(3)_$(4)_$(1),$$($(2)_FLAT) MODE=$(3) CORNER=$(4) SDC="$$(call mode_sdc,$$($(2)_TOML),$(3))" $$(STA) scripts/flat_timing.tcl)
CHECKS_FLAT_TIMING_$(2) += checks-flat-timing-$(1)-$(3)-$(4)
endef

# With the used list emptied the spare check must fail, and only on untied
# inputs of the used spares, because the ECO released their inputs.
eco_spares_empty = ( \
  test -r $($(2)_USED) || { echo "FAIL spares_empty_$(1): missing $($(2)_USED)"; exit 1; }; \
  : > $($(2)_EMPTY_USED); \
  INPUT=$($(2)_DB) USED=$($(2)_EMPTY_USED) $(OPENROAD) scripts/spares.tcl > $($(2)_EMPTY_LOG) 2>&1; \
  status=$$?; \
  sed 's/^/  | /' $($(2)_EMPTY_LOG); \
  [ $$status -ne 0 ] && grep -q '^FAIL spares: .* inputs not tied$$' $($(2)_EMPTY_LOG) \
    || { echo "FAIL spares_empty_$(1): the spare check did not fail on untied inputs"; exit 1; }; \
  used=" $$(awk 'substr($$1, 1, 1) != "\#" { printf "%s ", $$1 }' $($(2)_USED))"; \
  for pin in $$(sed -n 's/^  untied input //p' $($(2)_EMPTY_LOG)); do \
    case "$$used" in *" $${pin%/*} "*) ;; *) echo "FAIL spares_empty_$(1): $$pin is on no used spare"; exit 1 ;; esac; \
  done; \
  echo "PASS spares_empty_$(1): with no used spares the spare check fails on untied inputs of the spares in $($(2)_USED)" )

# eco_checks: the release's suffix of targets and logs (eco1) and the prefix
# of its variables (ECO1), which name its configuration, sign-off run, GDS,
# used-spare list, chain lengths and patched sources
define eco_checks
$(2)_DB = $$($(2)_OUT)/layout/final.odb
$(2)_FLAT = TOP=sif NETLISTS="$$(LANE_OUT)/layout/final.v $$($(2)_OUT)/layout/final.v" \
  SPEF="$$($(2)_OUT)/parasitics/{corner}.spef" BLOCKS="$$(LANES)" BLOCK_SPEF="$$(LANE_OUT)/parasitics/{corner}.spef"
$(2)_EMPTY_USED = $$(CHECKS)/spares_used_empty_$(1).txt
$(2)_EMPTY_LOG = $$(CHECKS)/spares_empty_check_$(1).log

# Flat timing, one session for each mode and corner
$$(foreach mode,$$(CHECK_MODES),$$(foreach corner,$$(CHECK_CORNERS),$$(eval $$(call eco_flat_timing_rule,$(1),$(2),$$(mode),$$(corner)))))

checks-flat-timing-$(1): $$(CHECKS_FLAT_TIMING_$(2))

# Clock insertion and spread at the slow corner, the used spare flops among the sinks of clk
checks-clock-tree-$(1):
	$$(call run_check,clock_tree_$(1),$$($(2)_FLAT) USED=$$($(2)_USED) SDC="$$(call mode_sdc,$$($(2)_TOML),func)" $$(STA) scripts/clock_tree.tcl)

checks-clock-tree-ring-$(1):
	$$(call run_check,clock_tree_ring_$(1),$$($(2)_FLAT) CLOCK=ring_clk SDC="$$(call mode_sdc,$$($(2)_TOML),func)" $$(STA) scripts/clock_tree.tcl)

# Decap and unused spares on the database
checks-decap-$(1):
	$$(call run_check,decap_share_$(1),INPUT=$$($(2)_DB) $$(OPENROAD) scripts/decap_share.tcl)

checks-spares-$(1):
	$$(call run_check,spares_$(1),INPUT=$$($(2)_DB) USED=$$($(2)_USED) $$(OPENROAD) scripts/spares.tcl)

checks-spares-$(1)-empty-test:
	$$(call run_check,spares_empty_$(1),$$(call eco_spares_empty,$(1),$(2)))

# TopMetal2 spacing on the GDS
checks-tm2-$(1):
	$$(call run_check,tm2_spacing_$(1),$$(PYTHON_EXE) scripts/tm2_spacing.py $$($(2)_GDS) sif)

# Scan shift through every chain, lengths checked
checks-scan-$(1):
	$$(call run_check,scan_shift_$(1),CHAIN_LENGTHS="$$($(2)_CHAIN_LENGTHS)" scripts/scan_shift sif $$(CHECKS)/scan_$(1) $$(LANE_OUT)/layout/final.v $$($(2)_OUT)/layout/final.v)

# Memory BIST over the ring with release 1.0's lane netlist
checks-bist-netlist-$(1):
	$$(call run_check,bist_netlist_$(1),scripts/bist_netlist $$($(2)_OUT)/layout/final.v $$(LANE_OUT)/layout/final.v $$(CHECKS)/bist_netlist_$(1))

# Four-state check of the patched RTL after reset
checks-xcheck-$(1): $(1)-sources
	$$(call run_check,xcheck_$(1),scripts/xcheck $$($(2)_SRC) $$(CHECKS)/xcheck_$(1))

checks-$(1): checks-flat-timing-$(1) checks-clock-tree-$(1) checks-clock-tree-ring-$(1) checks-decap-$(1) checks-spares-$(1) \
  checks-spares-$(1)-empty-test checks-tm2-$(1) checks-scan-$(1) checks-bist-netlist-$(1) checks-xcheck-$(1)

.PHONY: checks-$(1) checks-flat-timing-$(1) $$(CHECKS_FLAT_TIMING_$(2)) checks-clock-tree-$(1) checks-clock-tree-ring-$(1) \
  checks-decap-$(1) checks-spares-$(1) checks-spares-$(1)-empty-test checks-tm2-$(1) checks-scan-$(1) checks-bist-netlist-$(1) checks-xcheck-$(1)
endef

# Release 1.1
ECO1_TOML := signoff/sif_eco1.toml
ECO1_OUT := build/signoff/sif_eco1
ECO1_GDS := build/sif_eco1/final.gds
ECO1_USED := build/sif_eco1/spares_used.txt

# Release 1.0's chain lengths, with the two new flops on chain 9
ECO1_CHAIN_LENGTHS := 0=1808 1=1808 2=1808 3=1811 4=1808 5=1812 6=1808 7=1811 8=197 9=610

$(eval $(call eco_checks,eco1,ECO1))
