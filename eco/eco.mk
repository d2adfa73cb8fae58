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

# The fix's rules are left out of a make call that works inside its build
# folder (the own checks), where the layout's rules of the same names hold.
ifneq ($(BUILD),$(ECO_BUILD))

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

# The base's final DEF must be release 2.0's, byte for byte, as run 23
# recorded it, and its GDS the same as run 23's but for the stream's dates.
BASE_CHECKSUM := eco/base.sha256
BASE_GDS_CHECKSUM := eco/base_gds.sha256

eco-base: $(ECO_BUILD)/base.ok

$(ECO_BUILD)/base.ok: FORCE
	$(MAKE) gds THREADS=$(BASE_THREADS)
	@mkdir -p $(@D)
	sha256sum -c $(BASE_CHECKSUM)
	python3 scripts/gds_content_hash.py $(BASE_GDS) | diff $(BASE_GDS_CHECKSUM) - \
	  || { echo "the base GDS is not release 2.0's"; exit 1; }
	@cat $(BASE_CHECKSUM) $(BASE_GDS_CHECKSUM) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A copy of the base GDS with one Activ rectangle more must not pass as release 2.0's.
.PHONY: eco-base-bad

eco-base-bad: $(ECO_BUILD)/base.ok
	@mkdir -p $(ECO_BUILD)/checks/base
	$(PYTHON_EXE) tests/cases/masks_bad/plant.py activ $(BASE_GDS) $(ECO_BUILD)/checks/base/activ.gds
	$(call refuse,python3 scripts/gds_content_hash.py $(ECO_BUILD)/checks/base/activ.gds | sed 's|  .*|  $(BASE_GDS)|' | diff $(BASE_GDS_CHECKSUM) -,$(ECO_BUILD)/checks/base/activ.log,^[<>] [0-9a-f]{64})
	@rm -f $(ECO_BUILD)/checks/base/activ.gds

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
ECO_SCRIPTS := flow/settings.tcl flow/eco_irq.tcl flow/eco_cut.py flow/def_nets.py flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl $(SDC_FILES)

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

eco-gds: $(ECO_FINAL)/xhc_engine.gds $(ECO_FINAL)/fix.png

# the wires that the fix added and removed, over the cells that it took
$(ECO_FINAL)/fix.png: $(ECO_FINAL)/xhc_engine.def flow/picture_fix.py flow/def_nets.py
	{ cat $(ECO_DIR)/touched.txt; cut -d' ' -f1 $(ECO_DIR)/cut.txt | sort -u; } > $(ECO_DIR)/fix_nets.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture_fix.py $(BASE_DEF) $< $(KIT)/lef.txt $(ECO_DIR)/fix_nets.txt \
	  $(ECO_DIR)/taken.txt $@

$(ECO_FINAL)/xhc_engine.gds: $(ECO_FINAL)/xhc_engine.def flow/gds.py $(LAYOUT_KIT)
	$(PYTHON_EXE) flow/gds.py xhc_engine $< $(KIT) $@.new $(ECO_FINAL)/xhc_engine.png > $(ECO_FINAL)/gds.log 2>&1 \
	  || { grep -v "^Warning" $(ECO_FINAL)/gds.log | tail -n 20; exit 1; }
	mv $@.new $@

-include eco/masks.mk

# hand-off views of the fix, by the flow's own view scripts
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_VIEW_SPEFS := $(ECO_VIEWS_DIR)/xhc_engine.spef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/xhc_engine_$(corner).spef)
ECO_VIEWS := $(addprefix $(ECO_VIEWS_DIR)/xhc_engine,.lef .v .spef .sdc) $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/xhc_engine_$(corner).lib)
ECO_VIEW_ENV := BUILD=$(ECO_BUILD) KIT=$(KIT) SDC=$(SDC)

.PHONY: eco-views

eco-views: $(ECO_VIEWS)

$(filter-out %.lib %.spef,$(ECO_VIEWS)) &: $(ECO_FINAL)/xhc_engine.odb flow/views.tcl
	mkdir -p $(ECO_VIEWS_DIR)
	$(ECO_VIEW_ENV) $(PNR) flow/views.tcl > $(ECO_VIEWS_DIR)/views.log 2>&1 || { grep -E "rror" $(ECO_VIEWS_DIR)/views.log; tail -n 20 $(ECO_VIEWS_DIR)/views.log; exit 1; }

