# Budget fragments of the two-by-two chip with bare and buffered channels
source [file join [file dirname [info script]] common.tcl]

set rules [file join $cases planner_unit budget_fragment rules.tcl]
set plan [file join $work budget_fragment]
file mkdir $work

if {[catch {plan_or_fail $rules $plan} message]} {
    puts "FAIL budget plan: $message"
    exit 1
}
puts "PASS budget plan"

if {![regexp -line {^\s*buffer_cell\s+\S+\s+-count\s+(\d+)} [read_text $rules] whole buffer_count]} {
    puts "FAIL budget rules: no buffer_cell -count in [file tail $rules]"
    exit 1
}

if {![regexp -line {^\s*transition_budget\s+(\S+)} [read_text $rules] whole transition_budget]} {
    puts "FAIL budget rules: no transition_budget in [file tail $rules]"
    exit 1
}

# The first Liberty file of the case is in ps
set time_unit 1000.0

# Plan contents

proc budget_masters {plan} {
    lsort [lmap path [glob -nocomplain -directory $plan *.budget.sdc] {
        string range [file tail $path] 0 end-[string length .budget.sdc]
    }]
}

proc channel_indices {plan master buffered} {
    set indices {}
    foreach line [changes_lines $plan channel] {
        lassign $line command channel_master index in_side out_side channel_buffered
        if {$channel_master eq $master && $channel_buffered == $buffered} {
            lappend indices $index
        }
    }
    return [lsort -integer $indices]
}

proc channel_budget {plan master index} {
    foreach line [changes_lines $plan budget] {
        lassign $line command budget_master budget_index delay
        if {$budget_master eq $master && $budget_index == $index} {
            return $delay
        }
    }
    error "changes.tcl has no budget for $master feedthrough$index"
}

proc expected_buffers {plan master} {
    global buffer_count
    set names {}
    foreach index [channel_indices $plan $master 1] {
        for {set j 0} {$j < $buffer_count} {incr j} {
            lappend names feedthrough${index}_buffer$j
        }
    }
    return [lsort $names]
}

proc expected_ports {plan master} {
    set names {}
    foreach index [concat [channel_indices $plan $master 0] [channel_indices $plan $master 1]] {
        lappend names feedthrough${index}_in feedthrough${index}_out
    }
    return [lsort $names]
}

# Channel nets as the netlist section names them
proc expected_nets {plan master} {
    global buffer_count
    set names [expected_ports $plan $master]
    foreach index [channel_indices $plan $master 1] {
        for {set j 0} {$j < $buffer_count - 1} {incr j} {
            lappend names feedthrough${index}_net$j
        }
    }
    return [lsort $names]
}

