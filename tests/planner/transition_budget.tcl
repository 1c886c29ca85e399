# Transition limit in the budget fragments of the row case
source [file join [file dirname [info script]] common.tcl]

set plain_rules [file join $cases planner_unit row rules.tcl]
set rules [file join $cases planner_unit transition_budget rules.tcl]
set ns_rules [file join $cases planner_unit transition_budget rules_ns.tcl]
set plain [file join $work transition_plain]
set limited [file join $work transition_limited]
set limited_ns [file join $work transition_limited_ns]
set leaf_rules [file join $cases planner_unit transition_budget rules_leaf.tcl]
set both_rules [file join $cases planner_unit transition_budget rules_both.tcl]
set limited_leaf [file join $work transition_limited_leaf]
set limited_both [file join $work transition_limited_both]
file mkdir $work

foreach {name rules_path plan} [list plain $plain_rules $plain limited $rules $limited \
        "limited ns" $ns_rules $limited_ns "limited leaf" $leaf_rules $limited_leaf \
        "limited both" $both_rules $limited_both] {
    if {[catch {plan_or_fail $rules_path $plan} message]} {
        puts "FAIL transition $name plan: $message"
        exit 1
    }
    puts "PASS transition $name plan"
}

proc budget_files {plan} {
    lsort [lmap path [glob -nocomplain -directory $plan *.budget.sdc] {file tail $path}]
}

proc fragment_files {plan} {
    lsort [lmap path [glob -nocomplain -directory $plan *.budget.sdc *.judge.sdc] {file tail $path}]
}

proc plan_files {plan} {
    lsort [lmap path [glob -nocomplain -directory $plan *] {file tail $path}]
}

proc same_file {plan reference name} {
    expr {[read_text [file join $plan $name]] eq [read_text [file join $reference $name]]}
}

proc transition_lines {text} {
    regexp -all -inline -line {^.*set_max_transition.*$} $text
}

# Returns the limit of the one set_max_transition line on the current design
proc transition_value {plan name} {
    set lines [transition_lines [read_text [file join $plan $name]]]
    if {[llength $lines] != 1} {
        error "$name has [llength $lines] set_max_transition lines"
    }
    set line [lindex $lines 0]
    if {![regexp {^\s*set_max_transition\s+(\S+)\s+\[current_design\]\s*$} $line whole value]} {
        error "$name limits no current design: $line"
    }
    return $value
}

# Budget fragments

test "every master has a budget fragment" {
    expect [budget_files $plain] {bridge.budget.sdc leaf.budget.sdc} "budget fragments without the rule"
    expect [budget_files $limited] {bridge.budget.sdc leaf.budget.sdc} "budget fragments with the rule"
}

# Without this the comparison below would cover little more than a title line
test "bridge fragment holds its channel constraints" {
    set text [read_text [file join $plain bridge.budget.sdc]]
    expect_true {[regexp -line {^set_max_delay } $text]} "bridge.budget.sdc has no set_max_delay"
    expect_true {[regexp -line {^\s*set_dont_touch } $text]} "bridge.budget.sdc has no set_dont_touch"
}

test "no transition limit without the rule" {
    foreach name [budget_files $plain] {
        set lines [transition_lines [read_text [file join $plain $name]]]
        expect $lines {} "set_max_transition lines of $name"
    }
}

test "one transition limit in each budget fragment" {
    foreach name [budget_files $limited] {
        set lines [transition_lines [read_text [file join $limited $name]]]
        expect [llength $lines] 1 "set_max_transition lines of $name"
    }
}

test "transition limit is on the current design" {
    foreach name [budget_files $limited] {
        transition_value $limited $name
    }
}

# ASAP7 Liberty times are in ps, so 0.28 ns is written as 280
test "transition limit is in the Liberty time unit" {
    foreach name [budget_files $limited] {
        expect [transition_value $limited $name] 280 "limit in $name"
    }
}

test "transition limit follows the first Liberty file" {
    foreach name [budget_files $limited_ns] {
        expect [transition_value $limited_ns $name] 0.28 "limit in $name with a first Liberty file in ns"
    }
}

test "rest of each budget fragment is unchanged" {
    foreach name [budget_files $limited] {
        set rest {}
        foreach line [split [read_text [file join $limited $name]] \n] {
            if {[string first set_max_transition $line] < 0} {
                lappend rest $line
            }
        }
        set expected [read_text [file join $plain $name]]
        expect_true {[join $rest \n] eq $expected} "$name without its limit differs from the plan without the rule"
    }
}

# The run times in report.txt differ from run to run, and the judge
# fragment carries the transition limit as the budget fragment does
test "other plan files are unchanged" {
    set names {}
    foreach path [glob -directory $plain *] {
        set name [file tail $path]
        if {$name ne "report.txt" && ![string match *.budget.sdc $name] && ![string match *.judge.sdc $name]} {
            lappend names $name
        }
    }
    foreach name [lsort $names] {
        expect_true {[read_text [file join $limited $name]] eq [read_text [file join $plain $name]]} \
            "$name differs with the rule"
    }
}

