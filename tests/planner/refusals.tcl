# Refused inputs
source [file join [file dirname [info script]] common.tcl]

set bad [file join $cases planner_bad]
file mkdir $work

set refusals {
    rotation          "not supported"
    overlap           "overlap"
    gap               "gap"
    two_drivers       "drivers"
    inout             "inout"
    self_facing       "self-facing"
    track_grid        "track grid"
    fixed_disagree    "copies disagree"
    fixed_illegal     "illegal site"
    undefined_via     "undefined via VIA45_1_2_58_58"
    missing_port      "missing port"
    missing_port_lef  "missing port"
    missing_file      "cannot read"
    unknown_command   "rules:"
}

set on_stdout {}

# Runs a refused case and returns its error lines
proc refused_errors {name} {
    global bad work on_stdout
    set outdir [file join $work refused_$name]
    file delete -force $outdir
    set run [pinplan plan [file join $bad $name.tcl] $outdir]
    expect [dict get $run status] 1 "exit status, [run_detail $run]"
    set pattern {^pinplan: error:.*$}
    set errors [regexp -all -inline -line $pattern [dict get $run err]]
    if {[llength $errors] == 0} {
        set errors [regexp -all -inline -line $pattern [dict get $run out]]
        if {[llength $errors] > 0} {
            lappend on_stdout $name
        }
    }
    expect_true {[llength $errors] > 0} "no 'pinplan: error:' line, [run_detail $run]"
    expect_true {![file exists $outdir]} "the refused run wrote $outdir"
    expect [glob -nocomplain -directory $work refused_$name.tmp-*] {} "temporary folders left"
    return $errors
}

foreach {name text} $refusals {
    test "refuses $name" {
        set matched 0
        set errors [refused_errors $name]
        foreach line $errors {
            if {[string first $text $line] >= 0} {
                set matched 1
            }
        }
        expect_true {$matched} "no error line contains '$text': [lindex $errors 0]"
    }
}

# Clock arrivals, each refusal with the words that one error line must hold

test "accepts clock arrivals of two masters on one clock and two clocks of one master" {
    set outdir [file join $work accepted_clock_arrival_row]
    file delete -force $outdir
    set run [pinplan plan [file join $cases clock_arrival row rules.tcl] $outdir]
    expect [dict get $run status] 0 "exit status, [run_detail $run]"
}

set clock_arrival_refusals {
    clock_arrival_no_earliest        {{-earliest\M}}
    clock_arrival_no_reference       {{-reference\M}}
    clock_arrival_negative_earliest  {{-earliest\M} {\mnegative\M}}
    clock_arrival_negative_reference {{-reference\M} {\mnegative\M}}
    clock_arrival_word               {{\m20ps\M}}
    clock_arrival_reference_word     {{\mnone\M}}
    clock_arrival_unknown_master     {{\mhub\M}}
    clock_arrival_twice              {{\mleaf\M} {\mvclk\M} {\mtwice\M}}
    clock_arrival_unknown_option     {{-latest\M}}
    clock_arrival_no_clock           {{\mclock\M} {\moptions\M}}
    clock_arrival_bare               {{\mclock\M}}
}

foreach {name patterns} $clock_arrival_refusals {
    set patterns [linsert $patterns 0 {\mrules:} {\mclock_arrival\M}]
    test "refuses $name" {
        set matched 0
        set errors [refused_errors $name]
        foreach line $errors {
            set all 1
            foreach pattern $patterns {
                if {![regexp -- $pattern $line]} {
                    set all 0
                }
            }
            if {$all} {
                set matched 1
            }
        }
        expect_true {$matched} "no error line matches all of {$patterns}: [lindex $errors 0]"
    }
}

test "error lines go to standard error" {
    expect $on_stdout {} "refusals whose error line is on standard output only"
}

# Command line

test "wrong command line" {
    foreach arguments {{} {plan} {plan only_rules} {unknown a b}} {
        set run [pinplan {*}$arguments]
        expect [dict get $run status] 2 "exit status of 'pinplan $arguments'"
    }
}

finish
