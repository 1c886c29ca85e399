# Netlist drops on the two-by-two chip: kept pins, moved pins and their
# reasons, re-hardening, the drop change list and refused drops
source [file join [file dirname [info script]] common.tcl]

set plain [file join $cases planner twobytwo rules.tcl]
set dropped [file join $cases planner twobytwo_drop rules.tcl]
set drop_cases [file join $cases drop]
file mkdir $work

proc drop_or_fail {rules previous outdir} {
    file delete -force $outdir
    set run [pinplan drop $rules $previous $outdir]
    if {[dict get $run status] != 0} {
        error "drop failed, [run_detail $run]"
    }
    return $run
}

# Sites of every master port in a plan folder, master/port -> site
proc sites_of {plan} {
    set sites {}
    foreach row [read_csv [file join $plan pins.csv]] {
        dict set sites "[dict get $row master]/[dict get $row port]" \
            [list [dict get $row side] [dict get $row layer] [dict get $row offset]]
    }
    return $sites
}

proc reasons_of {plan} {
    set reasons {}
    foreach row [read_csv [file join $plan pins.csv]] {
        dict set reasons "[dict get $row master]/[dict get $row port]" [dict get $row reason]
    }
    return $reasons
}

proc expect_refused {rules previous text what} {
    global work
    set outdir [file join $work drop_refused]
    file delete -force $outdir
    set run [pinplan drop $rules $previous $outdir]
    expect [dict get $run status] 1 "exit status of $what, [run_detail $run]"
    expect_true {[string first $text [dict get $run err]] >= 0} "$what: no '$text' in [run_detail $run]"
    expect_true {[regexp -line {^pinplan: error:} [dict get $run err]]} "$what: no 'pinplan: error:' line"
    expect_true {![file exists $outdir]} "$what wrote $outdir"
    expect [glob -nocomplain -directory $work drop_refused.tmp-*] {} "temporary folders of $what"
}

set earlier [file join $work drop_earlier]
if {[catch {plan_or_fail $plain $earlier} message]} {
    puts "FAIL drop earlier plan: $message"
    exit 1
}
set drop [file join $work drop_plain]
if {[catch {drop_or_fail $dropped $earlier $drop} message]} {
    puts "FAIL drop of two debug ports: $message"
    exit 1
}
puts "PASS drop of two debug ports"

test "drop keeps every earlier pin" {
    set before [sites_of $earlier]
    set after [sites_of $drop]
    dict for {key site} $before {
        expect [dict get $after $key] $site "site of $key"
    }
    expect [lsort [lmap key [dict keys $after] {expr {[dict exists $before $key] ? [continue] : $key}}]] \
        {{l2slice/debug_out[0]} {l2slice/debug_out[1]}} "new ports"
}

test "drop quotes the earlier sites" {
    foreach row [read_csv [file join $drop pins.csv]] {
        set key "[dict get $row master]/[dict get $row port]"
        if {[string match l2slice/debug_out* $key]} {
            expect [dict get $row previous] {} "previous of $key"
        } else {
            expect [dict get $row previous] "[dict get $row side] [dict get $row layer] [dict get $row offset]" \
                "previous of $key"
        }
    }
    foreach row [read_csv [file join $earlier pins.csv]] {
        expect [dict get $row previous] {} "previous in a plan"
    }
}

test "drop lists only the changed master" {
    expect [read_text [file join $drop reharden.txt]] "l2slice netlist changed, 2 pins added\n" "reharden.txt"
    foreach name {core.v core.lef core.pins.def core.budget.sdc core.judge.sdc} {
        expect_true {[read_text [file join $drop $name]] eq [read_text [file join $earlier $name]]} \
            "$name differs from the earlier plan"
    }
}

test "drop change list replays on the earlier plan" {
    set replay [file join $work drop_replay]
    file delete -force $replay
    set run [pinplan replay $dropped [file join $drop drop.tcl] $replay -previous $earlier]
    expect [dict get $run status] 0 "replay, [run_detail $run]"
    set names [lsort [glob -tails -directory $replay *]]
    expect_true {"changes.tcl" in $names && "reharden.txt" in $names} "replay wrote $names"
    foreach name $names {
        expect_true {[read_text [file join $replay $name]] eq [read_text [file join $drop $name]]} "replay differs in $name"
    }
}

test "drop change list holds the difference" {
    set lines [split [string trim [read_text [file join $drop drop.tcl]]] \n]
    expect [lindex $lines 0] "pinplan_drop 1" "first line"
    expect_true {[regexp {^base \d+ \d+$} [lindex $lines 1]]} "base line [lindex $lines 1]"
    set added [lsearch -all -inline -glob $lines "add pin *"]
    expect [llength $added] 2 "added pins"
    expect [llength [lsearch -all -inline -glob $lines "remove pin *"]] 0 "removed pins"
}

test "drop gives equal bytes for equal inputs" {
    set again [file join $work drop_again]
    drop_or_fail $dropped $earlier $again
    foreach name {changes.tcl drop.tcl top.v top.def l2slice.v l2slice.pins.def} {
        expect_true {[read_text [file join $again $name]] eq [read_text [file join $drop $name]]} "$name differs"
    }
}

