#!/usr/bin/env bash
# Figures of a hardened chip for its run record: summary.sh ARRANGEMENT VARIANT [CHANNEL_PATTERN]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 variant=$2 pattern=${3:-}
out=$root/build/flow/$arrangement/$variant
source "$root/flow/master_build.sh"
status=0

echo "| master | std cells | std area um2 | utilization | setup WS ps | setup TNS ps | hold WS ps | seconds |"
echo "|---|---|---|---|---|---|---|---|"
for master in core l2slice; do
  work=$(master_build "$root" "$arrangement" "$variant" "$master")
  report=$work/logs/asap7/$master/$variant/6_report.json
  [ -f "$report" ] || { echo "| $master | not finished | | | | | | |"; continue; }
  python3 - "$report" "$master" "$(cat "$work/seconds" 2>/dev/null || echo -)" <<'PY'
import json, sys
d = json.load(open(sys.argv[1]))
get = lambda k: d.get(k, float('nan'))
print(f"| {sys.argv[2]} | {get('finish__design__instance__count__stdcell')} | {get('finish__design__instance__area__stdcell'):.1f} "
      f"| {100 * (get('finish__design__instance__area__stdcell') + get('finish__design__instance__area__macros')) / get('finish__design__die__area'):.0f}% "
      f"| {get('finish__timing__setup__ws'):.1f} | {get('finish__timing__setup__tns'):.1f} | {get('finish__timing__hold__ws'):.1f} | {sys.argv[3]} |")
PY
  if [ -n "$pattern" ] && [ -f "$work/results/asap7/$master/$variant/6_final.v" ]; then
    count=$(NETLIST=$work/results/asap7/$master/$variant/6_final.v MASTER=$master PATTERN="$pattern" \
      sta -no_init -exit "$root/flow/channel_area.tcl" 2>/dev/null | grep -E '^(channels|channel_area:)' || echo "channel_area: no result")
    echo "  $master $count"
    case $count in channels*) ;; *) status=1 ;; esac
  fi
done
for corner in slow fast; do
  [ -f "$out/timing/crossing_$corner.rpt" ] && sed 's/^/  /' "$out/timing/crossing_$corner.rpt"
done
exit $status
