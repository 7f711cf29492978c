# ============================================================================
# top.mk  --  Top-level flow targets through ORFS
# ============================================================================

TOP_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT   := $(abspath $(TOP_FLOW_DIR)/..)
TOP_BUILD     ?= $(TOP_PROJECT)/build/ssp_top
TOP_PLAN      := $(TOP_BUILD)/plan
TOP_RESULTS   := $(TOP_BUILD)/results/asap7/ssp_top/base
TOP_REPORTS   := $(TOP_BUILD)/reports/asap7/ssp_top/base
TOP_CORES     ?= 3
TOP_CPUS      ?= 12-14
# extra arguments of top_die.py, for a trial of another floorplan
TOP_DIE_ARGS  ?=

# Views of the hardened blocks; each may be pointed elsewhere on make's command line.
include $(TOP_FLOW_DIR)/variants.mk
# The make target and results of the top's final variant
TOP_FINAL_TARGET  = top-$(if $(filter base,$(final_variant_ssp_top)),final,$(final_variant_ssp_top))
TOP_FINAL_RESULTS = $(TOP_BUILD)/results/asap7/ssp_top/$(final_variant_ssp_top)
BANK_VIEWS    ?= $(call final_results,ssp_bank)
RING_VIEWS    ?= $(call final_results,ssp_ring_stop)
SENSOR_VIEWS  ?= $(TOP_PROJECT)/views
BANK_GDS      ?= $(BANK_VIEWS)/6_final.gds
RING_GDS      ?= $(RING_VIEWS)/6_final.gds

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS redoes every stage after a view whose date is newer, and the
# partitions rewrite their views whether or not they changed. The top works
# on its own copies, which are refreshed only when their content differs.
TOP_VIEWS     := $(TOP_BUILD)/views
BANK_COPY     := $(TOP_VIEWS)/ssp_bank
RING_COPY     := $(TOP_VIEWS)/ssp_ring_stop

top_orfs = taskset -c $(TOP_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/ssp_top/config.mk \
  WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) \
  BANK_VIEWS=$(BANK_COPY) RING_VIEWS=$(RING_COPY) SENSOR_VIEWS=$(SENSOR_VIEWS) \
  BANK_GDS=$(BANK_COPY)/6_final.gds RING_GDS=$(RING_COPY)/6_final.gds \
  TOP_PLAN_DIR=$(TOP_PLAN) DONT_USE_CELLS="$(TOP_DONT_USE)" $(1)

top_python = openroad -python -exit -no_splash

# Commit of the checkout that wrote a result, for the hand-off's manifest
top_commit_stamp = if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
    git -C $(TOP_PROJECT) describe --always --dirty --abbrev=12 > $(2); fi

# ---------------------------------------------------------------- partition views
# A missing GDS is left missing, and the GDS merge then stops on it.
.PHONY: top-views
top-views:
	@for entry in ssp_bank,$(BANK_VIEWS),$(BANK_GDS) ssp_ring_stop,$(RING_VIEWS),$(RING_GDS); do \
	  name=$${entry%%,*}; rest=$${entry#*,}; source=$${rest%%,*}; gds=$${rest#*,}; \
	  mkdir -p $(TOP_VIEWS)/$$name; \
	  for file in $$source/$$name.lef $$source/$${name}_slow.lib $$source/$${name}_fast.lib \
	              $$source/$${name}_typ.lib $$gds; do \
	    copy=$(TOP_VIEWS)/$$name/$$(basename $$file); \
	    if [ ! -f $$file ]; then \
	      case $$file in *.gds) continue ;; esac; echo "top-views: no $$file"; exit 1; \
	    fi; \
	    cmp -s $$file $$copy || { cp -p $$file $$copy; echo "top-views: $$copy updated"; }; \
	  done; \
	done

# ---------------------------------------------------------------- synthesis
.PHONY: top-synth top-netlist
top-synth: top-views
	$(call top_orfs,synth)

