#!/usr/bin/env bash
# Abutment DRC markers of judged tops traced back to their masters:
#   drc_trace.sh [-a] [-j JOBS] [-b BUILD] ARRANGEMENT VARIANT...
set -euo pipefail

main() {
usage="usage: drc_trace.sh [-a] [-j JOBS] [-b BUILD] ARRANGEMENT VARIANT..."
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build
jobs=4
die=0
while getopts aj:b: option; do
  case $option in
    a) die=1 ;;
    j) jobs=$OPTARG ;;
    b) build=$(cd "$OPTARG" && pwd) ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
arrangement=$1
shift
command -v klayout > /dev/null || { echo "drc_trace: no klayout" >&2; exit 2; }
[ -n "${PYTHON_EXE:-}" ] && [ -n "${FLOW_HOME:-}" ] || { echo "drc_trace: PYTHON_EXE and FLOW_HOME must be set" >&2; exit 2; }
source "$root/flow/master_build.sh"
helper=$root/flow/drc_trace.py
tag=$(arrangement_tag "$arrangement")
judged=${tag:+$tag/}
out=$build/trace/${tag}
platform=$FLOW_HOME/platforms/asap7

# The planner's reach of supply straps, for the blocked-track test of pins
rules=$(rules_file "$root" "$arrangement")
reach=$(sed -n 's/^strap_reach[[:space:]]\+\([0-9.]\+\).*/\1/p' "$rules")
[ -n "$reach" ] || { echo "drc_trace: $rules sets no strap_reach" >&2; exit 2; }

# Inputs of every variant
missing=0
need() {
  for file; do
    [ -f "$file" ] || { echo "drc_trace: no $file" >&2; missing=1; }
  done
}
runs=$(mktemp)
trap 'rm -f "$runs"' EXIT
declare -A masters
for variant; do
  top=$build/flow/$arrangement/$variant/top
  windows=$build/drc_abut/$judged$variant
  need "$top/top.gds" "$top/top.def" "$windows"/{tiles,lines,violations,markers}.txt "$windows/deck.drc"
  [ $die = 1 ] && need "$build/drc_die/$judged$variant"/{tiles,lines,violations,markers}.txt
  [ -f "$windows/tiles.txt" ] || continue
  masters[$variant]=""
  for master in $(cut -d' ' -f2 "$windows/tiles.txt" | sort -u); do
    results=$(master_results "$root" "$arrangement" "$variant" "$master")
    results=$build${results#"$root/build"}
    need "$results/6_final.gds" "$results/6_final.def"
    masters[$variant]+=" --master $master=$results"
    [ -f "$results/6_final.gds" ] && [ -f "$windows/deck.drc" ] || continue
    key=$(cat "$results/6_final.gds" "$windows/deck.drc" | sha256sum | cut -c1-20)
    echo "$key $results/6_final.gds $windows/deck.drc $out/alone" >> "$runs"
  done
done
[ $missing = 0 ] || { echo "drc_trace: inputs are missing, nothing was traced" >&2; exit 2; }
mkdir -p "$out"

# Deck on each master alone, once for each layout and deck
sort -u -k1,1 "$runs" | cut -d' ' -f2- | xargs -P "$jobs" -L 1 "$PYTHON_EXE" "$helper" alone \
  || { echo "drc_trace: the deck failed on a master" >&2; exit 2; }

# Trace of each variant
lefs=""
for file in "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$platform"/lef/fakeram7_*.lef; do
  lefs="$lefs --lef $file"
done
for variant; do
  die_run=""
  [ $die = 1 ] && die_run="--die $build/drc_die/$judged$variant"
  "$PYTHON_EXE" "$helper" trace --variant "$variant" --top "$build/flow/$arrangement/$variant/top" \
    --windows "$build/drc_abut/$judged$variant" $die_run ${masters[$variant]} \
    --tech "$platform/lef/asap7_tech_1x_201209.lef" $lefs --reach "$reach" --cache "$out/alone" --out "$out/$variant"
done

"$PYTHON_EXE" "$helper" compare "$out/compare.md" "${@/#/$out/}"
}

main "$@"; exit
