#!/bin/bash
# ============================================================================
# bank_port_tests.sh  --  Directed write data tests at the bank ports
# ============================================================================
#
# Usage: tb/bank_port_tests.sh WORK_DIR [RTL_DIR]
#
# RTL_DIR stands in for rtl/ and defaults to it. Exit 0 when every check
# passes, 1 when one fails, 2 when the bench cannot be built or gives no
# verdict.

set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 WORK_DIR [RTL_DIR]" >&2
  exit 2
fi
work=$(realpath -m "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -m "${2:-$root/rtl}")
cd "$root"
mkdir -p "$work" || exit 2

# ---------------------------------------------------------------- sources
# The bank's own files are the partition's design description's.
read -r -a rtl <<< "$(python3 -c "
import json, sys
print(' '.join(name.replace('rtl/', sys.argv[1] + '/', 1)
               for name in json.load(open('designs/ssp_bank.json'))['files']))
" "$rtl_dir")" || exit 2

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
verilator --binary --timing --timescale 1ns/1ps --top-module ssp_bank_port_tb -o bench \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j 2 --Mdir "$work/obj" \
  tb/ssp_tb_pkg.sv "$work/cells.v" models/fakeregfile_64x64.v models/fakeram7_256x34.v \
  "${rtl[@]}" tb/ssp_bank_port_tb.sv \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; echo "build failed (log $work/build.log)"; exit 2; }

# ---------------------------------------------------------------- run
log="$work/bank_port.log"
"$work/obj/bench" +verilator+seed+1 > "$log" 2>&1
grep -E '^(PASS|FAIL|NOTE|BANK PORT)' "$log"
if grep -q '^FAIL' "$log" || grep -q '^BANK PORT FAIL$' "$log"; then
  exit 1
fi
if ! grep -q '^BANK PORT PASS$' "$log"; then
  echo "no verdict (log $log)"
  exit 2
fi
exit 0
