#!/usr/bin/env bash
# The three proofs of a reduced plan side by side, since the chip's takes
# longest; fails if any fails
folder=$(dirname "$0")
status=0
pids=()
for target in core l2slice chip; do
  tclsh "$folder/prove.tcl" "$1" $target & pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
exit $status