test "drop of unchanged netlists changes no file" {
    set same [file join $work drop_same]
    drop_or_fail $plain $earlier $same
    expect [read_text [file join $same reharden.txt]] "" "reharden.txt"
    foreach name {core.v core.lef core.pins.def l2slice.v l2slice.lef l2slice.pins.def top.v top.def top.sdc} {
        expect_true {[read_text [file join $same $name]] eq [read_text [file join $earlier $name]]} "$name differs"
    }
}

test "pin on a blocked site moves with its reason" {
    set blocked [file join $work drop_blocked]
    drop_or_fail [file join $drop_cases twobytwo_blockage.tcl] $earlier $blocked
    set before [sites_of $earlier]
    set after [sites_of $blocked]
    set reasons [reasons_of $blocked]
    expect_true {[dict get $after l2slice/uncore_clk] ne [dict get $before l2slice/uncore_clk]} "uncore_clk stayed"
    expect [dict get $reasons l2slice/uncore_clk] "moved: its site is no longer legal" "reason of uncore_clk"
    dict for {key site} $before {
        if {$key eq "l2slice/uncore_clk"} continue
        expect [dict get $after $key] $site "site of $key"
    }
    expect_true {[string match "*l2slice/uncore_clk  N M5 2.136 -> *moved: its site is no longer legal*" \
        [read_text [file join $blocked report.txt]]]} "report.txt lacks the moved pin"
    expect [read_text [file join $blocked reharden.txt]] "l2slice netlist changed, 1 pins moved, 2 pins added\n" \
        "reharden.txt"
}

test "new fixed pin takes a kept pin's site" {
    set fixed [file join $work drop_fixed]
    drop_or_fail [file join $drop_cases twobytwo_fixed.tcl] $earlier $fixed
    set reasons [reasons_of $fixed]
    expect [dict get $reasons l2slice/mem_req] "moved: its site is held by a fixed pin" "reason of mem_req"
    expect [dict get $reasons l2slice/mem_resp] "moved: its fixed site changed" "reason of mem_resp"
    expect [dict get [sites_of $fixed] l2slice/mem_resp] {N M5 3.480} "site of mem_resp"
    expect [changes_lines $fixed fixed] {{fixed l2slice mem_resp}} "fixed lines"
}

# Refused drops
test "refuses a removed fixed pin" {
    set with_fixed [file join $work drop_with_fixed]
    plan_or_fail [file join $drop_cases twobytwo_fixed.tcl] $with_fixed
    expect_refused $dropped $with_fixed "removed fixed pin" "a drop without the fixed pin"
}

test "refuses a changed footprint" {
    set copy [copy_plan $earlier drop_footprint]
    set path [file join $copy l2slice.pins.def]
    write_text $path [string map {"( 5184 8640 )" "( 5184 9504 )"} [read_text $path]]
    expect_refused $dropped $copy "footprint" "a drop on another footprint"
}

test "refuses a changed floorplan" {
    set copy [copy_plan $earlier drop_floorplan]
    set path [file join $copy top.def]
    write_text $path [string map {"- s0 l2slice + PLACED ( 5184 8640 ) N" "- s0 l2slice + PLACED ( 5184 8640 ) FN"} \
        [read_text $path]]
    expect_refused $dropped $copy "floorplan changed" "a drop on a turned instance"
}

test "refuses an earlier change list of format 1" {
    set copy [copy_plan $earlier drop_format]
    set path [file join $copy changes.tcl]
    set lines [lmap line [split [read_text $path] \n] {
        expr {[lindex $line 0] in {netlist fixed route} ? [continue] : $line}
    }]
    write_text $path [join [lreplace $lines 0 0 "pinplan_changes 1"] \n]
    expect_refused $dropped $copy "format 1" "a drop on a format 1 plan"
}

test "refuses an earlier folder without a change list" {
    set copy [copy_plan $earlier drop_missing]
    file delete [file join $copy changes.tcl]
    expect_refused $dropped $copy "cannot read" "a drop on a folder without changes.tcl"
}

test "replay refuses a drop change list made against another plan" {
    set copy [copy_plan $earlier drop_other]
    set path [file join $copy changes.tcl]
    write_text $path "[read_text $path]pin core extra N M5 0\n"
    set outdir [file join $work drop_replay_refused]
    file delete -force $outdir
    set run [pinplan replay $dropped [file join $drop drop.tcl] $outdir -previous $copy]
    expect [dict get $run status] 1 "exit status, [run_detail $run]"
    expect_true {[string first "does not apply" [dict get $run err]] >= 0} "message, [run_detail $run]"
    expect_true {![file exists $outdir]} "replay wrote $outdir"
    set run [pinplan replay $dropped [file join $drop drop.tcl] $outdir]
    expect [dict get $run status] 1 "exit status without -previous, [run_detail $run]"
    expect_true {[string first "drop change list" [dict get $run err]] >= 0} "message, [run_detail $run]"
}

finish
