#!/bin/bash
# Lint the core, build its unit testbench and run every program and scenario.
# EVENTS=1 runs the event counter programs instead (see the end of this file);
# RTL=DIR takes the sources from another copy of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
events=${EVENTS:-0}
source_dir=${RTL:-$root/rtl}
out=$root/build/core_rtl
[ "$events" = 1 ] && out=$root/build/core_rtl/events
threads=4
mkdir -p "$out/programs"

rtl=(
  "$source_dir/common/reset_sync.sv"
  "$source_dir/common/cfg_stage.sv"
  "$source_dir/core/core_pkg.sv"
  "$source_dir/core/core_decoder.sv"
  "$source_dir/core/core_divider.sv"
  "$source_dir/core/core_miss_port.sv"
  "$source_dir/core/core_icache.sv"
  "$source_dir/core/core_dcache.sv"
  "$source_dir/core/core_pipeline.sv"
  "$source_dir/core/core.sv"
  "$source_dir/sram/fakeram7_model.sv"
  "$source_dir/sram/fakeram7_64x25.sv"
  "$source_dir/sram/fakeram7_256x32.sv"
)

if [ "$events" = 1 ]; then
  exec "$root/tb/core/events.sh" "$out" "${rtl[@]}"
fi

echo "== lint"
verilator --lint-only -Wall --top-module core "${rtl[@]}"

echo "== build"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module tb_core -Mdir "$out/obj" \
  "${rtl[@]}" "$root/tb/core/tb_core.sv" > "$out/build.log"

passed=0
failed=0

run() {
  local name=$1
  shift
  if "$out/obj/Vtb_core" "$@" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
    echo "pass  $name: $(grep '^halted' "$out/$name.log" | tail -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see build/core_rtl/$name.log)"
    grep -m1 '^FAIL' "$out/$name.log" || tail -n 3 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

for source in "$root"/tests/cases/core/*.S; do
  program=$(basename "$source" .S)
  hex=$out/programs/$program.hex
  "$root/tb/core/build_program.sh" "$source" "$hex"

  # The signoff bench reads the committed image, which must match its source
  if ! cmp -s "$hex" "$root/tests/cases/core/programs/$program.hex"; then
    echo "FAIL  $program: tests/cases/core/programs/$program.hex differs from $program.S (rebuild it with tb/core/build_program.sh)"
    failed=$((failed + 1))
  fi

  for seed in 1 2 3; do
    run "$program.seed$seed" +program="$hex" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2
  done
  # mhartid runs its loop from the cache with no traffic, so it takes its own
  # reset sweeps below instead
  case $program in
    halt_* | mhartid) continue ;;
  esac
  run "$program.core_reset" +program="$hex" +seed=4 +core_resets=3 +reset_after=8 \
    +verilator+seed+4 +verilator+rand+reset+2
  run "$program.uncore_reset" +program="$hex" +seed=5 +uncore_resets=2 +reset_after=8 \
    +verilator+seed+5 +verilator+rand+reset+2
done

# One program over another after a core reset, which must leave no line valid
run "cache.after_isa" +program="$out/programs/isa.hex" +second_program="$out/programs/cache.hex" \
  +seed=6 +verilator+seed+6 +verilator+rand+reset+2
run "isa.after_cache" +program="$out/programs/cache.hex" +second_program="$out/programs/isa.hex" \
  +seed=7 +verilator+seed+7 +verilator+rand+reset+2

# Uncore resets swept a core cycle at a time across a csrr mhartid, and after
# a core reset across the start cycle, where the first read must be of the boot line
run "mhartid.uncore_sweep" +program="$out/programs/mhartid.hex" +mhartid_sweep \
  +seed=8 +verilator+seed+8 +verilator+rand+reset+2
run "mhartid.boot_sweep" +program="$out/programs/mhartid.hex" +boot_sweep \
  +seed=9 +verilator+seed+9 +verilator+rand+reset+2

for image in "$root"/tests/cases/core/programs/*.hex; do
  if [ ! -e "$root/tests/cases/core/$(basename "$image" .hex).S" ]; then
    echo "FAIL  tests/cases/core/programs/$(basename "$image") has no source in tests/cases/core"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
