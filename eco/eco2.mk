# Release 1.2: the status read cut by rst_n fixed by a metal-only ECO on
# release 1.1's final top (include from the Makefile after eco/eco.mk).
# Release 1.2's copy of the sources gets release 1.1's patches and then its
# own, in this order; release 1.1's copy gets release 1.1's alone.

ECO2 := $(BUILD)/sif_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/release_1.2/1_rtl.patch eco/release_1.2/2_bench.patch

# Patched sources and their design description
$(ECO2)/design.json: design.json eco/design.py $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(ECO2_SRC) > $@.new
	mv $@.new $@

eco2-sources: $(ECO2)/design.json

eco2_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2)/design.json)

# Synthesis of the patched RTL, with release 1.0's script and settings of the
# top: the reference for the ECO's cones and for equivalence.
$(ECO2)/synth.hash: $(ECO2)/design.json FORCE
	$(call stamp,$@,sif settings synth,$(ECO2)/design.json $(eco2_rtl) flow/synth.tcl flow/abc.script flow/kit.tcl)
$(ECO2)/synth.v: $(ECO2)/synth.hash
	@mkdir -p $(ECO2)/logs
	LEVEL=sif OUT=$(ECO2) RTL_FILES="$(eco2_rtl)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(ECO2)/logs/synth.log 2>&1 || { tail -n 20 $(ECO2)/logs/synth.log; exit 1; }

eco2-synth: $(ECO2)/synth.v

# CI: function checks of the patched sources
ci-function-eco2: eco2-sources
	signoff run signoff/sif_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function_eco2 -j $(SIGNOFF_JOBS)

.PHONY: eco2-sources eco2-synth ci-function-eco2

# Plan: the new register and its cone on spare types, from release 1.1's
# patched synthesis as the base, then the pins that move onto the qualified
# serve, found on release 1.1's final netlist
ECO2_QUALIFY := u_config.request_sync
ECO2_QUALIFIER := u_config.serve_ready
$(ECO2)/plan.hash: $(ECO2)/synth.v $(ECO1)/synth.v $(ECO1)/final.odb $(ECO1)/final.v $(ECO1)/sif_slow.lib FORCE
	$(call stamp,$@,sif settings synth spare,$(ECO2)/design.json $(eco2_rtl) $(ECO2)/synth.v $(ECO1)/synth.v $(ECO1)/final.odb $(ECO1)/final.v $(ECO1)/sif_slow.spef eco/generic.tcl eco/flatten.tcl eco/plan.py eco/qualify.py eco/arrivals.tcl flow/kit.tcl $(sif_CONSTRAINTS) constraints/sif/func.sdc constraints/sif/crossings.sdc $(sif_BLOCK_VIEWS))
$(ECO2)/plan.json: $(ECO2)/plan.hash
	@mkdir -p $(ECO2)/logs
	LEVEL=sif OUT=$(ECO2) RTL_FILES="$(eco2_rtl)" TMPDIR=/tmp yosys -c eco/generic.tcl > $(ECO2)/logs/generic.log 2>&1 || { tail -n 20 $(ECO2)/logs/generic.log; exit 1; }
	NETLIST=$(ECO1)/synth.v JSON=$(ECO2)/base.json yosys -q -c eco/flatten.tcl > $(ECO2)/logs/flatten.log 2>&1
	NETLIST=$(ECO2)/synth.v JSON=$(ECO2)/patched.json yosys -q -c eco/flatten.tcl >> $(ECO2)/logs/flatten.log 2>&1
	set -o pipefail; ECO_QUALIFY=$(ECO2_QUALIFY) INPUT=$(ECO1)/final.odb SPEF=$(ECO1)/sif_slow.spef SDC="$(call mode_sdc,signoff/sif_eco1.toml,func)" \
	  python3 eco/plan.py $(ECO2)/generic.json $(ECO2)/patched.json $(ECO2)/base.json \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib "$(ECO1_SPARE_TYPES)" $(ECO2)/plan | tee $(ECO2)/logs/plan.log
	set -o pipefail; python3 eco/qualify.py $(ECO2)/plan/plan.json $(ECO1)/final.v $(ECO2)/patched.json \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO2_QUALIFY) $(ECO2_QUALIFIER) $(ECO2)/plan/qualified.json | tee -a $(ECO2)/logs/plan.log
	cp $(ECO2)/plan/qualified.json $@

eco2-plan: $(ECO2)/plan.json

# Edit and route on release 1.1's final top, as in release 1.1, with its
# registers found through its used list and the nets that carry its thin
# margins held
ECO2_KEEP_CLOCKS := u_config/config_clk u_config/status_clk
$(ECO2)/eco.hash: $(ECO1)/final.odb $(ECO1)/spares_used.txt $(ECO2)/plan.json FORCE
	$(call stamp,$@,sif settings floorplan spare route,$(ECO1)/final.odb $(ECO1)/spares_used.txt $(ECO2)/plan.json eco/eco.tcl eco/route.py eco/wires.py flow/sif/fill.json $(FLOW_COMMON) $(sif_BLOCK_VIEWS))
