#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh  --  Checks run at every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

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
# Each level's chain (flow, then its early sign-off and rules) runs beside the
# bench with its mutants and coverage, so that the early checks no longer
# wait for the longest flow. Every step leaves its exit status beside its log.
# The flow pins each level to a set of cores. CI lets each run use all of them.
CI_CPUS=${CI_CPUS:-0-$(($(nproc) - 1))}
BANK_RESULTS=build/ssp_bank/results/asap7/ssp_bank/base
RING_RESULTS=build/ssp_ring_stop/results/asap7/ssp_ring_stop/base
TOP_RESULTS=build/ssp_top/results/asap7/ssp_top/base

step() {
  local name=$1
  shift
  "$@" >"$LOGS/$name.log" 2>&1
  echo $? >"$LOGS/$name.status"
}

skipped() {
  echo "not run: $2 failed" >"$LOGS/$1.log"
  echo 1 >"$LOGS/$1.status"
}

# The rule check must reject a known bad configuration.
bank_floorplan_bad() {
  make bank-check BANK_CHECK_CONFIG=tests/cases/check_floorplan_bank_bad.mk >"$LOGS/bank_floorplan_bad.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "FAIL" "$LOGS/bank_floorplan_bad.log"; then
    echo 0 >"$LOGS/bank_floorplan_rejects_bad_input.status"
  else
    echo 1 >"$LOGS/bank_floorplan_rejects_bad_input.status"
  fi
  cp "$LOGS/bank_floorplan_bad.log" "$LOGS/bank_floorplan_rejects_bad_input.log"
}

# bank: flow through placement (8 threads), early sign-off, floorplan and scan rules
( if step bank_place make bank-place FLOW_CORES=8 BANK_CPUS="$CI_CPUS" && [ "$(cat "$LOGS/bank_place.status")" -eq 0 ]; then
    step bank_early signoff run signoff/ssp_bank.toml --early "$BANK_RESULTS/3_place.odb"
    step bank_floorplan make bank-check BANK_CPUS="$CI_CPUS"
    bank_floorplan_bad
  else
    skipped bank_early bank_place
    skipped bank_floorplan bank_place
    skipped bank_floorplan_rejects_bad_input bank_place
  fi ) &
bank_job=$!

# ring stop and top: synthesis, then early sign-off on the netlist
( step ring_synth make ring-synth FLOW_CORES=2 RING_CPUS="$CI_CPUS"
  if [ "$(cat "$LOGS/ring_synth.status")" -eq 0 ]; then
    step ring_early signoff run signoff/ssp_ring_stop.toml --early "$RING_RESULTS/1_2_yosys.v"
  else
    skipped ring_early ring_synth
  fi ) &
ring_job=$!
( step top_synth make top-netlist TOP_BLOCKS=rtl TOP_CORES=2 TOP_CPUS="$CI_CPUS"
  if [ "$(cat "$LOGS/top_synth.status")" -eq 0 ]; then
    step top_early signoff run signoff/ssp_top.toml --early "$TOP_RESULTS/1_2_yosys.v"
  else
    skipped top_early top_synth
  fi ) &
top_job=$!

# Four-state reset simulation and its bad case, two cores beside the others.
( make four-state >"$LOGS/four_state.log" 2>&1
  echo "exit $?" >>"$LOGS/four_state.log"
  python3 scripts/four_state.py --patch tests/cases/four_state_ack_count_no_reset.patch \
    --work build/sim_checks/bad_four_state >"$LOGS/four_state_bad.log" 2>&1
  echo "exit $?" >>"$LOGS/four_state_bad.log" ) &
four_state_job=$!

# Directed tests at the bank's ports, beside the others.
( make bank-port-tests >"$LOGS/bank_port_tests.log" 2>&1
  echo $? >"$LOGS/bank_port_tests.status" ) &
bank_port_job=$!

# Sustained rates in every window after the warm-up, read latencies 6 and 10.
( make workload-windows >"$LOGS/workload_windows.log" 2>&1
  echo $? >"$LOGS/workload_windows.status" ) &
workload_job=$!

# The bench, its mutants and coverage take most cores while the flows are single-threaded.
run_step top_function signoff run -j 10 signoff/ssp_top.toml --only lock,design,bench,mutants,coverage

wait $bank_job $ring_job $top_job $four_state_job $bank_port_job $workload_job

# A step whose status file is missing did not run to its end, which fails it.
for name in bank_place ring_synth top_synth bank_early ring_early top_early \
            bank_floorplan bank_floorplan_rejects_bad_input bank_port_tests workload_windows; do
  status=1
  if [ -f "$LOGS/$name.status" ]; then
    status=$(cat "$LOGS/$name.status")
  fi
  record "$name" "$status"
done

# The bad case must fail with exit 1. Exit 2 means the check could not run.
grep -qx "exit 0" "$LOGS/four_state.log"
record four_state $?
grep -qx "exit 1" "$LOGS/four_state_bad.log"
record four_state_rejects_bad_input $?

# ---------------------------------------------------------------- summary
echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
