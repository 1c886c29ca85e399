#!/usr/bin/env bash
# Harden one partition master through ORFS:
#   harden.sh [-synth | -floorplan | -place] ARRANGEMENT VARIANT MASTER [PLAN_DIR]
# MASTER_EVENTS=1 builds the master with the event port of the release-two
# drop.
# The master's parameters come from the arrangement, and the build folder is
# named after the master and its parameters, so arrangements that use the
# same master share its hardening. After the floorplan the master's
# floorplan DEF and LEF abstract are written, the planner's inputs; -synth,
# -floorplan and -place stop after synthesis, there or after placement.
#
# A stage is redone only when the content of its inputs changes: the RTL,
# constraints, flow settings, this master's hooks and the plan's files. When the
# stamp of a kept build matches, its files are touched to one time so that
# ORFS resumes where it stopped instead of trusting file dates.
set -euo pipefail

# The whole script is read before it runs, and the call and exit share the
# last line, so editing it cannot break a run in progress.
main() {

root=$(cd "$(dirname "$0")/.." && pwd)
until=finish
case "${1:-}" in
  -synth) until=synth; shift ;;
  -floorplan) until=floorplan; shift ;;
  -place) until=place; shift ;;
esac
arrangement=$1 variant=$2 master=$3 plan_dir=${4:-}
[ -f "$root/arrangements/$arrangement.tcl" ] || { echo "harden: no arrangement $arrangement" >&2; exit 2; }
[ -f "$root/flow/$master.mk" ] || { echo "harden: no master $master" >&2; exit 2; }

# An arrangement with a folder of its own under flow/ takes its settings
# from there, and its constraints from constraints/<arrangement>/
config=$root/flow/$master.mk
own=""
if [ -d "$root/flow/$arrangement" ]; then
  config=$root/flow/$arrangement/$master.mk
  [ -f "$config" ] || { echo "harden: no $config" >&2; exit 2; }
  own="flow/$arrangement constraints/$arrangement"
fi
if [ -n "$plan_dir" ]; then
  plan_dir=$(cd "$plan_dir" && pwd)
  for file in "$master.v" "$master.pins.def" "$master.budget.sdc"; do
    [ -f "$plan_dir/$file" ] || { echo "harden: plan has no $file" >&2; exit 2; }
  done
fi

source "$root/flow/master_build.sh"
params=$(master_params "$root" "$arrangement" "$master")
work=$(master_build "$root" "$arrangement" "$variant" "$master")
name=$(basename "$work")
mkdir -p "$work"

# Event port of the release-two drop: the define adds the ports and the
# parameter the logic, and elaboration stops when they differ
defines=()
if [ "${MASTER_EVENTS:-0}" = 1 ]; then
  case $master in
    core) params="$params L2_EVENTS 1"; defines=(VERILOG_DEFINES="-D CORE_L2_EVENTS=1") ;;
    l2slice) params="$params EVENTS 1"; defines=(VERILOG_DEFINES="-D L2SLICE_EVENTS=1") ;;
  esac
fi

