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

foreach {name text} $refusals {
    test "refuses $name" {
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
        set matched 0
        foreach line $errors {
            if {[string first $text $line] >= 0} {
                set matched 1
            }
        }
        expect_true {$matched} "no error line contains '$text': [lindex $errors 0]"
        expect_true {![file exists $outdir]} "the refused run wrote $outdir"
        expect [glob -nocomplain -directory $work refused_$name.tmp-*] {} "temporary folders left"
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
