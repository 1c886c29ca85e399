#!/usr/bin/env bash
# The post-global-placement hook flow/hooks/plan_place.tcl on a block of
# three channel buffers: each must be PLACED with its centre on the point of
# its line, and a line it cannot read, an instance the block lacks and a
# file without a line must each stop it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/plan_place
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lef=$FLOW_HOME/platforms/asap7/lef
for file in "$lef/asap7_tech_1x_201209.lef" "$lef/asap7sc7p5t_28_R_1x_220121a.lef"; do
  [ -f "$file" ] || { echo "plan_place test: no $file" >&2; exit 1; }
done
command -v openroad > /dev/null || { echo "plan_place test: openroad not found" >&2; exit 1; }

: > "$work/empty.place.txt"

cat > "$work/check.tcl" <<'TCL'
set cases $::env(CASES)
set lef $::env(FLOW_HOME)/platforms/asap7/lef
set hook $::env(HOOK)
set failures 0

proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $cases/block.v
link_design block
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72} -site asap7sc7p5t

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Placed rows alternate, so one buffer starts flipped
[$block findInst feedthrough0_buffer1] setOrient MX

# Centres of block.place.txt in microns, typed here so that a wrong point
# in the file fails
set expected {
  feedthrough0_buffer0 {2.5 3.3}
  feedthrough0_buffer1 {5.031 6.137}
  feedthrough1_buffer0 {7.7775 2.2}
}

set ::env(PLAN_PLACE) $cases/block.place.txt
set status [catch {source $hook} message]
result [expr {$status == 0}] "hook reads block.place.txt[expr {$status ? ": $message" : ""}]"
dict for {name point} $expected {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign $point want_x want_y
  set dx [expr {abs($x - $want_x * $scale)}]
  set dy [expr {abs($y - $want_y * $scale)}]
  result [expr {$dx <= 1.0 && $dy <= 1.0}] \
    "$name centre at ([expr {$x / $scale}] [expr {$y / $scale}]) um, plan ($want_x $want_y)"
  result [expr {[$inst getPlacementStatus] eq "PLACED"}] "$name status [$inst getPlacementStatus]"
}

foreach {file what} {
  short_line.place.txt "a line of two fields"
  word_line.place.txt "a word for a coordinate"
  unknown.place.txt "an instance the block lacks"
  blank.place.txt "a file of blank lines"
  empty.place.txt "an empty file"
} {
  set path $cases/$file
  if {![file exists $path]} {
    set path $::env(WORK)/$file
  }
  set ::env(PLAN_PLACE) $path
  set status [catch {source $hook} message]
  result [expr {$status == 1}] "hook stops on $what: $message"
}

# The same block takes the good file again after the refusals
set ::env(PLAN_PLACE) $cases/block.place.txt
set status [catch {source $hook} message]
result [expr {$status == 0}] "hook reads block.place.txt again[expr {$status ? ": $message" : ""}]"

puts "plan_place checks: $failures failed"
exit [expr {$failures > 0}]
TCL

status=0
CASES=$cases WORK=$work HOOK=$root/flow/hooks/plan_place.tcl \
  timeout 120 openroad -exit -no_init -no_splash "$work/check.tcl" > "$work/check.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) ' "$work/check.log" || true
if [ $status -ne 0 ] || ! grep -q '^plan_place checks: 0 failed$' "$work/check.log"; then
  tail -5 "$work/check.log" >&2
  echo "plan_place test: failed (exit $status)" >&2
  exit 1
fi
echo "plan_place test: passed"
