# Release 1.1: response bit 5 by a metal-only ECO on release 1.0's final top
# (include from the Makefile). Release 1.0's sources stay as they are: release
# 1.1's patches, named here, go onto a copy of them.

ECO1 := $(BUILD)/sif_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/1_rtl.patch eco/2_bench.patch

# Patched sources and their design description
$(ECO1)/design.json: design.json eco/design.py $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(ECO1_SRC) > $@.new
	mv $@.new $@

eco1-sources: $(ECO1)/design.json

eco1_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1)/design.json)

# Synthesis of the patched RTL, with release 1.0's script and settings of the
# top: the reference for the ECO's cones and for equivalence.
$(ECO1)/synth.hash: $(ECO1)/design.json FORCE
	$(call stamp,$@,sif settings synth,$(ECO1)/design.json $(eco1_rtl) flow/synth.tcl flow/abc.script flow/kit.tcl)
$(ECO1)/synth.v: $(ECO1)/synth.hash
	@mkdir -p $(ECO1)/logs
	LEVEL=sif OUT=$(ECO1) RTL_FILES="$(eco1_rtl)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(ECO1)/logs/synth.log 2>&1 || { tail -n 20 $(ECO1)/logs/synth.log; exit 1; }

eco1-synth: $(ECO1)/synth.v

# Plan: the new registers, their cones on spare types and the pins that move
ECO1_SPARE_TYPES = $(shell echo 'source flow/sif/settings.tcl; foreach {master count} $$spare(cells) {puts -nonewline "$$master "}' | tclsh)
$(ECO1)/plan.hash: $(ECO1)/synth.v $(sif_OUT)/synth.v $(sif_OUT)/final.odb $(sif_OUT)/sif_slow.lib FORCE
	$(call stamp,$@,sif settings synth spare,$(ECO1)/design.json $(eco1_rtl) $(ECO1)/synth.v $(sif_OUT)/synth.v $(sif_OUT)/final.odb $(sif_OUT)/sif_slow.spef eco/generic.tcl eco/flatten.tcl eco/plan.py eco/arrivals.tcl flow/kit.tcl $(sif_CONSTRAINTS) constraints/sif/func.sdc constraints/sif/crossings.sdc $(sif_BLOCK_VIEWS))
$(ECO1)/plan.json: $(ECO1)/plan.hash
	LEVEL=sif OUT=$(ECO1) RTL_FILES="$(eco1_rtl)" TMPDIR=/tmp yosys -c eco/generic.tcl > $(ECO1)/logs/generic.log 2>&1 || { tail -n 20 $(ECO1)/logs/generic.log; exit 1; }
	NETLIST=$(sif_OUT)/synth.v JSON=$(ECO1)/base.json yosys -q -c eco/flatten.tcl > $(ECO1)/logs/flatten.log 2>&1
	NETLIST=$(ECO1)/synth.v JSON=$(ECO1)/patched.json yosys -q -c eco/flatten.tcl >> $(ECO1)/logs/flatten.log 2>&1
	set -o pipefail; INPUT=$(sif_OUT)/final.odb SPEF=$(sif_OUT)/sif_slow.spef SDC="$(call mode_sdc,signoff/sif.toml,func)" python3 eco/plan.py $(ECO1)/generic.json $(ECO1)/patched.json $(ECO1)/base.json \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib "$(ECO1_SPARE_TYPES)" $(ECO1)/plan | tee $(ECO1)/logs/plan.log
	cp $(ECO1)/plan/plan.json $@

# Start: release 1.0's final top, its lane master given the lane's antenna data
$(ECO1)/start.hash: $(sif_OUT)/final.odb $(ANTENNA_LANE_LEF) FORCE
	$(call stamp,$@,sif settings,$(sif_OUT)/final.odb $(ANTENNA_LANE_LEF) scripts/antenna_master.py)