# Ports, nets, cell instances and their connected nets of the master module
proc netlist_names {path master} {
    set text [read_text $path]
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*.*?\*/} $text "" text
    if {![regexp -indices "\\mmodule\\s+$master\\s*\\(" $text start]} {
        error "[file tail $path] has no module $master"
    }
    set end [string first endmodule $text [lindex $start 1]]
    if {$end < 0} {
        error "[file tail $path] module $master has no endmodule"
    }
    set body [string range $text [lindex $start 1]+1 $end-1]
    set names [dict create ports {} nets {} cells {} connections {}]
    foreach statement [lrange [split $body \;] 1 end] {
        set statement [string trim $statement]
        if {[regexp {^(input|output|inout|wire)\s+(\[[^\]]*\]\s*)?(.*)$} $statement whole kind range list]} {
            foreach name [split $list ,] {
                set name [string trim $name]
                dict lappend names nets $name
                if {$kind ne "wire"} {
                    dict lappend names ports $name
                }
            }
        } elseif {[regexp {^assign\M} $statement]} {
            continue
        } elseif {[regexp -indices {^\S+\s+(#\s*\(.*\)\s*)?([^\s(]+)\s*\(} $statement whole parameters instance]} {
            set pins [string range $statement [lindex $whole 1]+1 end]
            set instance [string range $statement {*}$instance]
            dict lappend names cells $instance
            set nets {}
            foreach {pin net} [regexp -all -inline {\.[^\s(]+\s*\(\s*([^()]*?)\s*\)} $pins] {
                lappend nets $net
            }
            dict set names connections $instance $nets
        } elseif {$statement ne ""} {
            error "[file tail $path] statement not understood: [string range $statement 0 60]"
        }
    }
    return $names
}

proc buffer_instances {names} {
    lsort [lsearch -all -inline -regexp [dict get $names cells] {^feedthrough\d+_buffer\d+$}]
}

proc channel_ports {names} {
    lsort [lsearch -all -inline -regexp [dict get $names ports] {^feedthrough\d+_(in|out)$}]
}

# Nets of the channels, read from the netlist: the channel ports' nets and
# every net on a channel buffer pin
proc netlist_channel_nets {names} {
    set nets [channel_ports $names]
    foreach instance [buffer_instances $names] {
        foreach net [dict get $names connections $instance] {
            if {$net ni [dict get $names nets]} {
                error "channel buffer $instance connects $net, which is no declared net"
            }
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

# Stub timer

# Sources a fragment in a fresh interpreter whose object commands know the
# names of the master netlist. Objects come back as kind:name, and every call
# of a constraint command is logged.
proc source_fragment {path master names with_dont_touch} {
    set timer [interp create]
    $timer eval {rename unknown ""}
    $timer eval [list set master $master]
    $timer eval [list array set known [list port [dict get $names ports] net [dict get $names nets] \
        cell [dict get $names cells]]]
    $timer eval {
        set calls {}
        set handed {}

        proc lookup {kind arguments} {
            global known handed
            if {[llength $arguments] == 0 || [string match -* [lindex $arguments end]]} {
                error "get_${kind}s without names"
            }
            foreach option [lrange $arguments 0 end-1] {
                if {$option ne "-hierarchical"} {
                    error "get_${kind}s option $option"
                }
            }
            set objects {}
            foreach pattern [lindex $arguments end] {
                if {[string match {*[*?]*} $pattern]} {
                    set found [lsearch -all -inline -glob $known($kind) $pattern]
                } else {
                    set found [lsearch -all -inline -exact $known($kind) $pattern]
                }
                if {$found eq ""} {
                    error "get_${kind}s: no $kind matches $pattern"
                }
                foreach name $found {
                    lappend objects $kind:$name
                }
            }
            lappend handed {*}$objects
            return $objects
        }

        proc get_ports {args} {lookup port $args}
        proc get_nets {args} {lookup net $args}
        proc get_cells {args} {lookup cell $args}

        proc current_design {args} {
            global master handed
            if {$args ne ""} {
                error "current_design given $args"
            }
            lappend handed design:$master
            return design:$master
        }

        proc set_max_transition {args} {
            global calls
            lappend calls [list set_max_transition {*}$args]
        }

        proc set_max_delay {args} {
            global calls
            lappend calls [list set_max_delay {*}$args]
        }
    }
    if {$with_dont_touch} {
        $timer eval {
            proc set_dont_touch {args} {
                global calls
                lappend calls [list set_dont_touch {*}$args]
            }
        }
    }
    set status [catch {$timer eval [list source $path]} message]
    set result [dict create status $status message $message calls [$timer eval {set calls}] \
        handed [$timer eval {set handed}]]
    interp delete $timer
    return $result
}

proc master_netlist {plan master} {
    netlist_names [file join $plan $master.v] $master
}

proc fragment_path {plan master} {
    file join $plan $master.budget.sdc
}

proc sourced {plan master with_dont_touch} {
    set run [source_fragment [fragment_path $plan $master] $master [master_netlist $plan $master] $with_dont_touch]
    if {[dict get $run status] != 0} {
        set stub [expr {$with_dont_touch ? "a" : "no"}]
        error "$master.budget.sdc fails with $stub set_dont_touch: [dict get $run message]"
    }
    return $run
}

proc calls_of {run command} {
    lsearch -all -inline -index 0 -exact [dict get $run calls] $command
}

proc dont_touch_objects {run} {
    set objects {}
    foreach call [calls_of $run set_dont_touch] {
        lappend objects {*}[lindex $call 1]
    }
    return $objects
}

# Checks

proc check_comments {plan master} {
    set lines [split [read_text [fragment_path $plan $master]] \n]
    set previous ""
    foreach line $lines {
        if {[regexp {^\s*set_max_delay\M} $line]} {
            if {![regexp {^\s*#+(.*)$} $previous whole comment]} {
                error "$master.budget.sdc has no comment line above: $line"
            }
            set words [regexp -all {\S*[A-Za-z]\S*} $comment]
            if {$words < 3} {
                error "$master.budget.sdc comment of $words words above: $line"
            }
        }
        set previous $line
    }
}

proc check_dont_touch_names {plan master} {
    set names [master_netlist $plan $master]
    expect [buffer_instances $names] [expected_buffers $plan $master] "channel buffers in $master.v"
    expect [channel_ports $names] [expected_ports $plan $master] "channel ports in $master.v"
    set channel_nets [netlist_channel_nets $names]
    expect $channel_nets [expected_nets $plan $master] "channel nets in $master.v"
    set nets {}
    foreach object [dont_touch_objects [sourced $plan $master 1]] {
        if {[regexp {^cell:(.*)$} $object whole name]} {
            error "$master.budget.sdc holds cell $name"
        } elseif {[regexp {^net:(.*)$} $object whole name]} {
            lappend nets $name
        } else {
            error "$master.budget.sdc marks $object, which is not a net"
        }
    }
    expect [lsort $nets] $channel_nets "dont_touch nets of $master"
}

# Without the command every other constraint must still be applied
proc check_guard {plan master} {
    set bare [sourced $plan $master 0]
    set stubbed [sourced $plan $master 1]
    set others [lsearch -all -inline -not -index 0 -exact [dict get $stubbed calls] set_dont_touch]
    expect_true {[dict get $bare calls] eq $others} \
        "$master.budget.sdc without set_dont_touch applies {[dict get $bare calls]}, with it {$others}"
    set objects {}
    foreach call [calls_of $stubbed set_dont_touch] {
        if {[llength $call] != 2 && !([llength $call] == 3 && [lindex $call 2] in {true 1})} {
            error "$master.budget.sdc calls $call"
        }
        foreach object [lindex $call 1] {
            if {$object ni [dict get $stubbed handed]} {
                error "$master.budget.sdc marks $object, which no get_nets returned"
            }
            lappend objects $object
        }
    }
    set expected [lmap name [netlist_channel_nets [master_netlist $plan $master]] {string cat net: $name}]
    expect [lsort $objects] [lsort $expected] "set_dont_touch objects of $master"
}

proc check_max_delays {plan master} {
    global time_unit
    set seen {}
    foreach call [calls_of [sourced $plan $master 0] set_max_delay] {
        set values {}
        set ends [dict create -from {} -to {}]
        set arguments [lrange $call 1 end]
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set argument [lindex $arguments $i]
            if {[dict exists $ends $argument]} {
                incr i
                dict set ends $argument [lindex $arguments $i]
            } elseif {[string match -* $argument]} {
                error "$master.budget.sdc set_max_delay has $argument"
            } else {
                lappend values $argument
            }
        }
        set from [dict get $ends -from]
        set to [dict get $ends -to]
        if {[llength $values] != 1 || [llength $from] != 1 || [llength $to] != 1
                || ![regexp {^port:feedthrough(\d+)_in$} $from whole index]} {
            error "$master.budget.sdc has [lrange $call 0 end]"
        }
        expect $to port:feedthrough${index}_out "end of the set_max_delay from $from"
        expect [lindex $values 0] [expr {[channel_budget $plan $master $index] * $time_unit}] \
            "set_max_delay of feedthrough$index"
        lappend seen $index
    }
    expect [lsort -integer $seen] [channel_indices $plan $master 1] "channels with a set_max_delay in $master"
}

proc check_transition {plan master} {
    global time_unit transition_budget
    set calls [calls_of [sourced $plan $master 0] set_max_transition]
    expect [llength $calls] 1 "set_max_transition calls of $master"
    expect [lindex $calls 0] [list set_max_transition [expr {$transition_budget * $time_unit}] design:$master] \
        "set_max_transition of $master"
}

proc check_replay {plan replayed} {
    expect [budget_masters $replayed] [budget_masters $plan] "replayed budget fragments"
    foreach master [budget_masters $plan] {
        expect_true {[read_text [fragment_path $replayed $master]] eq [read_text [fragment_path $plan $master]]} \
            "replayed $master.budget.sdc differs"
    }
}

# Broken copies

# Copies the plan and rewrites the first match of a pattern in core.budget.sdc
proc broken {name pattern replacement} {
    global plan
    set copy [copy_plan $plan budget_$name]
    set path [fragment_path $copy core]
    set text [read_text $path]
    if {![regsub -line -- $pattern $text $replacement text]} {
        error "core.budget.sdc has no match for $pattern"
    }
    write_text $path $text
    return $copy
}

# Plan

set masters [budget_masters $plan]

test "every master has a budget fragment" {
    expect $masters {core l2slice} "masters with a budget fragment"
}

test "case has bare and buffered channels" {
    expect_true {[llength [channel_indices $plan core 0]] >= 2} "core has fewer than two bare-wire channels"
    expect_true {[llength [channel_indices $plan core 1]] >= 2} "core has fewer than two buffered channels"
    expect_true {$buffer_count > 2} "buffer count $buffer_count is the default"
}

test "every exception has a comment above it" {
    foreach master $masters {
        check_comments $plan $master
    }
}

test "dont_touch covers exactly the channel nets and no cell" {
    foreach master $masters {
        check_dont_touch_names $plan $master
    }
}

test "dont_touch is skipped without the command and given objects with it" {
    foreach master $masters {
        check_guard $plan $master
    }
}

test "one set_max_delay per buffered channel at its budget" {
    foreach master $masters {
        check_max_delays $plan $master
    }
}

test "transition limit on the current design" {
    foreach master $masters {
        check_transition $plan $master
    }
}

test "replay writes the same budget fragments" {
    set replayed [file join $work budget_fragment_replay]
    file delete -force $replayed
    set run [pinplan replay $rules [file join $plan changes.tcl] $replayed]
    expect [dict get $run status] 0 "replay exit status, [run_detail $run]"
    check_replay $plan $replayed
}

# Each check against a broken fragment

test "comment check catches a missing comment" {
    set copy [broken no_comment {^\s*#.*\n(\s*set_max_delay )} {\1}]
    expect_error {check_comments $copy core} "no comment line above" "comment check"
}

test "comment check catches a two-word comment" {
    set copy [broken short_comment {^\s*#.*(\n\s*set_max_delay )} {# feedthrough budget\1}]
    expect_error {check_comments $copy core} "comment of 2 words" "comment check"
}

test "dont_touch check catches a dropped net between buffers" {
    set copy [broken dropped_net {(get_nets \{[^\}]*) feedthrough\d+_net\d+} "\\1"]
    expect_error {check_dont_touch_names $copy core} "dont_touch nets of core" "dont_touch check"
}

test "dont_touch check catches a wrong net" {
    set copy [broken wrong_net {(get_nets \{[^\}]*) feedthrough\d+_out\}} "\\1 d0\}"]
    expect_error {check_dont_touch_names $copy core} "dont_touch nets of core" "dont_touch check"
}

test "dont_touch check catches a held buffer" {
    set copy [broken held_cell {^(\s*set_dont_touch \[get_nets .*)$} "\\1\n  set_dont_touch \[get_cells feedthrough*_buffer*\]"]
    expect_error {check_dont_touch_names $copy core} "holds cell feedthrough" "dont_touch check"
}

test "guard check catches an unguarded set_dont_touch" {
    set copy [broken unguarded {^if \{\[info commands set_dont_touch\] ne ""\} \{$} "if 1 \{"]
    expect_error {check_guard $copy core} "fails with no set_dont_touch" "guard check"
}

test "guard check catches a guard that skips other constraints" {
    set copy [broken early_return {^(\s*set_max_transition .*)$} \
        "\\1\nif {\[info commands set_dont_touch\] eq \"\"} return"]
    expect_error {check_guard $copy core} "without set_dont_touch applies" "guard check"
}

test "guard check catches names given for objects" {
    set copy [broken bare_names {set_dont_touch \[get_nets (\{[^\}]*\})\]} {set_dont_touch \1}]
    expect_error {check_guard $copy core} "which no get_nets returned" "guard check"
}

test "guard check catches a guard that never runs" {
    set copy [broken never {^if \{\[info commands set_dont_touch\] ne ""\} \{$} "if 0 \{"]
    expect_error {check_guard $copy core} "set_dont_touch objects of core" "guard check"
}

test "max_delay check catches swapped ports" {
    set copy [broken swapped {-from \[get_ports (\S+)\] -to \[get_ports (\S+)\]} {-from [get_ports \2] -to [get_ports \1]}]
    expect_error {check_max_delays $copy core} "has set_max_delay" "max_delay check"
}

test "max_delay check catches a wrong budget" {
    set copy [broken wrong_budget {^(\s*set_max_delay )\S+} {\17.000}]
    expect_error {check_max_delays $copy core} "set_max_delay of feedthrough" "max_delay check"
}

test "transition check catches the library limit" {
    set copy [broken library_limit {^(\s*set_max_transition )\S+} {\1320.000}]
    expect_error {check_transition $copy core} "set_max_transition of core" "transition check"
}

test "replay check catches an edited fragment" {
    set copy [broken edited {^(\s*set_max_delay .*)$} "\\1\n# stray line"]
    expect_error {check_replay $copy [file join $work budget_fragment_replay]} "replayed core.budget.sdc differs" \
        "replay check"
}

finish
