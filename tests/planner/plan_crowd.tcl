# Fifty nets on one edge, twenty of them resets
source [file join [file dirname [info script]] common.tcl]

set rules [file join $cases planner_unit crowd rules.tcl]
set plan [file join $work crowd]
file mkdir $work

if {[catch {plan_or_fail $rules $plan} message]} {
    puts "FAIL crowd plan: $message"
    exit 1
}
puts "PASS crowd plan"

set pins [read_csv [file join $plan pins.csv]]

proc edge_rows {pins} {
    set rows {}
    foreach row $pins {
        if {[dict get $row port] ne "seed"} {
            lappend rows $row
        }
    }
    return $rows
}

test "every edge pin is placed" {
    set rows [edge_rows $pins]
    expect [llength $rows] 100 "pins on the shared edge"
    foreach row $rows {
        set where "[dict get $row instance]/[dict get $row port]"
        expect [dict get $row layer] M4 "layer of $where"
        expect_true {[string is double -strict [dict get $row offset]]} "$where has no offset"
    }
    expect_one_site_per_port $pins
}

test "facing pins share a track" {
    foreach row [edge_rows $pins] {
        if {[dict get $row instance] ne "h0"} {
            continue
        }
        set port [dict get $row port]
        regsub {_out\[} $port {_in[} partner
        expect [dict get [pin_row $pins p0 $partner] offset] [dict get $row offset] "offset of p0/$partner"
    }
}

test "resets are in tier 1" {
    foreach row [edge_rows $pins] {
        if {[string match rst_* [dict get $row port]]} {
            expect [dict get $row kind] reset "kind of [dict get $row instance]/[dict get $row port]"
            expect [dict get $row tier] 1 "tier of [dict get $row instance]/[dict get $row port]"
        } else {
            expect_true {[dict get $row tier] > 1} "tier of [dict get $row instance]/[dict get $row port]"
        }
    }
}

test "displaced data pins name the higher priority" {
    set displaced 0
    foreach row [edge_rows $pins] {
        if {[string match rst_* [dict get $row port]] || [dict get $row tracks] <= 4} {
            continue
        }
        incr displaced
        expect [dict get $row reason] "taken by a pin of higher priority" \
            "reason of [dict get $row instance]/[dict get $row port] at [dict get $row tracks] tracks"
    }
    expect_true {$displaced >= 40} "only $displaced data pins are more than four tracks away"
}

test "displaced reset pins name a full side" {
    foreach row [edge_rows $pins] {
        if {[string match rst_* [dict get $row port]] && [dict get $row tracks] > 4} {
            expect [dict get $row reason] "side full" "reason of [dict get $row instance]/[dict get $row port]"
        }
    }
}

test "pins within four tracks have no reason" {
    foreach row [edge_rows $pins] {
        if {[dict get $row tracks] <= 4} {
            expect [dict get $row reason] "" "reason of [dict get $row instance]/[dict get $row port]"
        }
    }
}

test "check passes the crowd plan" {
    expect_check_pass $rules $plan
}

finish
