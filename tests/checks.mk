# Own checks of scan shift, four-state reset, TRB read latency, the release 3.0 bench and the hand-off views

ifndef SIMULATOR
include tools/tools.mk
endif

TOP ?= xhc_engine
BUILD ?= build/$(TOP)
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
NETLIST ?= $(BUILD)/place/3_place.v
CHAINS ?= $(dir $(NETLIST))chains.txt
TRB_LATENCY_LIMIT ?= 5
CHECKS_DIR ?= $(BUILD)/checks

# work folder of a netlist run, after the stage folder that holds the netlist
netlist_stage = $(notdir $(patsubst %/,%,$(dir $(1))))
CHECK_NETLIST_DIR = $(CHECKS_DIR)/$(call netlist_stage,$(NETLIST))

# A bad-input target passes only when its check fails, and fails for the
# planted fault: $(call refuse,COMMAND,LOG,PATTERN)
define refuse
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$@: the check passed its bad input"; exit 1; fi
	@cat $(2)
	@grep -q -E '$(3)' $(2) || { echo "$@: the check failed, but not on the planted fault"; exit 1; }
	@echo "$@: bad input refused"
endef

# RTL copy with a patch from tests/cases applied: $(call patched_rtl,FOLDER,PATCH).
# The copy is of the folder that holds the design's files (a fix's patched
# copy, say), and $(call copied_rtl,FOLDER) names its files.
RTL_DIR = $(patsubst %/,%,$(dir $(lastword $(DESIGN_FILES))))

define patched_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(RTL_DIR) $(1)/rtl
	patch -s -d $(1) -p0 < $(2)
endef

copied_rtl = $(addprefix $(1)/rtl/,$(notdir $(DESIGN_FILES)))

.PHONY: own-checks check-scan check-scan-bad check-xprop-rtl check-xprop-rtl-bad check-xprop-netlist \
	check-xprop-netlist-bad check-xprop-synth check-trb-latency-rtl check-trb-latency-rtl-bad \
	check-trb-latency-netlist check-trb-latency-netlist-bad

# scan shift
check-scan:
	scripts/check_scan.sh $(NETLIST) $(CHAINS) $(CHECK_NETLIST_DIR)/scan

SCAN_BAD_DIR = $(CHECK_NETLIST_DIR)/scan_bad

check-scan-bad:
	@mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/scan_chain/break_chain.py cut $(NETLIST) $(CHAINS) $(SCAN_BAD_DIR)/cut.v
	$(call refuse,scripts/check_scan.sh $(SCAN_BAD_DIR)/cut.v $(CHAINS) $(SCAN_BAD_DIR)/cut,$(SCAN_BAD_DIR)/cut.log,^chain 3: scan_out [01xz] after edge)
	python3 tests/cases/scan_chain/break_chain.py swap $(NETLIST) $(CHAINS) $(SCAN_BAD_DIR)/swap.v
	$(call refuse,scripts/check_scan.sh $(SCAN_BAD_DIR)/swap.v $(CHAINS) $(SCAN_BAD_DIR)/swap,$(SCAN_BAD_DIR)/swap.log,^chain 3: register 100[01] holds)
	$(call refuse,scripts/check_scan.sh $(NETLIST) $(SCAN_BAD_DIR)/none/chains.txt $(SCAN_BAD_DIR)/none,$(SCAN_BAD_DIR)/none.log,chains.txt is missing)

# four-state reset check
check-xprop-rtl:
	scripts/check_xprop.sh rtl $(CHECKS_DIR)/rtl/xprop $(DESIGN_FILES)

check-xprop-rtl-bad:
	$(call patched_rtl,$(CHECKS_DIR)/rtl/xprop_bad/copy,tests/cases/xprop_reset/bvalid_reset.patch)
	$(call refuse,scripts/check_xprop.sh rtl $(CHECKS_DIR)/rtl/xprop_bad $(call copied_rtl,$(CHECKS_DIR)/rtl/xprop_bad/copy),$(CHECKS_DIR)/rtl/xprop_bad.log,^unknown: s_axil_bvalid)

