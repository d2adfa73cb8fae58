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
