#!/usr/bin/env bash
# ============================================================================
# handoff.sh  --  Collect and read back the slice's hand-off views
# ============================================================================
# Usage: handoff.sh                 collect into HANDOFF_DIR, read back, manifest
#        handoff.sh --check DIR     read back a hand-off folder alone
#        handoff.sh --bad           the bad cases of tests/cases/handoff_*
#        --only NAMES               read back only these (gds sensor model
#                                   ssp_top ssp_bank ssp_ring_stop)
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${HANDOFF_DIR:-build/handoff}
ANALYSIS=${ANALYSIS_DIR:-build/analysis}
JOBS=${HANDOFF_JOBS:-2}
CPUS=${HANDOFF_CPUS:-}
PYTHON_EXE=${PYTHON_EXE:-python3}
LEVELS="ssp_bank ssp_ring_stop ssp_top"
CHECKS="gds sensor model $LEVELS"

action=collect
only=$CHECKS
while [ $# -gt 0 ]; do
  case $1 in
    --check) action=check; OUT=$2; shift 2 ;;
    --bad)   action=bad; shift ;;
    --only)  only=$2; shift 2 ;;
    *)       echo "handoff.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

# ============================================================================
# Functions
# ============================================================================

pinned() {
  if [ -n "$CPUS" ]; then
    taskset -c "$CPUS" "$@"
  else
    "$@"
  fi
}

variant() { sed -n "s/^final_variant_$1 *= *//p" flow/variants.mk; }
results() { echo "build/$1/results/asap7/$1/$(variant "$1")"; }

# make targets that write a level's final results and its abstract
declare -A PREFIX=([ssp_bank]=bank [ssp_ring_stop]=ring [ssp_top]=top)
declare -A STAGE=([base]=final [vt]=vt [eco]=eco [swap]=swap [fix]=fix [wire]=wire [reset]=reset [reset_swap]=reset-swap [grid]=grid)
final_target() { echo "make ${PREFIX[$1]}-${STAGE[$(variant "$1")]}"; }
views_target() { echo "make ${PREFIX[$1]}-abstract"; }

fail() {
  echo "HANDOFF FAIL: $*"
  echo "$*" >> "$LOGS/failures.txt"
}

# Record a file for the manifest: path in the hand-off, generator, source,
# and the commit stamp that the source's target leaves beside it.
record() { printf '%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "${4:--}" >> "$LOGS/records.txt"; }

# A view must exist, hold data and be no older than the database it was
# written from.
take() {
  local source=$1 target=$2 generator=$3 database=${4:-} stamp=${5:-}
  if [ ! -s "$source" ]; then
    fail "missing view $source ($generator)"
    return 1
  fi
  if [ -n "$database" ] && [ "$database" -nt "$source" ]; then
    fail "$source is older than $database ($generator again)"
    return 1
  fi
  mkdir -p "$(dirname "$OUT/$target")"
  cp "$source" "$OUT/$target"
  record "$target" "$generator" "$source" "$stamp"
}

# Background jobs, at most JOBS at a time, each leaving its log and status.
start() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  ( "$@" > "$LOGS/$name.log" 2>&1; echo $? > "$LOGS/$name.status" ) &
}

# A job passes on exit status 0 alone, and a read-back also fails on
# constraints that name objects the netlist lacks.
verdict() {
  local name=$1 status log=$LOGS/$1.log
  status=$(cat "$LOGS/$name.status" 2>/dev/null || echo none)
  if [ "$status" != 0 ]; then
    if grep -q "^HANDOFF FAIL" "$log"; then
      grep "^HANDOFF FAIL" "$log" | sed 's/^HANDOFF FAIL: //' | while read -r line; do fail "$line"; done
    else
      fail "$name stopped with status $status (log $log)"
    fi
    return
  fi
  local unknown
  unknown=$(sed -n '/^handoff_check: reading/,$p' "$log" | grep -m3 "WARNING STA.*not found")
  if [ -n "$unknown" ]; then
    fail "$name: a view names objects that the netlist lacks: $(echo "$unknown" | tr '\n' ' ')"
    return
  fi
  grep "^HANDOFF PASS" "$log" || echo "HANDOFF PASS: $name"
}

# ============================================================================
# Read back
# ============================================================================

