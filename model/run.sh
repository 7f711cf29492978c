#!/usr/bin/env bash
# ============================================================================
# run.sh  --  Build and check the protocol models with rumur
# ============================================================================
#
# Usage: model/run.sh [RUN ...]      (no argument runs every check below)
# MODEL_BUILD sets the build folder (default build/model in the checkout) and
# MODEL_CPUS an optional CPU list that the verifiers are pinned to.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=2
limit=300

# ---------------------------------------------------------------- checks
# name | model | constant overrides | expected result ("pass" or the
# message of the error that the variant must hit)
checks=(
  "messages_one_line|ssp_messages.m|LINES=1 TIDS=1 SNOOPS=true|pass"
  "messages_two_lines|ssp_messages.m|LINES=2 TIDS=1 SNOOPS=false|pass"
  "messages_two_tids|ssp_messages.m|LINES=1 TIDS=2 SNOOPS=false|pass"
  "pipeline_requests|ssp_bank_pipeline.m|ENTRIES=3 LINES=3 PAIRS=true SNOOP_LINES=0|pass"
  "pipeline_snoops|ssp_bank_pipeline.m|ENTRIES=2 LINES=2 PAIRS=false SNOOP_LINES=2|pass"
  "messages_tid_free_at_data|ssp_messages.m|LINES=1 TIDS=1 FREE_AT_DATA=true|unexpected Accept at core"
  "messages_credit_at_data|ssp_messages.m|LINES=1 TIDS=2 SNOOPS=false CREDIT_AT_DATA=true|acknowledge queue overflow"
  "messages_no_credits|ssp_messages.m|LINES=1 TIDS=2 SNOOPS=false USE_CREDITS=false|acknowledge queue overflow"
  "pipeline_wb_rule_buffer_only|ssp_bank_pipeline.m|SLOTS=3 WB_DEPTH=1 WB_COUNTS_READS=false SNOOP_LINES=0|write-back buffer overflow"
)

# ---------------------------------------------------------------- tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "ERROR: $tool not found (install the Debian package rumur and a C compiler)"
    exit 2
  fi
done
pin=()
if [ -n "${MODEL_CPUS:-}" ]; then
  pin=(taskset -c "$MODEL_CPUS")
fi
mkdir -p "$build" || exit 2

# ---------------------------------------------------------------- one check
run_check() {
  local name=$1 model=$2 overrides=$3 expect=$4
  local source="$build/$name.m" log="$build/$name.log"

  cp "$here/$model" "$source" || return 1
  for pair in $overrides; do
    local key=${pair%%=*} value=${pair#*=}
    if ! grep -Eq "^  $key +:" "$source"; then
      echo "FAIL $name: no constant $key in $model"
      return 1
    fi
    sed -Ei "s/^(  $key +: ).*;/\1$value;/" "$source"
  done

  if ! rumur --threads "$threads" --colour off --pack-state off --output "$build/$name.c" "$source" >"$log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier (see $log)"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL $name: verifier did not compile (see $log)"
    return 1
  fi

  local start=$SECONDS status
  timeout "$limit" stdbuf -oL "${pin[@]}" "$build/$name" >>"$log" 2>&1 </dev/null
  status=$?
  local elapsed=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time-out after ${limit} s (see $log)"
    return 1
  fi

  local figures
  figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $figures (${elapsed} s wall)"
      return 0
    fi
    echo "FAIL $name: $(grep -m1 -E 'failed|Deadlock|liveness|error' "$log" | sed 's/^[[:space:]]*//') (see $log)"
    return 1
  fi
  if grep -q "$expect" "$log"; then
    echo "PASS $name: counterexample found as expected ($expect), ${elapsed} s wall"
    return 0
  fi
  echo "FAIL $name: expected the error '$expect' (see $log)"
  return 1
}

# ---------------------------------------------------------------- main
selected=("$@")
passed=0
failed=0
for check in "${checks[@]}"; do
  IFS='|' read -r name model overrides expect <<<"$check"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  if run_check "$name" "$model" "$overrides" "$expect"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "ERROR: no check selected"
  exit 2
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
