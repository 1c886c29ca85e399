#!/usr/bin/env bash
# Netlist fingerprints: equal across checkouts, different for other logic,
# refused where a source attribute is not on a line of its own
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/netlist
tool=$root/tools/netlist_fingerprint.tcl
failures=0
check() {
  if [ "$2" = "$3" ]; then echo "ok   $1"; else echo "FAIL $1: '$2', expected '$3'"; failures=$((failures + 1)); fi
}

one=$(tclsh "$tool" cell "$cases/checkout_one.v" | cut -d' ' -f2-)
two=$(tclsh "$tool" cell "$cases/checkout_two.v" | cut -d' ' -f2-)
other=$(tclsh "$tool" cell "$cases/other_gate.v" | cut -d' ' -f2-)
check "two checkouts" "$two" "$one"
check "another gate" "$([ "$other" != "$one" ] && [ -n "$other" ] && echo differs)" differs
tclsh "$tool" cell "$cases/src_elsewhere.v" > /dev/null 2>&1
check "source attribute in another form" "$?" 1
tclsh "$tool" cell "$cases/missing.v" > /dev/null 2>&1
check "missing netlist" "$?" 1
tclsh "$tool" cell > /dev/null 2>&1
check "odd arguments" "$?" 2

[ $failures -eq 0 ] && echo "all netlist fingerprint checks passed"
exit $((failures > 0))