$(ECO_VIEW_SPEFS) &: $(ECO_FINAL)/xhc_engine.def flow/extract.tcl
	mkdir -p $(ECO_VIEWS_DIR)
	$(ECO_VIEW_ENV) $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(ECO_VIEWS_DIR)/extract.log 2>&1 || { grep -E "rror" $(ECO_VIEWS_DIR)/extract.log; tail -n 20 $(ECO_VIEWS_DIR)/extract.log; exit 1; }

$(ECO_VIEWS_DIR)/xhc_engine_%.lib: $(ECO_FINAL)/xhc_engine.odb $(ECO_VIEWS_DIR)/xhc_engine_%.spef $(KIT)/timing_%.txt flow/views.tcl
	CORNER=$* $(ECO_VIEW_ENV) $(PNR) flow/views.tcl > $(ECO_VIEWS_DIR)/views_$*.log 2>&1 || { grep -E "rror" $(ECO_VIEWS_DIR)/views_$*.log; tail -n 20 $(ECO_VIEWS_DIR)/views_$*.log; exit 1; }

# The fix leaves the abstract as release 2.0's. A pin moved in a copy must be
# refused.
.PHONY: check-abstract check-abstract-bad

check-abstract: $(ECO_VIEWS_DIR)/xhc_engine.lef
	$(MAKE) views THREADS=$(BASE_THREADS)
	python3 scripts/compare_lef.py $(VIEWS_DIR)/xhc_engine.lef $<

check-abstract-bad: $(ECO_VIEWS_DIR)/xhc_engine.lef
	@mkdir -p $(ECO_BUILD)/checks/abstract
	python3 tests/cases/views/bad_views.py lef-pin-moved $< $(ECO_BUILD)/checks/abstract/pin_moved.lef
	$(call refuse,python3 scripts/compare_lef.py $(VIEWS_DIR)/xhc_engine.lef $(ECO_BUILD)/checks/abstract/pin_moved.lef,$(ECO_BUILD)/checks/abstract/pin_moved.log,^LEF MISS: pin \S+ differs)

# timing of the new term on the hand-off parasitics at both corners; release
# 2.0's layout, whose term is the old gate, must be refused
TERM_ENV := BUILD=$(ECO_BUILD) KIT=$(KIT) SDC=$(SDC)

.PHONY: report-irq-term report-irq-term-bad

report-irq-term: $(ECO_VIEW_SPEFS)
	for corner in slow fast; do \
	  $(TERM_ENV) CORNER=$$corner TERM_REPORT=$(ECO_FINAL)/reports/term_$$corner.txt \
	    $(OPENROAD) -no_splash -exit scripts/report_irq_term.tcl > $(ECO_FINAL)/reports/term_$$corner.log 2>&1 \
	    || { grep -E "FAIL|rror" $(ECO_FINAL)/reports/term_$$corner.log; exit 1; }; \
	  cat $(ECO_FINAL)/reports/term_$$corner.txt; \
	done

report-irq-term-bad: check-abstract
	$(call refuse,$(TERM_ENV) CORNER=fast TERM_REPORT=$(ECO_FINAL)/reports/term_bad.txt DEF=$(BASE_DEF) SPEF=$(VIEWS_DIR)/xhc_engine_fast.spef \
	  $(OPENROAD) -no_splash -exit scripts/report_irq_term.tcl,$(ECO_FINAL)/reports/term_bad.log,^FAIL: irq.0. is reached from interrupt_pending.0. through _\S+, not through spare cells alone)

# spare cells after the fix: those it took, held to the USED bits of the
# fixed RTL, and the reach of those left
ECO_SPARES_ENV := BUILD=build/xhc_engine KIT=$(KIT) SDC=$(SDC) USED_RTL=$(ECO_SRC)/rtl/xhc_engine.sv

.PHONY: report-spares-eco report-spares-eco-bad

report-spares-eco: $(ECO_FINAL)/xhc_engine.def $(ECO_SRC)/design.json
	$(ECO_SPARES_ENV) DEF=$< REPORT=$(ECO_FINAL)/reports/spares.txt $(OPENROAD) -no_splash -exit scripts/report_spares.tcl