$(ECO1)/start.odb: $(ECO1)/start.hash
	openroad -python -no_init -no_splash scripts/antenna_master.py $(sif_OUT)/final.odb $(ANTENNA_LANE_LEF) $@ > $(ECO1)/logs/start.log 2>&1 || { tail -n 20 $(ECO1)/logs/start.log; exit 1; }

# Edit and route: spares connected by the plan, then the changed nets routed
# with every other net held. A held net in the way joins them in the next
# round if its wiring keeps to Metal1 to Metal4. A spare whose pin a net on
# Metal5 covers is left out, and the edit is made again.
ECO1_DRT_ARGS := -no_pin_access -droute_end_iter 12
$(ECO1)/eco.hash: $(ECO1)/start.odb $(ECO1)/plan.json FORCE
	$(call stamp,$@,sif settings floorplan spare route,$(ECO1)/start.odb $(ECO1)/plan.json $(sif_OUT)/final.odb eco/eco.tcl eco/route.py eco/wires.py flow/sif/fill.json $(FLOW_COMMON) $(sif_BLOCK_VIEWS))
$(ECO1)/eco_routed.odb: $(ECO1)/eco.hash
	rm -f $(ECO1)/spares_avoid.txt $@
	for edit in 1 2 3 4 5 6; do \
	  LEVEL=sif OUT=$(ECO1) INPUT=$(ECO1)/start.odb PLAN=$(ECO1)/plan.json openroad -no_init -no_splash -exit eco/eco.tcl > $(ECO1)/logs/eco_$$edit.log 2>&1 || { tail -n 20 $(ECO1)/logs/eco_$$edit.log; exit 1; }; \
	  grep '^ECO' $(ECO1)/logs/eco_$$edit.log; \
	  rm -f $(ECO1)/eco_nets_extra.txt; \
	  for round in 1 2 3 4; do \
	    DRT_ARGS="$(ECO1_DRT_ARGS)" OUT=$(ECO1) INPUT=$(ECO1)/eco_edit.odb BASE=$(sif_OUT)/final.odb NETS=$(ECO1)/eco_nets.txt \
	      FILL_RULES=flow/sif/fill.json openroad -python -no_init -no_splash eco/route.py > $(ECO1)/logs/route_$${edit}_$$round.log 2>&1; \
	    grep '^ECO ROUTE' $(ECO1)/logs/route_$${edit}_$$round.log; \
	    grep -q 'routed again next round' $(ECO1)/logs/route_$${edit}_$$round.log || break; \
	  done; \
	  grep -q 'edit again without' $(ECO1)/logs/route_$${edit}_$$round.log || break; \
	done; \
	test -f $@ || { echo "ECO routing did not finish, see $(ECO1)/logs"; exit 1; }

# Antenna jumper on the one net that the kit's deck, made stricter, flags in
# release 1.0: the input of the image store's hold delay cell
ECO1_JUMPER_GATE := u_image_out/memory_hold_49246/A
$(ECO1)/jumper.hash: $(ECO1)/eco_routed.odb FORCE
	$(call stamp,$@,sif settings,$(ECO1)/eco_routed.odb eco/jumper.py)
$(ECO1)/eco_jumper.odb: $(ECO1)/jumper.hash
	JUMPER_GATE=$(ECO1_JUMPER_GATE) INPUT=$(ECO1)/eco_routed.odb OUTPUT=$@ openroad -python -no_init -no_splash eco/jumper.py > $(ECO1)/logs/jumper.log 2>&1 || { tail -n 20 $(ECO1)/logs/jumper.log; exit 1; }
	grep '^JUMPER' $(ECO1)/logs/jumper.log

# Fill of the changed metals, final database, DEF and netlist
$(ECO1)/finish.hash: $(ECO1)/eco_jumper.odb FORCE
	$(call stamp,$@,sif settings finish,$(ECO1)/eco_jumper.odb $(ECO1)/eco_fill.json eco/finish.tcl $(FLOW_COMMON) $(sif_BLOCK_VIEWS))
