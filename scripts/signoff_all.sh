#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh  --  Every level to GDS, sign-off and project checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
mkdir -p "$LOGS"
SUMMARY=$LOGS/summary.txt
: >"$SUMMARY"
failed=0

# ---------------------------------------------------------------- bookkeeping
# A step passes only on exit status 0. For the signoff command the last line
# of its log is recorded as well, since OPEN also exits 0.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$LOGS/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" "$LOGS/$name.log" | tail -1)
  [ -z "$verdict" ] && verdict=$(grep -E "\b(PASS|FAIL)\b" "$LOGS/$name.log" | tail -1)
  [ "$status" -ne 0 ] && failed=$((failed + 1))
  printf "%-24s exit %-3s %5s s  %s\n" "$name" "$status" $((SECONDS - start)) "$verdict" | tee -a "$SUMMARY"
}

# ---------------------------------------------------------------- partitions
# Both partitions side by side, four threads each.
step partitions make -j2 bank-signoff ring-signoff FLOW_CORES=4
# Their timing views and abstracts, which the top is built on.
step partition_views make -j2 bank-abstract ring-abstract FLOW_CORES=4

# ---------------------------------------------------------------- top
step top make top-signoff TOP_CORES=14 TOP_CPUS=0-14
step top_views make top-abstract TOP_CORES=14 TOP_CPUS=0-14

# ---------------------------------------------------------------- project checks
step scan_shift_bank make scan-shift-bank
step scan_shift_ring make scan-shift-ring
step scan_shift_top  make scan-shift-top
step four_state      make four-state
step slvt            make slvt
step utilization     make utilization
step power_idle      make power-idle
step ir_sensor       make ir-sensor
step flat_timing     make flat-timing
step sim_bad_cases   make sim-checks-bad
step analysis_bad    make analysis-checks-bad

# ---------------------------------------------------------------- hand-off
step handoff make handoff

echo "$failed step(s) failed; summary in $SUMMARY"
[ "$failed" -eq 0 ]
