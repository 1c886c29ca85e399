#!/usr/bin/env bash
# Slews of the baseline masters and a variant's masters, judged at the
# library's 320 ps and at the plan's 280 ps:
#   judge_electrical.sh ARRANGEMENT VARIANT PLAN_DIR
set -euo pipefail

main() {
[ $# -eq 3 ] || { echo "usage: judge_electrical.sh ARRANGEMENT VARIANT PLAN_DIR" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1 variant=$2
plan_dir=$(realpath -s --relative-to="$root" "$3")
cd "$root"
baseline_plan=$(dirname "$plan_dir")/baseline_plan
base=baseline
case $variant in drop*) base=drop_baseline ;; esac

# Configurations and folders by arrangement, as in judge.sh
source "$root/flow/master_build.sh"
tag=$(arrangement_tag "$arrangement")
own=${tag:+_$tag} prefix=judge${tag:+_$tag}
core_plan_file=signoff/core_plan$own.toml slice_file=signoff/l2slice$own.toml
for config in "$core_plan_file" "$slice_file"; do
  [ -f "$config" ] || { echo "judge_electrical: no $config for arrangement $arrangement" >&2; exit 2; }
done
fragments=build/signoff/${prefix}_${variant}_fragments

# Budget fragments
# Every fragment keeps the plan's own channel budgets. Only the transition
# limit changes: none gives the library's 320 ps, the line gives 280 ps.
rm -rf "$fragments"
mkdir -p "$fragments"
for run in $base:$baseline_plan "$variant:$plan_dir"; do
  for master in core l2slice; do
    source_fragment=${run#*:}/$master.budget.sdc
    # A plan with interface budgets judges its masters with the judge
    # fragment, which leaves the setup budgets out
    [ -f "${run#*:}/$master.judge.sdc" ] && source_fragment=${run#*:}/$master.judge.sdc
    name=${run%%:*}_$master
    [ -f "$source_fragment" ] || { echo "judge_electrical: no $source_fragment" >&2; exit 1; }
    grep -v '^[[:space:]]*set_max_transition' "$source_fragment" > "$fragments/${name}_320.sdc" || true
    cp "$fragments/${name}_320.sdc" "$fragments/${name}_280.sdc"
    echo "set_max_transition 280.000 [current_design]" >> "$fragments/${name}_280.sdc"
  done
done

# Signoff runs, two at a time
for run in $base "$variant"; do
  channels='feedthrough*'
  [ "$run" = $base ] && channels='through_*'
  for limit in 320 280; do
    PLAN_BUDGET_SDC=$fragments/${run}_core_$limit.sdc \
      signoff run "$core_plan_file" -D variant="$run" -D "channel_ports=$channels" \
      --only electrical -j 3 --out "build/signoff/${prefix}_${run}_core_$limit" \
      > "$fragments/${run}_core_$limit.log" 2>&1 &
    core=$!
    PLAN_BUDGET_SDC=$fragments/${run}_l2slice_$limit.sdc \
      signoff run "$slice_file" -D variant="$run" \
      --only electrical -j 3 --out "build/signoff/${prefix}_${run}_l2slice_$limit" \
      > "$fragments/${run}_l2slice_$limit.log" 2>&1 &
    slice=$!
    # A failed check exits 1 and is a result; only the reports decide below
    wait $core || true
    wait $slice || true
  done
done

# Slew table
python3 - "$variant" "$prefix" "$base" <<'PY'
import json, re, sys
variant, prefix, base = sys.argv[1:]
status = 0
print("| master | limit ps | corner | pins over | worst slew ps | check |")
print("|---|---|---|---|---|---|")
for run in (base, variant):
    for master in ("core", "l2slice"):
        for limit in (320, 280):
            out = f"build/signoff/{prefix}_{run}_{master}_{limit}"
            try:
                check = json.load(open(f"{out}/report.json"))["checks"]["electrical"]
            except (OSError, KeyError, ValueError) as error:
                print(f"| {run} {master} | {limit} | | | | no report ({error}) |")
                status = 1
                continue
            slews = [item for item in check["items"] if item["name"].startswith("slew/")]
            if check["status"] not in ("pass", "fail") or not slews:
                print(f"| {run} {master} | {limit} | | | | {check['status']} |")
                status = 1
                continue
            for item in slews:
                found = re.match(r"(\d+) pins over; worst \S+ ([\d.]+) ns \(at most ([\d.]+)\)", item["text"])
                # The limit read must be the one asked for, or the fragment was not read
                if not found or abs(float(found.group(3)) * 1000 - limit) > 0.5:
                    print(f"| {run} {master} | {limit} | {item['name']} | | | unread: {item['text']} |")
                    status = 1
                    continue
                corner = item["name"].split("/")[-1]
                print(f"| {run} {master} | {limit} | {corner} | {found.group(1)} "
                      f"| {float(found.group(2)) * 1000:.1f} | {item['status']} |")
sys.exit(status)
PY
}

main "$@"; exit
