#!/usr/bin/env bash
# Each master hardened again with no edits: the start run's own netlist and
# stock pins, as a plan folder, through the same plan hardening as the
# baseline and the planned chip. Its figures are the reference for the bar
# on other violations: noedit.sh ARRANGEMENT [drop]
# Results go to build/flow/<ARRANGEMENT>/noedit/ (no top is built). With
# "drop" the masters with the event port are rerun from their stock flow
# (baseline.sh ARRANGEMENT drop) as the variant drop_noedit, with the plan
# folder build/flow/<ARRANGEMENT>/drop/noedit_plan.
set -euo pipefail

main() {
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 mode=${2:-}
out=$root/build/flow/$arrangement
stock=start variant=noedit
if [ "$mode" = drop ]; then
  out=$out/drop stock=events variant=drop_noedit
  export MASTER_EVENTS=1
elif [ -n "$mode" ]; then
  echo "noedit: unknown mode $mode" >&2; exit 2
fi
plan=$out/noedit_plan
source "$root/flow/master_build.sh"
mkdir -p "$plan" "$out/$variant"
for master in core l2slice; do
  results=$(master_results "$root" "$arrangement" $stock "$master")
  for file in 1_2_yosys.v 3_place.odb; do
    [ -f "$results/$file" ] || { echo "noedit: no $file of $master, run make start (or baseline.sh $arrangement drop)" >&2; exit 1; }
  done
  cp "$results/1_2_yosys.v" "$plan/$master.v.new"
  ODB=$results/3_place.odb OUT=$plan/$master.pins.def.new \
    openroad -exit -no_init -no_splash "$root/flow/pins_def.tcl" > "$plan/$master.pins.log" 2>&1 \
    || { echo "noedit: pins of $master not written, see $plan/$master.pins.log" >&2; exit 1; }
  echo "# No edits: no feedthrough budgets" > "$plan/$master.budget.sdc.new"
  # Replace a file only when its content changed, so the hardening resumes
  for file in "$master.v" "$master.pins.def" "$master.budget.sdc"; do
    if cmp -s "$plan/$file.new" "$plan/$file"; then rm "$plan/$file.new"; else mv "$plan/$file.new" "$plan/$file"; fi
  done
done

pids=""
for master in core l2slice; do
  "$root/flow/harden.sh" "$arrangement" $variant "$master" "$plan" > "$out/$variant/harden_$master.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || { echo "noedit: a master failed, see $out/$variant/harden_*.log" >&2; exit 1; }
done
}

main "$@"; exit