# Limit on listed masters only

test "every master has both fragments with -masters" {
    foreach plan [list $limited_leaf $limited_both] {
        expect [fragment_files $plan] {bridge.budget.sdc bridge.judge.sdc leaf.budget.sdc leaf.judge.sdc} \
            "fragments of [file tail $plan]"
    }
}

test "listed master carries one transition limit" {
    foreach name {leaf.budget.sdc leaf.judge.sdc} {
        expect [transition_value $limited_leaf $name] 280 "limit in $name"
        expect_true {[same_file $limited_leaf $limited $name]} \
            "$name differs from the plan with the limit on every master"
    }
}

test "unlisted master carries no transition limit" {
    foreach name {bridge.budget.sdc bridge.judge.sdc} {
        expect [transition_lines [read_text [file join $limited_leaf $name]]] {} "set_max_transition lines of $name"
        expect_true {[same_file $limited_leaf $plain $name]} "$name differs from the plan without the rule"
    }
}

test "other plan files do not depend on -masters" {
    expect [plan_files $limited_leaf] [plan_files $limited] "files of the plan with the leaf listed"
    foreach name [plan_files $limited] {
        if {$name eq "report.txt" || [string match *.budget.sdc $name] || [string match *.judge.sdc $name]} {
            continue
        }
        expect_true {[same_file $limited_leaf $limited $name]} \
            "$name differs from the plan with the limit on every master"
    }
}

test "listing both masters equals no -masters" {
    expect [plan_files $limited_both] [plan_files $limited] "files of the plan with both masters listed"
    foreach name [plan_files $limited] {
        if {$name ne "report.txt"} {
            expect_true {[same_file $limited_both $limited $name]} "$name differs with both masters listed"
        }
    }
}

# Replay

# With no interface budget the judge fragment has nothing to leave out
test "judge fragment equals the budget fragment" {
    foreach master {bridge leaf} {
        expect_true {[read_text [file join $limited $master.judge.sdc]] eq [read_text [file join $limited $master.budget.sdc]]} \
            "$master.judge.sdc differs from $master.budget.sdc"
    }
}

test "replay writes the same budget fragments" {
    set replayed [file join $work transition_replay]
    file delete -force $replayed
    set run [pinplan replay $rules [file join $limited changes.tcl] $replayed]
    expect [dict get $run status] 0 "replay exit status, [run_detail $run]"
    expect [budget_files $replayed] [budget_files $limited] "replayed budget fragments"
    foreach name [budget_files $limited] {
        expect_true {[read_text [file join $replayed $name]] eq [read_text [file join $limited $name]]} \
            "replayed $name differs"
    }
}

test "replay with -masters writes the same fragments" {
    set replayed [file join $work transition_replay_leaf]
    file delete -force $replayed
    set run [pinplan replay $leaf_rules [file join $limited_leaf changes.tcl] $replayed]
    expect [dict get $run status] 0 "replay exit status, [run_detail $run]"
    expect [fragment_files $replayed] [fragment_files $limited_leaf] "replayed fragments"
    foreach name [fragment_files $limited_leaf] {
        expect_true {[same_file $replayed $limited_leaf $name]} "replayed $name differs"
    }
}

# Refusals

proc expect_refused {rules name} {
    global work
    set outdir [file join $work refused_transition_$name]
    file delete -force $outdir
    set run [pinplan plan $rules $outdir]
    expect [dict get $run status] 1 "exit status, [run_detail $run]"
    set errors [regexp -all -inline -line {^pinplan: error:.*$} [dict get $run err]]
    expect_true {[llength $errors] > 0} "no 'pinplan: error:' line on standard error, [run_detail $run]"
    set line [lindex $errors 0]
    expect_true {[string first "rules:" $line] >= 0 && [string first "transition_budget" $line] >= 0} \
        "error line names no rules transition_budget: $line"
    expect_true {![file exists $outdir]} "the refused run wrote $outdir"
    expect [glob -nocomplain -directory $work refused_transition_$name.tmp-*] {} "temporary folders left"
}

set bad [file join $cases planner_bad]

foreach {name value} {zero 0 negative -0.28 word 0.28ns} {
    test "refuses a transition limit of $value" {
        expect_refused [file join $bad transition_budget_$name.tcl] $name
    }
}

foreach {name what} {
    no_master "-masters naming an instance, not a master"
    empty "an empty -masters list"
    option "an unknown option"
} {
    test "refuses a transition limit with $what" {
        expect_refused [file join $cases planner_unit transition_budget rules_$name.tcl] $name
    }
}

finish
