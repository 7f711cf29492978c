# ============================================================================
# check_floorplan_bank_bad.mk  --  Bank settings that break the floorplan rules
# ============================================================================

# The bank's routing is raised into M6 and one scan chain is dropped, so
# check_floorplan.py must reject these settings with the placed bank.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/ssp_bank/config.mk
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS     = 3
