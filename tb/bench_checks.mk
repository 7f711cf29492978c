# ============================================================================
# bench_checks.mk  --  Bank port tests and sustained workload windows
# ============================================================================

BENCH_CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_CHECKS_DIR   ?= $(BENCH_CHECKS_ROOT)/build/bench_checks

# BENCH_RTL_DIR stands in for rtl/, for a run on another copy of the RTL.
BENCH_RTL_DIR      ?= $(BENCH_CHECKS_ROOT)/rtl
WORKLOAD_LATENCIES ?= 6 10
WORKLOAD_SEEDS     ?= 0 1 2 3

.PHONY: bank-port-tests workload-windows workload-long

# ---------------------------------------------------------------- bank ports
bank-port-tests:
	bash $(BENCH_CHECKS_ROOT)/tb/bank_port_tests.sh $(BENCH_CHECKS_DIR)/bank_port $(BENCH_RTL_DIR)

# ---------------------------------------------------------------- sustained workload
# Eight 3,000-cycle windows after the warm-up, at each read latency and seed.
workload-windows:
	bash $(BENCH_CHECKS_ROOT)/tb/workload_seeds.sh $(BENCH_CHECKS_DIR)/workload_windows --rtl $(BENCH_RTL_DIR) \
	  $(foreach latency,$(WORKLOAD_LATENCIES),--latency $(latency)) $(WORKLOAD_SEEDS)

# Sixty windows, past the point where the pending tables fill (outside CI).
# The rates hold while outstanding lines fit in the pending tables, so a
# window in which a bank retried a request for a full table is measured and
# not judged (--unfilled).
workload-long:
	bash $(BENCH_CHECKS_ROOT)/tb/workload_seeds.sh $(BENCH_CHECKS_DIR)/workload_long --rtl $(BENCH_RTL_DIR) \
	  --windows 60 --unfilled --run 10:4 --run 10:7 --run 6:5