# Release 2.0's layout read with the fix's USED bits: every taken cell is still
# on its tie there, and the report must say so.
report-spares-eco-bad: $(ECO_FINAL)/xhc_engine.def $(ECO_SRC)/design.json
	$(call refuse,$(ECO_SPARES_ENV) DEF=$(BASE_DEF) REPORT=$(ECO_FINAL)/reports/spares_bad.txt \
	  $(OPENROAD) -no_splash -exit scripts/report_spares.tcl,$(ECO_FINAL)/reports/spares_bad.log,^MISS: spare cell spare_group.42.\.u_spare\.g_oai\.u_oai has its USED bit set. but 3 of its inputs are still on a tie)

# equivalence of the fix's final netlist with the fixed RTL
.PHONY: equivalence-eco

equivalence-eco: eco-synth $(ECO_FINAL)/xhc_engine.v
	$(EQUIVALENCE_RUN) top=$(TOP) files='$(ECO_DESIGN_FILES)' walkers=$(WALKERS) kit=$(KIT_DIR) \
	  netlist=$(ECO_FINAL)/xhc_engine.v stages=$(ECO_BUILD)/synth/stages work=$(ECO_BUILD)/equivalence clocks='$(CLOCKS)' \
	  constants='$(TEST_INPUTS)' removed='$(SCAN_OUTPUTS)' threads=$(THREADS)

# Release 2.1's whole sign-off: release 2.0 rebuilt and checked against its
# checksum, the fix on it, its GDS and views, the mask report, the spare report
# and equivalence, then the sign-off command on the fix and the project's own
# scripts on the fixed netlist, RTL and views. The own scripts run even when
# sign-off fails, and any failure fails the target.
ECO_SIGNOFF_OUT := build/signoff/xhc_engine_eco
ECO_OWN_CHECKS = BUILD=$(ECO_BUILD) KIT=$(KIT) NETLIST=$(ECO_FINAL)/xhc_engine.v CHAINS=build/xhc_engine/place/chains.txt \
	DESIGN_FILES="$(ECO_DESIGN_FILES)"

.PHONY: signoff release handoff

signoff: eco-base-bad eco-gds eco-views check-abstract check-abstract-bad report-irq-term report-irq-term-bad check-floorplan report-masks report-masks-bad report-spares-eco report-spares-eco-bad equivalence-eco
	scripts/check_withdrawn_macro.sh $(ECO_BUILD)/synth/xhc_engine.v $(ECO_FINAL)/xhc_engine.v $(ECO_FINAL)/xhc_engine.def $(ECO_FINAL)/xhc_engine.gds
	status=0; \
	signoff run signoff/xhc_engine_eco.toml --record --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) -k check-views check-views-bad $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) -k report-clocks report-clocks-bad $(ECO_OWN_CHECKS) || status=1; \
	exit $$status

# CI of the fix: the fixed RTL's bench with its new runs, mutants, coverage
# and faults, then the fix on the rebuilt base with its frozen check, masks,
# spares and equivalence. make signoff adds the rest of sign-off, the views
# and the own checks on the fixed netlist.
.PHONY: signoff-function-eco eco-ci

ci: signoff-function-eco eco-ci

signoff-function-eco: eco-src
	signoff run signoff/xhc_engine_eco.toml --only lock,design,bench,mutants,coverage,faults --out $(ECO_BUILD)/signoff-function

eco-ci: eco-base-bad eco-gds report-masks report-masks-bad report-spares-eco report-spares-eco-bad equivalence-eco
	signoff run signoff/xhc_engine_eco.toml --only frozen --out $(ECO_BUILD)/signoff-frozen

ECO_HANDOFF_FILES := $(ECO_FINAL)/xhc_engine.gds $(ECO_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/xhc_engine_$(corner).spef)
ECO_RELEASE_OUT := build/signoff-release/xhc_engine_eco

handoff:
	python3 scripts/handoff.py $(ECO_BUILD)/handoff $(or $(HANDOFF_REPORT),$(ECO_SIGNOFF_OUT)/report.json) $(ECO_HANDOFF_FILES)

release:
	signoff run signoff/xhc_engine_eco.toml --release --out $(ECO_RELEASE_OUT)
	$(MAKE) handoff HANDOFF_REPORT=$(ECO_RELEASE_OUT)/report.json

endif