# the synthesized netlist alone, which needs no partition views with TOP_BLOCKS = rtl
top-netlist:
	$(call top_orfs,$(TOP_RESULTS)/1_2_yosys.v)

# ---------------------------------------------------------------- floorplan plan
# Die and block places from the blocks' views, block and pin commands from the
# synthesized netlist. Each file is remade only when its inputs change, so the
# floorplan is not redone for nothing.
TOP_PLAN_FILES := $(TOP_PLAN)/die.mk $(TOP_PLAN)/blocks.tcl $(TOP_PLAN)/pins.tcl

# A plan file written again with the same content keeps its date, since ORFS
# would redo the floorplan and every later stage after a newer input.
top_keep_same = cmp -s $(TOP_PLAN)/new/$(1) $(TOP_PLAN)/$(1) || mv $(TOP_PLAN)/new/$(1) $(TOP_PLAN)/$(1)

.PHONY: top-plan
top-plan: top-synth
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/top.mk $(TOP_PLAN_FILES)

$(TOP_PLAN)/die.mk: $(TOP_FLOW_DIR)/floorplan/top_die.py $(BANK_COPY)/ssp_bank.lef \
                    $(RING_COPY)/ssp_ring_stop.lef $(SENSOR_VIEWS)/ssp_tsensor.lef
	mkdir -p $(TOP_PLAN)/new
	python3 $< --bank-lef $(BANK_COPY)/ssp_bank.lef --ring-lef $(RING_COPY)/ssp_ring_stop.lef \
	  --sensor-lef $(SENSOR_VIEWS)/ssp_tsensor.lef \
	  --plan $(TOP_PLAN)/new/plan.json --make $(TOP_PLAN)/new/die.mk $(TOP_DIE_ARGS) | tee $(TOP_PLAN)/die.txt
	$(call top_keep_same,plan.json)
	$(call top_keep_same,die.mk)

$(TOP_PLAN)/blocks.tcl: $(TOP_FLOW_DIR)/floorplan/top_blocks.py $(TOP_PLAN)/die.mk $(TOP_RESULTS)/1_synth.odb
	mkdir -p $(TOP_PLAN)/new
	$(top_python) $< $(TOP_PLAN)/plan.json $(TOP_RESULTS)/1_synth.odb $(TOP_PLAN)/new/blocks.tcl
	$(call top_keep_same,blocks.tcl)

$(TOP_PLAN)/pins.tcl: $(TOP_FLOW_DIR)/floorplan/top_pins.py $(TOP_PLAN)/die.mk $(TOP_RESULTS)/1_synth.odb
	mkdir -p $(TOP_PLAN)/new
	$(top_python) $< $(TOP_PLAN)/plan.json $(TOP_RESULTS)/1_synth.odb $(TOP_PLAN)/new/pins.tcl
	$(call top_keep_same,pins.tcl)

# ---------------------------------------------------------------- stage inputs
# ORFS redoes a stage only when an input is newer. Stages whose settings,
# scripts or partition views changed in content are removed first.
.PHONY: top-settings
top-settings:
	@bash $(TOP_FLOW_DIR)/ssp_top/stage_settings.sh $(TOP_RESULTS) $(TOP_BUILD)/settings \
	  $(BANK_COPY) $(RING_COPY) $(SENSOR_VIEWS) $(BANK_COPY)/6_final.gds $(RING_COPY)/6_final.gds

# ---------------------------------------------------------------- floorplan, placement
.PHONY: top-floorplan top-placed top-place
top-floorplan: top-plan top-settings
	$(call top_orfs,floorplan)
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/top.mk $(TOP_PLAN)/bumps.toml

$(TOP_PLAN)/bumps.toml: $(TOP_FLOW_DIR)/floorplan/top_bumps.py $(TOP_RESULTS)/2_floorplan.odb
	$(top_python) $< $(TOP_RESULTS)/2_floorplan.odb $@

