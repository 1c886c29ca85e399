#!/usr/bin/env bash
# Refusals and accepted arrangements of arrange.tcl
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/chip_tb/arrange_test
command -v tclsh >/dev/null || { echo "FAIL tclsh not found"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
failures=0

# A refused run must exit 1, say why, and leave the old outputs alone
refuse() {
    local name=$1 expected=$2
    shift 2
    local out=$work/$name
    mkdir -p "$out"
    echo "old" > "$out/chip.v"
    tclsh "$root/tools/arrange.tcl" "$@" -out "$out" 2> "$work/$name.log"
    local status=$?
    if [ $status -ne 1 ]; then
        echo "FAIL $name: exit status $status"; failures=$((failures + 1))
    elif ! grep -q -- "$expected" "$work/$name.log"; then
        echo "FAIL $name: message '$(cat "$work/$name.log")' lacks '$expected'"; failures=$((failures + 1))
    elif [ "$(ls "$out")" != "chip.v" ] || [ "$(cat "$out/chip.v")" != "old" ]; then
        echo "FAIL $name: outputs were written"; failures=$((failures + 1))
    else
        echo "ok   $name: $(cat "$work/$name.log")"
    fi
}

cases=$root/tests/cases/arrange
size="-width 86.4 -height 86.4"
refuse rotation            "is a rotation"                "$cases/rotation.tcl" $size
refuse outside_grid        "lies outside the 2 by 2 grid" "$cases/outside_grid.tcl" $size
refuse overlap             "are both at column 0 row 0"   "$cases/overlap.tcl" $size
refuse home_not_adjacent   "home slice s3 share no edge"  "$cases/home_not_adjacent.tcl" $size
refuse chain_unknown       "chain names unknown instance" "$cases/chain_unknown.tcl" $size
refuse config_unknown      "config_chain names unknown"   "$cases/config_unknown.tcl" $size
refuse config_not_adjacent "from c0 to c1, which share no edge" "$cases/config_not_adjacent.tcl" $size
refuse width_off_pitch     "multiple of 1.728"            "$root/arrangements/reduced.tcl" -width 86.0 -height 86.4
refuse height_off_row      "multiple of 8.64"             "$root/arrangements/reduced.tcl" -width 86.4 -height 86.0

# Accepted arrangements
for arrangement in "$root"/arrangements/*.tcl; do
    name=$(basename "$arrangement" .tcl)
    out=$work/accept_$name
    if tclsh "$root/tools/arrange.tcl" "$arrangement" $size -out "$out" 2> "$work/accept_$name.log" \
            && [ -s "$out/chip.v" ] && [ -s "$out/chip.def" ]; then
        echo "ok   accept $name"
    else
        echo "FAIL accept $name: $(cat "$work/accept_$name.log")"; failures=$((failures + 1))
    fi
done

# Event port: off gives the same top, on adds two nets per home link
refuse events_value "usage"                "$root/arrangements/A.tcl" $size -events 2
tclsh "$root/tools/arrange.tcl" "$root/arrangements/A.tcl" $size -events 0 -out "$work/events_off" 2> "$work/events_off.log"
tclsh "$root/tools/arrange.tcl" "$root/arrangements/A.tcl" $size -events 1 -out "$work/events_on" 2> "$work/events_on.log"
if cmp -s "$work/accept_A/chip.v" "$work/events_off/chip.v" && cmp -s "$work/accept_A/chip.def" "$work/events_off/chip.def"; then
    echo "ok   events off"
else
    echo "FAIL events off: top differs from the default"; failures=$((failures + 1))
fi
added=$(diff "$work/accept_A/chip.v" "$work/events_on/chip.v" | grep -c '^> *wire .*_home_event_\(valid\|kind\);')
joined=$(grep -c '\.home_event_\(valid\|kind\) *(s[0-3]_home_event_' "$work/events_on/chip.v")
if [ "$added" = 8 ] && [ "$joined" = 16 ]; then
    echo "ok   events on: $added nets, $joined pins"
else
    echo "FAIL events on: $added nets and $joined pins, expected 8 and 16"; failures=$((failures + 1))
fi

# Each accepted DEF read back by OpenROAD, with a stand-in abstract of both masters
tech_lef=${FLOW_HOME:-}/platforms/asap7/lef/asap7_tech_1x_201209.lef
if ! command -v openroad >/dev/null || [ ! -f "$tech_lef" ]; then
    echo "FAIL openroad or the ASAP7 technology LEF not found"; failures=$((failures + 1))
else
    cat > "$work/masters.lef" <<'END'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO core
  CLASS BLOCK ;
  SIZE 86.4 BY 86.4 ;
END core
MACRO l2slice
  CLASS BLOCK ;
  SIZE 86.4 BY 86.4 ;
END l2slice
END LIBRARY
END
    cat > "$work/read_back.tcl" <<'END'
read_lef $::env(TECH_LEF)
read_lef $::env(MASTERS_LEF)
read_def $::env(DEF_FILE)
source $::env(ARRANGEMENT)
set block [ord::get_db_block]
set errors 0
foreach {instance master column row orientation} $tiles {
    set inst [$block findInst $instance]
    set location [list [expr {$column * 86400}] [expr {$row * 86400}]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master
            || [$inst getOrient] ne $orientation || [$inst getLocation] ne $location} {
        puts "$instance: expected $master $orientation at $location"
        incr errors
    }
}
if {[llength [$block getInsts]] != [llength $tiles] / 5} {incr errors}
exit [expr {$errors != 0}]
END
    for arrangement in "$root"/arrangements/*.tcl; do
        name=$(basename "$arrangement" .tcl)
        if TECH_LEF=$tech_lef MASTERS_LEF=$work/masters.lef DEF_FILE=$work/accept_$name/chip.def \
                ARRANGEMENT=$arrangement openroad -no_init -exit "$work/read_back.tcl" \
                > "$work/read_$name.log" 2>&1; then
            echo "ok   read back $name: $(grep -m1 'Created .* pins' "$work/read_$name.log" | sed 's/.*Created/created/')"
        else
            echo "FAIL read back $name, see $work/read_$name.log"; failures=$((failures + 1))
        fi
    done
fi

[ $failures -eq 0 ] || { echo "$failures arrange checks failed"; exit 1; }
echo "all arrange checks passed"
