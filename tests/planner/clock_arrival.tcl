# Clock arrivals in the hold floors of the budgeted two-by-two chip
source [file join [file dirname [info script]] common.tcl]

set arrival_cases [file join $cases clock_arrival]
file mkdir $work

# Floors of the plan without clock arrivals, each as master, port, clock
# and launching master. The slice drives every core floor and the core
# every slice floor.
set expected_floors {
    core cfg_in uncore_clk l2slice
    core {home_resp[0]} uncore_clk l2slice
    core {home_resp[1]} uncore_clk l2slice
    core {home_resp[2]} uncore_clk l2slice
    core {home_resp[3]} uncore_clk l2slice
    l2slice {home_req[0]} core_clk core
    l2slice {home_req[1]} core_clk core
    l2slice {home_req[2]} core_clk core
    l2slice {home_req[3]} core_clk core
}

# Printed floors are rounded up to 0.001 ns, so a difference of two of
# them lies within 0.001 ns of the difference of their exact values.
set rounding 0.0011

# Plans

set plans {}
foreach {name rules} [list \
    base              [file join $cases drop twobytwo_budget rules.tcl] \
    trees             [file join $arrival_cases trees rules.tcl] \
    short_launch      [file join $arrival_cases short_launch rules.tcl] \
    one_side          [file join $arrival_cases one_side rules.tcl] \
    wide_margin       [file join $arrival_cases wide_margin rules.tcl] \
    wide_margin_trees [file join $arrival_cases wide_margin_trees rules.tcl] \
] {
    test "plans the budgeted two-by-two chip: $name" {
        set outdir [file join $work clock_arrival_$name]
        plan_or_fail $rules $outdir
        dict set plans $name [dict create folder $outdir rules $rules]
    }
}

proc plan_folder {name} {
    global plans
    if {![dict exists $plans $name]} {
        error "no plan $name"
    }
    dict get $plans $name folder
}

# Clock arrivals written in a case's own rules file (not in the files it
# sources), master -> clock -> {earliest reference}
proc rules_arrivals {name} {
    global plans
    if {![dict exists $plans $name]} {
        error "no plan $name"
    }
    set arrivals {}
    foreach line [split [read_text [dict get $plans $name rules]] \n] {
        if {[lindex $line 0] ne "clock_arrival"} {
            continue
        }
        lassign $line - master clock
        set options [lrange $line 3 end]
        dict set arrivals $master $clock [list [dict get $options -earliest] [dict get $options -reference]]
    }
    return $arrivals
}

# The -hold_margin of the interface_budget line in a rules file
proc rules_hold_margin {path} {
    foreach line [split [read_text $path] \n] {
        if {[lindex $line 0] eq "interface_budget"} {
            return [dict get [lrange $line 1 end] -hold_margin]
        }
    }
    error "[file tail $path] has no interface_budget line"
}

# The term T of a case, or "" where a master has no arrival of the clock
proc case_term {name launch capture clock} {
    set arrivals [rules_arrivals $name]
    if {![dict exists $arrivals $launch $clock] || ![dict exists $arrivals $capture $clock]} {
        return ""
    }
    expr {[lindex [dict get $arrivals $launch $clock] 0] - [lindex [dict get $arrivals $capture $clock] 1]}
}

# Min entries of the change list, {master port} -> {value clock reason}
proc floors_of {name} {
    set floors {}
    foreach line [changes_lines [plan_folder $name] port_budget] {
        lassign $line - master port direction bound value clock reason
        if {$bound ne "min"} {
            continue
        }
        if {[dict exists $floors [list $master $port]]} {
            error "$name: changes.tcl has two min entries of $master/$port"
        }
        if {![string is double -strict $value] || $value <= 0} {
            error "$name: changes.tcl gives $master/$port the min entry $value"
        }
        dict set floors [list $master $port] [list $value $clock $reason]
    }
    return $floors
}

