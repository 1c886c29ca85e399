#!/usr/bin/env bash
# The planned chip: the planner on the start floorplans and netlists, then
# the same hardening, assembly and flat timing as the baseline:
# planned.sh ARRANGEMENT [VARIANT]
# A variant other than "planned" keeps its plan in plan_<VARIANT>, so that a
# later plan can be hardened beside an earlier one.
set -euo pipefail

main() {
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 variant=${2:-planned}
out=$root/build/flow/$arrangement
plan=$out/plan
[ "$variant" = planned ] || plan=$out/plan_$variant

# Inputs: the start flow's synthesized netlists and floorplans
inputs=$out/planner_inputs
mkdir -p "$inputs/lib"
source "$root/flow/master_build.sh"
size=$(footprint_options "$root" "$arrangement")
rules=$(rules_file "$root" "$arrangement")
for master in core l2slice; do
  results=$(master_results "$root" "$arrangement" start "$master")
  for file in 1_2_yosys.v $master.floorplan.def $master.floorplan.lef; do
    [ -f "$results/$file" ] || { echo "planned: no $file of $master, run make start" >&2; exit 1; }
  done
  ln -sf "$results/1_2_yosys.v" "$inputs/$master.v"
  ln -sf "$results/$master.floorplan.def" "$results/$master.floorplan.lef" "$inputs/"
done
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*; do
  case $file in *FAKE*) continue ;; esac
  name=$(basename "$file" .gz)
  [ -f "$inputs/lib/$name" ] || { case $file in *.gz) zcat "$file" ;; *) cat "$file" ;; esac > "$inputs/lib/$name"; }
done
mkdir -p "$out"
if [ ! -f "$out/top/chip.v" ]; then
  tclsh "$root/tools/arrange.tcl" "$root/arrangements/$arrangement.tcl" $size -out "$out/top"
fi

# Plan
stamp=$( { cat "$out/top/chip.v" "$out/top/chip.def" "$inputs"/*.v "$inputs"/*.def "$rules" "$root"/pinplan/*.tcl $(find "$root/constraints" -maxdepth 1 -type f | LC_ALL=C sort) \
  $( [ ! -d "$root/constraints/$arrangement" ] || find "$root/constraints/$arrangement" -type f | LC_ALL=C sort); } | sha256sum | cut -d' ' -f1)
if [ "$(cat "$plan.sha" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$plan"
  start=$(date +%s)
  PLAN_INPUTS=$inputs PLAN_TOP=$out/top "$root/bin/pinplan" plan "$rules" "$plan" > "$plan.log" 2>&1 \
    || { echo "planned: planner failed, see $plan.log" >&2; exit 1; }
  echo "planned: plan in $(( $(date +%s) - start )) s"
  PLAN_INPUTS=$inputs PLAN_TOP=$out/top "$root/bin/pinplan" check "$rules" "$plan" > "${plan}_check.log" 2>&1 \
    || { echo "planned: plan check failed, see ${plan}_check.log" >&2; exit 1; }
  CHECK_TOP=$out/top CHECK_PLAN=$plan \
    openroad -exit -no_init -no_splash "$root/baseline/check.tcl" > "${plan}_owner_check.log" 2>&1 \
    || { echo "planned: independent plan check failed, see ${plan}_owner_check.log" >&2; exit 1; }
  "$root/flow/prove.sh" "$arrangement" "$plan" > "${plan}_proofs.log" 2>&1 \
    || { echo "planned: equivalence proofs failed, see ${plan}_proofs.log" >&2; exit 1; }
  echo "$stamp" > "$plan.sha"
fi

[ "${PLAN_ONLY:-0}" = 1 ] && return 0
"$root/flow/chip.sh" "$arrangement" "$variant" "$plan"
}

main "$@"; exit