check-xprop-netlist:
	scripts/check_xprop.sh netlist $(CHECK_NETLIST_DIR)/xprop $(NETLIST)

check-xprop-synth:
	scripts/check_xprop.sh netlist $(CHECKS_DIR)/$(call netlist_stage,$(SYNTH_NETLIST))/xprop $(SYNTH_NETLIST)

check-xprop-netlist-bad:
	@mkdir -p $(CHECK_NETLIST_DIR)/xprop_bad
	python3 tests/cases/xprop_reset/drop_reset.py $(NETLIST) $(CHECK_NETLIST_DIR)/xprop_bad/netlist.v
	$(call refuse,scripts/check_xprop.sh netlist $(CHECK_NETLIST_DIR)/xprop_bad $(CHECK_NETLIST_DIR)/xprop_bad/netlist.v,$(CHECK_NETLIST_DIR)/xprop_bad.log,^unknown: s_axil_bvalid)

# TRB read latency
check-trb-latency-rtl:
	scripts/check_trb_latency.sh $(TRB_LATENCY_LIMIT) $(CHECKS_DIR)/rtl/trb_latency rtl $(DESIGN_FILES)

check-trb-latency-rtl-bad:
	$(call patched_rtl,$(CHECKS_DIR)/rtl/trb_latency_bad/copy,tests/cases/trb_latency/extra_stage.patch)
	$(call refuse,scripts/check_trb_latency.sh $(TRB_LATENCY_LIMIT) $(CHECKS_DIR)/rtl/trb_latency_bad rtl $(call copied_rtl,$(CHECKS_DIR)/rtl/trb_latency_bad/copy),$(CHECKS_DIR)/rtl/trb_latency_bad.log,^TRB LATENCY FAIL: 6 cycles)

check-trb-latency-netlist:
	scripts/check_trb_latency.sh $(TRB_LATENCY_LIMIT) $(CHECK_NETLIST_DIR)/trb_latency netlist $(NETLIST)

# The netlist is held to a limit one cycle tighter than its pipeline.
check-trb-latency-netlist-bad:
	$(call refuse,scripts/check_trb_latency.sh 4 $(CHECK_NETLIST_DIR)/trb_latency_bad netlist $(NETLIST),$(CHECK_NETLIST_DIR)/trb_latency_bad.log,^TRB LATENCY FAIL: 5 cycles)

# The register file's write hand-over, held by an assertion bound into reg_file, over the
# bench's reset_lite run. It names registers inside the RTL, which sign-off's bench may not.
.PHONY: check-lite-handover

check-lite-handover:
	scripts/check_lite_handover.sh $(CHECKS_DIR)/rtl/lite_handover $(DESIGN_FILES)

# Release 3.0's testbench, model and runs, taken from the repository's own
# history, on the current RTL. The simulator builds the bench once for all runs.
RELEASE_BENCH_COMMIT ?= 0264d16
RELEASE_BENCH_DIR = $(CHECKS_DIR)/rtl/release_bench
release_bench = SIMULATE='$(SIMULATE_CACHED) $(1)/cache' scripts/check_release_bench.sh $(RELEASE_BENCH_COMMIT) $(1)

.PHONY: check-release-bench check-release-bench-bad

check-release-bench:
	rm -rf $(RELEASE_BENCH_DIR)
	$(call release_bench,$(RELEASE_BENCH_DIR)) $(DESIGN_FILES)

# The RTL with a skid buffer that loses the beat caught during a stall
check-release-bench-bad:
	rm -rf $(RELEASE_BENCH_DIR)_bad
	$(call patched_rtl,$(RELEASE_BENCH_DIR)_bad/copy,tests/cases/release_bench/spare_beat_lost.patch)
	$(call refuse,$(call release_bench,$(RELEASE_BENCH_DIR)_bad) $(call copied_rtl,$(RELEASE_BENCH_DIR)_bad/copy),$(RELEASE_BENCH_DIR)_bad.log,^RELEASE BENCH FAIL: [0-9]+ of 12 runs of $(RELEASE_BENCH_COMMIT).s bench)

