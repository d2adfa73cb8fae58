# Bench measurements outside CI

ifndef SIMULATE_CACHED
include tools/tools.mk
endif

TOP ?= xhc_engine
BUILD ?= build/$(TOP)
BENCH_DIR ?= $(BUILD)/bench

# 0.25, 0.5, 0.75, 1.0, 1.25, 1.5 and 2.0 us at 120 MHz
BENCH_LATENCIES ?= 30 60 90 120 150 180 240

.PHONY: bench-latency

# workload rates against the fabric read latency
bench-latency:
	rm -rf $(BENCH_DIR)/latency
	SIMULATE='$(SIMULATE_CACHED) $(BENCH_DIR)/latency/cache' python3 scripts/bench_latency.py \
	  $(BENCH_DIR)/latency $(BENCH_LATENCIES)
