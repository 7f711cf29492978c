# ============================================================================
# sim_checks.mk  --  Scan shift and four-state reset simulations
# ============================================================================

SIM_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_CHECKS_DIR  ?= $(SIM_CHECKS_ROOT)/build/sim_checks
include $(SIM_CHECKS_ROOT)/flow/variants.mk
SIM_RESULTS      = $(call final_results,$(1))

# A netlist variable left empty takes the level's final netlist from its flow
# results (6_final.v, or written from 6_final.odb).
SCAN_BANK_NETLIST ?=
SCAN_RING_NETLIST ?=
SCAN_TOP_NETLIST  ?=
SCAN_BANK_CHAINS  ?= $(call SIM_RESULTS,ssp_bank)/scan_chains.txt
SCAN_RING_CHAINS  ?= $(call SIM_RESULTS,ssp_ring_stop)/scan_chains.txt
SCAN_TOP_CHAINS   ?= $(call SIM_RESULTS,ssp_top)/scan_chains.txt

scan_shift = python3 $(SIM_CHECKS_ROOT)/scripts/scan_shift.py
four_state = python3 $(SIM_CHECKS_ROOT)/scripts/four_state.py

scan_bank_args = --level ssp_bank --results $(call SIM_RESULTS,ssp_bank) --chains $(SCAN_BANK_CHAINS) \
  $(if $(SCAN_BANK_NETLIST),--netlist $(SCAN_BANK_NETLIST))
scan_ring_args = --level ssp_ring_stop --results $(call SIM_RESULTS,ssp_ring_stop) --chains $(SCAN_RING_CHAINS) \
  $(if $(SCAN_RING_NETLIST),--netlist $(SCAN_RING_NETLIST))
scan_top_args = --level ssp_top --results $(call SIM_RESULTS,ssp_top) --chains $(SCAN_TOP_CHAINS) \
  $(if $(SCAN_TOP_NETLIST),--netlist $(SCAN_TOP_NETLIST)) \
  --bank-results $(call SIM_RESULTS,ssp_bank) --bank-chains $(SCAN_BANK_CHAINS) \
  $(if $(SCAN_BANK_NETLIST),--bank-netlist $(SCAN_BANK_NETLIST)) \
  --ring-results $(call SIM_RESULTS,ssp_ring_stop) --ring-chains $(SCAN_RING_CHAINS) \
  $(if $(SCAN_RING_NETLIST),--ring-netlist $(SCAN_RING_NETLIST))

.PHONY: scan-shift-bank scan-shift-ring scan-shift-top four-state sim-checks sim-checks-bad

# ---------------------------------------------------------------- scan shift
scan-shift-bank:
	$(scan_shift) $(scan_bank_args) --work $(SIM_CHECKS_DIR)/scan_bank

scan-shift-ring:
	$(scan_shift) $(scan_ring_args) --work $(SIM_CHECKS_DIR)/scan_ring

scan-shift-top:
	$(scan_shift) $(scan_top_args) --work $(SIM_CHECKS_DIR)/scan_top

# ---------------------------------------------------------------- four-state reset
four-state:
	$(four_state) --work $(SIM_CHECKS_DIR)/four_state

sim-checks: scan-shift-bank scan-shift-ring scan-shift-top four-state

# ---------------------------------------------------------------- bad cases
# Each case must fail with exit code 1. Exit code 2 means the check could not
# run, which does not count as catching the fault.
sim-checks-bad:
	@passed=0; failed=0; \
	run_case() { \
	  name=$$1; shift; \
	  "$$@" > $(SIM_CHECKS_DIR)/bad_$$name.log 2>&1; code=$$?; \
	  tail -n 1 $(SIM_CHECKS_DIR)/bad_$$name.log; \
	  if [ $$code -eq 1 ]; then echo "$$name: caught"; passed=$$((passed + 1)); \
	  else echo "$$name: not caught (exit $$code)"; failed=$$((failed + 1)); fi; \
	}; \
	mkdir -p $(SIM_CHECKS_DIR); \
	run_case scan_bank_link_broken $(scan_shift) $(scan_bank_args) \
	  --fault $(SIM_CHECKS_ROOT)/tests/cases/scan_bank_link_broken.txt --work $(SIM_CHECKS_DIR)/bad_scan_bank; \
	run_case scan_ring_links_swapped $(scan_shift) $(scan_ring_args) \
	  --fault $(SIM_CHECKS_ROOT)/tests/cases/scan_ring_links_swapped.txt --work $(SIM_CHECKS_DIR)/bad_scan_ring; \
	run_case four_state_ack_count_no_reset $(four_state) \
	  --patch $(SIM_CHECKS_ROOT)/tests/cases/four_state_ack_count_no_reset.patch --work $(SIM_CHECKS_DIR)/bad_four_state; \
	echo "sim-checks-bad: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
