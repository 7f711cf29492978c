# ============================================================================
# flow.mk  --  Partition flow targets through ORFS
# ============================================================================

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(FLOW_DIR)/..)
BUILD_DIR     := $(PROJECT_DIR)/build
FLOW_CORES    ?= 4

# Each level runs pinned to its own cores, so two flows or sign-off runs
# can go side by side.
BANK_CPUS     ?= 0-3
RING_CPUS     ?= 4-7
cpus_ssp_bank       = $(BANK_CPUS)
cpus_ssp_ring_stop  = $(RING_CPUS)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin and would otherwise take every flop.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS for one level: $(call orfs,LEVEL,TARGETS). ORFS runs its stages one
# after another (-j1): under a parallel make it looks for 2_1_floorplan.sdc,
# which has no rule of its own, before the floorplan has written it, and a
# build from an empty folder stops there.
orfs = taskset -c $(cpus_$(1)) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE)" $(2)

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# ORFS follows file dates, which a settings edit does not move: stages whose
# settings or scripts changed are removed first, so that they are redone.
fresh_settings = bash $(FLOW_DIR)/scripts/stage_settings.sh $(1) $(call results,$(1)) $(BUILD_DIR)/$(1)/settings

# Commit of the checkout that wrote a result, kept beside it for the
# hand-off's manifest; the stamp is rewritten only when the result is newer.
commit_stamp = if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
    git -C $(PROJECT_DIR) describe --always --dirty --abbrev=12 > $(2); fi

# Post-route repair round on a routed level, written as its own variant: the
# round's database becomes that variant's 6_1_fill.odb, from which ORFS makes
# the final report and GDS. Nets at the detailed router's last markers are
# routed again. The round is redone only when its inputs' content changed.
eco_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/eco
eco = bash $(FLOW_DIR)/scripts/eco_stage.sh $(1) check || { \
    $(call orfs,$(1),FLOW_VARIANT=eco \
      run RUN_SCRIPT=$(FLOW_DIR)/scripts/route_eco.tcl RUN_LOG_NAME_STEM=6_route_eco \
      ECO_DB=$(call results,$(1))/6_final.odb \
      ECO_DRC_REPORT=$(BUILD_DIR)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt) && \
    $(call orfs,$(1),FLOW_VARIANT=eco do-6_report do-gds) && \
    bash $(FLOW_DIR)/scripts/eco_stage.sh $(1) stamp; }

# Hold repair on a routed level by threshold swaps alone, written as the
# variant vt: no cell moves and no wire changes, so only the final report and
# the GDS are made again.
vt = bash $(FLOW_DIR)/scripts/eco_stage.sh $(1) check vt || { \
    $(call orfs,$(1),FLOW_VARIANT=vt run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap) && \
    $(call orfs,$(1),FLOW_VARIANT=vt do-6_report do-gds) && \
    cp $(BUILD_DIR)/$(1)/results/asap7/$(1)/vt/6_1_fill.sdc $(BUILD_DIR)/$(1)/results/asap7/$(1)/vt/6_final.sdc && \
    bash $(FLOW_DIR)/scripts/eco_stage.sh $(1) stamp vt; } && \
    $(call commit_stamp,$(BUILD_DIR)/$(1)/results/asap7/$(1)/vt/6_final.odb,$(BUILD_DIR)/$(1)/results/asap7/$(1)/vt/commit_final.txt)

# Route again the nets at the detailed router's last markers on the threshold
# swap variant, with every cell and every other wire kept, written as the
# variant fix: the bank's 20 passes left one M3 spacing marker beside a line
# buffer SRAM in run r024. With no marker the variant is the vt database. A
# detailed route that stops with DRT-1231 (a pin without access point on a
# net it had not been given) is run again with that pin's net routed again
# too, at most FIX_ATTEMPTS times (flow/scripts/fix_attempts.sh).
FIX_ATTEMPTS ?= 6
fix = bash $(FLOW_DIR)/scripts/eco_stage.sh $(1) check fix || { \
    bash $(FLOW_DIR)/scripts/fix_attempts.sh $(BUILD_DIR)/$(1)/logs/asap7/$(1)/fix/6_route_fix.log $(FIX_ATTEMPTS) \
    $(call orfs,$(1),FLOW_VARIANT=fix run RUN_SCRIPT=$(FLOW_DIR)/scripts/route_fix.tcl RUN_LOG_NAME_STEM=6_route_fix \
      FIX_DB=$(BUILD_DIR)/$(1)/results/asap7/$(1)/vt/6_final.odb FIX_HALO=1.0 \
      FIX_DRC_REPORT=$(BUILD_DIR)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt) && \
    $(call orfs,$(1),FLOW_VARIANT=fix do-6_report do-gds) && \
    cp $(BUILD_DIR)/$(1)/results/asap7/$(1)/fix/6_1_fill.sdc $(BUILD_DIR)/$(1)/results/asap7/$(1)/fix/6_final.sdc && \
    bash $(FLOW_DIR)/scripts/eco_stage.sh $(1) stamp fix; } && \
    $(call commit_stamp,$(BUILD_DIR)/$(1)/results/asap7/$(1)/fix/6_final.odb,$(BUILD_DIR)/$(1)/results/asap7/$(1)/fix/commit_final.txt)

