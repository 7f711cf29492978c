# ============================================================================
# variants.mk  --  Final flow variant of each level
# ============================================================================

VARIANTS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The partitions take their threshold swap round (vt, run r015). The bank's
# repair round with reroute (eco) left rule violations in run r014, and its
# route of the nets at the router's last markers (fix) stopped with DRT-1231
# in run r024; run again past it in run r025, its first pass left 348
# violations and its fifth 36, at 25 minutes a pass, and it was stopped. The
# bank takes the metal-only ECO of its one marker on vt instead (wire, run
# r025). The top
# takes its post-route repair round (eco), the threshold swaps in place that
# follow it (swap, run r020), and the route of the nets at the round's last
# router markers (fix, run r022). Run r027 merged the core reset
# synchronizer's second-stage copies on the routed top (reset), swapped the
# thresholds that the merge cost again (reset_swap) and added ground straps
# on M7 over the south banks (grid).
final_variant_ssp_bank      = wire
final_variant_ssp_ring_stop = vt
final_variant_ssp_top       = grid

final_results = $(VARIANTS_PROJECT)/build/$(1)/results/asap7/$(1)/$(final_variant_$(1))