read_back() {
  local name
  for name in $only; do
    case $name in
      gds)
        if [ -s "$OUT/gds/ssp_top.gds" ]; then
          start gds pinned "$PYTHON_EXE" scripts/handoff_gds.py "$OUT/gds/ssp_top.gds"
        else
          fail "missing view $OUT/gds/ssp_top.gds, no layout to read back"
        fi
        ;;
      sensor)
        start sensor pinned env CHECK_LEVEL=ssp_tsensor CHECK_MODE=func CHECK_DIR="$OUT" \
          openroad -no_splash -exit scripts/handoff_check.tcl
        ;;
      model)
        start model pinned bash -c 'verilator --lint-only -Wno-fatal --top-module ssp_tsensor "$0" "$1" &&
          echo "HANDOFF PASS: sensor model elaborates in Verilator"' "$OUT/model/ssp_tb_pkg.sv" "$OUT/model/ssp_tsensor.v"
        ;;
      ssp_*)
        if [ ! -s "$OUT/netlist/$name.v" ]; then
          fail "missing view $OUT/netlist/$name.v, $name not read back"
          continue
        fi
        for mode in func shift; do
          start "${name}_$mode" pinned env CHECK_LEVEL="$name" CHECK_MODE=$mode CHECK_DIR="$OUT" \
            openroad -no_splash -exit scripts/handoff_check.tcl
        done
        ;;
      *)
        fail "unknown read-back $name"
        ;;
    esac
  done
  wait
  for name in $only; do
    case $name in
      ssp_*) for mode in func shift; do [ -f "$LOGS/${name}_$mode.status" ] && verdict "${name}_$mode"; done ;;
      *)     [ -f "$LOGS/$name.status" ] && verdict "$name" ;;
    esac
  done
}

# ============================================================================
# Bad cases
# ============================================================================

# Each case damages one view of a collected hand-off, in a copy whose other
# files link to the originals, and must make its read-back fail with the message
# for that view. A case without a good view to damage cannot run, which is a miss.
bad_cases() {
  local work=${HANDOFF_BAD_DIR:-build/handoff_bad} misses=0
  rm -rf "$work"
  mkdir -p "$work"
  expect() {
    local name=$1 view=$2 pattern=$3 check=$4
    local maker=("${@:5}")
    local copy=$work/$name
    if [ ! -s "$OUT/$view" ]; then
      echo "MISS  $name cannot run: no $OUT/$view to damage"
      misses=$((misses + 1))
      return
    fi
    mkdir -p "$copy"
    cp -rs "$(realpath "$OUT")/." "$copy/"
    rm -f "$copy/$view" "$copy/MANIFEST" "$copy/SHA256SUMS"
    rm -rf "$copy/logs"
    if ! "${maker[@]}" "$OUT/$view" "$copy/$view" > "$work/$name.make.log" 2>&1; then
      echo "MISS  $name cannot run: its bad view was not made (log $work/$name.make.log)"
      misses=$((misses + 1))
      return
    fi
    bash scripts/handoff.sh --check "$copy" --only "$check" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q "$pattern" "$work/$name.log"; then
      echo "PASS  $name fails as it must: $(grep -m1 "$pattern" "$work/$name.log")"
    else
      echo "MISS  $name was not rejected on its fault, status $status (log $work/$name.log)"
      misses=$((misses + 1))
    fi
  }
  expect handoff_lef_truncated lef/ssp_ring_stop.lef "ssp_ring_stop.lef unreadable" ssp_ring_stop \
    python3 tests/cases/handoff_lef_truncated.py
  expect handoff_gds_no_bank gds/ssp_top.gds "gds: no cell ssp_bank" gds \
    "$PYTHON_EXE" tests/cases/handoff_gds_no_bank.py
  [ $misses -eq 0 ]
}

if [ "$action" = bad ]; then
  bad_cases
  exit $?
fi

if [ "$action" = check ]; then
  LOGS=$OUT/logs/check
  rm -rf "$LOGS"
  mkdir -p "$LOGS"
  read_back
  if [ -s "$LOGS/failures.txt" ]; then
    echo "HANDOFF FAIL: $(wc -l < "$LOGS/failures.txt") failures in $OUT"
    exit 1
  fi
  echo "HANDOFF PASS: every view in $OUT read back"
  exit 0
fi

# ============================================================================
# Collect
# ============================================================================

# A folder that the hand-off did not make is not cleared.
if [ -d "$OUT" ] && [ -n "$(ls -A "$OUT")" ] && [ ! -f "$OUT/.handoff" ]; then
  echo "handoff.sh: $OUT exists and was not made by the hand-off; not cleared" >&2
  exit 2
fi
rm -rf "$OUT"
mkdir -p "$OUT"
touch "$OUT/.handoff"
LOGS=$OUT/logs
mkdir -p "$LOGS"
: > "$LOGS/records.txt"

