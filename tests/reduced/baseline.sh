#!/usr/bin/env bash
# The owner's script on the reduced chip, and its checker
# baseline.sh BUILD, after run.sh has made the masters and the top in BUILD
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1

# The owner's script reads each master from a folder laid out as the start
# hardening leaves it.
masters=""
for master in core l2slice; do
  folder=$build/start/$master
  mkdir -p "$folder"
  ln -sf "$build/$master.v" "$folder/1_2_yosys.v"
  ln -sf "$build/$master.floorplan.odb" "$folder/2_floorplan.odb"
  ln -sf "$build/$master.stock_pins.tcl" "$folder/3_2_place_iop.tcl"
  masters="$masters $master $folder"
done

rm -rf "$build/baseline"
BASELINE_TOP=$build/top BASELINE_MASTERS="$masters" BASELINE_OUT=$build/baseline \
  openroad -exit -no_init -no_splash "$root/baseline/align.tcl" > "$build/baseline.log" 2>&1 \
  || { echo "FAIL owner's script, see $build/baseline.log"; exit 1; }
CHECK_TOP=$build/top CHECK_PLAN=$build/baseline \
  openroad -exit -no_init -no_splash "$root/baseline/check.tcl" > "$build/baseline_check.log" 2>&1 \
  || { echo "FAIL owner's plan check, see $build/baseline_check.log"; exit 1; }
echo "PASS owner's script on the reduced chip"
