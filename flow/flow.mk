# ============================================================================
# flow.mk  --  Partition flow targets through ORFS
# ============================================================================

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(FLOW_DIR)/..)
BUILD_DIR     := $(PROJECT_DIR)/build
FLOW_CORES    ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin and would otherwise take every flop.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS for one level: $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE)" $(2)

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# ORFS follows file dates, which a settings edit does not move. The settings
# that the floorplan and later stages read are therefore hashed, and when the
# hash changes those stages' results are removed so that they are redone.
settings_files = $(FLOW_DIR)/partition.mk $(FLOW_DIR)/$(1)/config.mk \
  $(wildcard $(FLOW_DIR)/floorplan/*.py) $(wildcard $(FLOW_DIR)/scripts/*.tcl)
fresh_settings = stamp=$(BUILD_DIR)/$(1)/settings.sha1; \
  new=$$(cat $(call settings_files,$(1)) | sha1sum | cut -d' ' -f1); \
  if [ -f $(call results,$(1))/2_floorplan.odb ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$new" ]; then \
    echo "settings of $(1) changed: floorplan and later stages are redone"; \
    rm -f $(call results,$(1))/[2-9]_* $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_*.lib; \
  fi; \
  mkdir -p $(BUILD_DIR)/$(1); echo $$new > $$stamp

# ---------------------------------------------------------------- bank
.PHONY: bank-cts bank-abstract bank-synth bank-size bank-floorplan bank-global-place bank-place bank-check bank-early bank-clean
bank-synth:
	$(call orfs,ssp_bank,synth)

bank-size: bank-synth
	openroad -python -exit $(FLOW_DIR)/floorplan/die_size.py ssp_bank $(call results,ssp_bank)/1_synth.odb

bank-floorplan: bank-synth
	@$(call fresh_settings,ssp_bank)
	$(call orfs,ssp_bank,floorplan)

bank-global-place: bank-floorplan
	$(call orfs,ssp_bank,$(call results,ssp_bank)/3_3_place_gp.odb)

bank-place: bank-floorplan
	$(call orfs,ssp_bank,place)
	$(call orfs,ssp_bank,run RUN_SCRIPT=$(FLOW_DIR)/scripts/placed_report.tcl)

bank-cts: bank-place
	$(call orfs,ssp_bank,cts)

BANK_CHECK_CONFIG ?= $(FLOW_DIR)/ssp_bank/config.mk

bank-check:
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py ssp_bank \
	  $(call results,ssp_bank)/3_place.odb $(BANK_CHECK_CONFIG)

bank-early:
	signoff run signoff/ssp_bank.toml --early $(call results,ssp_bank)/3_place.odb

# Timing views one corner a session: with both corners loaded, the fast view
# would take the slow corner's clock to output.
ABSTRACT_STAGE ?= 3_place

bank-abstract:
	$(call orfs,ssp_bank,do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=slow)
	$(call orfs,ssp_bank,do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=fast)
	$(call orfs,ssp_bank,do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=typ)

bank-clean:
	rm -rf $(BUILD_DIR)/ssp_bank

# ---------------------------------------------------------------- ring stop
.PHONY: ring-cts ring-abstract ring-synth ring-size ring-floorplan ring-global-place ring-place ring-check ring-early ring-clean
ring-synth:
	$(call orfs,ssp_ring_stop,synth)

ring-size: ring-synth
	openroad -python -exit $(FLOW_DIR)/floorplan/die_size.py ssp_ring_stop $(call results,ssp_ring_stop)/1_synth.odb

ring-floorplan: ring-synth
	@$(call fresh_settings,ssp_ring_stop)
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

ring-cts: ring-place
	$(call orfs,ssp_ring_stop,cts)

ring-abstract:
	$(call orfs,ssp_ring_stop,do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=slow)
	$(call orfs,ssp_ring_stop,do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=fast)
	$(call orfs,ssp_ring_stop,do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=typ)

ring-clean:
	rm -rf $(BUILD_DIR)/ssp_ring_stop
