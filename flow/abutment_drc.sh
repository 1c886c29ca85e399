#!/usr/bin/env bash
# The platform's KLayout DRC deck on every window that an abutment line
# crosses, or with -a on every window of the die
set -euo pipefail

main() {
usage="usage: abutment_drc.sh [-a] [-j JOBS] TOP_FOLDER OUT_FOLDER | [-a] [-j JOBS] TOP_GDS TOP_DEF OUT_FOLDER"
jobs=8
scope=""
while getopts aj: option; do
  case $option in
    a) scope=die ;;
    j) jobs=$OPTARG ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
case $# in
  2) gds=$1/top.gds def=$1/top.def out=$2 ;;
  3) gds=$1 def=$2 out=$3 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
for file in "$gds" "$def"; do
  [ -f "$file" ] || { echo "abutment_drc: no $file" >&2; exit 2; }
done
command -v klayout > /dev/null || { echo "abutment_drc: no klayout" >&2; exit 2; }
signoff=$(command -v signoff) || { echo "abutment_drc: no signoff, which holds the STOCK rules" >&2; exit 2; }
signoff_home=$(dirname "$(dirname "$(readlink -f "$signoff")")")
helper=$(cd "$(dirname "$0")" && pwd)/abutment_drc.py
gds=$(readlink -f "$gds") def=$(readlink -f "$def")
start=$(date +%s)

# Abutment lines and their windows
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/windows"
rm -f "$out"/{tiles,lines,windows,grid,markers,violations,by_window,run}.txt "$out/deck.drc"
mkdir "$out/windows"
"$PYTHON_EXE" "$helper" plan "$gds" "$def" "$out" $scope

# Windows, cut by a few processes that each read the top once
cutters=$(( jobs < 4 ? jobs : 4 ))
count=$(wc -l < "$out/windows.txt")
cut -d' ' -f1 "$out/windows.txt" | xargs -P "$cutters" -n $(( (count + cutters - 1) / cutters )) \
  "$PYTHON_EXE" "$helper" cut "$gds" "$out" || { echo "abutment_drc: cutting the windows failed" >&2; exit 2; }

# Deck on each window
# KLayout exits 0 even when it cannot write its report, so the log and the
# report are both checked by the tally below.
export PYTHON_EXE helper gds out
cut -d' ' -f1 "$out/windows.txt" | xargs -P "$jobs" -I{} bash -c '
  window=$out/windows/$1
  [ -f "$window.gds" ] &&
  klayout -b -r "$out/deck.drc" -rd in_gds="$window.gds" -rd report_file="$window.lyrdb" > "$window.log" 2>&1 &&
  grep -qx "DECK FINISHED" "$window.log" && ! grep -q "ERROR" "$window.log" ||
  { echo "abutment_drc: window $1 failed, see $window.log" >&2; exit 1; }' _ {} \
  || { echo "abutment_drc: the deck failed on some windows" >&2; exit 2; }
# The window layouts come to about 1 GB for a top of this size.
rm -f "$out"/windows/*.gds

# Markers by rule
# The tally exits 1 on markers in a rule outside signoff's STOCK list and 2
# when a report cannot be read.
status=0
"$PYTHON_EXE" "$helper" tally "$out" "$signoff_home" || status=$?
seconds=$(( $(date +%s) - start ))
echo "windows $(wc -l < "$out/windows.txt") scope ${scope:-lines} jobs $jobs seconds $seconds status $status" > "$out/run.txt"
[ $status -le 1 ] || { echo "abutment_drc: no table, since the reports could not be read" >&2; exit $status; }
echo "abutment_drc: $(wc -l < "$out/windows.txt") windows in $seconds s with $jobs jobs; table in $out/markers.txt"
exit $status
}

main "$@"; exit
