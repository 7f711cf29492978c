#!/usr/bin/env bash
# ============================================================================
# eco_stage.sh  --  Up-to-date test of a level's post-route repair round
# ============================================================================
# Usage: eco_stage.sh LEVEL check|stamp
#   check  exit 0 when the round's results match its inputs, else clear them
#   stamp  record the inputs of a finished round

set -euo pipefail
level=$1
action=$2
flow_dir=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "$flow_dir/.." && pwd)/build/$level
base=$build/results/asap7/$level/base
eco=$build/results/asap7/$level/eco
stamp=$build/settings/eco.sha1

# ---------------------------------------------------------------- inputs
# Content, not dates: the routed database, the router's last markers, the
# round's script and the settings that it reads.
names="ECO_KEEPOUT ECO_DRC_HALO ECO_SETUP_MARGIN ECO_HOLD_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN
  DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS"
hash=$({ make --no-print-directory -s -f "$flow_dir/scripts/settings.mk" \
           CONFIG="$flow_dir/$level/config.mk" NAMES="$names"
         cat "$flow_dir/scripts/route_eco.tcl" "$base/6_final.odb" "$base/6_final.sdc" \
             "$build/reports/asap7/$level/base/5_route_drc.rpt"; } | sha1sum | cut -c1-40)

# ---------------------------------------------------------------- action
case $action in
  check)
    if [ -f "$eco/6_final.gds" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ]; then
      echo "post-route repair of $level is up to date"
      exit 0
    fi
    rm -rf "$eco" "$build/logs/asap7/$level/eco" "$build/reports/asap7/$level/eco" \
           "$build/objects/asap7/$level/eco" "$stamp"
    exit 1
    ;;
  stamp)
    cp "$base/scan_chains.txt" "$eco/"
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    ;;
  *)
    echo "eco_stage.sh: unknown action $action" >&2
    exit 2
    ;;
esac
