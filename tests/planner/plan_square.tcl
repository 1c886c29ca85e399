# Side consistency on two rows of two
source [file join [file dirname [info script]] common.tcl]

set rules [file join $cases planner_unit square rules.tcl]
set plan [file join $work square]
file mkdir $work

# The link s1 to s0 is shortest through c0, which puts east_out on the slice's
# S side, while chain_out is shortest straight out of s0's E side. A plan has
# to give east_out one side in both slices.
if {[catch {plan_or_fail $rules $plan} message]} {
    puts "FAIL square plan: $message"
    exit 1
}
puts "PASS square plan"

set pins [read_csv [file join $plan pins.csv]]
set nets [read_csv [file join $plan nets.csv]]

test "square one site per master port" {
    expect_one_site_per_port $pins
}

test "slice ports have one side" {
    foreach port {east_out west_in} {
        expect [dict get [pin_row $pins s0 $port] side] [dict get [pin_row $pins s1 $port] side] "side of $port"
    }
}

test "slice pin set has one pin a port" {
    set def [read_text [file join $plan slice.pins.def]]
    foreach port {east_out west_in} {
        expect [llength [regexp -all -inline -- "-\\s+$port\\s+\\+" $def]] 1 "PINS entries for $port"
    }
}

test "link crosses one core" {
    set tiles [dict get [net_row $nets link] tiles]
    expect [llength $tiles] 3 "tiles of the link"
    expect_true {[lindex $tiles 1] in {c0 c1}} "link passes through [lindex $tiles 1]"
}

# Every tile of this floorplan touches the die, so a chip net needs one tile
test "sent-around nets have a reason" {
    set reasons {{port side fixed by an earlier net} {segment full} {cheaper with an existing channel}}
    set around 0
    foreach row $nets {
        set chip [expr {[string match die/* [dict get $row driver]] || [string match die/* [dict get $row sink]]}]
        if {!$chip || [llength [dict get $row tiles]] == 1} {
            expect [dict get $row reason] "" "reason of [dict get $row net]"
            continue
        }
        incr around
        expect_true {[dict get $row reason] in $reasons} \
            "[dict get $row net] is sent around with reason '[dict get $row reason]'"
    }
    expect $around 1 "chip nets sent around"
}

test "one core channel serves both copies" {
    set channels [lsearch -all -inline -glob [changes_lines $plan channel] "channel core *"]
    expect [llength $channels] 1 "core channels"
    expect [llength [lsearch -all -inline -glob [changes_lines $plan channel] "channel slice *"]] 0 "slice channels"
}

test "square pin kinds" {
    expect_pin_kinds $pins $nets
}

test "through pins have ideals" {
    set through_nets {}
    foreach row $nets {
        if {[dict get $row kind] eq "through"} {
            lappend through_nets [dict get $row net]
        }
    }
    set through 0
    foreach row $pins {
        if {[dict get $row net] ni $through_nets} {
            continue
        }
        incr through
        set ideal [dict get $row ideal]
        set where "[dict get $row instance]/[dict get $row port]"
        expect_true {[string is double -strict $ideal]} "$where has no ideal"
        expect_true {$ideal >= 0 && $ideal <= 8.64} "$where ideal $ideal is off its side"
        expect_true {[string is double -strict [dict get $row tracks]]} "$where has no displacement in tracks"
    }
    expect_true {$through >= 4} "only $through pins of kind through"
}

test "check passes the square plan" {
    expect_check_pass $rules $plan
}

finish
