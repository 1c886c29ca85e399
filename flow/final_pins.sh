#!/usr/bin/env bash
# Pin check of a variant's hardened masters in the arrangement:
# final_pins.sh ARRANGEMENT VARIANT PLAN_DIR
# RESULTS_ROOT (default build/flow) is where the variant's masters were hardened.
# Exit 1 on a violation or a pin moved from the plan, 2 when the check cannot run.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 3 ] || { echo "usage: final_pins.sh ARRANGEMENT VARIANT PLAN_DIR" >&2; exit 2; }
arrangement=$1 variant=$2
plan=$(cd "$3" 2>/dev/null && pwd) || { echo "final_pins: no plan folder $3" >&2; exit 2; }
results_root=$(cd "${RESULTS_ROOT:-$root/build/flow}" 2>/dev/null && pwd) || { echo "final_pins: no folder ${RESULTS_ROOT:-}" >&2; exit 2; }
arranged=$root/build/flow/$arrangement
source "$root/flow/master_build.sh"
tag=$(arrangement_tag "$arrangement")
out=$root/build/final_pins/${tag:+$tag/}$variant
start=$(date +%s)

cannot_run() {
  echo "final_pins: $variant not checked: $*" >&2
  exit 2
}

need() {
  for file in "$@"; do
    [ -s "$file" ] || cannot_run "missing $file"
  done
}

# Plan and arrangement
# The drop's chips are judged against the arrangement with the event nets
top=$arranged/top
case $variant in
  dropped) top=$arranged/drop/top ;;
  drop_baseline) top=$arranged/drop/baseline_top ;;
esac
need "$plan/top.v" "$plan/top.def" "$top/chip.v" "$arranged/$variant/top/top.def"
components() {
  sed -n '/^COMPONENTS/,/^END COMPONENTS/p' "$1" \
    | sed -n 's/^ *- *\([^ ]*\) \([^ ]*\) + [A-Z]* ( *\([-0-9]*\) \([-0-9]*\) *) \([A-Z]*\) *;.*/\1 \2 \3 \4 \5/p' | sort
}
placed=$(components "$plan/top.def")
[ -n "$placed" ] || cannot_run "no components in $plan/top.def"
# The assembled top must place the instances where the plan does, or the
# check below would judge an arrangement that was never built.
[ "$placed" = "$(components "$arranged/$variant/top/top.def")" ] \
  || cannot_run "$arranged/$variant/top/top.def places its instances differently from $plan/top.def"
masters=$(echo "$placed" | cut -d' ' -f2 | sort -u)

# Scratch plan folder of the final views
rm -rf "$out"
mkdir -p "$out"
cp "$plan/top.v" "$plan/top.def" "$out/"
differ=0
die_differs=""
for master in $masters; do
  results=$(master_results "$root" "$arrangement" "$variant" "$master")
  results=$results_root/${results#"$root/build/flow/"}
  need "$results/6_final.odb" "$results/$master.lef" "$results/6_final.v" "$plan/$master.pins.def"
  ODB=$results/6_final.odb OUT=$out/$master.pins.def PLAN_PINS=$plan/$master.pins.def \
    openroad -exit -no_init -no_splash "$root/flow/final_pins.tcl" > "$out/$master.final_pins.log" 2>&1 \
    || cannot_run "pins of $master not written, see $out/$master.final_pins.log"
  summary=$(grep "^final_pins: $master [0-9]* pins, plan [0-9]*, [0-9]* differ, die " "$out/$master.final_pins.log") \
    || cannot_run "no pin summary in $out/$master.final_pins.log"
  grep -v "^final_pins: $master [0-9]* pins" "$out/$master.final_pins.log" | grep "^final_pins: " | head -20
  echo "$summary"
  count=$(echo "$summary" | sed 's/^final_pins: [^ ]* \([0-9]*\) pins.*/\1/')
  [ "$count" -gt 0 ] || cannot_run "$master has no pins"
  differ=$(( differ + $(echo "$summary" | sed 's/.*, \([0-9]*\) differ.*/\1/') ))
  case $summary in *"die same") ;; *) die_differs="$die_differs $master" ;; esac
  cp "$results/$master.lef" "$out/$master.lef"
  cp "$results/6_final.v" "$out/$master.v"
done

# Independent check
CHECK_TOP=$top CHECK_PLAN=$out \
  openroad -exit -no_init -no_splash "$root/baseline/check.tcl" > "$out/check.log" 2>&1
status=$?
grep -q "^check: error: " "$out/check.log" && cannot_run "$(grep -m1 "^check: error: " "$out/check.log")"
# Every check line is a violation (at most 20 a kind, then "N more"), the
# totals line or the verdict. Any other line means the check stopped early.
awk -v status=$status '
  /^check: [0-9]+ partition pins in [0-9]+ instances, / { totals = $0; next }
  /^check: pass$/ { verdict = "pass"; next }
  /^check: FAIL, [0-9]+ violations$/ { verdict = "fail"; announced = $3; next }
  /^check: [a-z_]+: [0-9]+ more$/ { kind = substr($2, 1, length($2) - 1); count[kind] += $3; next }
  /^check: [a-z_]+: / { kind = substr($2, 1, length($2) - 1); count[kind]++; next }
  /^check: / { print "unparsed: " $0; bad = 1 }
  END {
    if (bad || totals == "" || verdict == "") { print "unparsed: no totals or verdict"; exit 3 }
    for (kind in count) { total += count[kind] }
    if (verdict == "pass" && (total != 0 || status != 0)) { print "unparsed: pass with violations or exit " status; exit 3 }
    if (verdict == "fail" && (total != announced || status == 0)) { print "unparsed: " total " violations counted, " announced " announced"; exit 3 }
    print totals
    print "| kind | violations |"
    print "|---|---|"
    for (kind in count) { print "| " kind " | " count[kind] " |" | "sort" }
    close("sort")
    print "| total | " total + 0 " |"
  }' "$out/check.log" > "$out/check.summary"
parse=$?
[ $parse -eq 0 ] || cannot_run "check output not understood ($(grep -m1 unparsed "$out/check.summary")), see $out/check.log"
cat "$out/check.summary"
echo "final_pins: $variant pins differing from the plan: $differ"
[ -z "$die_differs" ] || echo "final_pins: $variant die differs from the plan:$die_differs"
echo "final_pins: $variant checked in $(( $(date +%s) - start )) s"

[ $status -eq 0 ] && [ $differ -eq 0 ] && [ -z "$die_differs" ] || exit 1
