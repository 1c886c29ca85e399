#!/usr/bin/env bash
# Baseline script on the small two-by-two chip: plans, refusals and checker faults
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/baseline
work=$root/build/baseline/tests
passed=0
failed=0

pass() { echo "ok   $1"; passed=$((passed + 1)); }
failure() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

for tool in openroad tclsh; do
    command -v $tool >/dev/null || { failure "$tool not found"; finish; }
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || { failure "FLOW_HOME does not hold the asap7 platform"; finish; }

rm -rf "$work"
mkdir -p "$work"

run_openroad() {
    openroad -exit -no_init -no_splash "$@"
}

# Start floorplans with stock pins
for master in core l2slice; do
    if MASTER=$master NETLIST=$cases/$master.v RESULTS=$work/start/$master \
            run_openroad "$cases/floorplan.tcl" > "$work/floorplan_$master.log" 2>&1; then
        pass "floorplan of $master"
    else
        failure "floorplan of $master: $(tail -2 "$work/floorplan_$master.log")"
        finish
    fi
done
masters="core $work/start/core l2slice $work/start/l2slice"

align() {
    local out=$1 top=$2
    shift 2
    BASELINE_TOP=$top BASELINE_MASTERS="$*" BASELINE_OUT=$out \
        run_openroad "$root/baseline/align.tcl" > "$out.log" 2>&1
}

check() {
    CHECK_PLAN=$1 CHECK_TOP=$2 run_openroad "$root/baseline/check.tcl" > "$1.check.log" 2>&1
}

# Plan of the small chip
plan=$work/plan
if align "$plan" "$cases" $masters; then
    pass "align writes a plan"
else
    failure "align: $(tail -3 "$plan.log")"
    finish
fi
if check "$plan" "$cases"; then
    pass "check passes the plan: $(grep '^check: [0-9]' "$plan.check.log")"
else
    failure "check of the plan: $(grep '^check' "$plan.check.log" | head -5)"
fi

missing=""
for file in core.pins.def core.lef core.v core.budget.sdc l2slice.pins.def l2slice.lef l2slice.v \
        l2slice.budget.sdc top.v top.def top.sdc changes.tcl reharden.txt report.txt pins.csv nets.csv; do
    [ -f "$plan/$file" ] || missing="$missing $file"
done
[ -z "$missing" ] && pass "plan folder is complete" || failure "plan folder lacks$missing"

buffers=$(grep -c '^  BUFx2_ASAP7_75t_R through_' "$plan/core.v")
through=$(grep -c ',c0,' "$plan/nets.csv")
if [ "$buffers" -eq 16 ] && [ "$through" -eq 8 ]; then
    pass "8 chain bits go through c0, each with two buffers in core"
else
    failure "expected 8 chain bits through c0 and 16 buffers, got $through and $buffers"
fi
cmp -s "$plan/l2slice.v" "$cases/l2slice.v" && pass "l2slice netlist is unchanged" || failure "l2slice netlist was edited"
budget=$(echo "source $root/constraints/clocks.tcl
    puts \"[format %g \$chain_share] [format %g [expr {\$uncore_period - 2 * \$chain_share}]]\"" | tclsh)
read -r share left <<< "$budget"
if grep -q "= $left ps" "$plan/core.budget.sdc" && grep -q -- "-max $share \\\$through_inputs" "$plan/core.budget.sdc"; then
    pass "feedthrough ports carry the chain share of $share ps, leaving $left ps"
else
    failure "core.budget.sdc does not give $share ps and $left ps: $(head -4 "$plan/core.budget.sdc")"
fi
if grep -q '^core:.*feedthroughs added' "$plan/reharden.txt" && grep -q '^l2slice:' "$plan/reharden.txt"; then
    pass "both masters are marked for hardening again"
else
    failure "reharden.txt: $(cat "$plan/reharden.txt")"
fi

cat > "$work/link.tcl" <<EOF
read_lef \$::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef \$::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $plan/core.v
link_design core
puts "ports [llength [[ord::get_db_block] getBTerms]] cells [llength [[ord::get_db_block] getInsts]]"
EOF
if run_openroad "$work/link.tcl" > "$work/link.log" 2>&1 && grep -q '^ports 29 cells 23$' "$work/link.log"; then
    pass "edited core netlist links with 29 ports and 23 cells"
