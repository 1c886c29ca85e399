# Windowed matching of ports to sites, and tiers
source [file join [file dirname [info script]] common.tcl]
load_planner

proc port_cost {port offset} {
    lassign $port name ideals weights
    set cost 0.0
    foreach ideal $ideals weight $weights {
        set cost [expr {$cost + $weight * abs($offset - $ideal)}]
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

# Assignment is one site a port, in port order, with the reported cost
proc check_assignment {result ports sites} {
    foreach key {assignment cost unplaced} {
        if {![dict exists $result $key]} {
            error "result has no $key"
        }
    }
    set offsets [dict create {*}[concat {*}$sites]]
    set assignment [dict get $result assignment]
    set order {}
    foreach port $ports {
        if {[dict exists $assignment [lindex $port 0]]} {
            lappend order [lindex $port 0]
        }
    }
    expect [dict keys $assignment] $order "assigned ports in port order"
    set taken {}
    set cost 0.0
    foreach port $ports {
        set name [lindex $port 0]
        if {![dict exists $assignment $name]} {
            continue
        }
        set site [dict get $assignment $name]
        if {![dict exists $offsets $site]} {
            error "port $name is on unknown site $site"
        }
        if {[dict exists $taken $site]} {
            error "ports [dict get $taken $site] and $name share site $site"
        }
        dict set taken $site $name
        set cost [expr {$cost + [port_cost $port [dict get $offsets $site]]}]
    }
    expect [dict get $result cost] $cost "reported cost"
    set unplaced {}
    foreach port $ports {
        if {![dict exists $assignment [lindex $port 0]]} {
            lappend unplaced [lindex $port 0]
        }
    }
    expect [dict get $result unplaced] $unplaced "unplaced ports"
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
        lappend sites [list site$track [expr {24 + 48 * $track}]]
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

# Brute force on small random cases, one window covering every site

set window_options {{} {-tile 8 -size 1 -stride 1} {-tile 3 -size 3 -stride 2}}

test "match equals brute force" {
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
                lappend row [port_cost $port [lindex $site 1]]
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

test "fewer sites than ports leaves the last ports" {
    set ports {}
    for {set p 0} {$p < 5} {incr p} {
        lappend ports [list port$p [list [expr {5000 - 1000 * $p}]] {1}]
    }
    set sites {{a 3000} {b 4000} {c 5000}}
    set result [pinplan::assign::match $ports $sites]
    check_assignment $result $ports $sites
    expect [dict get $result unplaced] {port3 port4} "unplaced"
    expect [dict get $result assignment] {port0 c port1 b port2 a} "assignment"
}

# Over-full windows

proc track_sites {count} {
    set sites {}
    for {set k 0} {$k < $count} {incr k} {
        lappend sites [list track$k [expr {24 + 48 * $k}]]
    }
    return $sites
}

test "over-full window grows" {
    set sites [track_sites 300]
    set ports {}
    for {set p 0} {$p < 104} {incr p} {
        set ideal [expr {24 + 48 * (30 + (7 * $p) % 30)}]
        lappend ports [list bit$p [list $ideal $ideal] {1 2}]
    }
    set result [pinplan::assign::match $ports $sites]
    check_assignment $result $ports $sites
    expect [llength [dict get $result unplaced]] 0 "unplaced count"
    foreach port $ports {
        set track [string range [dict get $result assignment [lindex $port 0]] 5 end]
        set ideal_track [expr {([lindex $port 1 0] - 24) / 48}]
        expect_true {abs($track - $ideal_track) <= 104} "[lindex $port 0] is $track tracks from track $ideal_track"
    }
}

test "over-full window grows with small tiles" {
    set sites [track_sites 60]
    set ports {}
    for {set p 0} {$p < 40} {incr p} {
        lappend ports [list bit$p [list [expr {24 + 48 * (10 + $p % 10)}]] {1}]
    }
    set result [pinplan::assign::match $ports $sites -tile 10 -size 3 -stride 2]
    check_assignment $result $ports $sites
    expect [llength [dict get $result unplaced]] 0 "unplaced count"
}

test "windows with fewer sites than ports" {
    set sites [track_sites 40]
    set ports {}
    for {set p 0} {$p < 50} {incr p} {
        lappend ports [list bit$p [list [expr {24 + 48 * ((13 * $p) % 40)}]] {1}]
    }
    set result [pinplan::assign::match $ports $sites -tile 10 -size 3 -stride 2]
    check_assignment $result $ports $sites
    set last {}
    for {set p 40} {$p < 50} {incr p} {
        lappend last bit$p
    }
    expect [dict get $result unplaced] $last "unplaced"
}

# Tiers

test "tiers" {
    set thresholds {0.0 0.1}
    foreach {kind slack tier} {
        fixed      {}    0
        dont_touch -0.5  0
        clock      {}    1
        reset      0.3   1
        through    -0.2  2
        through    0.0   3
        abutment   0.05  3
        chip       0.1   4
        through    0.5   4
        through    {}    4
    } {
        expect [pinplan::assign::tier $kind $slack $thresholds] $tier "tier of $kind at slack {$slack}"
    }
    expect [pinplan::assign::tier through -0.05 {-0.1 0.0 0.2}] 3 "tier with three thresholds"
    expect [pinplan::assign::tier through {} {-0.1 0.0 0.2}] 5 "untimed tier with three thresholds"
}

finish