top-placed: top-floorplan
	$(call top_orfs,place)

top-place: top-placed
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/top.mk top-report

# ---------------------------------------------------------------- clock tree, routing, GDS
# Each stage makes its predecessors first, which ORFS skips when they are
# up to date.
.PHONY: top-cts top-grt top-route top-final top-signoff
top-cts: top-placed
	$(call top_orfs,cts)

# global route with its repairs alone, to be judged before detailed routing
top-grt: top-cts
	$(call top_orfs,$(TOP_RESULTS)/5_1_grt.odb)

top-route: top-grt
	$(call top_orfs,route)

top-final: top-route
	$(call top_orfs,finish)
	@$(call top_commit_stamp,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/commit_final.txt)

# Post-route repair round on the routed top, written as the variant eco: the
# misses that the repairs after global routing left (run r017) are repaired
# on extracted parasitics, and only the changed nets and those at the
# detailed router's last markers are routed again. The nets that the round
# changes are timed on the global route's estimate, which read slews about
# a fifth lower than the extraction on r018, hence the slew margin.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/ssp_top/eco
TOP_SEGMENTS    := $(TOP_BUILD)/objects/asap7/ssp_top/base/global_route_segments.txt

# The three post-route stages are redone only when their inputs' content
# changed (flow/scripts/top_stage.sh), not their dates.
top_stage = bash $(TOP_FLOW_DIR)/scripts/top_stage.sh

TOP_ECO_ARGS := RUN_LOG_NAME_STEM=6_route_eco ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_SEGMENTS=$(TOP_SEGMENTS) \
  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 SLEW_MARGIN=20 CAP_MARGIN=20 ECO_ROUTE_ALL=1 \
  ECO_DRC_REPORT=$(TOP_REPORTS)/5_route_drc.rpt
TOP_ECO_INPUTS := $(TOP_FLOW_DIR)/scripts/route_eco.tcl $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc \
  $(TOP_SEGMENTS) $(TOP_REPORTS)/5_route_drc.rpt

.PHONY: top-eco
top-eco: top-final
	$(top_stage) eco check "$(TOP_ECO_ARGS)" $(TOP_ECO_INPUTS) || { \
	  $(call top_orfs,FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/route_eco.tcl $(TOP_ECO_ARGS)) && \
	  $(call top_orfs,FLOW_VARIANT=eco do-6_report do-gds) && \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	  cp $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO_RESULTS)/scan_chains.txt && \
	  $(top_stage) eco stamp "$(TOP_ECO_ARGS)" $(TOP_ECO_INPUTS); }
	@$(call top_commit_stamp,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/commit_final.txt)

# Threshold swaps in place on the repair round's result, written as the
# variant swap: the setup, slew and clock slew misses that the round left
# are repaired without moving a cell or a wire, so its extracted parasitics
# stay those of the layout.
TOP_SWAP_RESULTS := $(TOP_BUILD)/results/asap7/ssp_top/swap

TOP_SWAP_ARGS := RUN_LOG_NAME_STEM=6_route_swap SWAP_DB=$(TOP_ECO_RESULTS)/6_final.odb \
  SWAP_SETUP_MARGIN=5 SWAP_CLOCK_SLEW=0.065 SWAP_VT=SL
TOP_SWAP_INPUTS := $(TOP_FLOW_DIR)/scripts/route_swap.tcl $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc

.PHONY: top-swap
top-swap: top-eco
	$(top_stage) swap check "$(TOP_SWAP_ARGS)" $(TOP_SWAP_INPUTS) || { \
	  $(call top_orfs,FLOW_VARIANT=swap run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/route_swap.tcl $(TOP_SWAP_ARGS)) && \
	  $(call top_orfs,FLOW_VARIANT=swap do-6_report do-gds) && \
	  cp $(TOP_SWAP_RESULTS)/6_1_fill.sdc $(TOP_SWAP_RESULTS)/6_final.sdc && \
	  cp $(TOP_RESULTS)/scan_chains.txt $(TOP_SWAP_RESULTS)/scan_chains.txt && \
	  $(top_stage) swap stamp "$(TOP_SWAP_ARGS)" $(TOP_SWAP_INPUTS); }
	@$(call top_commit_stamp,$(TOP_SWAP_RESULTS)/6_final.odb,$(TOP_SWAP_RESULTS)/commit_final.txt)

