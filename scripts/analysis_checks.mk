# ============================================================================
# analysis_checks.mk  --  SLVT, utilization, IR, power and flat timing checks
# ============================================================================

SHELL            := /bin/bash
ANALYSIS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANALYSIS_DIR     ?= $(ANALYSIS_PROJECT)/build/analysis
ANALYSIS_THREADS ?= 2
ANALYSIS_STAGE   ?= 6_final

include $(ANALYSIS_PROJECT)/flow/variants.mk
analysis_results = $(call final_results,$(1))

# Databases of every level; each may be pointed elsewhere on make's command line.
BANK_ODB         ?= $(call analysis_results,ssp_bank)/$(ANALYSIS_STAGE).odb
RING_ODB         ?= $(call analysis_results,ssp_ring_stop)/$(ANALYSIS_STAGE).odb
TOP_ODB          ?= $(call analysis_results,ssp_top)/$(ANALYSIS_STAGE).odb
TOP_BUMPS        ?= $(ANALYSIS_PROJECT)/build/ssp_top/plan/bumps.toml

# A case from tests/cases overrides settings, even those given on the command line.
ifdef ANALYSIS_CASE
include $(ANALYSIS_CASE)
endif

analysis_python = openroad -python -exit -no_splash
analysis_tcl    = openroad -exit -no_splash

.PHONY: analysis-checks analysis-checks-bad analysis-views slvt utilization ir-sensor power-idle flat-timing

# ---------------------------------------------------------------- SLVT share
slvt:
	$(analysis_python) $(ANALYSIS_PROJECT)/scripts/check_slvt.py --top $(TOP_ODB) --bank $(BANK_ODB) \
	  --ring-stop $(RING_ODB) --out $(ANALYSIS_DIR)/slvt.txt

# ---------------------------------------------------------------- utilization
utilization:
	$(analysis_python) $(ANALYSIS_PROJECT)/scripts/check_utilization.py --bank $(BANK_ODB) \
	  --ring-stop $(RING_ODB) --top $(TOP_ODB) --out $(ANALYSIS_DIR)/utilization.txt

# ---------------------------------------------------------------- netlists and parasitics
# The flow's own netlist and SPEF where it wrote them beside the database,
# otherwise written here (extracted, or estimated for a placed database).
VIEWS_DIR        := $(ANALYSIS_DIR)/views
FLAT_ENV          = FLAT_TOP_NETLIST=$(VIEWS_DIR)/ssp_top.v FLAT_TOP_SPEF=$(VIEWS_DIR)/ssp_top.spef \
                    FLAT_BANK_NETLIST=$(VIEWS_DIR)/ssp_bank.v FLAT_BANK_SPEF=$(VIEWS_DIR)/ssp_bank.spef \
                    FLAT_RING_NETLIST=$(VIEWS_DIR)/ssp_ring_stop.v FLAT_RING_SPEF=$(VIEWS_DIR)/ssp_ring_stop.spef