# clock trees and scan enable network of the final layout
CLOCK_CORNERS := slow typ fast
CLOCK_REPORT_DIR ?= $(BUILD)/clocks
CLOCK_BAD_DIR = $(CLOCK_REPORT_DIR)/bad
OPENROAD ?= openroad
FINAL_DEF = $(BUILD)/final/$(TOP).def
# the last stage of the core reset synchronizer, a core_clk register
CLOCK_BAD_REGISTER := 'u_core_reset.stage2$$_DFF_PN0_'

.PHONY: report-clocks report-clocks-bad $(addprefix report-clocks-,$(CLOCK_CORNERS))

# one session of a corner: $(call clock_report,CORNER,REPORT,DEF)
clock_report = CORNER=$(1) CLOCK_REPORT=$(2) DEF=$(3) BUILD=$(BUILD) KIT=$(or $(KIT),$(BUILD)/kit) \
	SDC=$(or $(SDC),flow/constraints/$(TOP).func.sdc) $(OPENROAD) -no_splash -threads 1 -exit scripts/report_clock_tree.tcl

# The corners run side by side, one thread each.
report-clocks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j 3 $(addprefix report-clocks-,$(CLOCK_CORNERS))
	@awk 'FNR == 1 {found = 0} found && NF; /^Summary$$/ {found = 1}' $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/$(corner).txt)

$(addprefix report-clocks-,$(CLOCK_CORNERS)): report-clocks-%:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/$*.txt
	$(call clock_report,$*,$(CLOCK_REPORT_DIR)/$*.txt,$(FINAL_DEF)) > $(CLOCK_REPORT_DIR)/$*.log 2>&1 \
	  || { grep -E '^(FAIL|CLOCK REPORT)|rror' $(CLOCK_REPORT_DIR)/$*.log; exit 1; }
	@tail -n 1 $(CLOCK_REPORT_DIR)/$*.log

