# Release 2.1: metal-only fix on release 2.0's routed layout

ECO_BUILD := build/xhc_engine_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The base is release 2.0's layout, rebuilt by the flow above at the thread
# count that release was built with, since the placer and router give another
# layout at another count.
BASE_THREADS := 8
BASE_DEF := build/xhc_engine/final/xhc_engine.def
BASE_GDS := build/xhc_engine/final/xhc_engine.gds

.PHONY: eco-src eco-base

# sources of the fix: rtl/, model/, tb/ and the design description copied and
# patched, the description then pointing at the copy
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/inputs.hash: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv) eco/design.py,)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/patched
	mkdir -p $(ECO_SRC)/patched
	cp -r rtl model tb design.json $(ECO_SRC)/patched/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC)/patched < $$patch || exit 1; done
	mv $(ECO_SRC)/patched/rtl $(ECO_SRC)/patched/model $(ECO_SRC)/patched/tb $(ECO_SRC)/
	python3 eco/design.py $(ECO_SRC)/patched/design.json $(ECO_SRC) > $@

# The base's final DEF must be release 2.0's, byte for byte, as run 23 recorded it.
BASE_CHECKSUM := eco/base.sha256

eco-base: $(ECO_BUILD)/base.ok

$(ECO_BUILD)/base.ok: FORCE
	$(MAKE) gds THREADS=$(BASE_THREADS)
	@mkdir -p $(@D)
	sha256sum -c $(BASE_CHECKSUM)
	@if ! cmp -s $(BASE_CHECKSUM) $@; then cp $(BASE_CHECKSUM) $@; fi

# The fixed RTL, synthesized as the base was, is the reference of equivalence.
ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-synth eco eco-gds

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(ECO_BUILD)/synth DESIGN_FILES="$(ECO_DESIGN_FILES)"

# The edit takes spare cells and rewires them, and the router routes only the
# nets that it touched. A spare pin that the base's wires shut in is passed
# over and the edit is made again, at most ECO_ATTEMPTS times.
ECO_THREADS := 4
ECO_ATTEMPTS := 6
ECO_DIR := $(ECO_BUILD)/fix
ECO_FINAL := $(ECO_BUILD)/final
ECO_ENV := BUILD=$(ECO_BUILD) KIT=$(KIT) SDC=$(SDC) BASE_ODB=build/xhc_engine/final/xhc_engine.odb
ECO_SCRIPTS := flow/settings.tcl flow/eco_irq.tcl flow/eco_cut.py flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl $(SDC_FILES)

eco: $(ECO_FINAL)/xhc_engine.def

$(ECO_DIR)/inputs.hash: FORCE
	$(call stamp,$(ECO_SCRIPTS),$(ECO_THREADS) $(ECO_ATTEMPTS))

$(ECO_FINAL)/xhc_engine.def: $(ECO_BUILD)/base.ok $(ECO_DIR)/inputs.hash
	rm -rf $(ECO_DIR)/unreachable.txt $(ECO_FINAL)
	mkdir -p $(ECO_DIR) $(ECO_FINAL)
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  $(ECO_ENV) $(PNR_ECO) flow/eco_irq.tcl > $(ECO_DIR)/edit.log 2>&1 || { tail -n 20 $(ECO_DIR)/edit.log; exit 1; }; \
	  python3 flow/eco_cut.py $(ECO_DIR)/edit.def $(ECO_DIR)/cut.txt $(ECO_DIR)/cut.def $(ECO_DIR)/reports/cut.txt || exit 1; \
	  status=0; $(ECO_ENV) $(PNR_ECO) flow/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq $(ECO_ATTEMPTS) ]; then tail -n 20 $(ECO_DIR)/route.log; exit 1; fi; \
	  grep "^unreachable:" $(ECO_DIR)/route.log; \
	done
	cat $(ECO_DIR)/reports/spares_taken.txt
	python3 flow/eco_splice.py $(ECO_DIR)/cut.def $(ECO_DIR)/routed_scratch.def $(ECO_DIR)/touched.txt \
	  $(ECO_DIR)/spliced.def $(ECO_DIR)/reports/splice.txt
	$(ECO_ENV) $(PNR_ECO) flow/eco_finish.tcl > $(ECO_FINAL)/finish.log 2>&1 || { grep -E "^FAIL|rror" $(ECO_FINAL)/finish.log; tail -n 20 $(ECO_FINAL)/finish.log; exit 1; }
	cat $(ECO_FINAL)/reports/summary.txt

$(ECO_FINAL)/xhc_engine.odb $(ECO_FINAL)/xhc_engine.v: $(ECO_FINAL)/xhc_engine.def

eco-gds: $(ECO_FINAL)/xhc_engine.gds

$(ECO_FINAL)/xhc_engine.gds: $(ECO_FINAL)/xhc_engine.def flow/gds.py $(LAYOUT_KIT)
	$(PYTHON_EXE) flow/gds.py xhc_engine $< $(KIT) $@.new $(ECO_FINAL)/xhc_engine.png > $(ECO_FINAL)/gds.log 2>&1 \
	  || { grep -v "^Warning" $(ECO_FINAL)/gds.log | tail -n 20; exit 1; }
	mv $@.new $@
