#!/usr/bin/env bash
# The release-two drop of an arrangement, planned against an earlier plan:
#   drop.sh ARRANGEMENT PLAN_DIR
# Both masters are synthesized with the event port and floorplanned on the
# same footprint, the top gets the event nets, and the drop is planned,
# checked, replayed and proven in build/flow/ARRANGEMENT/drop.
set -euo pipefail

main() {
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 previous=$(cd "$2" && pwd)
out=$root/build/flow/$arrangement/drop
inputs=$out/planner_inputs
plan=$out/plan_drop
source "$root/flow/master_build.sh"
size=$(footprint_options "$root" "$arrangement")
rules=$(rules_file "$root" "$arrangement")
mkdir -p "$out" "$inputs/lib"

# Masters with the event port, to the floorplan
pids=""
for master in core l2slice; do
  MASTER_EVENTS=1 "$root/flow/harden.sh" -floorplan "$arrangement" events "$master" > "$out/floorplan_$master.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || { echo "drop: a master failed, see $out/floorplan_*.log" >&2; exit 1; }
done
for master in core l2slice; do
  results=$(master_results "$root" "$arrangement" events "$master")
  ln -sf "$results/1_2_yosys.v" "$inputs/$master.v"
  ln -sf "$results/$master.floorplan.def" "$results/$master.floorplan.lef" "$inputs/"
done
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*; do
  case $file in *FAKE*) continue ;; esac
  name=$(basename "$file" .gz)
  [ -f "$inputs/lib/$name" ] || { case $file in *.gz) zcat "$file" ;; *) cat "$file" ;; esac > "$inputs/lib/$name"; }
done

# Top with the event nets
rm -rf "$out/top"
tclsh "$root/tools/arrange.tcl" "$root/arrangements/$arrangement.tcl" $size \
  -events 1 -out "$out/top"

# Drop, checks, replay and proofs
rm -rf "$plan" "$out/replay"
start=$(date +%s)
PLAN_INPUTS=$inputs PLAN_TOP=$out/top "$root/bin/pinplan" drop "$rules" "$previous" "$plan" \
  > "$out/plan.log" 2>&1 || { echo "drop: planner failed, see $out/plan.log" >&2; exit 1; }
echo "drop: planned in $(( $(date +%s) - start )) s"
PLAN_INPUTS=$inputs PLAN_TOP=$out/top "$root/bin/pinplan" check "$rules" "$plan" \
  > "$out/check.log" 2>&1 || { echo "drop: plan check failed, see $out/check.log" >&2; exit 1; }
CHECK_TOP=$out/top CHECK_PLAN=$plan openroad -exit -no_init -no_splash "$root/baseline/check.tcl" \
  > "$out/owner_check.log" 2>&1 || { echo "drop: independent check failed, see $out/owner_check.log" >&2; exit 1; }
PLAN_INPUTS=$inputs PLAN_TOP=$out/top "$root/bin/pinplan" replay "$rules" "$plan/drop.tcl" "$out/replay" \
  -previous "$previous" > "$out/replay.log" 2>&1 || { echo "drop: replay failed, see $out/replay.log" >&2; exit 1; }
for file in $(cd "$out/replay" && ls); do
  cmp -s "$plan/$file" "$out/replay/$file" || { echo "drop: replay differs in $file" >&2; exit 1; }
done
PROVE_INPUTS=$inputs PROVE_TOP=$out/top "$root/flow/prove.sh" "$arrangement" "$plan" > "$out/proofs.log" 2>&1 \
  || { echo "drop: equivalence proofs failed, see $out/proofs.log" >&2; exit 1; }
echo "drop: checks, replay and proofs passed"
}

main "$@"; exit