# One SRAM clock pin taken off its net, one scan enable buffer cut off from
# scan_en, and at the slow corner, where the limits hold, one SRAM clock pin,
# one register clock pin and one SRAM BIST clock pin moved onto the clock's
# own port net. The last case moves the BIST_EN latch of port 0's OUT buffer,
# core side, onto core_clk's port net, so that it opens about 2 ns before the
# macro's clock falls.
report-clocks-bad:
	@mkdir -p $(CLOCK_BAD_DIR)
	python3 tests/cases/clock_tree/rewire_pin.py $(FINAL_DEF) $(CLOCK_BAD_DIR)/sram_clock.def u_context_store.u_sram.u_macro A_CLK
	$(call refuse,$(call clock_report,typ,$(CLOCK_BAD_DIR)/sram_clock.txt,$(CLOCK_BAD_DIR)/sram_clock.def),$(CLOCK_BAD_DIR)/sram_clock.log,^FAIL: SRAM clock pin u_context_store.u_sram.u_macro/A_CLK is not reached by its clock)
	python3 tests/cases/clock_tree/rewire_pin.py $(FINAL_DEF) $(CLOCK_BAD_DIR)/scan_enable.def scan_enable_buffer_1_191 A
	$(call refuse,$(call clock_report,typ,$(CLOCK_BAD_DIR)/scan_enable.txt,$(CLOCK_BAD_DIR)/scan_enable.def),$(CLOCK_BAD_DIR)/scan_enable.log,^FAIL: scan enable pin .*/SCE is not reached from scan_en)
	python3 tests/cases/clock_tree/rewire_pin.py $(FINAL_DEF) $(CLOCK_BAD_DIR)/sram_lead.def u_context_store.u_sram.u_macro A_CLK core_clk
	$(call refuse,$(call clock_report,slow,$(CLOCK_BAD_DIR)/sram_lead.txt,$(CLOCK_BAD_DIR)/sram_lead.def),$(CLOCK_BAD_DIR)/sram_lead.log,^FAIL: SRAM clock pin u_context_store.u_sram.u_macro/A_CLK leads by [0-9.]+ ns, planned)
	python3 tests/cases/clock_tree/rewire_pin.py $(FINAL_DEF) $(CLOCK_BAD_DIR)/register_skew.def $(CLOCK_BAD_REGISTER) CLK core_clk
	$(call refuse,$(call clock_report,slow,$(CLOCK_BAD_DIR)/register_skew.txt,$(CLOCK_BAD_DIR)/register_skew.def),$(CLOCK_BAD_DIR)/register_skew.log,^FAIL: core_clk registers have a skew of [0-9.]+ ns, above the limit)
	python3 tests/cases/clock_tree/rewire_pin.py $(FINAL_DEF) $(CLOCK_BAD_DIR)/bist_clock.def u_context_store.u_sram.u_macro A_BIST_CLK core_clk
	$(call refuse,$(call clock_report,slow,$(CLOCK_BAD_DIR)/bist_clock.txt,$(CLOCK_BAD_DIR)/bist_clock.def),$(CLOCK_BAD_DIR)/bist_clock.log,^FAIL: SRAM BIST clock pin u_context_store.u_sram.u_macro/A_BIST_CLK is not on the net of u_context_store.u_sram.u_macro/A_CLK)
	python3 tests/cases/clock_tree/rewire_pin.py $(FINAL_DEF) $(CLOCK_BAD_DIR)/bist_window.def 'g_port[0].u_out_buffer.g_core_writes.u_sram.u_a_bist_latch.u_cell' GATE_N core_clk
	$(call refuse,$(call clock_report,slow,$(CLOCK_BAD_DIR)/bist_window.txt,$(CLOCK_BAD_DIR)/bist_window.def),$(CLOCK_BAD_DIR)/bist_window.log,^FAIL: SRAM BIST_EN pin g_port\[0\].u_out_buffer.g_core_writes.u_sram.u_macro/A_BIST_EN arrives [0-9.]+ ns before the falling edge)
	@rm -f $(addprefix $(CLOCK_BAD_DIR)/,sram_clock.def scan_enable.def sram_lead.def register_skew.def bist_clock.def bist_window.def)

# Every check, then every bad input, and all of them even where one fails.
# The first makefile read is the one that includes this file.
own-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k \
	  check-scan check-xprop-rtl check-xprop-synth check-xprop-netlist check-trb-latency-rtl check-trb-latency-netlist \
	  check-trb-contention-rtl check-trb-contention-netlist check-release-bench check-lite-handover \
	  check-scan-bad check-xprop-rtl-bad check-xprop-netlist-bad \
	  check-trb-latency-rtl-bad check-trb-latency-netlist-bad check-trb-contention-rtl-bad check-release-bench-bad

# TRB read latency with every walker reading and fills into the banks, outside own-checks
.PHONY: check-trb-contention-rtl check-trb-contention-netlist check-trb-contention-rtl-bad

check-trb-contention-rtl:
	scripts/check_trb_latency.sh --contention $(TRB_LATENCY_LIMIT) $(CHECKS_DIR)/rtl/trb_contention rtl $(DESIGN_FILES)

check-trb-contention-netlist:
	scripts/check_trb_latency.sh --contention $(TRB_LATENCY_LIMIT) $(CHECK_NETLIST_DIR)/trb_contention netlist $(NETLIST)

check-trb-contention-rtl-bad:
	$(call patched_rtl,$(CHECKS_DIR)/rtl/trb_contention_bad/copy,tests/cases/trb_latency/fill_blocks_both_banks.patch)
	$(call refuse,scripts/check_trb_latency.sh --contention $(TRB_LATENCY_LIMIT) $(CHECKS_DIR)/rtl/trb_contention_bad rtl $(call copied_rtl,$(CHECKS_DIR)/rtl/trb_contention_bad/copy),$(CHECKS_DIR)/rtl/trb_contention_bad.log,^error: walker [0-9]+ waited in cycle [0-9]+ with its bank free and no grant)