# Metal-only ECO on the threshold swap variant, written as the variant wire:
# the nets named in LEVEL/wire_edit.def get the routing that it gives, with
# every cell and every other wire kept (run r025: the bank's one M3 spacing
# marker, which the fix stage could not clear).
wire = bash $(FLOW_DIR)/scripts/eco_stage.sh $(1) check wire || { \
    $(call orfs,$(1),FLOW_VARIANT=wire run RUN_SCRIPT=$(FLOW_DIR)/scripts/wire_edit.tcl RUN_LOG_NAME_STEM=6_wire_edit \
      WIRE_DB=$(BUILD_DIR)/$(1)/results/asap7/$(1)/vt/6_final.odb WIRE_EDIT_FILE=$(FLOW_DIR)/$(1)/wire_edit.def) && \
    $(call orfs,$(1),FLOW_VARIANT=wire do-6_report do-gds) && \
    cp $(BUILD_DIR)/$(1)/results/asap7/$(1)/wire/6_1_fill.sdc $(BUILD_DIR)/$(1)/results/asap7/$(1)/wire/6_final.sdc && \
    bash $(FLOW_DIR)/scripts/eco_stage.sh $(1) stamp wire; } && \
    $(call commit_stamp,$(BUILD_DIR)/$(1)/results/asap7/$(1)/wire/6_final.odb,$(BUILD_DIR)/$(1)/results/asap7/$(1)/wire/commit_final.txt)

include $(FLOW_DIR)/variants.mk

