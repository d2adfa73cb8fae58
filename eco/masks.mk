# Masks that release 2.1 changes against release 2.0's layout

MASKS_REFERENCE ?= build/xhc_engine/final/xhc_engine.gds
MASKS_CHANGED ?= build/xhc_engine_eco/final/xhc_engine.gds
MASKS_REPORT ?= build/xhc_engine_eco/final/reports/masks.txt
MASKS_CASES_DIR ?= $(dir $(MASKS_REPORT))masks_cases
# the masks that release 2.1 changes, as its plan declares them
MASKS_DECLARED ?= Via1,Metal2,Via2,Metal3
# a declared list one mask short, which the report must refuse
MASKS_SHORT := Via1,Metal2,Via2

masks_report = $(PYTHON_EXE) scripts/gds_layers_changed.py $(1) $(2) $(3) $(4)

.PHONY: report-masks report-masks-bad report-masks-metal

report-masks:
	$(call masks_report,$(MASKS_REFERENCE),$(MASKS_CHANGED),$(MASKS_REPORT),$(MASKS_DECLARED))

# An Activ rectangle, and one standard cell moved by one site, each planted in
# a copy of the changed layout, and the changed layout against a declared list
# one mask short.
report-masks-bad:
	@mkdir -p $(MASKS_CASES_DIR)
	$(PYTHON_EXE) tests/cases/masks_bad/plant.py activ $(MASKS_CHANGED) $(MASKS_CASES_DIR)/activ.gds
	$(call refuse,$(call masks_report,$(MASKS_REFERENCE),$(MASKS_CASES_DIR)/activ.gds,$(MASKS_CASES_DIR)/activ.txt),$(MASKS_CASES_DIR)/activ.log,^FAIL: Activ\.drawing .* differs below Metal1)
	$(PYTHON_EXE) tests/cases/masks_bad/plant.py move-cell $(MASKS_CHANGED) $(MASKS_CASES_DIR)/move_cell.gds
	$(call refuse,$(call masks_report,$(MASKS_REFERENCE),$(MASKS_CASES_DIR)/move_cell.gds,$(MASKS_CASES_DIR)/move_cell.txt),$(MASKS_CASES_DIR)/move_cell.log,^FAIL: GatPoly\.drawing .* differs below Metal1)
	@rm -f $(MASKS_CASES_DIR)/activ.gds $(MASKS_CASES_DIR)/move_cell.gds
	$(call refuse,$(call masks_report,$(MASKS_REFERENCE),$(MASKS_CHANGED),$(MASKS_CASES_DIR)/undeclared.txt,$(MASKS_SHORT)),$(MASKS_CASES_DIR)/undeclared.log,^FAIL: Metal3 differs but is not a declared mask)

# A Metal3 rectangle and a Via2 cut, which the report must list and pass.
report-masks-metal:
	@mkdir -p $(MASKS_CASES_DIR)
	$(PYTHON_EXE) tests/cases/masks_bad/plant.py metal $(MASKS_CHANGED) $(MASKS_CASES_DIR)/metal.gds
	$(call masks_report,$(MASKS_REFERENCE),$(MASKS_CASES_DIR)/metal.gds,$(MASKS_CASES_DIR)/metal.txt) \
	  > $(MASKS_CASES_DIR)/metal.log 2>&1 || { cat $(MASKS_CASES_DIR)/metal.log; exit 1; }
	@rm -f $(MASKS_CASES_DIR)/metal.gds
	@cat $(MASKS_CASES_DIR)/metal.log
	@grep -q -x 'Masks that differ: Metal3 (drawing), Via2 (drawing)' $(MASKS_CASES_DIR)/metal.txt \
	  || { echo "$@: the report does not list exactly Metal3 and Via2"; exit 1; }