# Hand-off views: abstract, timing models, netlist, parasitics and constraints of the final layout
STA ?= sta
OPENROAD ?= openroad
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS ?= slow typ fast
VIEW_CHECKS_DIR ?= $(CHECKS_DIR)/views
VIEWS_BAD_DIR = $(VIEW_CHECKS_DIR)/bad
MODEL_DIR = $(VIEW_CHECKS_DIR)/model
MODEL_TOLERANCE ?= 0.05
FINAL_DIR ?= $(BUILD)/final
KIT ?= $(BUILD)/kit
FUNC_SDC ?= flow/constraints/$(TOP).func.sdc
VIEW_ENV = BUILD=$(BUILD) KIT=$(KIT) SDC=$(FUNC_SDC)

.PHONY: check-views check-views-bad check-lef check-lef-bad check-timing-model check-timing-model-bad \
	check-netlist-view check-netlist-view-bad check-spef check-spef-bad check-sdc check-sdc-bad

check-views: check-lef check-timing-model check-netlist-view check-spef check-sdc

check-views-bad: check-lef-bad check-timing-model-bad check-netlist-view-bad check-spef-bad check-sdc-bad

check-lef:
	$(VIEW_ENV) $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/check_lef.tcl

check-lef-bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	python3 tests/cases/views/bad_views.py lef-pin-moved $(VIEWS_DIR)/xhc_engine.lef $(VIEWS_BAD_DIR)/pin_moved.lef
	$(call refuse,$(VIEW_ENV) LEF=$(VIEWS_BAD_DIR)/pin_moved.lef $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/check_lef.tcl,$(VIEWS_BAD_DIR)/pin_moved.log,^LEF MISS: pin m_axi_awvalid at)
	python3 tests/cases/views/bad_views.py lef-obstruction-hole $(VIEWS_DIR)/xhc_engine.lef $(VIEWS_BAD_DIR)/obstruction_hole.lef
	$(call refuse,$(VIEW_ENV) LEF=$(VIEWS_BAD_DIR)/obstruction_hole.lef $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/check_lef.tcl,$(VIEWS_BAD_DIR)/obstruction_hole.log,^LEF MISS: Metal2: [0-9.]+ um2 of the block neither obstructed nor pin. from .1000.000. 0.000.)
	python3 tests/cases/views/bad_views.py lef-signal-on-top-metal $(VIEWS_DIR)/xhc_engine.lef $(VIEWS_BAD_DIR)/signal_on_top_metal.lef
	$(call refuse,$(VIEW_ENV) LEF=$(VIEWS_BAD_DIR)/signal_on_top_metal.lef $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/check_lef.tcl,$(VIEWS_BAD_DIR)/signal_on_top_metal.log,^LEF MISS: signal pin irq\[0\] on TopMetal1)

# The flat block's port slacks at each corner, with its SPEF, are computed once for each make run
# and serve the model's check and its bad inputs.
$(MODEL_DIR)/block_%.txt: FORCE
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=block CORNER=$* WORK=$(@D) NETLIST=$(FINAL_DIR)/xhc_engine.v \
	  $(STA) -no_splash -threads $(THREADS) -exit scripts/interface_timing.tcl > $(@D)/block_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/block_$*.log; exit 1; }

MODEL_CHECKS := $(addprefix check-timing-model-,$(VIEW_CORNERS))
.PHONY: $(MODEL_CHECKS)

check-timing-model: $(MODEL_CHECKS)

$(MODEL_CHECKS): check-timing-model-%: $(MODEL_DIR)/block_%.txt
	$(VIEW_ENV) VIEW=model CORNER=$* WORK=$(MODEL_DIR) TOLERANCE=$(MODEL_TOLERANCE) NETLIST=$(FINAL_DIR)/xhc_engine.v \
	  $(STA) -no_splash -exit scripts/interface_timing.tcl > $(MODEL_DIR)/model_$*.log 2>&1; \
	  status=$$?; grep -v '^Warning 1010' $(MODEL_DIR)/model_$*.log; exit $$status