# ---------------------------------------------------------------- levels
# Each level's views come from its final variant (flow/variants.mk). A level
# without a final database gives none.
declare -A READY
for level in $LEVELS; do
  dir=$(results "$level")
  database=$dir/6_final.odb
  if [ ! -s "$database" ]; then
    fail "$level has no final database $database ($(final_target "$level"), then $(views_target "$level"))"
    continue
  fi
  READY[$level]=1
  final="$(final_target "$level")"
  views="$(views_target "$level") (flow/scripts/write_views.tcl, one corner a session)"

  take "$dir/6_final.v" "netlist/$level.v" "$final" "$database" "$dir/commit_final.txt"
  take "$dir/6_final.spef" "spef/$level.spef" "$final (OpenRCX, the kit's single extraction corner)" \
    "$database" "$dir/commit_final.txt"
  take "$dir/$level.lef" "lef/$level.lef" "$views" "$database" "$dir/commit_views.txt"
  for pair in slow:ss typ:tt fast:ff; do
    take "$dir/${level}_${pair%%:*}.lib" "lib/${level}_${pair##*:}.lib" "$views" "$database" "$dir/commit_views.txt"
  done
  if [ "$level" = ssp_top ]; then
    take "$dir/6_final.gds" gds/ssp_top.gds "$final (partitions' GDS merged, sensor and SRAMs empty cells)" \
      "$database" "$dir/commit_final.txt"
  fi
done

# The kit's extraction rules hold one corner, which the flow extracts. More
# would need a SPEF a corner.
corners=$(sed -n 's/^DensityRate *\([0-9]*\).*/\1/p' "$FLOW_HOME/platforms/asap7/rcx_patterns.rules")
if [ "$corners" != 1 ]; then
  fail "the extraction rules hold '$corners' corners; the flow writes one SPEF a level"
fi

# ---------------------------------------------------------------- sensor
take views/ssp_tsensor.lef lef/ssp_tsensor.lef "committed view (views/)" "" ""
for corner in ss tt ff; do
  take "views/ssp_tsensor_$corner.lib" "lib/ssp_tsensor_$corner.lib" "committed view (views/)" "" ""
done
take models/ssp_tsensor.v model/ssp_tsensor.v "committed model (models/)" "" ""
take tb/ssp_tb_pkg.sv model/ssp_tb_pkg.sv "committed package that the model reads (tb/)" "" ""

# ---------------------------------------------------------------- constraints
# Each level's constraints of each mode, resolved on its final database with
# its extracted parasitics, so that they read without the sign-off command's procedures.
for level in $LEVELS; do
  [ -n "${READY[$level]:-}" ] || continue
  dir=$(results "$level")
  block_libs=""
  if [ "$level" = ssp_top ]; then
    block_libs="$OUT/lib/ssp_bank_ss.lib $OUT/lib/ssp_ring_stop_ss.lib"
  fi
  for mode in func shift; do
    start "sdc_${level}_$mode" pinned env SDC_LEVEL="$level" SDC_MODE=$mode SDC_ODB="$dir/6_final.odb" \
      SDC_SPEF="$dir/6_final.spef" SDC_OUT="$OUT/sdc/${level}_$mode.sdc" SDC_BLOCK_LIBS="$block_libs" \
      openroad -no_splash -exit scripts/handoff_sdc.tcl
    record "sdc/${level}_$mode.sdc" "scripts/handoff_sdc.tcl from flow/constraints/$level.sdc ($mode)" - -
  done
done
wait
for level in $LEVELS; do
  [ -n "${READY[$level]:-}" ] || continue
  for mode in func shift; do
    if [ "$(cat "$LOGS/sdc_${level}_$mode.status")" != 0 ] || [ ! -s "$OUT/sdc/${level}_$mode.sdc" ]; then
      fail "$level $mode constraints not written (log $LOGS/sdc_${level}_$mode.log)"
    fi
  done
done

# ---------------------------------------------------------------- power
finals=()
for level in $LEVELS; do
  finals+=(--final "$level=$(results "$level")")
done
take "$ANALYSIS/power_idle.txt" power/power_idle.txt "make power-idle (scripts/power_idle.py)" "" \
  "$ANALYSIS/commit_power.txt"
python3 scripts/handoff_power.py --report "$ANALYSIS/power_idle.txt" --runs runs --out "$OUT/power/power.txt" \
  "${finals[@]}" > "$LOGS/power.log" 2>&1
echo $? > "$LOGS/power.status"
verdict power
record power/power.txt "scripts/handoff_power.py from make power-idle" - -

# ---------------------------------------------------------------- notes
take doc/integration.rst doc/integration.rst "committed document (doc/)" "" ""

# ---------------------------------------------------------------- read back and manifest
read_back
python3 scripts/handoff_manifest.py "$OUT" "$LOGS/records.txt"

if [ -s "$LOGS/failures.txt" ]; then
  echo "HANDOFF FAIL: $(wc -l < "$LOGS/failures.txt") failures, listed in $LOGS/failures.txt; manifest $OUT/MANIFEST"
  exit 1
fi
echo "HANDOFF PASS: every view collected and read back; manifest $OUT/MANIFEST"
