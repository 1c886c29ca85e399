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
  [ -f "$report" ] || { echo "| $master | not finished | | | | | | |"; status=1; continue; }
  python3 - "$report" "$master" "$(cat "$work/seconds" 2>/dev/null || echo -)" <<'PY' || status=1
import json, sys
d = json.load(open(sys.argv[1]))
missing = []
def get(key):
    if key not in d:
        missing.append(key)
    return d.get(key, float('nan'))
print(f"| {sys.argv[2]} | {get('finish__design__instance__count__stdcell')} | {get('finish__design__instance__area__stdcell'):.1f} "
      f"| {100 * (get('finish__design__instance__area__stdcell') + get('finish__design__instance__area__macros')) / get('finish__design__die__area'):.0f}% "
      f"| {get('finish__timing__setup__ws'):.1f} | {get('finish__timing__setup__tns'):.1f} | {get('finish__timing__hold__ws'):.1f} | {sys.argv[3]} |")
if missing:
    print(f"  {sys.argv[2]} report lacks {', '.join(missing)}")
    sys.exit(1)
PY
  if [ -n "$pattern" ]; then
    count=$(NETLIST=$work/results/asap7/$master/$variant/6_final.v MASTER=$master PATTERN="$pattern" \
      sta -no_init -exit "$root/flow/channel_area.tcl" 2>/dev/null | grep -E '^(channels|channel_area:)' || echo "channel_area: no result")
    echo "  $master $count"
    case $count in channels*) ;; *) status=1 ;; esac
  fi
done
for corner in slow fast; do
  if [ -f "$out/timing/crossing_$corner.rpt" ]; then
    sed 's/^/  /' "$out/timing/crossing_$corner.rpt"
  else
    echo "  no $out/timing/crossing_$corner.rpt"
    status=1
  fi
done
exit $status