# Input stamp
inputs=$( {
  echo "$variant $master $params"
  [ ${#defines[@]} -eq 0 ] || echo "${defines[*]}"
  cd "$root"
  hooks=$(ls flow/hooks/* | grep -v -E "/($(ls flow/*.mk | xargs -n1 basename | sed 's/\.mk$//' | grep -v -x -e master -e footprint -e "$master" | paste -sd'|'))_")
  [ -n "$plan_dir" ] || hooks=$(echo "$hooks" | tr ' ' '\n' | grep -v -E '/plan_[a-z_]+\.tcl$')
  # The placement hook is an input only of builds whose plan places buffers
  [ -n "$plan_dir" ] && ls "$plan_dir"/*.place.txt > /dev/null 2>&1 || hooks=$(echo "$hooks" | tr ' ' '\n' | grep -v '/plan_place\.tcl$')
  sha256sum rtl/common/*.sv rtl/$master/*.sv $(find constraints -maxdepth 1 -type f | LC_ALL=C sort) flow/*.mk $hooks
  [ -z "$own" ] || sha256sum $(find $own -type f | LC_ALL=C sort)
  if [ -n "$plan_dir" ]; then
    cd "$plan_dir" && sha256sum "$master.v" "$master.pins.def" "$master.budget.sdc"
    [ ! -f "$master.place.txt" ] || sha256sum "$master.place.txt"
  fi
} | sha256sum | cut -d' ' -f1)

if [ -f "$work/inputs.sha" ] && [ "$(cat "$work/inputs.sha")" = "$inputs" ]; then
  echo "harden: $variant/$name inputs unchanged, resuming"
  # Every kept file gets one time, a minute ahead, so make rebuilds only
  # what is missing.
  find "$work" -path "$work/inputs.sha" -prune -o -type f -exec touch -d "@$(( $(date +%s) + 60 ))" {} +
else
  rm -rf "$work"
  mkdir -p "$work"
  echo "$inputs" > "$work/inputs.sha"
fi

results=$(master_results "$root" "$arrangement" "$variant" "$master")

# A plan that places its channel buffers moves them after global placement
placing=()
if [ -n "$plan_dir" ] && [ -f "$plan_dir/$master.place.txt" ]; then
  placing=(POST_GLOBAL_PLACE_TCL="$root/flow/hooks/plan_place.tcl" PLAN_PLACE="$plan_dir/$master.place.txt")
fi

# The platform sets MAKE_TRACKS unconditionally, so ours goes on the command
# line. With a plan ORFS copies the netlist, keeping its date, and writes no
# canonical RTLIL, which every later make call would then rebuild with the
# whole flow behind it. An empty one, a second older than the netlist, stands
# in for it.
orfs() {
  make -C "$work" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$config" WORK_HOME="$work" VARIANT="$variant" \
    MASTER_PARAMS="$params" PLAN_DIR="$plan_dir" NUM_CORES="${NUM_CORES:-6}" \
    MAKE_TRACKS="$root/flow/hooks/tracks.tcl" "${defines[@]}" "${placing[@]}" "$@"
  if [ -n "$plan_dir" ] && [ -f "$results/1_2_yosys.v" ] && [ ! -f "$results/1_1_yosys_canonicalize.rtlil" ]; then
    touch -d "@$(( $(stat -c %Y "$results/1_2_yosys.v") - 1 ))" "$results/1_1_yosys_canonicalize.rtlil"
  fi
}

start=$(date +%s)
elapsed() { echo "harden: $variant/$name $1 after $(( $(date +%s) - start )) s"; }

# ORFS makes the canonical RTLIL in a sub-make that passes on only variables
# of command-line origin. B's slice appends its home define to
# VERILOG_DEFINES with override, so there the event define was dropped and
# elaboration stopped. Made here, the step runs in this make call, and it is
# dated after the kept files (a minute ahead on a resumed build) so that make
# does not make it again.
canonical=$results/1_1_yosys_canonicalize.rtlil
if [ ${#defines[@]} -gt 0 ] && [ -z "$plan_dir" ] && [ ! -f "$canonical" ]; then
  orfs do-yosys-canonicalize
  newest=$(find "$work" -type f -printf '%T@\n' | sort -n | tail -1)
  touch -d "@$(( ${newest%.*} + 1 ))" "$canonical"
fi

if [ $until = synth ]; then
  orfs synth
  elapsed synth
  return 0
fi

orfs floorplan
if [ ! -f "$results/$master.floorplan.def" ] || [ "$results/2_floorplan.odb" -nt "$results/$master.floorplan.def" ]; then
  RESULTS="$results" MASTER="$master" openroad -exit -no_init -no_splash "$root/flow/floorplan_views.tcl"
fi
elapsed floorplan
[ $until = floorplan ] && return 0

orfs place
elapsed place
[ $until = place ] && return 0

# The final stage ends with the merged GDS. KLayout reads every LEF beside
# the DEF, and once the abstract is written the master is defined twice, so
# a finished master is not sent through the stage again.
[ -f "$results/6_final.gds" ] || orfs finish

# Timing views, one corner a session
# With both corners loaded the fast view would get the slow clock-to-output.
for corner in slow fast; do
  if [ ! -f "$results/${master}_$corner.lib" ] || [ "$results/6_final.odb" -nt "$results/${master}_$corner.lib" ]; then
    orfs do-generate_abstract CORNERS="$corner"
  fi
done

elapsed finish
echo "$(( $(date +%s) - start ))" > "$work/seconds"
}

main "$@"; exit
