#!/usr/bin/env bash
# Stream the assembled top to GDS with the hardened masters merged in:
#   top_gds.sh ARRANGEMENT VARIANT
# Reads build/flow/<ARRANGEMENT>/<VARIANT>/top/top.def and writes top.gds
# beside it.
set -euo pipefail

main() {
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 variant=$2
top=$root/build/flow/$arrangement/$variant/top
platform=$FLOW_HOME/platforms/asap7
[ -f "$top/top.def" ] || { echo "top_gds: no $top/top.def" >&2; exit 1; }

# Masters
source "$root/flow/master_build.sh"
lefs=$platform/lef/asap7_tech_1x_201209.lef
gds=""
for master in core l2slice; do
  results=$(master_results "$root" "$arrangement" "$variant" "$master")
  for file in "$results/$master.lef" "$results/6_final.gds"; do
    [ -f "$file" ] || { echo "top_gds: no $file" >&2; exit 1; }
  done
  lefs="$lefs $results/$master.lef"
  gds="$gds $results/6_final.gds"
done

# Technology file
# KLayout finds the LEFs named in a .lyt relative to the DEF's folder, and a
# LEF it misses only costs a warning and the vias, so the paths are written
# relative to the top folder.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/top.lyt" \
  --lef-files $lefs \
  --reference-dir "$top"

# Merge
# The kit has no layout of the fakeram macros, so the masters' GDS holds them
# as empty cells, as the masters' own merge allows.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=chip \
  -rd in_def="$top/top.def" \
  -rd in_files="$gds" \
  -rd seal_file="" \
  -rd out_file="$work/top.gds" \
  -rd tech_file="$work/top.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$work/merge.log" 2>&1 \
  || { cat "$work/merge.log" >&2; echo "top_gds: merge failed" >&2; exit 1; }
# The kit's .lyt reads at 0.25 nm while the DEF is in nm, which KLayout
# reports on every ASAP7 merge. Any other warning fails the merge.
if grep -i "warning\|error" "$work/merge.log" | grep -v "DEF UNITS does not match reader DBU\|Matches GDS_ALLOW_EMPTY" | grep -q .; then
  cat "$work/merge.log" >&2
  echo "top_gds: the merge gave warnings or errors" >&2
  exit 1
fi
mv "$work/top.gds" "$top/top.gds"
echo "top_gds: wrote $top/top.gds"
}

main "$@"; exit
