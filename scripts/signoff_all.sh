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
# A step passes only on exit status 0. A sign-off step also needs one
# "SIGNOFF PASS" verdict line for each level it signs off, and no other
# verdict, since the signoff command exits 0 on SIGNOFF OPEN as well.
step() {
  local name=$1
  local levels=$2
  shift 2
  local start=$SECONDS
  "$@" >"$LOGS/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^SIGNOFF [A-Z]+" "$LOGS/$name.log" | tail -1)
  [ -z "$verdict" ] && verdict=$(grep -E "\b(PASS|FAIL)\b" "$LOGS/$name.log" | tail -1)
  local result=$status
  if [ "$levels" -gt 0 ]; then
    local verdicts passes
    verdicts=$(grep -cE "^SIGNOFF [A-Z]+" "$LOGS/$name.log")
    passes=$(grep -cE "^SIGNOFF PASS( |$)" "$LOGS/$name.log")
    if [ "$verdicts" -ne "$levels" ] || [ "$passes" -ne "$levels" ]; then
      [ "$result" -eq 0 ] && result=1
    fi
  fi
  [ "$result" -ne 0 ] && failed=$((failed + 1))
  printf "%-24s exit %-3s %-4s %5s s  %s\n" "$name" "$status" \
    "$([ "$result" -eq 0 ] && echo pass || echo FAIL)" $((SECONDS - start)) "$verdict" | tee -a "$SUMMARY"
}

# ---------------------------------------------------------------- partitions
# Both partitions side by side, four threads each; each must end SIGNOFF PASS.
step partitions 2 make -j2 bank-signoff ring-signoff FLOW_CORES=4
# Their timing views and abstracts, which the top is built on.
step partition_views 0 make -j2 bank-abstract ring-abstract FLOW_CORES=4

# ---------------------------------------------------------------- top
step top 1 make top-signoff TOP_CORES=14 TOP_CPUS=0-14
step top_views 0 make top-abstract TOP_CORES=14 TOP_CPUS=0-14

# ---------------------------------------------------------------- project checks
step scan_shift_bank 0 make scan-shift-bank
step scan_shift_ring 0 make scan-shift-ring
step scan_shift_top  0 make scan-shift-top
step four_state      0 make four-state
step slvt            0 make slvt
step utilization     0 make utilization
step power_idle      0 make power-idle
step ir_sensor       0 make ir-sensor
step flat_timing     0 make flat-timing
step sim_bad_cases   0 make sim-checks-bad
step analysis_bad    0 make analysis-checks-bad

# ---------------------------------------------------------------- hand-off
step handoff 0 make handoff

echo "$failed step(s) failed; summary in $SUMMARY"
[ "$failed" -eq 0 ]
