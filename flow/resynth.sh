#!/usr/bin/env bash
# Both masters synthesized again from the current sources by the start
# flow, with no event port, against the frozen netlists' fingerprints:
#   resynth.sh ARRANGEMENT
set -euo pipefail

main() {
root=$(cd "$(dirname "$0")/.." && pwd)
arrangement=$1
expected=$root/flow/netlists_$arrangement.txt
[ -f "$expected" ] || { echo "resynth: no $expected" >&2; exit 1; }
source "$root/flow/master_build.sh"
out=$root/build/flow/$arrangement/resynth
mkdir -p "$out"

pids=""
for master in core l2slice; do
  MASTER_EVENTS=0 "$root/flow/harden.sh" -synth "$arrangement" resynth "$master" > "$out/synth_$master.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || { echo "resynth: synthesis failed, see $out/synth_*.log" >&2; exit 1; }
done

arguments=""
for master in core l2slice; do
  arguments="$arguments $master $(master_results "$root" "$arrangement" resynth "$master")/1_2_yosys.v"
done
tclsh "$root/tools/netlist_fingerprint.tcl" $arguments > "$out/fingerprints.txt"
status=0
for master in core l2slice; do
  want=$(grep "^$master " "$expected" || true)
  have=$(grep "^$master " "$out/fingerprints.txt" || true)
  if [ -z "$want" ] || [ "$want" != "$have" ]; then
    echo "resynth: $master netlist differs: '$have', frozen '$want'"
    status=1
  else
    echo "resynth: $master netlist equals the frozen one ($have)"
  fi
done
return $status
}

main "$@"; exit