# Route again the nets at the repair round's last router markers, with every
# cell and every other wire kept, written as the variant fix (run r022: two
# M2 spacing markers beside macro obstructions that 13 passes of the round's
# detailed route left).
TOP_FIX_RESULTS := $(TOP_BUILD)/results/asap7/ssp_top/fix
TOP_ECO_REPORTS := $(TOP_BUILD)/reports/asap7/ssp_top/eco

TOP_FIX_ARGS := RUN_LOG_NAME_STEM=6_route_fix FIX_DB=$(TOP_SWAP_RESULTS)/6_final.odb \
  FIX_DRC_REPORT=$(TOP_ECO_REPORTS)/6_route_eco_drc.rpt FIX_HALO=1.0
TOP_FIX_INPUTS := $(TOP_FLOW_DIR)/scripts/route_fix.tcl $(TOP_SWAP_RESULTS)/6_final.odb $(TOP_SWAP_RESULTS)/6_final.sdc \
  $(TOP_ECO_REPORTS)/6_route_eco_drc.rpt

.PHONY: top-fix
top-fix: top-swap
	$(top_stage) fix check "$(TOP_FIX_ARGS)" $(TOP_FIX_INPUTS) || { \
	  $(call top_orfs,FLOW_VARIANT=fix run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/route_fix.tcl $(TOP_FIX_ARGS)) && \
	  $(call top_orfs,FLOW_VARIANT=fix do-6_report do-gds) && \
	  cp $(TOP_FIX_RESULTS)/6_1_fill.sdc $(TOP_FIX_RESULTS)/6_final.sdc && \
	  cp $(TOP_RESULTS)/scan_chains.txt $(TOP_FIX_RESULTS)/scan_chains.txt && \
	  $(top_stage) fix stamp "$(TOP_FIX_ARGS)" $(TOP_FIX_INPUTS); }
	@$(call top_commit_stamp,$(TOP_FIX_RESULTS)/6_final.odb,$(TOP_FIX_RESULTS)/commit_final.txt)

# Merge the core reset synchronizer's second-stage copies of the routed top
# into one register, as the RTL now has it, written as the variant reset: the
# copy on the branch of least setup slack stays, the other branches are
# driven from it through one buffer, and only the changed nets are routed
# again (run r027).
TOP_RESET_RESULTS := $(TOP_BUILD)/results/asap7/ssp_top/reset

TOP_RESET_ARGS := RUN_LOG_NAME_STEM=6_reset_merge RESET_DB=$(TOP_FIX_RESULTS)/6_final.odb \
  RESET_BUFFER=BUFx6f_ASAP7_75t_SL
TOP_RESET_INPUTS := $(TOP_FLOW_DIR)/ssp_top/reset_merge.tcl $(TOP_FIX_RESULTS)/6_final.odb $(TOP_FIX_RESULTS)/6_final.sdc \
  $(TOP_FIX_RESULTS)/6_final.spef

