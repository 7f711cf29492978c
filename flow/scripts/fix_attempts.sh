#!/usr/bin/env bash
# ============================================================================
# fix_attempts.sh  --  The fix stage's route, again after each DRT-1231
# ============================================================================
# Usage: fix_attempts.sh LOG ATTEMPTS COMMAND...
#   LOG       the log that COMMAND writes (logs/.../fix/6_route_fix.log)
#   ATTEMPTS  most runs of COMMAND
#   COMMAND   the ORFS run of route_fix.tcl; FIX_ACCESS_FILE=FILE is added
#
# A detailed route on a routed database can stop with DRT-1231, a pin without
# access point, on a net that the stage had not given it. The stage then runs
# again with that pin's net routed again too (FIX_ACCESS_FILE of
# route_fix.tcl). Any other failure, a pin named twice, or a last attempt that
# fails ends the stage with an error. Each failed attempt's log is kept as
# LOG.attemptN. The runs repeat exactly at a fixed thread count, so a rebuild
# reaches the same pins.

set -euo pipefail
log=$1
attempts=$2
shift 2
pins=$(dirname "$log")/fix_access_pins.txt
mkdir -p "$(dirname "$log")"
: > "$pins"

for ((attempt = 1; attempt <= attempts; attempt++)); do
  echo "fix_attempts: attempt $attempt of $attempts, $(wc -l < "$pins") access pin(s)"
  if "$@" FIX_ACCESS_FILE="$pins"; then
    echo "fix_attempts: attempt $attempt passed"
    exit 0
  fi
  if [ ! -f "$log" ]; then
    echo "fix_attempts: attempt $attempt failed and wrote no $log" >&2
    exit 1
  fi
  cp "$log" "$log.attempt$attempt"
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "fix_attempts: attempt $attempt failed without DRT-1231 (see $log.attempt$attempt)" >&2
    exit 1
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "fix_attempts: DRT-1231 named $pin again, whose net was already routed again" >&2
    exit 1
  fi
  echo "fix_attempts: attempt $attempt stopped with DRT-1231 on $pin"
  printf '%s\n' "$pin" >> "$pins"
done
echo "fix_attempts: $attempts attempts failed" >&2
exit 1
