#!/usr/bin/env bash
# The baseline chip: the start hardening's stock pins lined up by the
# owner's script, then hardened, assembled and timed:
#   baseline.sh ARRANGEMENT [drop]
# It needs only the start hardening's placement, so it can run beside the
# rest of the start flow. With "drop" the same is done for the release-two
# drop: the masters with the event port go through the stock flow to their
# placement, and the chip is built as the variant drop_baseline with its
# plan in build/flow/ARRANGEMENT/drop/baseline_plan.
set -euo pipefail

main() {
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 mode=${2:-}
out=$root/build/flow/$arrangement
stock=start variant=baseline events=() top=$out/top
if [ "$mode" = drop ]; then
  out=$out/drop stock=events variant=drop_baseline events=(-events 1) top=$out/baseline_top
  export MASTER_EVENTS=1
  pids=""
  for master in core l2slice; do
    mkdir -p "$out"
    "$root/flow/harden.sh" -place "$arrangement" events "$master" > "$out/stock_$master.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait $pid || { echo "baseline: a dropped master failed, see $out/stock_*.log" >&2; exit 1; }
  done
elif [ -n "$mode" ]; then
  echo "baseline: unknown mode $mode" >&2; exit 2
fi

# Stock pins of each master's start hardening (make start)
source "$root/flow/master_build.sh"
size=$(footprint_options "$root" "$arrangement")
rules=$(rules_file "$root" "$arrangement")
masters=""
stock_pins=""
for master in core l2slice; do
  results=$(master_results "$root" "$arrangement" $stock "$master")
  stock_pins="$stock_pins $results/3_2_place_iop.tcl"
  [ -f "$results/3_2_place_iop.tcl" ] || { echo "baseline: no stock pins of $master" >&2; exit 1; }
  masters="$masters $master $results"
done

# Top and the owner's plan
mkdir -p "$out"
rm -rf "$top.new"
tclsh "$root/tools/arrange.tcl" "$root/arrangements/$arrangement.tcl" $size "${events[@]}" -out "$top.new"
constraints=$root/constraints
[ ! -d "$root/constraints/$arrangement" ] || constraints=$root/constraints/$arrangement
stamp=$(cat "$top.new/chip.v" "$top.new/chip.def" "$root"/baseline/*.tcl $stock_pins "$constraints/clocks.tcl" | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out/baseline_plan/inputs.sha" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$top" "$out/baseline_plan"
  mv "$top.new" "$top"
  BASELINE_TOP=$top BASELINE_MASTERS="$masters" BASELINE_OUT=$out/baseline_plan BASELINE_CONSTRAINTS=$constraints \
    openroad -exit -no_init -no_splash "$root/baseline/align.tcl" > "$out/baseline_plan.log" 2>&1 \
    || { echo "baseline: owner's script failed, see $out/baseline_plan.log" >&2; exit 1; }
  CHECK_TOP=$top CHECK_PLAN=$out/baseline_plan \
    openroad -exit -no_init -no_splash "$root/baseline/check.tcl" > "$out/baseline_check.log" 2>&1 \
    || { echo "baseline: plan check failed, see $out/baseline_check.log" >&2; exit 1; }
  echo "$stamp" > "$out/baseline_plan/inputs.sha"
fi
rm -rf "$top.new"

"$root/flow/chip.sh" "$arrangement" $variant "$out/baseline_plan"
}

main "$@"; exit