.PHONY: top-reset
top-reset: top-fix
	$(top_stage) reset check "$(TOP_RESET_ARGS)" $(TOP_RESET_INPUTS) || { \
	  $(call top_orfs,FLOW_VARIANT=reset run RUN_SCRIPT=$(TOP_FLOW_DIR)/ssp_top/reset_merge.tcl $(TOP_RESET_ARGS)) && \
	  $(call top_orfs,FLOW_VARIANT=reset do-6_report do-gds) && \
	  cp $(TOP_RESET_RESULTS)/6_1_fill.sdc $(TOP_RESET_RESULTS)/6_final.sdc && \
	  cp $(TOP_RESULTS)/scan_chains.txt $(TOP_RESET_RESULTS)/scan_chains.txt && \
	  $(top_stage) reset stamp "$(TOP_RESET_ARGS)" $(TOP_RESET_INPUTS); }
	@$(call top_commit_stamp,$(TOP_RESET_RESULTS)/6_final.odb,$(TOP_RESET_RESULTS)/commit_final.txt)

# Threshold swaps in place after the merge, written as the variant
# reset_swap: the merged stage's output carries the fan-out buffer's input
# too, which cost bank 1's branch 12.5 ps (setup -1.4 ps in run r027).
TOP_RESET_SWAP_RESULTS := $(TOP_BUILD)/results/asap7/ssp_top/reset_swap

TOP_RESET_SWAP_ARGS := RUN_LOG_NAME_STEM=6_route_swap SWAP_DB=$(TOP_RESET_RESULTS)/6_final.odb \
  SWAP_SETUP_MARGIN=5 SWAP_CLOCK_SLEW=0.065 SWAP_VT=SL
TOP_RESET_SWAP_INPUTS := $(TOP_FLOW_DIR)/scripts/route_swap.tcl $(TOP_RESET_RESULTS)/6_final.odb \
  $(TOP_RESET_RESULTS)/6_final.sdc $(TOP_RESET_RESULTS)/6_final.spef

.PHONY: top-reset-swap
top-reset-swap: top-reset
	$(top_stage) reset_swap check "$(TOP_RESET_SWAP_ARGS)" $(TOP_RESET_SWAP_INPUTS) || { \
	  $(call top_orfs,FLOW_VARIANT=reset_swap run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/route_swap.tcl $(TOP_RESET_SWAP_ARGS)) && \
	  $(call top_orfs,FLOW_VARIANT=reset_swap do-6_report do-gds) && \
	  cp $(TOP_RESET_SWAP_RESULTS)/6_1_fill.sdc $(TOP_RESET_SWAP_RESULTS)/6_final.sdc && \
	  cp $(TOP_RESULTS)/scan_chains.txt $(TOP_RESET_SWAP_RESULTS)/scan_chains.txt && \
	  $(top_stage) reset_swap stamp "$(TOP_RESET_SWAP_ARGS)" $(TOP_RESET_SWAP_INPUTS); }
	@$(call top_commit_stamp,$(TOP_RESET_SWAP_RESULTS)/6_final.odb,$(TOP_RESET_SWAP_RESULTS)/commit_final.txt)

# Ground straps added on M7 over the south banks, a metal-only change written
# as the variant grid (run r027: static drop on VSS at bank 3).
TOP_GRID_RESULTS := $(TOP_BUILD)/results/asap7/ssp_top/grid

TOP_GRID_ARGS := RUN_LOG_NAME_STEM=6_grid_edit GRID_DB=$(TOP_RESET_SWAP_RESULTS)/6_final.odb \
  GRID_BANKS="u_bank2 u_bank3" GRID_CLEARANCE=1.0
TOP_GRID_INPUTS := $(TOP_FLOW_DIR)/ssp_top/grid_edit.tcl $(TOP_RESET_SWAP_RESULTS)/6_final.odb \
  $(TOP_RESET_SWAP_RESULTS)/6_final.sdc

