# The project's own checks on release 1.1's top, sif_eco1, with release 1.0's lanes (include from the Makefile after scripts/checks.mk)

$(if $(value run_check),,$(error scripts/checks_eco1.mk needs scripts/checks.mk included first))

ECO1_TOML := signoff/sif_eco1.toml
ECO1_OUT := build/signoff/sif_eco1
ECO1_GDS := build/sif_eco1/final.gds
ECO1_USED := build/sif_eco1/spares_used.txt
ECO1_DB = $(ECO1_OUT)/layout/final.odb
ECO1_FLAT = TOP=sif NETLISTS="$(LANE_OUT)/layout/final.v $(ECO1_OUT)/layout/final.v" \
  SPEF="$(ECO1_OUT)/parasitics/{corner}.spef" BLOCKS="$(LANES)" BLOCK_SPEF="$(LANE_OUT)/parasitics/{corner}.spef"

# Release 1.0's chain lengths, with the two new flops on chain 9
ECO1_CHAIN_LENGTHS := 0=1808 1=1808 2=1808 3=1811 4=1808 5=1812 6=1808 7=1811 8=197 9=610

# Flat timing, one session for each mode and corner
define flat_timing_eco1_rule
checks-flat-timing-eco1-$(1)-$(2):
	$$(call run_check,flat_timing_$(1)_$(2)_eco1,$$(ECO1_FLAT) MODE=$(1) CORNER=$(2) SDC="$$(call mode_sdc,$$(ECO1_TOML),$(1))" $$(STA) scripts/flat_timing.tcl)
CHECKS_FLAT_TIMING_ECO1 += checks-flat-timing-eco1-$(1)-$(2)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_timing_eco1_rule,$(mode),$(corner)))))

checks-flat-timing-eco1: $(CHECKS_FLAT_TIMING_ECO1)

# Clock insertion and spread at the slow corner, the used spare flops among the sinks of clk
checks-clock-tree-eco1:
	$(call run_check,clock_tree_eco1,$(ECO1_FLAT) USED=$(ECO1_USED) SDC="$(call mode_sdc,$(ECO1_TOML),func)" $(STA) scripts/clock_tree.tcl)

checks-clock-tree-ring-eco1:
	$(call run_check,clock_tree_ring_eco1,$(ECO1_FLAT) CLOCK=ring_clk SDC="$(call mode_sdc,$(ECO1_TOML),func)" $(STA) scripts/clock_tree.tcl)

# Decap and unused spares on the database
checks-decap-eco1:
	$(call run_check,decap_share_eco1,INPUT=$(ECO1_DB) $(OPENROAD) scripts/decap_share.tcl)

checks-spares-eco1:
	$(call run_check,spares_eco1,INPUT=$(ECO1_DB) USED=$(ECO1_USED) $(OPENROAD) scripts/spares.tcl)

# With the used list emptied the spare check must fail, and only on untied
# inputs of the used spares, because the ECO released their inputs.
ECO1_EMPTY_USED = $(CHECKS)/spares_used_empty_eco1.txt
ECO1_EMPTY_LOG = $(CHECKS)/spares_empty_check_eco1.log
ECO1_SPARES_EMPTY = ( \
  test -r $(ECO1_USED) || { echo "FAIL spares_empty_eco1: missing $(ECO1_USED)"; exit 1; }; \
  : > $(ECO1_EMPTY_USED); \
  INPUT=$(ECO1_DB) USED=$(ECO1_EMPTY_USED) $(OPENROAD) scripts/spares.tcl > $(ECO1_EMPTY_LOG) 2>&1; \
  status=$$?; \
  sed 's/^/  | /' $(ECO1_EMPTY_LOG); \
  [ $$status -ne 0 ] && grep -q '^FAIL spares: .* inputs not tied$$' $(ECO1_EMPTY_LOG) \
    || { echo "FAIL spares_empty_eco1: the spare check did not fail on untied inputs"; exit 1; }; \
  used=" $$(awk 'substr($$1, 1, 1) != "\#" { printf "%s ", $$1 }' $(ECO1_USED))"; \
  for pin in $$(sed -n 's/^  untied input //p' $(ECO1_EMPTY_LOG)); do \
    case "$$used" in *" $${pin%/*} "*) ;; *) echo "FAIL spares_empty_eco1: $$pin is on no used spare"; exit 1 ;; esac; \
  done; \
  echo "PASS spares_empty_eco1: with no used spares the spare check fails on untied inputs of the spares in $(ECO1_USED)" )

checks-spares-eco1-empty-test:
	$(call run_check,spares_empty_eco1,$(ECO1_SPARES_EMPTY))

# TopMetal2 spacing on the GDS
checks-tm2-eco1:
	$(call run_check,tm2_spacing_eco1,$(PYTHON_EXE) scripts/tm2_spacing.py $(ECO1_GDS) sif)

# Scan shift through every chain, lengths checked
checks-scan-eco1:
	$(call run_check,scan_shift_eco1,CHAIN_LENGTHS="$(ECO1_CHAIN_LENGTHS)" scripts/scan_shift sif $(CHECKS)/scan_eco1 $(LANE_OUT)/layout/final.v $(ECO1_OUT)/layout/final.v)

# Memory BIST over the ring with release 1.0's lane netlist
checks-bist-netlist-eco1:
	$(call run_check,bist_netlist_eco1,scripts/bist_netlist $(ECO1_OUT)/layout/final.v $(LANE_OUT)/layout/final.v $(CHECKS)/bist_netlist_eco1)

# Four-state check of the patched RTL after reset
checks-xcheck-eco1: eco1-sources
	$(call run_check,xcheck_eco1,scripts/xcheck $(ECO1_SRC) $(CHECKS)/xcheck_eco1)

checks-eco1: checks-flat-timing-eco1 checks-clock-tree-eco1 checks-clock-tree-ring-eco1 checks-decap-eco1 checks-spares-eco1 \
  checks-spares-eco1-empty-test checks-tm2-eco1 checks-scan-eco1 checks-bist-netlist-eco1 checks-xcheck-eco1

.PHONY: checks-eco1 checks-flat-timing-eco1 $(CHECKS_FLAT_TIMING_ECO1) checks-clock-tree-eco1 checks-clock-tree-ring-eco1 \
  checks-decap-eco1 checks-spares-eco1 checks-spares-eco1-empty-test checks-tm2-eco1 checks-scan-eco1 checks-bist-netlist-eco1 checks-xcheck-eco1
