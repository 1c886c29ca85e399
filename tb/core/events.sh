#!/bin/bash
# Event counter runs of the core testbench, started by EVENTS=1 tb/core/run.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
shift
rtl=("$@")
threads=4
mkdir -p "$out/programs"

# The four counter registers, preset for the wrap run
counter_block=${EVENT_COUNTER_BLOCK:-dut.g_events.g_counter}
counter_register=${EVENT_COUNTER:-counter_q}

echo "== lint with the event port"
verilator --lint-only -Wall --top-module core -DCORE_L2_EVENTS=1 -GL2_EVENTS=1 "${rtl[@]}"

echo "== build without and with the event port"
build() {
  local name=$1
  shift
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module tb_core -Mdir "$out/$name" "$@" \
    "${rtl[@]}" "$root/tb/core/tb_core.sv" > "$out/$name.build.log" 2>&1 \
    || { tail -n 20 "$out/$name.build.log"; exit 1; }
}
build plain
build events -DCORE_L2_EVENTS=1 -DTB_EVENT_COUNTER_BLOCK="$counter_block" -DTB_EVENT_COUNTER="$counter_register"

for source in "$root"/tests/cases/core/events/{events,halt_counter}.S "$root"/tests/cases/core/{isa,cache,halt_illegal}.S; do
  "$root/tb/core/build_program.sh" "$source" "$out/programs/$(basename "$source" .S).hex"
done

passed=0
failed=0

# run NAME BUILD PROGRAM SEED [PLUSARG...]
run() {
  local name=$1 build=$2 program=$3 seed=$4
  shift 4
  if "$out/$build/Vtb_core" +program="$out/programs/$program.hex" +seed="$seed" +verilator+seed+"$seed" \
       +verilator+rand+reset+2 "$@" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
    echo "pass  $name: $(grep '^events' "$out/$name.log" || grep '^halted' "$out/$name.log" | tail -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $out/$name.log)"
    grep -m1 '^FAIL' "$out/$name.log" || tail -n 3 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# check NAME PATTERN BUILD PROGRAM SEED [PLUSARG...]: the run must fail with PATTERN
check() {
  local name=$1 pattern=$2 build=$3 program=$4 seed=$5
  shift 5
  "$out/$build/Vtb_core" +program="$out/programs/$program.hex" +seed="$seed" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 "$@" > "$out/check.$name.log" 2>&1 || true
  if grep -q '^PASS' "$out/check.$name.log" || ! grep -qE "$pattern" "$out/check.$name.log"; then
    echo "FAIL  check $name was not caught (see $out/check.$name.log)"
    failed=$((failed + 1))
  else
    echo "ok    check $name: $(grep -m1 -E "$pattern" "$out/check.$name.log")"
    passed=$((passed + 1))
  fi
}

# Without the port, hpmcounter3 halts the core as an illegal CSR
for seed in 1 2; do
  run "halt_counter.plain.seed$seed" plain halt_counter "$seed"
done

# With it, every sample group against the responses sent, across resets and the wrap
for seed in 1 2 3; do
  run "events.seed$seed" events events "$seed" +event_samples=20
done
run events.core_reset events events 4 +event_samples=10 +core_resets=3 +reset_after=60
run events.uncore_reset events events 5 +event_samples=10 +uncore_resets=2 +reset_after=60
run events.stray events events 6 +event_samples=20 +stray_events
run events.wrap events events 7 +event_samples=20 +preload

# The other programs still run with the port in place
for program in isa cache halt_illegal; do
  run "$program.events" events "$program" 1
done

# Each check on a bad input
check halt_counter "program result f0000001" events halt_counter 1
check wrong_kind "hpmcounter[0-9] read" events events 1 +event_samples=20 +inject=wrong_kind
check keep_on_core_reset "hpmcounter[0-9] read|counts behind" events events 4 +event_samples=10 \
  +core_resets=3 +reset_after=60 +inject=keep_on_core_reset
check clear_on_uncore_reset "hpmcounter[0-9] read|counts behind" events events 5 +event_samples=10 \
  +uncore_resets=2 +reset_after=60 +inject=clear_on_uncore_reset
check count_stray "hpmcounter[0-9] read|counts behind" events events 6 +event_samples=20 +stray_events \
  +inject=count_stray
check no_wrap "hpmcounter[0-9] read|counts behind" events events 7 +event_samples=20 +preload +inject=no_wrap

echo "$passed passed, $failed failed"
test "$failed" -eq 0
