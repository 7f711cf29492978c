#!/usr/bin/env bash
# ============================================================================
# stage_settings.sh  --  Redo the top's stages whose inputs changed
# ============================================================================
# Usage: stage_settings.sh RESULTS_DIR STAMP_DIR BANK_VIEWS RING_VIEWS SENSOR_VIEWS BANK_GDS RING_GDS

set -euo pipefail
results=$1
stamps=$2
bank=$3
ring=$4
sensor=$5
bank_gds=$6
ring_gds=$7
top_dir=$(cd "$(dirname "$0")" && pwd)
flow_dir=$(cd "$top_dir/.." && pwd)

# ---------------------------------------------------------------- stage inputs
# ORFS follows file dates, and the partitions' views are rewritten with new
# dates whether or not they changed. Each stage is hashed over the settings
# that it reads, the scripts that it sources and the content of the views
# that it uses. A change removes that stage's results and all later ones.
stages=(floorplan place cts route droute final)

declare -A names files outputs
names[floorplan]="DESIGN_NAME MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_H
  IO_PLACER_V PDN_TCL SCAN_CHAINS POST_FLOORPLAN_TCL ASAP7_USE_VT CORNER CORNERS"
files[floorplan]="$flow_dir/floorplan/top_*.py $flow_dir/floorplan/plan.py $top_dir/pdn.tcl
  $top_dir/scan_swap.tcl $flow_dir/scripts/scan_swap.tcl $flow_dir/constraints/ssp_top.sdc
  $bank/ssp_bank.lef $ring/ssp_ring_stop.lef $sensor/ssp_tsensor.lef"
outputs[floorplan]="2_*"

names[place]="PLACE_DENSITY GPL_ROUTABILITY_DRIVEN PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL
  POST_DETAIL_PLACE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLEW_MARGIN CAP_MARGIN"
files[place]="$top_dir/column_fence.tcl $top_dir/place_post.tcl $top_dir/scan_stitch.tcl $top_dir/resize_pre.tcl $flow_dir/scripts/detail_place_post.tcl
  $bank/ssp_bank_slow.lib $bank/ssp_bank_fast.lib $ring/ssp_ring_stop_slow.lib
  $ring/ssp_ring_stop_fast.lib $sensor/ssp_tsensor_ss.lib $sensor/ssp_tsensor_ff.lib"
outputs[place]="3_* scan_chains.txt"

names[cts]="SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL CTS_BUF_LIST CTS_ARGS
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN"
files[cts]="$top_dir/cts_pre.tcl $top_dir/cts_post.tcl"
outputs[cts]="4_*"

names[route]="PRE_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT MAX_REPAIR_ANTENNAS_ITER_DRT
  SLEW_MARGIN CAP_MARGIN HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN"
files[route]="$top_dir/route_layers.tcl"
outputs[route]="5_* route.guide"

# Detailed routing alone, so that a change of its pass limit keeps the global route.
names[droute]="DETAILED_ROUTE_END_ITERATION"
files[droute]=""
outputs[droute]="5_2_* 5_3_* 5_route.*"

names[final]="GDS_ALLOW_EMPTY PRE_FINAL_REPORT_TCL"
files[final]="$top_dir/final_pre.tcl $bank_gds $ring_gds"
outputs[final]="6_*"

# ---------------------------------------------------------------- compare
mkdir -p "$stamps"
changed=""
for stage in "${stages[@]}"; do
  # A view that is missing hashes as empty, and its stage fails on it later.
  # shellcheck disable=SC2086
  hash=$({ make --no-print-directory -s -f "$flow_dir/scripts/settings.mk" \
             CONFIG="$top_dir/config.mk" BANK_VIEWS="$bank" RING_VIEWS="$ring" SENSOR_VIEWS="$sensor" \
             NAMES="${names[$stage]}"; [ -z "${files[$stage]}" ] || cat /dev/null $(ls ${files[$stage]} 2>/dev/null); } \
         | sha1sum | cut -c1-40)
  if [ -z "$changed" ] && [ "$(cat "$stamps/$stage.sha1" 2>/dev/null)" != "$hash" ]; then
    changed=$stage
  fi
  if [ -n "$changed" ]; then
    if [ "$stage" = "$changed" ] && compgen -G "$results/${outputs[$stage]%% *}" >/dev/null; then
      echo "inputs of ssp_top changed at $stage: $stage and later stages are redone"
    fi
    for pattern in ${outputs[$stage]}; do
      rm -f "$results"/$pattern
    done
  fi
  echo "$hash" > "$stamps/$stage.sha1"
done
