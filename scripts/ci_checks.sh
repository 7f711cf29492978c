#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh  --  Checks run at every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# ---------------------------------------------------------------- bookkeeping
record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (log: $LOGS/$name.log)"
    tail -20 "$LOGS/$name.log"
  fi
}

run_step() {
  local name=$1
  shift
  "$@" >"$LOGS/$name.log" 2>&1
  record "$name" $?
}

# ---------------------------------------------------------------- lock
run_step lock signoff lock

# ---------------------------------------------------------------- long steps in parallel
# Bank flow through placement (8 threads), the other levels' synthesis and the
# bench with its mutants share the machine's 15 cores.
make bank-place FLOW_CORES=8 >"$LOGS/bank_place.log" 2>&1 &
bank_job=$!
make ring-synth FLOW_CORES=2 >"$LOGS/ring_synth.log" 2>&1 &
ring_job=$!
make top-netlist TOP_BLOCKS=rtl TOP_CORES=2 >"$LOGS/top_synth.log" 2>&1 &
top_job=$!

run_step top_function signoff run signoff/ssp_top.toml --only lock,design,bench,mutants

wait $bank_job
record bank_place $?
wait $ring_job
record ring_synth $?
wait $top_job
record top_synth $?

# ---------------------------------------------------------------- early sign-off of every level
BANK_RESULTS=build/ssp_bank/results/asap7/ssp_bank/base
RING_RESULTS=build/ssp_ring_stop/results/asap7/ssp_ring_stop/base
TOP_RESULTS=build/ssp_top/results/asap7/ssp_top/base

run_step bank_early signoff run signoff/ssp_bank.toml --early "$BANK_RESULTS/3_place.odb"
run_step ring_early signoff run signoff/ssp_ring_stop.toml --early "$RING_RESULTS/1_2_yosys.v"
run_step top_early signoff run signoff/ssp_top.toml --early "$TOP_RESULTS/1_2_yosys.v"

# ---------------------------------------------------------------- floorplan and scan rules
run_step bank_floorplan make bank-check

# The rule check must reject a known bad configuration.
make bank-check BANK_CHECK_CONFIG=tests/cases/check_floorplan_bank_bad.mk >"$LOGS/bank_floorplan_bad.log" 2>&1
bad_status=$?
if [ "$bad_status" -ne 0 ] && grep -q "FAIL" "$LOGS/bank_floorplan_bad.log"; then
  record bank_floorplan_rejects_bad_input 0
else
  record bank_floorplan_rejects_bad_input 1
fi

# ---------------------------------------------------------------- summary
echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