# A comment carries a min budget's reason, and the line after it names the
# port and the clock. Ports can share a reason, so every such comment counts.
proc expect_fragment_reason {path port clock reason} {
    set lines [split [read_text $path] \n]
    set comments 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [string trimleft [lindex $lines $i]]
        if {![string match #* $line] || [string first $reason $line] < 0} {
            continue
        }
        incr comments
        foreach next [lrange $lines $i+1 end] {
            if {[string trim $next] ne "" && ![string match #* [string trimleft $next]]} {
                break
            }
        }
        if {[string first $port $next] >= 0 && [regexp {\mmin\M} $next] && [string first $clock $next] >= 0} {
            return
        }
    }
    if {$comments == 0} {
        error "no comment of [file tail $path] holds the reason '$reason'"
    }
    error "no comment of [file tail $path] with the reason '$reason' is followed by the min budget of $port"
}

# Report lines of a master's raised port
proc report_floor_lines {name master port} {
    set lines {}
    foreach line [split [read_text [file join [plan_folder $name] report.txt]] \n] {
        if {[catch {lrange $line 0 1} head]} {
            continue
        }
        if {$head eq [list $master $port] && [regexp {\mmin\M} $line]} {
            lappend lines $line
        }
    }
    return $lines
}

# The change list, both fragments and the report agree on the floors of
# a plan, and a port without a floor has a min budget in none of them
proc expect_floors_written {name} {
    global expected_floors
    set folder [plan_folder $name]
    set floors [floors_of $name]
    foreach master {core l2slice} {
        foreach fragment [list $master.budget.sdc $master.judge.sdc] {
            set path [file join $folder $fragment]
            set written {}
            foreach entry [concat {*}[lmap call [recorded_calls $path] {lindex $call 0}]] {
                lassign $entry direction bound port value clock
                if {$bound eq "min"} {
                    dict set written $port [list [expr {$value / 1000.0}] $clock]
                }
            }
            dict for {key floor} $floors {
                lassign $key floor_master port
                if {$floor_master ne $master} {
                    continue
                }
                lassign $floor value clock reason
                if {![dict exists $written $port]} {
                    error "$name: $fragment lacks the min budget of $port"
                }
                near [lindex [dict get $written $port] 0] $value 1e-6 "$name: min budget of $port in $fragment"
                expect [lindex [dict get $written $port] 1] $clock "$name: clock of the min budget of $port in $fragment"
                expect_fragment_reason $path $port $clock $reason
                dict unset written $port
            }
            expect [dict keys $written] {} "$name: ports of $fragment with a min budget that changes.tcl lacks"
        }
    }
    foreach {master port clock launch} $expected_floors {
        set lines [report_floor_lines $name $master $port]
        if {![dict exists $floors [list $master $port]]} {
            expect $lines {} "$name: report lines of the unraised $master/$port"
            continue
        }
        lassign [dict get $floors [list $master $port]] value clock reason
        expect [llength $lines] 1 "$name: report lines of the floor of $master/$port"
        set line [lindex $lines 0]
        expect_true {[string first [format %.3f $value] $line] >= 0} "$name: report line of $master/$port lacks $value: $line"
        expect_true {[string first $reason $line] >= 0} "$name: report line of $master/$port lacks its reason: $line"
    }
}

proc mentions_trees {reason} {
    expr {[string first "clock trees" $reason] >= 0}
}

# Each floor into the masters against the floor of the base plan moved by
# the case's term, where it is above 0. Returns the ports left unraised.
proc expect_moved {name masters {margin_change 0.0}} {
    global expected_floors rounding
    set base [floors_of base]
    set floors [floors_of $name]
    set unraised {}
    foreach {master port clock launch} $expected_floors {
        if {$master ni $masters} {
            continue
        }
        set key [list $master $port]
        set term [case_term $name $launch $master $clock]
        set from_rules [expr {$term ne ""}]
        if {!$from_rules} {
            set term 0.0
        }
        set base_floor [lindex [dict get $base $key] 0]
        set expected [expr {$base_floor + $term - $margin_change}]
        if {$expected < -$rounding} {
            if {[dict exists $floors $key]} {
                error "$name: $master/$port is raised to [lindex [dict get $floors $key] 0] ns,\
                    its floor of about $expected ns is not above 0"
            }
            lappend unraised $port
            continue
        }
        if {$expected <= $rounding} {
            error "$name: the floor of $master/$port lies at 0 within the rounding, choose another term"
        }
        if {![dict exists $floors $key]} {
            error "$name: $master/$port is not raised, expected about $expected ns"
        }
        lassign [dict get $floors $key] value floor_clock reason
        expect $floor_clock $clock "$name: clock of the floor of $master/$port"
        if {abs($value - $expected) > $rounding} {
            error "$name: floor of $master/$port is $value ns, expected $base_floor ns moved by T = $term ns\
                and the margin by $margin_change ns"
        }
        if {$from_rules && ![mentions_trees $reason]} {
            error "$name: reason of the floor of $master/$port, with T = $term ns from the rules, names no clock trees: $reason"
        }
        if {!$from_rules && [mentions_trees $reason]} {
            error "$name: reason of the floor of $master/$port, with no T from the rules, names clock trees: $reason"
        }
        if {!$from_rules && $margin_change == 0.0} {
            expect [dict get $floors $key] [dict get $base $key] "$name: floor of $master/$port"
        }
    }
    foreach key [dict keys $floors] {
        if {[lindex $key 0] in $masters && [lsearch -exact [lmap {m p c l} $expected_floors {list $m $p}] $key] < 0} {
            error "$name: [join $key /] is raised, the plan without clock arrivals leaves it alone"
        }
    }
    return $unraised
}

# Cases

test "the plan without clock arrivals raises the floors that the cases move" {
    set floors [floors_of base]
    foreach {master port clock launch} $expected_floors {
        set key [list $master $port]
        expect_true {[dict exists $floors $key]} "base: $master/$port has no floor"
        expect [lindex [dict get $floors $key] 1] $clock "base: clock of the floor of $master/$port"
        expect_true {![mentions_trees [lindex [dict get $floors $key] 2]]} \
            "base: reason of $master/$port names clock trees: [lindex [dict get $floors $key] 2]"
    }
    expect [llength [dict keys $floors]] [expr {[llength $expected_floors] / 4}] "base: floors {[dict keys $floors]}"
    expect_floors_written base
}

test "floors move by T where both masters have the launching clock, and their reasons name the clock trees" {
    set term [case_term trees l2slice core uncore_clk]
    expect_true {$term ne "" && $term > 0.01} "trees: T of a slice response is {$term}"
    expect [expect_moved trees core] {} "trees: unraised ports"
    expect_floors_written trees
}

test "floors keep T = 0 where the capturing master lacks the launching clock" {
    expect [case_term trees core l2slice core_clk] "" "trees: T of a core request into the slice"
    expect_true {[dict exists [rules_arrivals trees] core core_clk]} "trees: the core has no arrival of core_clk"
    expect [expect_moved trees l2slice] {} "trees: unraised ports"
}

test "floors keep T = 0 where the launching master lacks the launching clock" {
    foreach {launch capture clock} {l2slice core uncore_clk core l2slice core_clk} {
        expect [case_term one_side $launch $capture $clock] "" "one_side: T from $launch to $capture"
        expect_true {[dict exists [rules_arrivals one_side] $capture $clock]} "one_side: $capture has no arrival of $clock"
    }
    expect [expect_moved one_side {core l2slice}] {} "one_side: unraised ports"
    expect_floors_written one_side
}

test "a negative T that takes floors to 0 or below leaves those ports unraised" {
    set term [case_term short_launch l2slice core uncore_clk]
    expect_true {$term ne "" && $term < 0} "short_launch: T of a slice response is {$term}"
    expect [expect_moved short_launch {core l2slice}] {cfg_in {home_resp[0]} {home_resp[1]} {home_resp[2]} {home_resp[3]}} \
        "short_launch: unraised ports"
    expect_floors_written short_launch
}

test "a positive T raises ports whose floors without it were at or below 0" {
    set margin_change [expr {[rules_hold_margin [file join $arrival_cases wide_margin rules.tcl]] -
        [rules_hold_margin [file join $cases drop twobytwo_budget rules.tcl]]}]
    set floors [floors_of wide_margin]
    expect [dict keys $floors] {} "wide_margin: raised ports"
    expect [expect_moved wide_margin {core l2slice} $margin_change] {cfg_in {home_resp[0]} {home_resp[1]} {home_resp[2]} {home_resp[3]}
        {home_req[0]} {home_req[1]} {home_req[2]} {home_req[3]}} "wide_margin: unraised ports"
    expect_floors_written wide_margin
    set term [case_term wide_margin_trees l2slice core uncore_clk]
    expect_true {$term ne "" && $term > 0} "wide_margin_trees: T of a slice response is {$term}"
    expect [expect_moved wide_margin_trees {core l2slice} $margin_change] {{home_req[0]} {home_req[1]} {home_req[2]} {home_req[3]}} \
        "wide_margin_trees: unraised ports"
    expect_floors_written wide_margin_trees
}

finish
