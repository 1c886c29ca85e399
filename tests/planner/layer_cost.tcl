# Pin layer costs, in the matching and in plans
source [file join [file dirname [info script]] common.tcl]
load_planner
file mkdir $work

# Site extras in the matching

proc site_extra {site} {
    if {[llength $site] > 2} {
        return [lindex $site 2]
    }
    return 0
}

proc port_cost {port site} {
    lassign $port name ideals weights
    set offset [lindex $site 1]
    set extra [site_extra $site]
    set cost 0.0
    foreach ideal $ideals weight $weights {
        set cost [expr {$cost + $weight * (abs($offset - $ideal) + $extra)}]
    }
    return $cost
}

# Least cost over every assignment of the first ports to distinct sites
proc brute_force {costs placed sites used} {
    if {$placed == [llength $costs]} {
        return 0.0
    }
    set best Inf
    for {set s 0} {$s < $sites} {incr s} {
        if {$s in $used} {
            continue
        }
        set rest [brute_force $costs [expr {$placed + 1}] $sites [linsert $used end $s]]
        set total [expr {[lindex $costs $placed $s] + $rest}]
        if {$total < $best} {
            set best $total
        }
    }
    return $best
}

# One site a port, and the reported cost counts the extras
proc check_assignment {result ports sites} {
    foreach key {assignment cost unplaced} {
        if {![dict exists $result $key]} {
            error "result has no $key"
        }
    }
    set by_name {}
    foreach site $sites {
        dict set by_name [lindex $site 0] $site
    }
    set assignment [dict get $result assignment]
    set taken {}
    set cost 0.0
    foreach port $ports {
        set name [lindex $port 0]
        if {![dict exists $assignment $name]} {
            continue
        }
        set site [dict get $assignment $name]
        if {![dict exists $by_name $site]} {
            error "port $name is on unknown site $site"
        }
        if {[dict exists $taken $site]} {
            error "ports [dict get $taken $site] and $name share site $site"
        }
        dict set taken $site $name
        set cost [expr {$cost + [port_cost $port [dict get $by_name $site]]}]
    }
    expect [dict get $result cost] $cost "reported cost"
}

proc random_case {seed} {
    expr {srand($seed)}
    set port_count [expr {1 + int(rand() * 6)}]
    set site_count [expr {1 + int(rand() * 8)}]
    set copies [expr {1 + int(rand() * 3)}]
    set tracks {}
    while {[llength $tracks] < $site_count} {
        set track [expr {int(rand() * 60)}]
        if {$track ni $tracks} {
            lappend tracks $track
        }
    }
    set sites {}
    foreach track $tracks {
        set site [list site$track [expr {24 + 48 * $track}]]
        set extra [lindex {none 0 24 96 480 1000} [expr {int(rand() * 6)}]]
        if {$extra ne "none"} {
            lappend site $extra
        }
        lappend sites $site
    }
    set ports {}
    for {set p 0} {$p < $port_count} {incr p} {
        set ideals {}
        set weights {}
        for {set c 0} {$c < $copies} {incr c} {
            lappend ideals [expr {int(rand() * 3000)}]
            lappend weights [lindex {1 1 1 2 3.5 11} [expr {int(rand() * 6)}]]
        }
        lappend ports [list port$p $ideals $weights]
    }
    return [list $ports $sites]
}

test "equally near, the cheap site wins" {
    set port {p {1000} {1}}
    foreach sites {
        {{costly 952 96} {cheap 1048}}
        {{cheap 952} {costly 1048 96}}
        {{costly 1048 96} {cheap 952 0}}
    } {
        set result [pinplan::assign::match [list $port] $sites]
        expect [dict get $result assignment] {p cheap} "assignment on {$sites}"
        expect [dict get $result cost] 48 "cost on {$sites}"
    }
}

test "a costly site wins where it saves more than its extra" {
    set result [pinplan::assign::match {{p {1000} {1}}} {{cheap 1480} {costly 1000 96}}]
    expect [dict get $result assignment] {p costly} "assignment with 480 saved"
    expect [dict get $result cost] 96 "cost with 480 saved"
    set result [pinplan::assign::match {{p {1000} {1}}} {{cheap 1072} {costly 1000 96}}]
    expect [dict get $result assignment] {p cheap} "assignment with 72 saved"
    expect [dict get $result cost] 72 "cost with 72 saved"
}

test "the extra counts in each use, times its weight" {
    set result [pinplan::assign::match {{p {1000 1000} {1 3}}} {{only 1048 96}}]
    expect [dict get $result cost] 576 "cost of two uses"
    set ports {{light {1000} {1}} {heavy {1000} {3}}}
    set result [pinplan::assign::match $ports {{costly 1000 96} {cheap 1000}}]
    expect [dict get $result assignment] {light costly heavy cheap} "assignment by weight"
    expect [dict get $result cost] 96 "cost by weight"
}

set window_options {{} {-tile 8 -size 1 -stride 1} {-tile 3 -size 3 -stride 2}}

test "match with extras equals brute force" {
    set compared 0
    for {set seed 1} {$seed <= 400} {incr seed} {
        lassign [random_case $seed] ports sites
        set options [lindex $window_options [expr {$seed % 3}]]
        set result [pinplan::assign::match $ports $sites {*}$options]
        if {[catch {check_assignment $result $ports $sites} message]} {
            error "seed $seed: $message"
        }
        set placed [expr {min([llength $ports], [llength $sites])}]
        set costs {}
        foreach port [lrange $ports 0 [expr {$placed - 1}]] {
            set row {}
            foreach site $sites {
                lappend row [port_cost $port $site]
            }
            lappend costs $row
        }
        set best [brute_force $costs 0 [llength $sites] {}]
        if {![same [dict get $result cost] $best]} {
            error "seed $seed ($options): cost [dict get $result cost], optimum $best"
        }
        incr compared
    }
    expect $compared 400 "cases compared"
}

