#!/usr/bin/env bash
# Proofs on a full-size plan: each edited master equals its start netlist
# with every channel added as a wire and every tie output as a constant, and
# the flattened edited chip equals the flattened original with the plan's
# new chip ports: prove.sh ARRANGEMENT PLAN_DIR
# PROVE_INPUTS and PROVE_TOP name other planner inputs and top, as for a drop.
set -euo pipefail

main() {
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 plan_dir=$(cd "$2" && pwd)
inputs=${PROVE_INPUTS:-$root/build/flow/$arrangement/planner_inputs}
top=${PROVE_TOP:-$root/build/flow/$arrangement/top}
work=$root/build/flow/$arrangement/proofs_$(basename "$plan_dir")
for file in core.v l2slice.v; do
  [ -f "$inputs/$file" ] || { echo "prove: no $inputs/$file, run make planned" >&2; exit 1; }
done
[ -f "$top/chip.v" ] || { echo "prove: no top netlist in $top" >&2; exit 1; }

rm -rf "$work"
mkdir -p "$work"
ln -s "$plan_dir" "$work/plan"
ln -s "$inputs/lib" "$work/lib"
mkdir "$work/top"
cp "$top/chip.v" "$work/top/"
cp "$inputs/core.v" "$inputs/l2slice.v" "$work/"

# Reference ports that the plan adds
# The references are built from the copies above. Each tie output of a
# master becomes a constant 0 there, and each new chip port an input of the
# top that drives nothing, since it only feeds channels that no copy uses.
tclsh "$root/tests/reduced/references.tcl" "$plan_dir/changes.tcl" "$work"
tclsh "$root/tests/reduced/prove.tcl" "$work"
}

main "$@"; exit