# Bad models at the slow corner, against the block's figures of the good check.
check-timing-model-bad: $(MODEL_DIR)/block_slow.txt
	@mkdir -p $(VIEWS_BAD_DIR)/arc_removed $(VIEWS_BAD_DIR)/delay_changed
	python3 tests/cases/views/bad_views.py liberty-arc-removed $(VIEWS_DIR)/xhc_engine_slow.lib $(VIEWS_BAD_DIR)/arc_removed.lib
	cp $(MODEL_DIR)/block_slow.txt $(MODEL_DIR)/insertion_slow.txt $(VIEWS_BAD_DIR)/arc_removed/
	$(call refuse,$(VIEW_ENV) VIEW=model CORNER=slow WORK=$(VIEWS_BAD_DIR)/arc_removed MODEL=$(VIEWS_BAD_DIR)/arc_removed.lib NETLIST=$(FINAL_DIR)/xhc_engine.v $(STA) -no_splash -exit scripts/interface_timing.tcl,$(VIEWS_BAD_DIR)/arc_removed.log,^m_axi_rvalid hold: block [0-9.]+. model none)
	python3 tests/cases/views/bad_views.py liberty-delay-changed $(VIEWS_DIR)/xhc_engine_slow.lib $(VIEWS_BAD_DIR)/delay_changed.lib
	cp $(MODEL_DIR)/block_slow.txt $(MODEL_DIR)/insertion_slow.txt $(VIEWS_BAD_DIR)/delay_changed/
	$(call refuse,$(VIEW_ENV) VIEW=model CORNER=slow WORK=$(VIEWS_BAD_DIR)/delay_changed MODEL=$(VIEWS_BAD_DIR)/delay_changed.lib NETLIST=$(FINAL_DIR)/xhc_engine.v $(STA) -no_splash -exit scripts/interface_timing.tcl,$(VIEWS_BAD_DIR)/delay_changed.log,^irq\[2\] setup: block [0-9.]+. model [0-9.]+. -0.1[0-9]+ ns apart)

check-netlist-view:
	python3 scripts/check_netlist_view.py $(VIEWS_DIR)/xhc_engine.v $(FINAL_DIR)/xhc_engine.v $(FINAL_DIR)/xhc_engine.def

check-netlist-view-bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	python3 tests/cases/views/bad_views.py netlist-master-swapped $(VIEWS_DIR)/xhc_engine.v $(VIEWS_BAD_DIR)/master_swapped.v
	$(call refuse,python3 scripts/check_netlist_view.py $(VIEWS_BAD_DIR)/master_swapped.v $(FINAL_DIR)/xhc_engine.v $(FINAL_DIR)/xhc_engine.def,$(VIEWS_BAD_DIR)/master_swapped.log,^NETLIST MISS: against the final DEF: u_axi_manager.m_axi_awvalid\S* is sg13g2_sdfbbp_1)

check-spef:
	$(VIEW_ENV) $(STA) -no_splash -threads $(THREADS) -exit scripts/check_spef.tcl

check-spef-bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	python3 tests/cases/views/bad_views.py spef-net-dropped $(VIEWS_DIR)/xhc_engine.spef $(VIEWS_BAD_DIR)/net_dropped.spef
	$(call refuse,$(VIEW_ENV) SPEF=$(VIEWS_BAD_DIR)/net_dropped.spef $(STA) -no_splash -threads $(THREADS) -exit scripts/check_spef.tcl,$(VIEWS_BAD_DIR)/net_dropped.log,^SPEF MISS: no parasitics for m_axi_rvalid)
	rm -f $(VIEWS_BAD_DIR)/net_dropped.spef

check-sdc:
	$(VIEW_ENV) $(STA) -no_splash -exit scripts/check_sdc.tcl

