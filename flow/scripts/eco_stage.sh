#!/usr/bin/env bash
# ============================================================================
# eco_stage.sh  --  Up-to-date test of a level's post-route repair round
# ============================================================================
# Usage: eco_stage.sh LEVEL check|stamp [eco|vt]
#   check  exit 0 when the round's results match its inputs, else clear them
#   stamp  record the inputs of a finished round
#   eco    the repair round with reroute (route_eco.tcl), the default
#   vt     the threshold swap round (vt_swap.tcl)
#   fix    the route of the nets at the router's last markers (route_fix.tcl)
#   wire   the metal-only ECO of LEVEL/wire_edit.def on vt (wire_edit.tcl)

set -euo pipefail
level=$1
action=$2
variant=${3:-eco}
flow_dir=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "$flow_dir/.." && pwd)/build/$level
base=$build/results/asap7/$level/base
eco=$build/results/asap7/$level/$variant
stamp=$build/settings/$variant.sha1

# ---------------------------------------------------------------- inputs
# Content, not dates: the routed database, the router's last markers, the
# round's script and the settings that it reads.
case $variant in
  eco)
    names="ECO_KEEPOUT ECO_DRC_HALO ECO_SETUP_MARGIN ECO_HOLD_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN
      DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS"
    inputs="$flow_dir/scripts/route_eco.tcl $build/reports/asap7/$level/base/5_route_drc.rpt"
    ;;
  vt)
    names="VT_HOLD_MARGIN VT_SETUP_MARGIN CORNERS"
    inputs="$flow_dir/scripts/vt_swap.tcl $base/6_final.spef"
    ;;
  fix)
    names="DETAILED_ROUTE_END_ITERATION"
    inputs="$flow_dir/scripts/route_fix.tcl $flow_dir/scripts/fix_attempts.sh $build/reports/asap7/$level/base/5_route_drc.rpt
      $build/results/asap7/$level/vt/6_final.odb $build/results/asap7/$level/vt/6_final.sdc"
    ;;
  wire)
    names="WIRE_EDIT_FILE"
    inputs="$flow_dir/scripts/wire_edit.tcl $flow_dir/$level/wire_edit.def
      $build/results/asap7/$level/vt/6_final.odb $build/results/asap7/$level/vt/6_final.sdc"
    ;;
  *)
    echo "eco_stage.sh: unknown variant $variant" >&2
    exit 2
    ;;
esac
# shellcheck disable=SC2086
hash=$({ make --no-print-directory -s -f "$flow_dir/scripts/settings.mk" \
           CONFIG="$flow_dir/$level/config.mk" NAMES="$names"
         cat $inputs "$base/6_final.odb" "$base/6_final.sdc"; } | sha1sum | cut -c1-40)

# ---------------------------------------------------------------- action
case $action in
  check)
    if [ -f "$eco/6_final.gds" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ]; then
      echo "post-route repair of $level is up to date"
      exit 0
    fi
    rm -rf "$eco" "$build/logs/asap7/$level/$variant" "$build/reports/asap7/$level/$variant" \
           "$build/objects/asap7/$level/$variant" "$stamp"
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
