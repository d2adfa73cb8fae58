# Implementation flow of xhc_engine

.DEFAULT_GOAL := ci

-include tools/tools.mk

# Python with the klayout module, for the GDS and the pictures
PYTHON_EXE ?= python3

# design sources, from design.json once it exists
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(TOP),)
TOP := xhc_engine
DESIGN_FILES := rtl/xhc_pkg.sv $(filter-out rtl/xhc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))' 2>/dev/null)
ifeq ($(CLOCKS),)
CLOCKS := core_clk link_clk lite_clk
endif

# scan ports that the RTL ties off and layout stitches, and the test inputs' functional values
SCAN_OUTPUTS := scan_out
TEST_INPUTS := scan_en=0 test_mode=0

# stage folders
BUILD ?= build/$(TOP)
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
EQUIVALENCE_DIR := $(BUILD)/equivalence

FUNC_SDC ?= flow/constraints/$(TOP).func.sdc
SDC_FILES := $(wildcard flow/constraints/*.sdc)

# an empty value leaves the RTL's own count of ring walkers
WALKERS ?=

# the last netlist of the flow; layout.mk may point it further down
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

# layout and model stages, which see the names above
-include flow/layout.mk
-include model/model.mk

# A stage reruns when the content of its inputs or its settings change, not their dates. Its stamp
# holds a hash of both and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: kit synth synth-units equivalence check-withdrawn ci FORCE

# kit views
kit: $(KIT_DIR)/macros.txt

KIT_INPUTS := flow/kit/setup_kit.tcl flow/kit/kit_settings.tcl

$(KIT_DIR)/inputs.hash: FORCE
	$(call stamp,$(KIT_INPUTS),$(PDK_ROOT) $(notdir $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/*/lef/*.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/*/lib/*.lib)))

$(KIT_DIR)/macros.txt: $(KIT_DIR)/inputs.hash
	tclsh flow/kit/setup_kit.tcl $(KIT_DIR)

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

KIT_LISTS := $(addprefix $(KIT_DIR)/,macros.txt lef.txt timing_slow.txt dont_use.txt)
SYNTH_INPUTS = $(DESIGN_FILES) $(SDC_FILES) tools/synth.tcl $(KIT_LISTS)
SYNTH_SETTINGS = top=$(TOP) files='$(DESIGN_FILES)' kit=$(KIT_DIR) sdc=$(FUNC_SDC) walkers=$(WALKERS)

$(SYNTH_DIR)/inputs.hash: $(KIT_DIR)/macros.txt FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.hash
	@rm -f $@
	$(SYNTHESIS) $(SYNTH_SETTINGS) out=$(SYNTH_DIR) threads=$(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/reports/summary.txt

# cells by unit, from a second build in which the units keep their borders
synth-units: $(SYNTH_DIR)/units.txt

$(SYNTH_DIR)/units.txt: $(SYNTH_DIR)/inputs.hash
	$(SYNTHESIS) $(SYNTH_SETTINGS) out=$(SYNTH_DIR) threads=$(THREADS) units=1 > $(SYNTH_DIR)/units.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/units.log; exit 1; }
	@cat $@

# equivalence of the last netlist with the RTL
equivalence: $(NETLIST) $(SYNTH_DIR)/$(TOP).v
	$(EQUIVALENCE_RUN) top=$(TOP) files='$(DESIGN_FILES)' walkers=$(WALKERS) kit=$(KIT_DIR) \
	  netlist=$(NETLIST) stages=$(SYNTH_DIR)/stages work=$(EQUIVALENCE_DIR) clocks='$(CLOCKS)' \
	  constants='$(TEST_INPUTS)' removed='$(SCAN_OUTPUTS)' threads=$(THREADS)

# no netlist, DEF or GDS of the build may hold the withdrawn SRAM
check-withdrawn: $(NETLIST)
	scripts/check_withdrawn_macro.sh $(sort $(NETLIST) $(SYNTH_DIR)/$(TOP).v) \
	  $$(find $(BUILD)/ -name '*.def' -o -name '*.gds' | sort)

# sign-off of the sources (lock, design, bench) and of the placed layout's constraints
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage,faults

.PHONY: signoff-function signoff-early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD)/signoff-function

signoff-early: $(BUILD)/place/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/3_place.def --out $(BUILD)/signoff-early

ci: signoff-function synth equivalence check-withdrawn signoff-early

FORCE:
-include tests/checks.mk
-include tests/bench.mk
-include formal/formal.mk