# Timing views one corner a session, from the level's final variant: with both
# corners loaded, the fast view would take the slow corner's clock to output.
ABSTRACT_STAGE ?= 6_final
views = for corner in slow fast typ; do \
    $(call orfs,$(1),FLOW_VARIANT=$(final_variant_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
      RUN_LOG_NAME_STEM=views_$$corner ABSTRACT_SOURCE=$(ABSTRACT_STAGE) VIEW_CORNER=$$corner CORNERS=$$corner) || exit 1; \
  done; \
  $(call commit_stamp,$(call final_results,$(1))/$(1).lef,$(call final_results,$(1))/commit_views.txt)

# Views for a trial of the top before a level is routed, written as the
# variant early from the clock tree database with estimated parasitics. The
# placed database has no tree yet, and its views gave 5 to 11 ns from clk
# to every output.
early_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/early
early_views = mkdir -p $(call early_results,$(1)) && \
  cp -p $(call results,$(1))/4_cts.odb $(call early_results,$(1))/ && \
  for corner in slow fast typ; do \
    $(call orfs,$(1),FLOW_VARIANT=early run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
      RUN_LOG_NAME_STEM=views_$$corner ABSTRACT_SOURCE=4_cts VIEW_CORNER=$$corner CORNERS=$$corner) || exit 1; \
  done

# A level's sign-off run writes its figures to runs/signoff.csv, which is
# committed with the run, so that the record check of the next run compares
# against the build that was signed off.
SIGNOFF_FLAGS ?= --record
signoff_run = taskset -c $(cpus_$(1)) signoff run -j $(FLOW_CORES) $(SIGNOFF_FLAGS) signoff/$(1).toml

# ---------------------------------------------------------------- bank
.PHONY: bank-synth bank-size bank-settings bank-floorplan bank-global-place bank-place bank-check bank-early
.PHONY: bank-early-views ring-early-views
.PHONY: bank-cts bank-grt bank-route bank-final bank-abstract bank-report bank-signoff bank-eco bank-vt bank-fix bank-wire bank-clean
bank-synth:
	$(call orfs,ssp_bank,synth)

bank-size: bank-synth
	openroad -python -exit $(FLOW_DIR)/floorplan/die_size.py ssp_bank $(call results,ssp_bank)/1_synth.odb

bank-settings:
	@$(call fresh_settings,ssp_bank)

bank-floorplan: bank-synth bank-settings
	$(call orfs,ssp_bank,floorplan)

bank-global-place: bank-floorplan
	$(call orfs,ssp_bank,$(call results,ssp_bank)/3_3_place_gp.odb)

bank-place: bank-floorplan
	$(call orfs,ssp_bank,place)
	$(call orfs,ssp_bank,run RUN_SCRIPT=$(FLOW_DIR)/scripts/placed_report.tcl)

BANK_CHECK_CONFIG ?= $(FLOW_DIR)/ssp_bank/config.mk

bank-check:
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py ssp_bank \
	  $(call results,ssp_bank)/3_place.odb $(BANK_CHECK_CONFIG)

bank-early:
	signoff run signoff/ssp_bank.toml --early $(call results,ssp_bank)/3_place.odb

bank-cts: bank-settings
	$(call orfs,ssp_bank,cts)

bank-grt: bank-settings
	$(call orfs,ssp_bank,grt)

bank-route: bank-settings
	$(call orfs,ssp_bank,route)

bank-final: bank-settings
	$(call orfs,ssp_bank,finish)

bank-abstract: bank-$(final_variant_ssp_bank)
	$(call views,ssp_bank)

bank-early-views:
	$(call early_views,ssp_bank)

bank-report: bank-$(final_variant_ssp_bank)
	$(call orfs,ssp_bank,FLOW_VARIANT=$(final_variant_ssp_bank) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_report.tcl RUN_LOG_NAME_STEM=routed_report)

bank-signoff: bank-$(final_variant_ssp_bank)
	$(call signoff_run,ssp_bank)

bank-eco: bank-final
	@$(call eco,ssp_bank)

bank-vt: bank-final
	@$(call vt,ssp_bank)

bank-fix: bank-vt
	@$(call fix,ssp_bank)

bank-wire: bank-vt
	@$(call wire,ssp_bank)

# The free-track search that wrote the new lines of ssp_bank/wire_edit.def,
# run again on the swap variant (prints them; five minutes, one CPU).
.PHONY: bank-track-search
bank-track-search: bank-vt
	TRACK_DB=$(BUILD_DIR)/ssp_bank/results/asap7/ssp_bank/vt/6_final.odb TRACK_BOX="30000 64000 72100 105840" \
	  TRACK_OUT=$(BUILD_DIR)/ssp_bank/track_shapes.tsv openroad -exit $(FLOW_DIR)/scripts/track_shapes.tcl
	python3 $(FLOW_DIR)/scripts/track_search.py $(BUILD_DIR)/ssp_bank/track_shapes.tsv net5887 \
	  M4:41985-44973:71436 M3:63945:87804,M4:61322-63945:87804 --window 34000,66000,72000,105800

bank-clean:
	rm -rf $(BUILD_DIR)/ssp_bank

# ---------------------------------------------------------------- ring stop
.PHONY: ring-synth ring-size ring-settings ring-floorplan ring-global-place ring-place ring-check ring-early
.PHONY: ring-cts ring-grt ring-route ring-final ring-abstract ring-report ring-signoff ring-eco ring-vt ring-clean
ring-synth:
	$(call orfs,ssp_ring_stop,synth)

ring-size: ring-synth
	openroad -python -exit $(FLOW_DIR)/floorplan/die_size.py ssp_ring_stop $(call results,ssp_ring_stop)/1_synth.odb

ring-settings:
	@$(call fresh_settings,ssp_ring_stop)

ring-floorplan: ring-synth ring-settings
	$(call orfs,ssp_ring_stop,floorplan)

ring-global-place: ring-floorplan
	$(call orfs,ssp_ring_stop,$(call results,ssp_ring_stop)/3_3_place_gp.odb)

ring-place: ring-floorplan
	$(call orfs,ssp_ring_stop,place)
	$(call orfs,ssp_ring_stop,run RUN_SCRIPT=$(FLOW_DIR)/scripts/placed_report.tcl)

ring-check:
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py ssp_ring_stop \
	  $(call results,ssp_ring_stop)/3_place.odb $(FLOW_DIR)/ssp_ring_stop/config.mk

ring-early:
	signoff run signoff/ssp_ring_stop.toml --early $(call results,ssp_ring_stop)/3_place.odb

ring-cts: ring-settings
	$(call orfs,ssp_ring_stop,cts)

ring-grt: ring-settings
	$(call orfs,ssp_ring_stop,grt)

ring-route: ring-settings
	$(call orfs,ssp_ring_stop,route)

ring-final: ring-settings
	$(call orfs,ssp_ring_stop,finish)

ring-abstract: ring-vt
	$(call views,ssp_ring_stop)

ring-early-views:
	$(call early_views,ssp_ring_stop)

ring-report: ring-vt
	$(call orfs,ssp_ring_stop,FLOW_VARIANT=$(final_variant_ssp_ring_stop) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_report.tcl RUN_LOG_NAME_STEM=routed_report)

ring-signoff: ring-vt
	$(call signoff_run,ssp_ring_stop)

ring-eco: ring-final
	@$(call eco,ssp_ring_stop)

ring-vt: ring-final
	@$(call vt,ssp_ring_stop)

ring-clean:
	rm -rf $(BUILD_DIR)/ssp_ring_stop
