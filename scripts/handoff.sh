#!/usr/bin/env bash
# ============================================================================
# handoff.sh  --  Collect the hand-off views of the slice
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${HANDOFF_DIR:-build/handoff}
rm -rf "$OUT"
mkdir -p "$OUT"/{gds,lef,lib,netlist,spef,sdc,reports}

results() { echo "build/$1/results/asap7/$1/$(sed -n "s/^final_variant_$1 *= *//p" flow/variants.mk)"; }

# Every view must exist: a missing one stops the hand-off.
take() {
  local source=$1
  local target=$2
  if [ ! -s "$source" ]; then
    echo "FAIL missing $source" >&2
    exit 1
  fi
  cp "$source" "$target"
}

# ---------------------------------------------------------------- layout
take "$(results ssp_top)/6_final.gds" "$OUT/gds/ssp_top.gds"

# ---------------------------------------------------------------- abstracts
for level in ssp_top ssp_bank ssp_ring_stop; do
  take "$(results $level)/$level.lef" "$OUT/lef/"
  for corner in slow typ fast; do
    take "$(results $level)/${level}_$corner.lib" "$OUT/lib/"
  done
done
take views/ssp_tsensor.lef "$OUT/lef/"
for corner in ss tt ff; do
  take "views/ssp_tsensor_$corner.lib" "$OUT/lib/"
done

# ---------------------------------------------------------------- netlists and parasitics
for level in ssp_top ssp_bank ssp_ring_stop; do
  take "$(results $level)/6_final.v" "$OUT/netlist/$level.v"
  take "$(results $level)/6_final.spef" "$OUT/spef/$level.spef"
  take "flow/constraints/$level.sdc" "$OUT/sdc/"
  take "$(results $level)/6_final.sdc" "$OUT/sdc/$level.final.sdc"
done

# ---------------------------------------------------------------- budgets and power
take doc/integration.rst "$OUT/reports/"
for figure in build/analysis/*.txt; do
  take "$figure" "$OUT/reports/"
done

find "$OUT" -type f | sort
echo "PASS hand-off views in $OUT"
