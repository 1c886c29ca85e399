#!/usr/bin/env bash
# The planner end to end on the reduced chip: quick synthesis and floorplans
# of both masters, the top, the plan, its replay and legality check, the
# equivalence proofs, and the owner's script for the baseline.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$root/build/reduced
mkdir -p "$build/lib"
fail() { echo "FAIL reduced: $*" >&2; exit 1; }

for tool in yosys openroad tclsh; do
  command -v $tool >/dev/null || fail "$tool is missing"
done

# Footprint
width=$(sed -n 's/^FOOTPRINT_W *= *//p' flow/footprint.mk)
height=$(sed -n 's/^FOOTPRINT_H *= *//p' flow/footprint.mk)
margin=$(sed -n 's/^ROW_MARGIN_X *= *//p' flow/footprint.mk)

# Libraries
platform=$FLOW_HOME/platforms/asap7
for file in $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_*.lib.gz; do
  [ -f "$build/lib/$(basename "$file" .gz)" ] || zcat "$file" > "$build/lib/$(basename "$file" .gz)"
done
cp -u $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$build/lib/"
liberty=$(ls "$build"/lib/*.lib | tr '\n' ' ')

# Masters
params() { echo "source arrangements/reduced.tcl; puts [dict get \$parameters $1]" | tclsh; }
master_flow() {
  local master=$1 srams=$2
  local files="rtl/common/chip_pkg.sv rtl/common/reset_sync.sv rtl/common/cfg_stage.sv $(ls rtl/$master/*_pkg.sv 2>/dev/null) $(ls rtl/$master/*.sv | grep -v _pkg.sv)"
  MASTER=$master PARAMS="$(params $master)" FILES="$files" LIBERTY="$liberty" \
    SRAM_LIBERTY="$(for sram in $srams; do echo -n "$platform/lib/NLDM/$sram.lib "; done)" \
    OUT="$build/$master.v" TMPDIR=/tmp yosys -q -l "$build/synth_$master.log" -c tests/reduced/synth.tcl > /dev/null
  MASTER=$master NETLIST="$build/$master.v" LIBERTY="$liberty" SRAMS="$srams" \
    WIDTH=$width HEIGHT=$height MARGIN=$margin OUT="$build" \
    openroad -exit -no_init -no_splash tests/reduced/floorplan.tcl > "$build/floorplan_$master.log" 2>&1
}
master_flow core "fakeram7_256x32 fakeram7_64x25" & core_job=$!
master_flow l2slice "fakeram7_128x64 fakeram7_64x21" & slice_job=$!
wait $core_job || fail "core synthesis or floorplan, see $build/*core.log"
wait $slice_job || fail "l2slice synthesis or floorplan, see $build/*l2slice.log"

# Top
rm -rf "$build/top"
tclsh tools/arrange.tcl arrangements/reduced.tcl -width "$width" -height "$height" -out "$build/top" \
  || fail "top generator"

# Plan, replay and check
export REDUCED_BUILD=$build
rm -rf "$build/plan" "$build/replay"
bin/pinplan plan tests/reduced/rules.tcl "$build/plan" > "$build/plan.log" 2>&1 || fail "plan, see $build/plan.log"
bin/pinplan replay tests/reduced/rules.tcl "$build/plan/changes.tcl" "$build/replay" > "$build/replay.log" 2>&1 \
  || fail "replay, see $build/replay.log"
for file in $(cd "$build/replay" && ls); do
  cmp -s "$build/plan/$file" "$build/replay/$file" || fail "replay differs in $file"
done
bin/pinplan check tests/reduced/rules.tcl "$build/plan" > "$build/check.log" 2>&1 || fail "check, see $build/check.log"

# Proofs
tests/reduced/prove.sh "$build" || fail "equivalence"

# Owner's script
rm -rf "$build/baseline"
tests/reduced/baseline.sh "$build" || fail "owner's script"

echo "PASS reduced"