check-sdc-bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	python3 tests/cases/views/bad_views.py sdc-missing-port $(VIEWS_DIR)/xhc_engine.sdc $(VIEWS_BAD_DIR)/missing_port.sdc
	$(call refuse,$(VIEW_ENV) HANDOFF_SDC=$(VIEWS_BAD_DIR)/missing_port.sdc $(STA) -no_splash -exit scripts/check_sdc.tcl,$(VIEWS_BAD_DIR)/missing_port.log,^SDC MISS: Warning .*port .m_axi_rvalid_missing. not found)

# Power and static IR drop of the memory self-test on the final layout, at
# sign-off's power corner and feed points, against the block's goals
SELFTEST_POWER_DIR ?= $(CHECKS_DIR)/selftest_power
selftest_power = BUILD=$(BUILD) KIT=$(KIT) SDC=$(FUNC_SDC) OPENROAD=$(OPENROAD) THREADS=$(THREADS) \
	scripts/selftest_power.sh

.PHONY: selftest-power selftest-power-bad

selftest-power:
	$(selftest_power) $(SELFTEST_POWER_DIR) $(FINAL_DIR)/$(TOP).v

# An activity file cut inside its header, and the good run's activity against
# a power limit of 20 mW
selftest-power-bad:
	$(call refuse,$(selftest_power) $(SELFTEST_POWER_DIR)_bad/cut $(FINAL_DIR)/$(TOP).v tests/cases/selftest_power/cut_header.vcd,$(SELFTEST_POWER_DIR)_bad/cut.log,^SELFTEST POWER FAIL: the VCD ends inside its header)
	$(call refuse,LIMIT_MW=20 $(selftest_power) $(SELFTEST_POWER_DIR)_bad/limit $(FINAL_DIR)/$(TOP).v $(SELFTEST_POWER_DIR)/selftest.vcd,$(SELFTEST_POWER_DIR)_bad/limit.log,^SELFTEST POWER FAIL: core phase: [0-9.]+ mW. above 20 mW)

# Cells, area, registers, enable groups and power by unit. The inputs default to this build and
# can be pointed at another, for example a release's build store.
UNIT_REPORT_DIR ?= $(BUILD)/reports/units
UNIT_LIBS ?= $(BUILD)/kit/lib_typ.txt
UNIT_LEFS ?= $(BUILD)/kit/lef.txt
UNIT_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
UNIT_FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
UNIT_SIGNOFF_DIR ?= $(dir $(BUILD))signoff/$(TOP)
UNIT_POWER ?= $(UNIT_SIGNOFF_DIR)/power/instances.tsv
UNIT_POWER_REPORT ?= $(UNIT_SIGNOFF_DIR)/report.json
UNIT_SYNTH_UNITS ?= $(BUILD)/synth/units.txt
UNIT_BAD_DIR = $(UNIT_REPORT_DIR)/bad

unit_report = python3 scripts/unit_report.py --design design.json --libs $(UNIT_LIBS) --lefs $(UNIT_LEFS) \
	--synth-netlist $(UNIT_SYNTH_NETLIST) --final-netlist $(UNIT_FINAL_NETLIST) \
	--power-report $(UNIT_POWER_REPORT) $(if $(UNIT_SYNTH_UNITS),--synth-units $(UNIT_SYNTH_UNITS))

.PHONY: unit-report unit-report-bad

unit-report:
	$(unit_report) --power $(UNIT_POWER) --out $(UNIT_REPORT_DIR)

# One register's row taken out of the power table, so that the rows no longer add up.
unit-report-bad:
	@mkdir -p $(UNIT_BAD_DIR)
	python3 tests/cases/units/drop_row.py $(UNIT_POWER) $(UNIT_BAD_DIR)/instances.tsv \
	  'u_core_reset.stage2$$_DFF_PN0_'
	$(call refuse,$(unit_report) --power $(UNIT_BAD_DIR)/instances.tsv --out $(UNIT_BAD_DIR),$(UNIT_BAD_DIR)/drop_row.log,^UNIT REPORT FAIL: 1 instances of the final netlist have no power. u_core_reset.stage2)
	@rm -f $(UNIT_BAD_DIR)/instances.tsv