analysis-views:
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$(BANK_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/ssp_bank.v VIEWS_SPEF=$(VIEWS_DIR)/ssp_bank.spef \
	  $(analysis_tcl) $(ANALYSIS_PROJECT)/scripts/level_views.tcl > $(VIEWS_DIR)/ssp_bank.log 2>&1 & bank=$$!; \
	VIEWS_ODB=$(RING_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/ssp_ring_stop.v VIEWS_SPEF=$(VIEWS_DIR)/ssp_ring_stop.spef \
	  $(analysis_tcl) $(ANALYSIS_PROJECT)/scripts/level_views.tcl > $(VIEWS_DIR)/ssp_ring_stop.log 2>&1; ring=$$?; \
	wait $$bank; bank=$$?; \
	VIEWS_ODB=$(TOP_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/ssp_top.v VIEWS_SPEF=$(VIEWS_DIR)/ssp_top.spef \
	  $(analysis_tcl) $(ANALYSIS_PROJECT)/scripts/level_views.tcl > $(VIEWS_DIR)/ssp_top.log 2>&1; top=$$?; \
	tail -qn 1 $(VIEWS_DIR)/ssp_bank.log $(VIEWS_DIR)/ssp_ring_stop.log $(VIEWS_DIR)/ssp_top.log; \
	[ $$bank -eq 0 ] && [ $$ring -eq 0 ] && [ $$top -eq 0 ]

# ---------------------------------------------------------------- flat timing
# Setup at the slow corner and hold at the fast one, each in its own flat
# session with the top's port budgets, then the top alone over the same
# boundary pins.
FLAT_CORNERS     ?= slow fast
FLAT_SDC         ?=
FLAT_IDEAL_CLOCKS ?= 0

flat-timing: analysis-views
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  ( export $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_WORK=$(ANALYSIS_DIR)/flat FLAT_SDC=$(FLAT_SDC) \
	      FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	      FLAT_BANK_LIB=$(dir $(BANK_ODB))ssp_bank_$$corner.lib FLAT_RING_LIB=$(dir $(RING_ODB))ssp_ring_stop_$$corner.lib; \
	    mkdir -p $$FLAT_WORK; \
	    FLAT_ROLE=reference sta -no_splash -exit $(ANALYSIS_PROJECT)/scripts/flat_timing.tcl > $$FLAT_WORK/reference_$$corner.log 2>&1 && \
	    FLAT_ROLE=flat sta -no_splash -exit $(ANALYSIS_PROJECT)/scripts/flat_timing.tcl > $$FLAT_WORK/flat_$$corner.log 2>&1 && \
	    FLAT_ROLE=top sta -no_splash -exit $(ANALYSIS_PROJECT)/scripts/flat_timing.tcl > $$FLAT_WORK/top_$$corner.log 2>&1 ) & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(FLAT_CORNERS); do \
	  cat $(ANALYSIS_DIR)/flat/flat_timing_$$corner.txt 2>/dev/null || \
	    { grep -h "FAIL" $(ANALYSIS_DIR)/flat/reference_$$corner.log $(ANALYSIS_DIR)/flat/flat_$$corner.log $(ANALYSIS_DIR)/flat/top_$$corner.log; \
	      echo "FLAT TIMING FAIL: the $$corner session stopped (logs in $(ANALYSIS_DIR)/flat)"; status=1; }; \
	done; \
	cat $(foreach corner,$(FLAT_CORNERS),$(ANALYSIS_DIR)/flat/flat_timing_$(corner).txt) > $(ANALYSIS_DIR)/flat_timing.txt 2>/dev/null; \
	exit $$status

# ---------------------------------------------------------------- idle power
# The bench's workload runs on the netlists and dumps its full-load and idle
# windows. POWER_FULL_VCD and POWER_IDLE_VCD give other activity instead.
POWER_FULL_VCD   ?=
POWER_IDLE_VCD   ?=

power-idle: analysis-views
	$(FLAT_ENV) python3 $(ANALYSIS_PROJECT)/scripts/power_idle.py --work $(ANALYSIS_DIR)/power \
	  --out $(ANALYSIS_DIR)/power_idle.txt --threads $(ANALYSIS_THREADS) \
	  $(if $(POWER_FULL_VCD),--full-vcd $(POWER_FULL_VCD)) $(if $(POWER_IDLE_VCD),--idle-vcd $(POWER_IDLE_VCD))

# ---------------------------------------------------------------- sensor IR drop
# The top's own cells and the partitions draw their full-load power from the
# power-idle run, which must come first. IR_ACTIVITY = vectorless gives an
# estimate without it.
IR_VCD           ?= $(ANALYSIS_DIR)/power/activity_full.vcd
IR_LEVEL_POWER   ?= $(ANALYSIS_DIR)/power/power_full.txt
IR_ACTIVITY      ?=

ir-sensor:
	IR_ODB=$(TOP_ODB) IR_BUMPS=$(TOP_BUMPS) IR_VCD=$(IR_VCD) IR_LEVEL_POWER=$(IR_LEVEL_POWER) \
	  IR_ACTIVITY=$(IR_ACTIVITY) IR_WORK=$(ANALYSIS_DIR)/ir IR_OUT=$(ANALYSIS_DIR)/ir_sensor.txt \
	  $(analysis_tcl) $(ANALYSIS_PROJECT)/scripts/ir_sensor.tcl

# ---------------------------------------------------------------- cell counts
# Synthesis, placement and the clock tree come from each level's base run,
# the routed database from its final variant.
.PHONY: cell-counts

CELL_COUNTS_OUT  ?= $(ANALYSIS_DIR)/cell_counts.txt
base_results      = $(ANALYSIS_PROJECT)/build/$(1)/results/asap7/$(1)/base
BANK_SYNTH_ODB   ?= $(call base_results,ssp_bank)/1_synth.odb
BANK_PLACE_ODB   ?= $(call base_results,ssp_bank)/3_place.odb
BANK_CTS_ODB     ?= $(call base_results,ssp_bank)/4_cts.odb
RING_SYNTH_ODB   ?= $(call base_results,ssp_ring_stop)/1_synth.odb
RING_PLACE_ODB   ?= $(call base_results,ssp_ring_stop)/3_place.odb
RING_CTS_ODB     ?= $(call base_results,ssp_ring_stop)/4_cts.odb
TOP_SYNTH_ODB    ?= $(call base_results,ssp_top)/1_synth.odb
TOP_PLACE_ODB    ?= $(call base_results,ssp_top)/3_place.odb
TOP_CTS_ODB      ?= $(call base_results,ssp_top)/4_cts.odb

cell-counts:
	$(analysis_python) $(ANALYSIS_PROJECT)/scripts/cell_counts.py --out $(CELL_COUNTS_OUT) \
	  --level ssp_bank $(BANK_SYNTH_ODB) $(BANK_PLACE_ODB) $(BANK_CTS_ODB) $(BANK_ODB) \
	  --level ssp_ring_stop $(RING_SYNTH_ODB) $(RING_PLACE_ODB) $(RING_CTS_ODB) $(RING_ODB) \
	  --level ssp_top $(TOP_SYNTH_ODB) $(TOP_PLACE_ODB) $(TOP_CTS_ODB) $(TOP_ODB)

# ---------------------------------------------------------------- all checks
analysis-checks:
	@status=0; \
	for target in slvt utilization flat-timing power-idle ir-sensor; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	grep -h "^[A-Z ]*\(PASS\|FAIL\)" $(addprefix $(ANALYSIS_DIR)/,slvt.txt utilization.txt flat_timing.txt \
	  power_idle.txt ir_sensor.txt) 2>/dev/null; \
	exit $$status

# ---------------------------------------------------------------- bad inputs
# Each case must make its check fail on a figure, not on a missing input.
BAD_DIR          := $(ANALYSIS_DIR)/bad
BANK_RESULTS_DIR  = $(dir $(BANK_ODB))

analysis-checks-bad:
	@mkdir -p $(BAD_DIR); status=0; \
	expect() { \
	  name=$$1; pattern=$$2; shift 2; \
	  "$$@" > $(BAD_DIR)/$$name.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "$$pattern" $(BAD_DIR)/$$name.log; then \
	    echo "PASS  $$name fails as it must: $$(grep -m1 "$$pattern" $(BAD_DIR)/$$name.log)"; \
	  else \
	    echo "FAIL  $$name was not rejected on its figure (log $(BAD_DIR)/$$name.log)"; status=1; \
	  fi; \
	}; \
	$(analysis_python) $(ANALYSIS_PROJECT)/tests/cases/slvt_swapped.py $(BANK_ODB) $(BAD_DIR)/slvt/bank.odb \
	  > $(BAD_DIR)/slvt_make.log 2>&1 || echo "slvt case: no database made (log $(BAD_DIR)/slvt_make.log)"; \
	expect slvt_swapped "SLVT FAIL: [0-9]" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slvt BANK_ODB=$(BAD_DIR)/slvt/bank.odb \
	  ANALYSIS_DIR=$(BAD_DIR)/slvt; \
	$(analysis_python) $(ANALYSIS_PROJECT)/tests/cases/utilization_shrunk.py $(BANK_RESULTS_DIR) $(BAD_DIR)/utilization \
	  $(notdir $(BANK_ODB)) > $(BAD_DIR)/utilization_make.log 2>&1 || echo "utilization case: no database made"; \
	expect utilization_shrunk "UTILIZATION FAIL: final" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) utilization \
	  BANK_ODB=$(BAD_DIR)/utilization/$(notdir $(BANK_ODB)) ANALYSIS_DIR=$(BAD_DIR)/utilization; \
	expect ir_one_bump "IR FAIL: sensor pins" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-sensor \
	  ANALYSIS_CASE=$(ANALYSIS_PROJECT)/tests/cases/ir_one_bump.mk ANALYSIS_DIR=$(BAD_DIR)/ir; \
	expect flat_uncertainty "FLAT TIMING FAIL: setup" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	  ANALYSIS_CASE=$(ANALYSIS_PROJECT)/tests/cases/flat_uncertainty.mk ANALYSIS_DIR=$(BAD_DIR)/flat; \
	expect power_idle_busy "POWER FAIL: idle" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-idle \
	  ANALYSIS_CASE=$(ANALYSIS_PROJECT)/tests/cases/power_idle_busy.mk ANALYSIS_DIR=$(BAD_DIR)/power \
	  POWER_ACTIVITY_DIR=$(ANALYSIS_DIR)/power; \
	exit $$status
