# GDS layers that release 1.1 changes against release 1.0 (include from the Makefile)

GDS_DIFF := $(PYTHON_EXE) scripts/gds_layers_diff.py
GDS_DIFF_TOP := sif
GDS_DIFF_TEST ?= $(BUILD)/checks/gds_diff_test

# Mask list of the ECO
$(BUILD)/sif_eco1/mask_layers.txt: $(BUILD)/sif/final.gds $(BUILD)/sif_eco1/final.gds scripts/gds_layers_diff.py
	rm -f $@
	$(GDS_DIFF) $(BUILD)/sif/final.gds $(BUILD)/sif_eco1/final.gds $(GDS_DIFF_TOP) --out $@.new
	mv $@.new $@

# One nand2 of the top moved must list the base layers and Metal1, and no Metal2
checks-gds-diff-test:
	@mkdir -p $(GDS_DIFF_TEST)
	@rm -f $(GDS_DIFF_TEST)/moved.gds $(GDS_DIFF_TEST)/layers.txt
	$(PYTHON_EXE) tests/gds_diff/move_instance.py $(BUILD)/sif/final.gds $(GDS_DIFF_TEST)/moved.gds $(GDS_DIFF_TOP)
	$(GDS_DIFF) $(BUILD)/sif/final.gds $(GDS_DIFF_TEST)/moved.gds $(GDS_DIFF_TOP) --out $(GDS_DIFF_TEST)/layers.txt
	@for layer in 1/0 5/0 6/0 8/0 14/0 31/0; do \
	  cut -f1 $(GDS_DIFF_TEST)/layers.txt | grep -qx $$layer || { echo "FAIL gds_diff_test: $$layer not listed"; exit 1; }; \
	done
	@if cut -f1 $(GDS_DIFF_TEST)/layers.txt | grep -q '^10/'; then echo "FAIL gds_diff_test: Metal2 listed"; exit 1; fi
	@rm -f $(GDS_DIFF_TEST)/moved.gds
	@echo "PASS gds_diff_test: $$(tail -n 1 $(GDS_DIFF_TEST)/layers.txt)"

.PHONY: checks-gds-diff-test