$(ECO1)/final.odb: $(ECO1)/finish.hash
	LEVEL=sif OUT=$(ECO1) INPUT=$(ECO1)/eco_jumper.odb openroad -no_init -no_splash -exit eco/finish.tcl > $(ECO1)/logs/finish.log 2>&1 || { tail -n 20 $(ECO1)/logs/finish.log; exit 1; }
	grep '^ECO FINISH' $(ECO1)/logs/finish.log

# Stream, with the top's layer map and fill script, from a folder of its own:
# KLayout reads every LEF beside the DEF, and the views put the top's abstract
# into the ECO's folder.
$(ECO1)/stream/klayout.lyt: flow/kit.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt --output $@ \
	  --lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BUILD)/sif_lane/sif_lane.lef \
	  --reference-dir $(ECO1)/stream --map-files $(KIT)/sg13g2.map
$(ECO1)/gds.hash: $(ECO1)/final.odb $(ECO1)/stream/klayout.lyt $(BUILD)/sif_lane/final.gds FORCE
	$(call stamp,$@,sif settings finish,$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/stream/klayout.lyt flow/stream.sh flow/sif/gds_fill.py flow/sif/fill.json $(BUILD)/sif_lane/final.gds)
$(ECO1)/final.gds: $(ECO1)/gds.hash
	cp $(ECO1)/final.def $(ECO1)/stream/final.def
	flow/stream.sh sif $(ECO1)/stream "$(KIT)/gds/sg13g2_stdcell.gds $(SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(BUILD)/sif_lane/final.gds"
	mv $(ECO1)/stream/final.gds $@

# Hand-off views of the ECO's top, each in a session of its own
$(ECO1)/views.hash: $(ECO1)/final.odb FORCE
	$(call stamp,$@,sif settings views,$(ECO1)/final.odb flow/views.tcl flow/routed.tcl $(FLOW_COMMON) $(sif_CONSTRAINTS) $(sif_BLOCK_VIEWS))
$(ECO1)/sif.lef: $(ECO1)/views.hash
	LEVEL=sif OUT=$(ECO1) VIEW=abstract SDC=$(sif_SDC) openroad -no_init -no_splash -exit flow/views.tcl > $(ECO1)/logs/views_abstract.log 2>&1 || { tail -n 20 $(ECO1)/logs/views_abstract.log; exit 1; }
$(ECO1)/sif_%.lib: $(ECO1)/views.hash
	LEVEL=sif OUT=$(ECO1) VIEW=$* openroad -no_init -no_splash -exit flow/views.tcl > $(ECO1)/logs/views_$*.log 2>&1 || { tail -n 20 $(ECO1)/logs/views_$*.log; exit 1; }
$(ECO1)/sif_%.sdc: $(ECO1)/views.hash
	LEVEL=sif OUT=$(ECO1) VIEW=$* openroad -no_init -no_splash -exit flow/views.tcl > $(ECO1)/logs/views_$*.log 2>&1 || { tail -n 20 $(ECO1)/logs/views_$*.log; exit 1; }

eco1-plan: $(ECO1)/plan.json
eco1-route: $(ECO1)/eco_routed.odb
eco1-finish: $(ECO1)/final.odb
eco1-gds: $(ECO1)/final.gds
eco1-views: $(ECO1)/final.gds $(ECO1)/sif.lef $(ECO1)/sif_slow.lib $(ECO1)/sif_typ.lib $(ECO1)/sif_fast.lib \
  $(ECO1)/sif_func.sdc $(ECO1)/sif_shift.sdc $(ECO1)/sif_bist.sdc

# CI: function checks of the patched sources
ci-function-eco1: eco1-sources
	signoff run signoff/sif_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function_eco1 -j $(SIGNOFF_JOBS)

.PHONY: eco1-sources eco1-synth eco1-plan eco1-route eco1-finish eco1-gds eco1-views ci-function-eco1
