#!/usr/bin/env bash
# flow/flat_chip.py on a three-partition row (tests/cases/flat_chip): the
# driver's output, a feedthrough through the middle partition and the sink's
# input are one net of 10 + 20 + 30 fF. Flat, sta must see all 60 fF on the
# driver. Loaded the hierarchical way (read_spef -path per instance), sta
# sees less, which is what the flattener is for; the same check is run on
# that load and must fail. A SPEF with a line the flattener cannot read must
# stop it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/flat_chip
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib* | head -1)
[ -f "$lib" ] || { echo "flat_chip test: no ASAP7 INVBUF Liberty under $FLOW_HOME" >&2; exit 1; }

python3 "$root/flow/flat_chip.py" --top "$cases/top.v" \
  --master drv "$cases/drv.v" "$cases/drv.spef" \
  --master thru "$cases/thru.v" "$cases/thru.spef" \
  --master sink "$cases/sink.v" "$cases/sink.spef" \
  --out-v "$work/flat.v" --out-spef "$work/flat.spef"

# load_check MODE: exit 0 when the driver d0/u2 sees 60 to 62 fF
cat > "$work/check.tcl" <<TCL
read_liberty $lib
if {\$::env(MODE) eq "flat"} {
  read_verilog $work/flat.v
  link_design chip
  read_spef $work/flat.spef
} else {
  foreach m {drv thru sink} { read_verilog $cases/\$m.v }
  read_verilog $cases/top.v
  link_design chip
  foreach {inst m} {d0 drv t0 thru s0 sink} { read_spef -path \$inst $cases/\$m.spef }
}
create_clock -name clk -period 1000
set_input_delay 0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
with_output_to_variable text { report_checks -to [get_ports y] -fields {capacitance} -digits 3 }
set cap ""
foreach line [split \$text \n] {
  if {[regexp {^\s*([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\^v]\s+d0/u2/Y\s} \$line -> value]} { set cap \$value }
}
if {\$cap eq ""} { puts "no capacitance line for d0/u2/Y"; puts \$text; exit 2 }
# Wire delay to the sink: about 49 ps through all three pieces' resistance,
# under 30 ps if the feedthrough's resistance were bypassed
with_output_to_variable text { report_checks -to [get_ports y] -fields {input_pins} -digits 3 }
set wire ""
foreach line [split \$text \n] {
  if {[regexp {^\s*([\d.]+)\s+[\d.]+\s+[\^v]\s+s0/u1/A\s} \$line -> value]} { set wire \$value }
}
if {\$wire eq ""} { puts "no input pin line for s0/u1/A"; puts \$text; exit 2 }
puts "\$::env(MODE): d0/u2/Y drives \$cap fF, wire delay to s0/u1/A \$wire ps"
exit [expr {\$cap >= 60.0 && \$cap <= 62.0 && \$wire >= 40.0 ? 0 : 1}]
TCL

status=0
MODE=flat sta -no_init -exit "$work/check.tcl" > "$work/flat.log" 2>&1 || status=$?
cat "$work/flat.log" | grep -v "^Warning" | tail -3
[ $status -eq 0 ] || { echo "flat_chip test: the flat load misses the joined wire (exit $status)" >&2; exit 1; }

status=0
MODE=hier sta -no_init -exit "$work/check.tcl" > "$work/hier.log" 2>&1 || status=$?
grep -v "^Warning" "$work/hier.log" | tail -3
[ $status -eq 1 ] || { echo "flat_chip test: the check did not fail on the hierarchical load (exit $status)" >&2; exit 1; }

# A top with its own wire between d0 and t0 adds its 5 fF
python3 "$root/flow/flat_chip.py" --top "$cases/top.v" --top-spef "$cases/top.spef" \
  --master drv "$cases/drv.v" "$cases/drv.spef" \
  --master thru "$cases/thru.v" "$cases/thru.spef" \
  --master sink "$cases/sink.v" "$cases/sink.spef" \
  --out-v "$work/flat.v" --out-spef "$work/flat.spef"
sed -i 's/cap >= 60.0 \&\& \$cap <= 62.0/cap >= $::env(LOW) \&\& $cap <= $::env(HIGH)/' "$work/check.tcl"
status=0
MODE=flat LOW=65.0 HIGH=67.0 sta -no_init -exit "$work/check.tcl" > "$work/top.log" 2>&1 || status=$?
grep -v "^Warning" "$work/top.log" | tail -1
[ $status -eq 0 ] || { echo "flat_chip test: the top's own wire is missing from the joined net (exit $status)" >&2; exit 1; }

sed 's/^2 \*2:2 0.006$/2 *2:2 0.006 junk/' "$cases/drv.spef" > "$work/bad.spef"
if python3 "$root/flow/flat_chip.py" --top "$cases/top.v" --master drv "$cases/drv.v" "$work/bad.spef" \
     --master thru "$cases/thru.v" "$cases/thru.spef" --master sink "$cases/sink.v" "$cases/sink.spef" \
     --out-v "$work/bad.v" --out-spef "$work/bad_out.spef" 2> "$work/bad.log"; then
  echo "flat_chip test: an unread SPEF line passed" >&2; exit 1
fi
grep -q "unread" "$work/bad.log" || { cat "$work/bad.log"; echo "flat_chip test: wrong refusal" >&2; exit 1; }
echo "flat_chip test: passed"
