# ============================================================================
# variants.mk  --  Final flow variant of each level
# ============================================================================

VARIANTS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The partitions take their threshold swap round (vt, run r015); the bank's
# repair round with reroute (eco) left rule violations in run r014.
final_variant_ssp_bank      = vt
final_variant_ssp_ring_stop = vt
final_variant_ssp_top       = base

final_results = $(VARIANTS_PROJECT)/build/$(1)/results/asap7/$(1)/$(final_variant_$(1))