.PHONY: top-grid
top-grid: top-reset-swap
	$(top_stage) grid check '$(TOP_GRID_ARGS)' $(TOP_GRID_INPUTS) || { \
	  $(call top_orfs,FLOW_VARIANT=grid run RUN_SCRIPT=$(TOP_FLOW_DIR)/ssp_top/grid_edit.tcl $(TOP_GRID_ARGS)) && \
	  $(call top_orfs,FLOW_VARIANT=grid do-6_report do-gds) && \
	  cp $(TOP_GRID_RESULTS)/6_1_fill.sdc $(TOP_GRID_RESULTS)/6_final.sdc && \
	  cp $(TOP_RESULTS)/scan_chains.txt $(TOP_GRID_RESULTS)/scan_chains.txt && \
	  $(top_stage) grid stamp '$(TOP_GRID_ARGS)' $(TOP_GRID_INPUTS); }
	@$(call top_commit_stamp,$(TOP_GRID_RESULTS)/6_final.odb,$(TOP_GRID_RESULTS)/commit_final.txt)

# The sign-off configuration's feed points must be those of this floorplan's
# bumps (make top-power-sources writes them in).
.PHONY: top-power-sources top-power-check
top-power-sources: $(TOP_PLAN)/bumps.toml
	python3 $(TOP_FLOW_DIR)/floorplan/power_sources.py $< $(TOP_PROJECT)/signoff/ssp_top.toml

top-power-check: $(TOP_PLAN)/bumps.toml
	python3 $(TOP_FLOW_DIR)/floorplan/power_sources.py $< $(TOP_PROJECT)/signoff/ssp_top.toml --check

# The partitions must have been run through their own sign-off first.
top-signoff: $(TOP_FINAL_TARGET) top-power-check
	taskset -c $(TOP_CPUS) signoff run -j $(TOP_CORES) signoff/ssp_top.toml

# Static drop of the placed top from the floorplan's bumps, with each
# partition at the full-load power of its own sign-off run
.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_PLAN)/bumps.toml
	power="$$(python3 -c 'import json, sys; print(" ".join("%s %.6f" % (name, json.load(open("$(TOP_PROJECT)/build/signoff/%s/report.json" % name))["figures"]["power_mw"] / 1000) for name in ("ssp_bank", "ssp_ring_stop")))')" && \
	$(call top_orfs,run RUN_SCRIPT=$(TOP_FLOW_DIR)/ssp_top/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  IR_BUMPS=$< IR_BLOCK_POWER="$$power")

# ---------------------------------------------------------------- abstract
# The top's own timing views and abstract, for the slice that instantiates
# it: one corner a session, from the routed top, as for the partitions.
.PHONY: top-abstract
top-abstract: $(TOP_FINAL_TARGET)
	for corner in slow fast typ; do \
	  $(call top_orfs,FLOW_VARIANT=$(final_variant_ssp_top) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_SOURCE=6_final VIEW_CORNER=$$corner CORNERS=$$corner PARTITION_SDC=$(TOP_FLOW_DIR)/constraints/ssp_top.sdc) \
	    || exit 1; \
	done
	@$(call top_commit_stamp,$(TOP_FINAL_RESULTS)/ssp_top.lef,$(TOP_FINAL_RESULTS)/commit_views.txt)

# ---------------------------------------------------------------- reports
# Timing at the slow corner, a layout picture, and a global route of the
# placed design for the ring's M6 crossing over the banks.
.PHONY: top-report top-congestion top-routed-report
top-report:
	QT_QPA_PLATFORM=offscreen $(call top_orfs,run RUN_SCRIPT=$(TOP_FLOW_DIR)/ssp_top/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report OR_ARGS=-gui)

# Figures and picture of the routed top, as for the partitions
top-routed-report:
	$(call top_orfs,FLOW_VARIANT=$(final_variant_ssp_top) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/routed_report.tcl RUN_LOG_NAME_STEM=routed_report)

top-congestion:
	$(call top_orfs,run RUN_SCRIPT=$(TOP_FLOW_DIR)/ssp_top/congestion.tcl RUN_LOG_NAME_STEM=congestion)

# ---------------------------------------------------------------- checks
.PHONY: top-early top-clean
top-early:
	signoff run signoff/ssp_top.toml --early $(TOP_RESULTS)/3_place.odb

top-clean:
	rm -rf $(TOP_BUILD)
