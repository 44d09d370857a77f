# The project's own sign-off checks, on what signoff wrote for each level (include from the Makefile)

CHECKS := build/checks
LANE_OUT := build/signoff/sif_lane
TOP_OUT := build/signoff/sif
LANE_DB := $(LANE_OUT)/layout/final.odb
TOP_DB := $(TOP_OUT)/layout/final.odb
TOP_GDS := build/sif/final.gds
LANES := u_lane0 u_lane1 u_lane2 u_lane3
CHECK_MODES := func shift bist
CHECK_CORNERS := slow typ fast
STA := sta -no_init -no_splash -exit
OPENROAD := openroad -no_init -no_splash -exit

mode_sdc = $(shell python3 -c 'import sys, tomllib; print(" ".join(next(m["sdc"] for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"] == sys.argv[2])))' $(1) $(2))

LANE_FLAT := TOP=sif_lane NETLISTS="$(LANE_OUT)/layout/final.v" SPEF="$(LANE_OUT)/parasitics/{corner}.spef"
TOP_FLAT := TOP=sif NETLISTS="$(LANE_OUT)/layout/final.v $(TOP_OUT)/layout/final.v" \
  SPEF="$(TOP_OUT)/parasitics/{corner}.spef" BLOCKS="$(LANES)" BLOCK_SPEF="$(LANE_OUT)/parasitics/{corner}.spef"

# A check passes only with exit 0 and its PASS line, and its log stays in $(CHECKS).
define run_check
	@mkdir -p $(CHECKS)
	@start=$$(date +%s); $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	  grep -h '^PASS\|^FAIL' $(CHECKS)/$(1).log || echo "FAIL $(1): no verdict, see $(CHECKS)/$(1).log"; \
	  echo "  $(1) took $$(($$(date +%s) - start)) s" | tee -a $(CHECKS)/$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(CHECKS)/$(1).log; then exit 1; fi
endef

# Flat timing, one session for each mode and corner
define flat_timing_rule
checks-flat-timing-$(1)-$(2):
	$$(call run_check,flat_timing_$(1)_$(2),$(TOP_FLAT) MODE=$(1) CORNER=$(2) SDC="$$(call mode_sdc,signoff/sif.toml,$(1))" $(STA) scripts/flat_timing.tcl)
CHECKS_FLAT_TIMING += checks-flat-timing-$(1)-$(2)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

checks-flat-timing: $(CHECKS_FLAT_TIMING)

# Clock insertion and spread at the slow corner
checks-clock-tree-lane:
	$(call run_check,clock_tree_lane,$(LANE_FLAT) SDC="$(call mode_sdc,signoff/sif_lane.toml,func)" $(STA) scripts/clock_tree.tcl)

checks-clock-tree-top:
	$(call run_check,clock_tree_top,$(TOP_FLAT) SDC="$(call mode_sdc,signoff/sif.toml,func)" $(STA) scripts/clock_tree.tcl)

checks-clock-tree-ring:
	$(call run_check,clock_tree_ring,$(TOP_FLAT) CLOCK=ring_clk SDC="$(call mode_sdc,signoff/sif.toml,func)" $(STA) scripts/clock_tree.tcl)

# Decap and spares on each level's database
checks-decap-lane:
	$(call run_check,decap_share_lane,INPUT=$(LANE_DB) $(OPENROAD) scripts/decap_share.tcl)

checks-decap-top:
	$(call run_check,decap_share_top,INPUT=$(TOP_DB) $(OPENROAD) scripts/decap_share.tcl)

checks-spares-lane:
	$(call run_check,spares_lane,INPUT=$(LANE_DB) $(OPENROAD) scripts/spares.tcl)

checks-spares-top:
	$(call run_check,spares_top,INPUT=$(TOP_DB) $(OPENROAD) scripts/spares.tcl)

# TopMetal2 spacing on the top's GDS
checks-tm2:
	$(call run_check,tm2_spacing,$(PYTHON_EXE) scripts/tm2_spacing.py $(TOP_GDS) sif)

# Scan shift through every chain of the final netlists
checks-scan-lane:
	$(call run_check,scan_shift_lane,scripts/scan_shift sif_lane $(CHECKS)/scan_lane $(LANE_OUT)/layout/final.v)

checks-scan-top:
	$(call run_check,scan_shift_top,scripts/scan_shift sif $(CHECKS)/scan_top $(LANE_OUT)/layout/final.v $(TOP_OUT)/layout/final.v)

# Memory BIST over the ring on the final netlists of both levels
checks-bist-netlist:
	$(call run_check,bist_netlist,scripts/bist_netlist $(TOP_OUT)/layout/final.v $(LANE_OUT)/layout/final.v $(CHECKS)/bist_netlist)

# The testbench on the RTL at 115 MHz, and at 8.04 ns so that ring edges walk
# across clk, which they do not at 8.000 ns (five clk periods to one ring_clk)
checks-bench-8695:
	$(call run_check,bench_8695,PERIOD_NS=8.695 TB_WORK=$(CHECKS)/bench_8695 tb/run.sh)

checks-bench-8040:
	$(call run_check,bench_8040,PERIOD_NS=8.04 TB_WORK=$(CHECKS)/bench_8040 tb/run.sh)

# The testbench on the final netlists of both levels at 115 MHz
checks-bench-netlist:
	$(call run_check,bench_netlist,scripts/bench_netlist $(TOP_OUT)/layout/final.v $(LANE_OUT)/layout/final.v $(CHECKS)/bench_netlist 8.695)

# Registers at the memory read pins: within 40 um of their pin, the reach
# beyond which the lane's ECO buffers a memory output, and clocked no earlier
# than their memory at the slow corner
define read_registers_rule
checks-read-registers-$(1):
	$$(call run_check,read_registers_$(1),LEVEL=$(2) OUT=$(CHECKS)/read_registers_$(1) INPUT=$(3) SPEF=$(4)/parasitics/slow_1p08V_125C.spef \
	  REACH_UM=40 SDC="$$(call mode_sdc,signoff/$(2).toml,func)" $(OPENROAD) scripts/read_registers.tcl)
endef
$(eval $(call read_registers_rule,lane,sif_lane,$(LANE_DB),$(LANE_OUT)))
$(eval $(call read_registers_rule,top,sif,$(TOP_DB),$(TOP_OUT)))

# Four-state check of the top's RTL after reset
checks-xcheck:
	$(call run_check,xcheck,scripts/xcheck)

# Lane utilization on its final database
checks-utilization:
	$(call run_check,utilization,INPUT=$(LANE_DB) $(OPENROAD) scripts/utilization.tcl)

checks: checks-utilization checks-flat-timing checks-clock-tree-lane checks-clock-tree-top checks-clock-tree-ring checks-decap-lane checks-decap-top \
  checks-spares-lane checks-spares-top checks-tm2 checks-scan-lane checks-scan-top checks-xcheck checks-bist-netlist \
  checks-bench-8695 checks-bench-8040 checks-bench-netlist checks-read-registers-lane checks-read-registers-top

.PHONY: checks checks-utilization checks-flat-timing $(CHECKS_FLAT_TIMING) checks-clock-tree-lane checks-clock-tree-top checks-clock-tree-ring \
  checks-decap-lane checks-decap-top checks-spares-lane checks-spares-top checks-tm2 checks-scan-lane checks-scan-top checks-xcheck checks-bist-netlist \
  checks-bench-8695 checks-bench-8040 checks-bench-netlist checks-read-registers-lane checks-read-registers-top