# Plans with M6 and M7 at cost 1 um beside M4 and M5 at cost 0

set layer_cases [file join $cases planner_unit layer_cost]

proc edge_rows {pins} {
    set rows {}
    foreach row $pins {
        if {[dict get $row port] ne "seed"} {
            lappend rows $row
        }
    }
    return $rows
}

proc expect_reasons {pins} {
    foreach row $pins {
        if {[dict get $row tracks] > 4} {
            expect_true {[dict get $row reason] ne ""} \
                "[dict get $row instance]/[dict get $row port] at [dict get $row tracks] tracks has no reason"
        }
    }
}

proc expect_facing {pins} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set out [pin_row $pins s0 "dat_out\[$bit\]"]
        set in [pin_row $pins r0 "dat_in\[$bit\]"]
        expect [list [dict get $in layer] [dict get $in offset]] [list [dict get $out layer] [dict get $out offset]] \
            "layer and offset of r0/dat_in\[$bit\] against s0/dat_out\[$bit\]"
    }
}

# M4 is blocked from 2.0 to 6.64 um around the ideals, so M6 lies nearer but M4 still has room
set enough_rules [file join $layer_cases enough.tcl]
set enough_plan [file join $work layer_cost_enough]

test "plan with room on the cheap layers" {
    plan_or_fail $enough_rules $enough_plan
}

test "every pin is on a cheap layer" {
    set pins [read_csv [file join $enough_plan pins.csv]]
    expect [llength $pins] 17 "pins"
    foreach row $pins {
        expect_true {[dict get $row layer] in {M4 M5}} \
            "[dict get $row instance]/[dict get $row port] is on [dict get $row layer]"
    }
    expect_one_site_per_port $pins
}

# A cost of 1 um alone would take these pins to M6, which has a track on the ideal
test "the cheap pins lie further off than the cost" {
    set rows [edge_rows [read_csv [file join $enough_plan pins.csv]]]
    expect [llength $rows] 16 "edge pins"
    foreach row $rows {
        expect_true {[dict get $row displacement] > 2.0} \
            "[dict get $row instance]/[dict get $row port] is only [dict get $row displacement] um off"
    }
}

test "cheap layer plan pins meet and give reasons" {
    set pins [read_csv [file join $enough_plan pins.csv]]
    expect_facing $pins
    expect_reasons $pins
}

test "check passes the cheap layer plan" {
    expect_check_pass $enough_rules $enough_plan
}

# M4 keeps five tracks at the south corner, so three of the eight nets go to M6
set overflow_rules [file join $layer_cases overflow.tcl]
set overflow_plan [file join $work layer_cost_overflow]

test "plan with a full cheap layer" {
    plan_or_fail $overflow_rules $overflow_plan
}

test "the cheap layer is filled before the costly one" {
    set pins [read_csv [file join $overflow_plan pins.csv]]
    expect [llength $pins] 17 "pins"
    expect [dict get [pin_row $pins s0 seed] layer] M5 "layer of s0/seed"
    foreach instance {s0 r0} {
        set cheap {}
        set costly 0
        foreach row [edge_rows $pins] {
            if {[dict get $row instance] ne $instance} {
                continue
            }
            switch -- [dict get $row layer] {
                M4 {lappend cheap [dict get $row offset]}
                M6 {incr costly}
                default {error "$instance/[dict get $row port] is on [dict get $row layer]"}
            }
        }
        expect [lsort -real $cheap] {0.504 0.552 0.600 0.648 0.696} "M4 offsets in $instance"
        expect $costly 3 "M6 pins in $instance"
    }
    expect_one_site_per_port $pins
}

test "the overflow lies near the ideals" {
    foreach row [edge_rows [read_csv [file join $overflow_plan pins.csv]]] {
        if {[dict get $row layer] eq "M6"} {
            expect_true {[dict get $row tracks] <= 4} \
                "[dict get $row instance]/[dict get $row port] is [dict get $row tracks] tracks off"
        }
    }
}

test "full cheap layer plan pins meet and give reasons" {
    set pins [read_csv [file join $overflow_plan pins.csv]]
    expect_facing $pins
    expect_reasons $pins
}

test "check passes the full cheap layer plan" {
    expect_check_pass $overflow_rules $overflow_plan
}

# Refusal

test "refuses a negative layer cost" {
    set outdir [file join $work refused_negative_cost]
    file delete -force $outdir
    set run [pinplan plan [file join $cases planner_bad negative_cost.tcl] $outdir]
    expect [dict get $run status] 1 "exit status, [run_detail $run]"
    set errors [regexp -all -inline -line {^pinplan: error:.*$} [dict get $run err]]
    expect_true {[llength $errors] > 0} "no 'pinplan: error:' line on standard error, [run_detail $run]"
    set line [lindex $errors 0]
    expect_true {[string first "rules:" $line] >= 0 && [string first "cost" $line] >= 0} \
        "error line names no rules cost: $line"
    expect_true {![file exists $outdir]} "the refused run wrote $outdir"
    expect [glob -nocomplain -directory $work refused_negative_cost.tmp-*] {} "temporary folders left"
}

finish