else
    failure "edited core netlist: $(grep -v '^\[' "$work/link.log" | tail -3)"
fi

cp -r "$plan" "$work/first_plan"
echo stale > "$plan/stale.txt"
if align "$plan" "$cases" $masters && [ ! -e "$plan/stale.txt" ] && [ ! -e "$plan.partial" ]; then
    pass "a second run replaces the plan folder whole"
else
    failure "second run: $(tail -2 "$plan.log")"
fi
if diff -r -q -x report.txt -x stale.txt "$work/first_plan" "$plan" > "$work/rerun.diff"; then
    pass "a second run writes the same plan"
else
    failure "a second run differs: $(head -3 "$work/rerun.diff")"
fi

# A stock pin under an M5 strap of the slice moves off it. This copy keeps
# its netlist as 1_2_yosys.v, as newer ORFS does.
mkdir -p "$work/start_strap"
cp -r "$work/start/l2slice" "$work/start_strap/"
mv "$work/start_strap/l2slice/1_synth.v" "$work/start_strap/l2slice/1_2_yosys.v"
sed -i 's/-pin_name mem_req_valid -layer M5 -location {[0-9.]* /-pin_name mem_req_valid -layer M5 -location {6.24 /' \
    "$work/start_strap/l2slice/3_2_place_iop.tcl"
if align "$work/strap" "$cases" core "$work/start/core" l2slice "$work/start_strap/l2slice"; then
    offset=$(awk -F, '$1 == "l2slice" && $2 == "mem_req_valid" {print $6}' "$work/strap/pins.csv")
    if grep -q '^l2slice,mem_req_valid,.*strap' "$work/strap/pins.csv" \
            && awk -v x="$offset" 'BEGIN {exit !(x < 6.144 || x > 6.336)}'; then
        pass "pin under a strap moves to $offset um"
    else
        failure "pin under a strap: $(grep '^l2slice,mem_req_valid' "$work/strap/pins.csv")"
    fi
else
    failure "strap case: $(tail -2 "$work/strap.log")"
fi

# Refusals: a clear error, non-zero exit, and the old plan folder untouched
refuse() {
    local name=$1 expected=$2 top=$3
    shift 3
    local out=$work/refuse_$name
    mkdir -p "$out"
    echo old > "$out/marker"
    align "$out" "$top" "$@"
    local status=$?
    if [ $status -eq 0 ]; then
        failure "refuse $name: exit status 0"
    elif ! grep -q -- "$expected" "$out.log"; then
        failure "refuse $name: '$(tail -2 "$out.log")' lacks '$expected'"
    elif [ "$(ls "$out")" != marker ] || [ -e "$out.partial" ]; then
        failure "refuse $name: outputs were written"
    else
        pass "refuse $name: $(grep -m1 'error' "$out.log")"
    fi
}

variant() {
    local name=$1
    shift
    mkdir -p "$work/variants/$name"
    cp "$cases/chip.v" "$cases/chip.def" "$work/variants/$name/"
    (cd "$work/variants/$name" && "$@")
    echo "$work/variants/$name"
}

refuse rotation "may only be mirrored" \
    "$(variant rotation sed -i 's/( 17280 0 ) FS/( 17280 0 ) E/' chip.def)" $masters
refuse gap "neither abuts another instance" \
    "$(variant gap sed -i -e 's/( 34560 34560 )/( 36288 34560 )/' -e 's/PLACED ( 17280 /PLACED ( 19008 /' chip.def)" $masters
refuse two_drivers "net c0_core_halted has 2 drivers" \
    "$(variant two_drivers sed -i '/core c1 (/,/);/s/(c1_core_halted)/(c0_core_halted)/' chip.v)" $masters
refuse copies_disagree "would have to share one track" \
    "$(variant copies_disagree sed -i '/ s0 (/,/);/s/(c1_home_req_addr)/({c1_home_req_addr[0], c1_home_req_addr[1]})/' chip.v)" $masters
refuse two_sides "must lie on side" \
    "$(variant two_sides sed -i '/ s[01] (/,/);/{s/c0_home/cX_home/g;s/c1_home/c0_home/g;s/cX_home/c1_home/g;s/s0_home/sX_home/g;s/s1_home/s0_home/g;s/sX_home/s1_home/g}' chip.v)" $masters
