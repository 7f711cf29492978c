#!/bin/bash
# ============================================================================
# workload_seeds.sh  --  Sustained workload with the stall probe, by seed
# ============================================================================
#
# Usage: tb/workload_seeds.sh WORK_DIR [--rtl DIR] [--latency CYCLES ...] [SEED ...]
#
# DIR stands in for rtl/. Seed 0, the default, is the bench's own, and so
# is the array's read latency of 6 cycles. Every seed runs at every latency given. Each run's
# log is left in WORK_DIR/workload_latency_CYCLES_seed_SEED.log. Exit 1 when
# a run fails or a window misses 0.99, 2 when the bench cannot be built or a
# run gives no verdict.

set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 WORK_DIR [--rtl DIR] [--latency CYCLES ...] [SEED ...]" >&2
  exit 2
fi
work=$(realpath -m "$1")
shift
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
latencies=()
seeds=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--rtl" ] && [ $# -ge 2 ]; then
    rtl_dir=$(realpath -m "$2")
    shift 2
  elif [ "$1" = "--latency" ] && [ $# -ge 2 ]; then
    latencies+=("$2")
    shift 2
  else
    seeds+=("$1")
    shift
  fi
done
if [ ${#latencies[@]} -eq 0 ]; then
  latencies=(6)
fi
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(0)
fi
windows=8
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
# window under 0.99 and an acknowledge later than 8 cycles.
failed=0
unjudged=0
for latency in "${latencies[@]}"; do
  for seed in "${seeds[@]}"; do
    log="$work/workload_latency_${latency}_seed_$seed.log"
    "$work/obj/bench" +verilator+seed+1 +test=workload +seed="$seed" +llc_latency="$latency" \
      +windows="$windows" +period_ns=1.25 > "$log" 2>&1
    echo "== read latency $latency, seed $seed"
    grep -E '^(WINDOW|FIGURE (req_per_cycle|flit_in_per_cycle|flit_out_per_cycle|ack_latency_max)|NOTE ([0-9]+ windows|offered|retries|credits|at )|STALL|BENCH)' "$log"
    judged=$(grep -c '^WINDOW ' "$log")
    if grep -q 'BENCH FAIL' "$log"; then
      failed=1
    elif ! grep -q '^BENCH PASS$' "$log" || [ "$judged" -ne "$windows" ]; then
      echo "no verdict: $judged of $windows windows judged (log $log)"
      unjudged=1
    fi
  done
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
