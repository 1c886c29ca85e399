#!/usr/bin/env bash
# Judging figures of a hardened variant, for its run record:
#   judge.sh ARRANGEMENT VARIANT [STEP ...]
# Steps: summary paths pins drc masters alone electrical chip (all by
# default), and drc_die, the deck on every window of the die. The variants
# drop_baseline, drop_noedit and dropped are those of the release-two drop.
# Logs go to build/judge/VARIANT for arrangement A and to
# build/judge/ARRANGEMENT/VARIANT for any other. RECORD=1 runs the masters
# and the top with signoff's --record, which renews their rows in
# runs/signoff.csv. A failing verdict is recorded and the next step runs; a
# step that cannot run makes the script exit 2.
set -uo pipefail

main() {
[ $# -ge 2 ] || { echo "usage: judge.sh ARRANGEMENT VARIANT [STEP ...]" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 variant=$2
shift 2
steps=${*:-summary paths pins drc masters alone electrical chip}
cd "$root"
source flow/master_build.sh
export FLOW_HOME
out=build/flow/$arrangement
case $variant in
  baseline) plan=$out/baseline_plan channels='through_*' ;;
  noedit) plan=$out/noedit_plan channels='through_*' ;;
  planned) plan=$out/plan channels='feedthrough*' ;;
  drop_baseline) plan=$out/drop/baseline_plan channels='through_*' ;;
  drop_noedit) plan=$out/drop/noedit_plan channels='through_*' ;;
  dropped) plan=$out/drop/plan_drop channels='feedthrough*' ;;
  *) plan=$out/plan_$variant channels='feedthrough*' ;;
esac
[ -d "$plan" ] || { echo "judge: no plan folder $plan" >&2; exit 2; }

# Configurations and folders by arrangement (arrangement_tag)
tag=$(arrangement_tag "$arrangement")
own=${tag:+_$tag} folder=${tag:+$tag/}$variant run=judge_${tag:+${tag}_}$variant
core_plan_file=signoff/core_plan$own.toml core_file=signoff/core$own.toml
slice_file=signoff/l2slice$own.toml chip_file=signoff/chip$own.toml
for config in "$core_plan_file" "$core_file" "$slice_file" "$chip_file"; do
  [ -f "$config" ] || { echo "judge: no $config for arrangement $arrangement" >&2; exit 2; }
done
logs=build/judge/$folder
mkdir -p "$logs"
verdicts=$logs/verdicts.txt
# A step run again replaces its own line and keeps the other steps' lines
touch "$verdicts"
for name in $steps; do
  case $name in
    masters) lines="core l2slice" ;;
    alone) lines="core_alone l2slice_alone" ;;
    *) lines=$name ;;
  esac
  for line in $lines; do sed -i "/^$line exit /d" "$verdicts"; done
done
broken=0

# One step: exit codes up to LIMIT are verdicts, above it the step did not run
step() {
  local name=$1 limit=$2
  shift 2
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  echo "$name exit $code" >> "$verdicts"
  if [ $code -gt "$limit" ]; then
    echo "judge: $variant $name could not run (exit $code), see $logs/$name.log" >&2
    broken=1
  fi
}

# The judge fragment leaves the plan's setup budgets out
fragment() {
  if [ -f "$plan/$1.judge.sdc" ]; then echo "$root/$plan/$1.judge.sdc"; else echo "$root/$plan/$1.budget.sdc"; fi
}

# A no-edit core has no channels, which the plan's configuration would list
core_config=("$core_plan_file" -D "channel_ports=$channels")
case $variant in noedit | drop_noedit) core_config=("$core_file") ;; esac

top_sdc=$root/constraints/top.sdc
[ ! -f "$root/constraints/$arrangement/top.sdc" ] || top_sdc=$root/constraints/$arrangement/top.sdc

record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)

masters_env=""
for master in core l2slice; do
  results=$(master_results "$root" "$arrangement" "$variant" "$master")
  masters_env="$masters_env {$master $results/6_final.v $results/6_final.spef}"
done

for name in $steps; do
  case $name in
    summary) step summary 0 flow/summary.sh "$arrangement" "$variant" "$channels" ;;
    paths) step paths 0 env TOP_SDC="$top_sdc" COUNT=8 OUT="$out/$variant/timing" TOP_V="$plan/top.v" MASTERS="$masters_env" TOP_SPEF= \
             sta -no_init -exit flow/crossing_paths.tcl ;;
    pins) step pins 1 flow/final_pins.sh "$arrangement" "$variant" "$plan" ;;
    drc) step drc 1 flow/abutment_drc.sh -j 4 "$out/$variant/top" "build/drc_abut/$folder" ;;
    drc_die) step drc_die 1 flow/abutment_drc.sh -a -j 8 "$out/$variant/top" "build/drc_die/$folder" ;;
    masters)
      step core 1 env PLAN_BUDGET_SDC="$(fragment core)" signoff run "${core_config[@]}" -D variant="$variant" \
        -j 3 "${record[@]}" --out "build/signoff/${run}_core"
      step l2slice 1 env PLAN_BUDGET_SDC="$(fragment l2slice)" signoff run "$slice_file" -D variant="$variant" \
        -j 3 "${record[@]}" --out "build/signoff/${run}_l2slice" ;;
    alone)
      step core_alone 1 env PLAN_BUDGET_SDC= signoff run "${core_config[@]}" -D variant="$variant" \
        --only slack -j 2 --out "build/signoff/${run}_core_alone"
      step l2slice_alone 1 env PLAN_BUDGET_SDC= signoff run "$slice_file" -D variant="$variant" \
        --only slack -j 2 --out "build/signoff/${run}_l2slice_alone" ;;
    electrical) step electrical 1 flow/judge_electrical.sh "$arrangement" "$variant" "$plan" ;;
    chip) step chip 1 signoff run "$chip_file" -D variant="$variant" --only placement,macros,grid,routing,levels \
            -j 3 "${record[@]}" --out "build/signoff/${run}_chip" ;;
    *) echo "judge: no step $name" >&2; exit 2 ;;
  esac
done
cat "$verdicts"
exit $(( broken ? 2 : 0 ))
}

main "$@"; exit