refuse unknown_master "which is not in BASELINE_MASTERS" "$cases" core "$work/start/core"

mkdir -p "$work/start_bad"
cp -r "$work/start/l2slice" "$work/start_bad/"
echo 'place_pin -pin_name cfg_in_data -layer M4 -location {0.042 9.048} -bogus' >> "$work/start_bad/l2slice/3_2_place_iop.tcl"
refuse unread_pin_line "is not a place_pin command" "$cases" core "$work/start/core" l2slice "$work/start_bad/l2slice"
mkdir -p "$work/start_missing"
cp -r "$work/start/l2slice" "$work/start_missing/"
rm "$work/start_missing/l2slice/3_2_place_iop.tcl"
refuse missing_pins "no .*3_2_place_iop.tcl" "$cases" core "$work/start/core" l2slice "$work/start_missing/l2slice"

out=$work/refuse_unset
BASELINE_TOP=$cases BASELINE_MASTERS="$masters" run_openroad "$root/baseline/align.tcl" > "$out.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "BASELINE_OUT is not set" "$out.log"; then
    pass "refuse unset output folder"
else
    failure "refuse unset output folder: status $status, $(tail -1 "$out.log")"
fi

# Checker faults, each in a copy of the good plan
new_ports() {
    tclsh <<EOF
set ports {}
foreach line [split [read [open $plan/changes.tcl]] \n] {
    if {[lindex \$line 0] eq "add_feedthrough" && [lindex \$line 1] eq "$1"} {
        lappend ports [lindex \$line 2] in [lindex \$line 4] out
    }
}
puts \$ports
EOF
}

abstract() {
    local copy=$1 master=$2
    ABSTRACT_DB=$work/start/$master/2_floorplan.odb ABSTRACT_PINS=$copy/$master.pins.def \
        ABSTRACT_NEW_PORTS="$(new_ports "$master")" ABSTRACT_LEF=$copy/$master.lef \
        run_openroad "$root/baseline/abstract.tcl" > "$copy.abstract.log" 2>&1
}

fault() {
    local name=$1 kind=$2
    shift 2
    local copy=$work/fault_$name
    cp -r "$plan" "$copy"
    (cd "$copy" && "$@")
    check "$copy" "$cases"
    local status=$?
    if [ $status -eq 0 ]; then
        failure "check misses $name"
    elif ! grep -q "^check: $kind:" "$copy.check.log"; then
        failure "check of $name: no $kind violation in '$(grep '^check' "$copy.check.log" | head -3)'"
    else
        pass "check catches $name: $(grep -m1 "^check: $kind:" "$copy.check.log")"
    fi
}

# Move the FIXED point of one pin record along x
shift_pin() {
    local file=$1 name=$2 distance=$3
    awk -v name="$name" -v distance="$distance" '
        $1 == "-" && $2 == name {found = 1}
        found && $2 == "FIXED" {sub(/FIXED \( -?[0-9]+/, "FIXED ( " ($4 + distance)); found = 0}
        {print}' "$file" > "$file.new" && mv "$file.new" "$file"
}

off_track() { shift_pin core.pins.def core_clk 12 && abstract "$PWD" core; }
misaligned() { shift_pin l2slice.pins.def home_req_valid 96 && abstract "$PWD" l2slice; }
too_close() { shift_pin core.pins.def core_halted 48 && abstract "$PWD" core; }
in_corner() { shift_pin core.pins.def core_clk -8352 && abstract "$PWD" core; }

fault off_track track off_track
fault misaligned_pin open misaligned
fault pins_differ abstract shift_pin core.pins.def core_clk 96
fault port_off_pin chip_port shift_pin top.def c0_core_clk 48
fault too_close spacing too_close
fault in_corner corner in_corner
fault short short sed -i '/core c0 (/,/);/s/(s1_cfg_out_data)/(c0_cfg_out_data)/' top.v
fault undriven_input undriven sed -i '/core c0 (/,/);/s/(s1_home_req_ready)/()/' top.v
fault crossed_bits logic sed -i '/core c1 (/,/);/s/(s0_east_out_flit\[1:0\])/({s0_east_out_flit[0], s0_east_out_flit[1]})/' top.v

finish
