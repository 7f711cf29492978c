#!/usr/bin/env bash
# ============================================================================
# top_stage.sh  --  Up-to-date test of one of the top's post-route stages
# ============================================================================
# Usage: top_stage.sh VARIANT check|stamp SETTINGS FILE...
#   VARIANT   eco, swap, fix or reset (results/asap7/ssp_top/VARIANT)
#   check     exit 0 when the stage's results match its inputs, else clear
#             them and exit 1
#   stamp     record the inputs of a finished stage
#   SETTINGS  the stage's settings as one string (its make arguments)
#   FILE...   the files that the stage reads: its script, its database and
#             whatever reports it takes
# Content, not dates: a checkout laid anew over a kept build folder has new
# dates on every script, and a stage of this kind costs up to an hour.

set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: $0 VARIANT check|stamp SETTINGS FILE..." >&2
  exit 2
fi
variant=$1
action=$2
settings=$3
shift 3
flow_dir=$(cd "$(dirname "$0")/.." && pwd)
build=${TOP_BUILD:-$(cd "$flow_dir/.." && pwd)/build/ssp_top}
results=$build/results/asap7/ssp_top/$variant
stamp=$build/settings/top_$variant.sha1

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "top_stage.sh: input of $variant missing: $file" >&2
    [ "$action" = check ] && exit 1
    exit 2
  fi
done

hash=$({ echo "$settings"; cat "$@"; } | sha1sum | cut -c1-40)

case $action in
  check)
    if [ -f "$results/6_final.gds" ] && [ -f "$results/6_final.odb" ] \
       && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ]; then
      echo "top stage $variant is up to date"
      exit 0
    fi
    rm -rf "$results" "$build/logs/asap7/ssp_top/$variant" "$build/reports/asap7/ssp_top/$variant" \
           "$build/objects/asap7/ssp_top/$variant" "$stamp"
    exit 1
    ;;
  stamp)
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    ;;
  *)
    echo "top_stage.sh: unknown action $action" >&2
    exit 2
    ;;
esac
