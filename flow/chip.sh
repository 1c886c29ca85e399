#!/usr/bin/env bash
# Harden both masters from a plan folder, assemble and route the top, and
# time the chip flat: chip.sh ARRANGEMENT VARIANT PLAN_DIR
# Results go to build/flow/<ARRANGEMENT>/<VARIANT>/.
set -euo pipefail

main() {
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 variant=$2 plan_dir=$(cd "$3" && pwd)
out=$root/build/flow/$arrangement/$variant
mkdir -p "$out"

# Masters
masters="core l2slice"
pids=""
for master in $masters; do
  "$root/flow/harden.sh" "$arrangement" "$variant" "$master" "$plan_dir" > "$out/harden_$master.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || { echo "chip: a master failed, see $out/harden_*.log" >&2; exit 1; }
done

# Top
source "$root/flow/master_build.sh"
master_results=""
masters_env=""
stamps=""
for master in $masters; do
  results=$(master_results "$root" "$arrangement" "$variant" "$master")
  master_results="$master_results {$master $results}"
  masters_env="$masters_env {$master $results/6_final.v $results/6_final.spef}"
  stamps="$stamps $(master_build "$root" "$arrangement" "$variant" "$master")/inputs.sha"
done
stamp=$( cat "$plan_dir/top.v" "$plan_dir/top.def" "$root/flow/top.tcl" "$root/flow/hooks/tracks.tcl" "$root/flow/hooks/plan_pins.tcl" \
  $stamps | sha256sum | cut -d' ' -f1)
if [ ! -f "$out/top/top.odb" ] || [ "$(cat "$out/top/inputs.sha" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/top"
  mkdir -p "$out/top"
  PLAN_DIR=$plan_dir MASTER_RESULTS="$master_results" OUT=$out/top \
    openroad -exit -no_init -no_splash -threads "${NUM_CORES:-6}" "$root/flow/top.tcl" > "$out/top/top.log" 2>&1 \
    || { echo "chip: top assembly failed, see $out/top/top.log" >&2; exit 1; }
  echo "$stamp" > "$out/top/inputs.sha"
fi

# Top GDS, with the masters' merged in
gds_stamp=$( { cat "$out/top/top.def" "$root/flow/top_gds.sh"
  for master in $masters; do cat "$(master_results "$root" "$arrangement" "$variant" "$master")/6_final.gds"; done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$out/top/top.gds" ] || [ "$(cat "$out/top/gds.sha" 2>/dev/null)" != "$gds_stamp" ]; then
  "$root/flow/top_gds.sh" "$arrangement" "$variant" > "$out/top/gds.log" 2>&1 \
    || { echo "chip: top GDS not written, see $out/top/gds.log" >&2; exit 1; }
  echo "$gds_stamp" > "$out/top/gds.sha"
fi

# Flat timing, one corner a session
# Abutted pins leave the top with no wire to extract, and then no SPEF.
top_spef=""
[ -f "$out/top/top.spef" ] && top_spef=$out/top/top.spef
top_sdc=$root/constraints/top.sdc
[ ! -f "$root/constraints/$arrangement/top.sdc" ] || top_sdc=$root/constraints/$arrangement/top.sdc
for corner in slow fast; do
  CORNER=$corner TOP_SDC=$top_sdc TOP_V=$plan_dir/top.v MASTERS="$masters_env" TOP_SPEF=$top_spef OUT=$out/timing \
    sta -no_init -exit "$root/flow/flat_timing.tcl" > "$out/timing_$corner.log" 2>&1 \
    || { echo "chip: flat timing at $corner failed, see $out/timing_$corner.log" >&2; exit 1; }
done
cat "$out/timing/crossing_slow.rpt" "$out/timing/crossing_fast.rpt"

# Picture of the top
QT_QPA_PLATFORM=offscreen ODB=$out/top/top.odb PNG=$out/top/top.png \
  openroad -exit -no_init -no_splash "$root/flow/image.tcl" > "$out/top/image.log" 2>&1 \
  || { echo "chip: top picture failed, see $out/top/image.log" >&2; exit 1; }
}

main "$@"; exit
