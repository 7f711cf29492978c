# ============================================================================
# top.mk  --  Top-level flow targets through ORFS
# ============================================================================

TOP_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT   := $(abspath $(TOP_FLOW_DIR)/..)
TOP_BUILD     ?= $(TOP_PROJECT)/build/ssp_top
TOP_PLAN      := $(TOP_BUILD)/plan
TOP_RESULTS   := $(TOP_BUILD)/results/asap7/ssp_top/base
TOP_REPORTS   := $(TOP_BUILD)/reports/asap7/ssp_top/base
TOP_CORES     ?= 6

# Views of the hardened blocks; each may be pointed elsewhere on make's command line.
BANK_VIEWS    ?= $(TOP_PROJECT)/build/ssp_bank/results/asap7/ssp_bank/base
RING_VIEWS    ?= $(TOP_PROJECT)/build/ssp_ring_stop/results/asap7/ssp_ring_stop/base
SENSOR_VIEWS  ?= $(TOP_PROJECT)/views

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

top_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/ssp_top/config.mk \
  WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) \
  BANK_VIEWS=$(BANK_VIEWS) RING_VIEWS=$(RING_VIEWS) SENSOR_VIEWS=$(SENSOR_VIEWS) \
  TOP_PLAN_DIR=$(TOP_PLAN) DONT_USE_CELLS="$(TOP_DONT_USE)" $(1)

top_python = openroad -python -exit -no_splash

# ---------------------------------------------------------------- synthesis
.PHONY: top-synth top-netlist
top-synth:
	$(call top_orfs,synth)

# the synthesized netlist alone, which needs no partition views with TOP_BLOCKS = rtl
top-netlist:
	$(call top_orfs,$(TOP_RESULTS)/1_2_yosys.v)

# ---------------------------------------------------------------- floorplan plan
# Die and block places from the blocks' views, block and pin commands from the
# synthesized netlist. Each file is remade only when its inputs change, so the
# floorplan is not redone for nothing.
TOP_PLAN_FILES := $(TOP_PLAN)/die.mk $(TOP_PLAN)/blocks.tcl $(TOP_PLAN)/pins.tcl

.PHONY: top-plan
top-plan: top-synth
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/top.mk $(TOP_PLAN_FILES)

$(TOP_PLAN)/die.mk: $(TOP_FLOW_DIR)/floorplan/top_die.py $(BANK_VIEWS)/ssp_bank.lef \
                    $(RING_VIEWS)/ssp_ring_stop.lef $(SENSOR_VIEWS)/ssp_tsensor.lef
	mkdir -p $(TOP_PLAN)
	python3 $< --bank-lef $(BANK_VIEWS)/ssp_bank.lef --ring-lef $(RING_VIEWS)/ssp_ring_stop.lef \
	  --sensor-lef $(SENSOR_VIEWS)/ssp_tsensor.lef \
	  --plan $(TOP_PLAN)/plan.json --make $@ | tee $(TOP_PLAN)/die.txt

$(TOP_PLAN)/blocks.tcl: $(TOP_FLOW_DIR)/floorplan/top_blocks.py $(TOP_PLAN)/die.mk $(TOP_RESULTS)/1_synth.odb
	$(top_python) $< $(TOP_PLAN)/plan.json $(TOP_RESULTS)/1_synth.odb $@

$(TOP_PLAN)/pins.tcl: $(TOP_FLOW_DIR)/floorplan/top_pins.py $(TOP_PLAN)/die.mk $(TOP_RESULTS)/1_synth.odb
	$(top_python) $< $(TOP_PLAN)/plan.json $(TOP_RESULTS)/1_synth.odb $@

# ---------------------------------------------------------------- floorplan, placement
.PHONY: top-floorplan top-place
top-floorplan: top-plan
	$(call top_orfs,floorplan)
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/top.mk $(TOP_PLAN)/bumps.toml

$(TOP_PLAN)/bumps.toml: $(TOP_FLOW_DIR)/floorplan/top_bumps.py $(TOP_RESULTS)/2_floorplan.odb
	$(top_python) $< $(TOP_RESULTS)/2_floorplan.odb $@

top-place: top-floorplan
	$(call top_orfs,place)
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/top.mk top-report

# ---------------------------------------------------------------- reports
# Timing at the slow corner, a layout picture, and a global route of the
# placed design for the ring's M6 crossing over the banks.
.PHONY: top-report top-congestion
top-report:
	QT_QPA_PLATFORM=offscreen $(call top_orfs,run RUN_SCRIPT=$(TOP_FLOW_DIR)/ssp_top/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report OR_ARGS=-gui)

top-congestion:
	$(call top_orfs,run RUN_SCRIPT=$(TOP_FLOW_DIR)/ssp_top/congestion.tcl RUN_LOG_NAME_STEM=congestion)

# ---------------------------------------------------------------- checks
.PHONY: top-early top-clean
top-early:
	signoff run signoff/ssp_top.toml --early $(TOP_RESULTS)/3_place.odb

top-clean:
	rm -rf $(TOP_BUILD)
