#!/bin/bash
# ============================================================================
# workload_seeds.sh  --  Sustained workload with the stall probe, by seed
# ============================================================================
#
# Usage: tb/workload_seeds.sh WORK_DIR [--rtl DIR] [--windows COUNT] [--unfilled]
#          [--latency CYCLES ...] [--run CYCLES:SEED ...] [SEED ...]
#
# DIR stands in for rtl/. Seed 0, the default, is the bench's own, and so
# are the array's read latency of 6 cycles and its 8 windows. Every seed runs
# at every latency given, and each --run adds one seed at one latency. Each
# run's log is left in WORK_DIR/workload_latency_CYCLES_seed_SEED.log. With
# --unfilled a window in which a bank retried a request for a full pending
# table is measured and not held to 0.99, since the requirements hold the
# rates while outstanding lines fit in the tables; by default every window is
# judged. Exit 1 when a run fails or a judged window misses 0.99, 2 when the
# bench cannot be built or a run gives no verdict.

set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 WORK_DIR [--rtl DIR] [--windows COUNT] [--unfilled] [--latency CYCLES ...] [--run CYCLES:SEED ...] [SEED ...]" >&2
  exit 2
fi
work=$(realpath -m "$1")
shift
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
windows=8
judge_filled=1
latencies=()
seeds=()
runs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--rtl" ] && [ $# -ge 2 ]; then
    rtl_dir=$(realpath -m "$2")
    shift 2
  elif [ "$1" = "--windows" ] && [ $# -ge 2 ]; then
    windows=$2
    shift 2
  elif [ "$1" = "--unfilled" ]; then
    judge_filled=0
    shift
  elif [ "$1" = "--latency" ] && [ $# -ge 2 ]; then
    latencies+=("$2")
    shift 2
  elif [ "$1" = "--run" ] && [ $# -ge 2 ]; then
    if ! [[ $2 =~ ^[0-9]+:[0-9]+$ ]]; then
      echo "--run takes CYCLES:SEED, not '$2'" >&2
      exit 2
    fi
    runs+=("$2")
    shift 2
  else
    seeds+=("$1")
    shift
  fi
done
if [ ${#runs[@]} -eq 0 ] || [ ${#latencies[@]} -gt 0 ] || [ ${#seeds[@]} -gt 0 ]; then
  [ ${#latencies[@]} -gt 0 ] || latencies=(6)
  [ ${#seeds[@]} -gt 0 ] || seeds=(0)
  for latency in "${latencies[@]}"; do
    for seed in "${seeds[@]}"; do
      runs+=("$latency:$seed")
    done
  done
fi
if ! [[ $windows =~ ^[1-9][0-9]*$ ]]; then
  echo "--windows takes a whole number of windows from 1, not '$windows'" >&2
  exit 2
fi
cd "$root"
mkdir -p "$work" || exit 2

# ---------------------------------------------------------------- sources
# The file lists are the design description's. The probe is added last.
files() {
  python3 -c "import json, sys; print(' '.join(json.load(open('designs/ssp_top.json'))$1))"
}
read -r -a rtl <<< "$(files '["files"]' | sed "s#\(^\| \)rtl/#\1$rtl_dir/#g")" || exit 2
read -r -a bench_first <<< "$(files '["bench"]["files"][:1]')" || exit 2
read -r -a bench_rest <<< "$(files '["bench"]["files"][1:]')" || exit 2

# The kit's clock-gate model is a primitive that Verilator does not take,
# so a latch model of the cell stands in for it.
cat > "$work/cells.v" <<'CELLS'
module ICGx2_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;
  reg    enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELLS

# ---------------------------------------------------------------- build
verilator --binary --timing --timescale 1ns/1ps --top-module ssp_tb -o bench \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j 2 --Mdir "$work/obj" \
  "${bench_first[@]}" "$work/cells.v" models/*.v "${rtl[@]}" "${bench_rest[@]}" tb/ssp_stall_probe.sv \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; echo "build failed (log $work/build.log)"; exit 2; }

# ---------------------------------------------------------------- runs
# A run passes with BENCH PASS and every window judged. The bench fails a
# window under 0.99 and an acknowledge later than 8 cycles. A run that
# stops early, at the watchdog for one, fails with the windows it judged.
failed=0
unjudged=0
for run in "${runs[@]}"; do
  latency=${run%:*}
  seed=${run#*:}
  log="$work/workload_latency_${latency}_seed_$seed.log"
  "$work/obj/bench" +verilator+seed+1 +test=workload +seed="$seed" +llc_latency="$latency" \
    +windows="$windows" +judge_filled="$judge_filled" +period_ns=1.25 > "$log" 2>&1
  echo "== read latency $latency, seed $seed"
  grep -E '^(WINDOW|FIGURE (req_per_cycle|flit_in_per_cycle|flit_out_per_cycle|ack_latency_max)|NOTE ([0-9]+ windows|offered|retries|credits|at )|STALL|BENCH)' "$log"
  # WINDOW lines end in 'table_full_retries N judged yes|no'. A line of
  # another form fails the run.
  measured=$(grep -c '^WINDOW ' "$log")
  awk -v windows="$windows" '
    /^WINDOW / {
      if (NF != 16 || $13 != "table_full_retries" || $15 != "judged" || $16 !~ /^(yes|no)$/) {
        print "unparsed window line: " $0
        bad++
        next
      }
      measured++
      low = $8 + 0
      low = ($10 + 0 < low) ? $10 + 0 : low
      low = ($12 + 0 < low) ? $12 + 0 : low
      if (measured == 1 || low < lowest_all) {
        lowest_all = low
      }
      filled += ($14 + 0 > 0)
      if ($16 == "no") {
        next
      }
      judged++
      under += (low < 0.99)
      if (judged == 1 || low < lowest) {
        lowest = low
        at = $2
      }
    }
    END {
      if (judged == 0) {
        printf "windows: %d of %d measured, 0 judged\n", measured, windows
      } else {
        printf "windows: %d of %d measured, %d with retries for a full table, %d judged, %d under 0.99, lowest judged %.4f in window %d, lowest measured %.4f\n", measured, windows, filled, judged, under, lowest, at, lowest_all
      }
      exit (bad > 0)
    }' "$log" || { echo "unparsed window lines (log $log)"; unjudged=1; }
  if grep -q 'BENCH FAIL' "$log"; then
    if [ "$measured" -ne "$windows" ]; then
      echo "stopped after $measured of $windows windows (log $log)"
    fi
    failed=1
  elif ! grep -q '^BENCH PASS$' "$log" || [ "$measured" -ne "$windows" ]; then
    echo "no verdict: $measured of $windows windows measured (log $log)"
    unjudged=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "workload windows: FAIL"
  exit 1
fi
if [ $unjudged -ne 0 ]; then
  echo "workload windows: NOT RUN"
  exit 2
fi
echo "workload windows: PASS"
exit 0