$(ECO2)/eco_routed.odb: $(ECO2)/eco.hash
	rm -f $(ECO2)/spares_avoid.txt $@
	for edit in 1 2 3 4 5 6; do \
	  LEVEL=sif OUT=$(ECO2) INPUT=$(ECO1)/final.odb PLAN=$(ECO2)/plan.json USED_BEFORE=$(ECO1)/spares_used.txt ECO_NET_PREFIX=eco2 \
	    ECO_KEEP_CLOCKS="$(ECO2_KEEP_CLOCKS)" openroad -no_init -no_splash -exit eco/eco.tcl > $(ECO2)/logs/eco_$$edit.log 2>&1 || { tail -n 20 $(ECO2)/logs/eco_$$edit.log; exit 1; }; \
	  grep '^ECO' $(ECO2)/logs/eco_$$edit.log; \
	  rm -f $(ECO2)/eco_nets_extra.txt; \
	  for round in 1 2 3 4; do \
	    DRT_ARGS="$(ECO1_DRT_ARGS)" OUT=$(ECO2) INPUT=$(ECO2)/eco_edit.odb BASE=$(ECO1)/final.odb NETS=$(ECO2)/eco_nets.txt KEEP=$(ECO2)/eco_keep.txt \
	      FILL_RULES=flow/sif/fill.json openroad -python -no_init -no_splash eco/route.py > $(ECO2)/logs/route_$${edit}_$$round.log 2>&1; \
	    grep '^ECO ROUTE' $(ECO2)/logs/route_$${edit}_$$round.log; \
	    grep -q 'routed again next round' $(ECO2)/logs/route_$${edit}_$$round.log || break; \
	  done; \
	  grep -q 'edit again without' $(ECO2)/logs/route_$${edit}_$$round.log || break; \
	done; \
	test -f $@ || { echo "ECO routing did not finish, see $(ECO2)/logs"; exit 1; }

# Fill of the changed metals, final database, DEF and netlist
$(ECO2)/finish.hash: $(ECO2)/eco_routed.odb FORCE
	$(call stamp,$@,sif settings finish,$(ECO2)/eco_routed.odb $(ECO2)/eco_fill.json eco/finish.tcl $(FLOW_COMMON) $(sif_BLOCK_VIEWS))
$(ECO2)/final.odb: $(ECO2)/finish.hash
	LEVEL=sif OUT=$(ECO2) INPUT=$(ECO2)/eco_routed.odb openroad -no_init -no_splash -exit eco/finish.tcl > $(ECO2)/logs/finish.log 2>&1 || { tail -n 20 $(ECO2)/logs/finish.log; exit 1; }
	grep '^ECO FINISH' $(ECO2)/logs/finish.log

# Stream and hand-off views, as for release 1.1
$(ECO2)/stream/klayout.lyt: flow/kit.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt --output $@ \
	  --lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BUILD)/sif_lane/sif_lane.lef \
	  --reference-dir $(ECO2)/stream --map-files $(KIT)/sg13g2.map
$(ECO2)/gds.hash: $(ECO2)/final.odb $(ECO2)/stream/klayout.lyt $(BUILD)/sif_lane/final.gds FORCE
	$(call stamp,$@,sif settings finish,$(ECO2)/final.odb $(ECO2)/final.def $(ECO2)/stream/klayout.lyt flow/stream.sh flow/sif/gds_fill.py flow/sif/fill.json $(BUILD)/sif_lane/final.gds)
$(ECO2)/final.gds: $(ECO2)/gds.hash
	cp $(ECO2)/final.def $(ECO2)/stream/final.def
	flow/stream.sh sif $(ECO2)/stream "$(KIT)/gds/sg13g2_stdcell.gds $(SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(BUILD)/sif_lane/final.gds"
	mv $(ECO2)/stream/final.gds $@

$(ECO2)/views.hash: $(ECO2)/final.odb FORCE
	$(call stamp,$@,sif settings views,$(ECO2)/final.odb flow/views.tcl flow/routed.tcl $(FLOW_COMMON) $(sif_CONSTRAINTS) $(sif_BLOCK_VIEWS))
$(ECO2)/sif.lef: $(ECO2)/views.hash
	LEVEL=sif OUT=$(ECO2) VIEW=abstract SDC=$(sif_SDC) openroad -no_init -no_splash -exit flow/views.tcl > $(ECO2)/logs/views_abstract.log 2>&1 || { tail -n 20 $(ECO2)/logs/views_abstract.log; exit 1; }
$(ECO2)/sif_%.lib: $(ECO2)/views.hash
	LEVEL=sif OUT=$(ECO2) VIEW=$* openroad -no_init -no_splash -exit flow/views.tcl > $(ECO2)/logs/views_$*.log 2>&1 || { tail -n 20 $(ECO2)/logs/views_$*.log; exit 1; }
$(ECO2)/sif_%.sdc: $(ECO2)/views.hash
	LEVEL=sif OUT=$(ECO2) VIEW=$* openroad -no_init -no_splash -exit flow/views.tcl > $(ECO2)/logs/views_$*.log 2>&1 || { tail -n 20 $(ECO2)/logs/views_$*.log; exit 1; }

# Files that the stages write beside their databases
$(ECO1)/spares_used.txt: $(ECO1)/eco_routed.odb ;
$(ECO1)/final.v: $(ECO1)/final.odb ;
$(ECO2)/spares_used.txt $(ECO2)/eco_keep.txt $(ECO2)/eco_clock_nets.txt: $(ECO2)/eco_routed.odb ;
$(ECO2)/final.v: $(ECO2)/final.odb ;

eco2-route: $(ECO2)/eco_routed.odb
eco2-finish: $(ECO2)/final.odb
eco2-gds: $(ECO2)/final.gds
eco2-views: $(ECO2)/final.gds $(ECO2)/sif.lef $(ECO2)/sif_slow.lib $(ECO2)/sif_typ.lib $(ECO2)/sif_fast.lib \
  $(ECO2)/sif_func.sdc $(ECO2)/sif_shift.sdc $(ECO2)/sif_bist.sdc

.PHONY: eco2-plan eco2-route eco2-finish eco2-gds eco2-views
