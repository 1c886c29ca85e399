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
    expect_true {[regexp {\nl2slice/uncore_clk N M5 2\.136 -> \S+ \S+ \S+ moved: its site is no longer legal\n} \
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

# Every pin that left its earlier site gives a moved: reason, and no other
proc expect_moved_reasons {plan} {
    foreach row [read_csv [file join $plan pins.csv]] {
        set where "[dict get $row instance]/[dict get $row port]"
        set previous [dict get $row previous]
        set moved [string match "moved: *" [dict get $row reason]]
        if {$previous ne "" && $previous ne "[dict get $row side] [dict get $row layer] [dict get $row offset]"} {
            expect_true {$moved} "$where moved from $previous with the reason '[dict get $row reason]'"
        } else {
            expect_true {!$moved} "$where stayed with the reason '[dict get $row reason]'"
        }
    }
}

proc report_has {plan pattern what} {
    expect_true {[regexp -line $pattern [read_text [file join $plan report.txt]]]} "report.txt lacks $what"
}

# Kept routes released for a dont_touch net: s1_to_s0 ran on the buffered
# core channels 2 and 3 in c0, which chain_east_out used in c1
set dont_touch_rules [file join $cases planner twobytwo_dont_touch rules.tcl]
set released [file join $work drop_released]
test "dont_touch drop releases the kept routes on its channels" {
    drop_or_fail $dont_touch_rules $earlier $released
    set nets [read_csv [file join $released nets.csv]]
    foreach bit {0 1} channel {4 5} {
        set row [net_row $nets "s1_to_s0\[$bit\]"]
        expect [dict get $row kind] dont_touch "kind of s1_to_s0\[$bit\]"
        expect [dict get $row channels] c0:feedthrough$channel "channels of s1_to_s0\[$bit\]"
        expect [dict get [net_row $nets "chain_east_out\[$bit\]"] channels] c1:feedthrough$channel \
            "channels of chain_east_out\[$bit\]"
    }
    expect [changes_lines $released channel] \
        {{channel core 0 S W 1} {channel core 1 S W 1} {channel core 4 S E 0} {channel core 5 S E 0}} "channel lines"
    expect [read_text [file join $released reharden.txt]] \
        "core 4 pins added, 4 pins removed, 2 feedthrough channels added, 2 feedthrough channels removed\n" "reharden.txt"
    report_has $released {^ +2  of them released for new connections$} "the released connections"
    expect_moved_reasons $released
    expect_check_pass $dont_touch_rules $released
}

test "released pin moves with its reason" {
    set rules [file join $drop_cases twobytwo_dont_touch_blockage.tcl]
    set outdir [file join $work drop_released_blocked]
    drop_or_fail $rules $earlier $outdir
    expect [dict get [reasons_of $outdir] {l2slice/east_out[0]}] "moved: released for l2slice/east_out\[0\]" \
        "reason of east_out\[0\]"
    expect_true {[dict get [sites_of $outdir] {l2slice/east_out[0]}] ne [dict get [sites_of $earlier] {l2slice/east_out[0]}]} \
        "east_out\[0\] stayed on its blocked site"
    report_has $outdir {^l2slice/east_out\[0\] S M7 4\.960 -> \S+ \S+ \S+ moved: released for l2slice/east_out\[0\]$} \
        "the released pin"
    expect_moved_reasons $outdir
    expect_check_pass $rules $outdir
}

# Replay against other netlists
proc expect_replay_refused {rules changes previous text what} {
    global work
    set outdir [file join $work drop_replay_netlist]
    file delete -force $outdir
    set arguments [list $rules $changes $outdir]
    if {$previous ne ""} { lappend arguments -previous $previous }
    set run [pinplan replay {*}$arguments]
    expect [dict get $run status] 1 "exit status of $what, [run_detail $run]"
    expect_true {[string first $text [dict get $run err]] >= 0} "$what: no '$text' in [run_detail $run]"
    expect_true {![file exists $outdir]} "$what wrote $outdir"
    expect [glob -nocomplain -directory $work drop_replay_netlist.tmp-*] {} "temporary folders of $what"
}

test "replay refuses a drop on the earlier netlists" {
    expect_replay_refused $plain [file join $drop drop.tcl] $earlier "netlist differs" "replay -previous with the earlier rules"
    expect_replay_refused $plain [file join $drop changes.tcl] {} "netlist differs" "replay of the drop's change list with the earlier rules"
}

test "replay refuses a pin of no port" {
    set lines [lmap line [split [read_text [file join $earlier changes.tcl]] \n] {
        expr {[lindex $line 0] in {netlist fixed route} ? [continue] : $line}
    }]
    set lines [lreplace $lines 0 0 "pinplan_changes 1"]
    set path [file join $work drop_format1.tcl]
    write_text $path [join $lines \n]
    set outdir [file join $work drop_format1]
    file delete -force $outdir
    set run [pinplan replay $plain $path $outdir]
    expect [dict get $run status] 0 "replay of format 1, [run_detail $run]"
    write_text $path "[join $lines \n]\npin l2slice {debug_out\[0\]} N M5 3000\n"
    expect_replay_refused $plain $path {} "not a port" "replay of a pin of no port"
}

# A new reset against kept pins: blockages leave the core's S side no free
# site near the home link, so the reset takes the site of the kept
# home_req[1], of tier 4, and the matching moves that
set reset_rules [file join $drop_cases twobytwo_reset rules.tcl]
set reset [file join $work drop_reset]
test "new reset takes the site of a nearer kept pin of a higher tier" {
    drop_or_fail $reset_rules $earlier $reset
    set pins [read_csv [file join $reset pins.csv]]
    foreach instance {c0 c1 s0 s1} {
        set row [pin_row $pins $instance home_rst_n]
        expect [dict get $row tier] 1 "tier of $instance/home_rst_n"
        expect "[dict get $row side] [dict get $row layer] [dict get $row offset]" {S M7 2.784} "site of $instance/home_rst_n"
        expect_true {[dict get $row reason] eq ""} "$instance/home_rst_n has the reason '[dict get $row reason]'"
        set row [pin_row $pins $instance {home_req[1]}]
        expect [dict get $row reason] "moved: displaced by core/home_rst_n of tier 1" "reason of $instance/home_req\[1\]"
        expect [dict get $row previous] {S M7 2.784} "previous of $instance/home_req\[1\]"
    }
    expect [read_text [file join $reset reharden.txt]] \
        "core netlist changed, 1 pins moved, 1 pins added\nl2slice netlist changed, 1 pins moved, 1 pins added\n" "reharden.txt"
    expect_moved_reasons $reset
    expect_check_pass $reset_rules $reset
}

# Renamed chip ports keep their routes and pins
set rename_rules [file join $drop_cases twobytwo_chip_rename rules.tcl]
set rename [file join $work drop_chip_rename]
test "renamed chip ports keep their routes and pins" {
    drop_or_fail $rename_rules $earlier $rename
    expect [read_text [file join $rename reharden.txt]] "" "reharden.txt"
    report_has $rename {^ +0  connections routed afresh$} "no connection routed afresh"
    report_has $rename {^ +0  connections of the earlier plan removed$} "no connection removed"
    expect [sites_of $rename] [sites_of $earlier] "sites"
    foreach slice {s0 s1} {
        expect [lsearch -all -inline -glob [changes_lines $rename route] "route $slice/mem_req *"] \
            [list "route $slice/mem_req die/${slice}_mem_out {}"] "route of $slice/mem_req"
        expect_true {[regexp "\\n    - ${slice}_mem_out \\+ NET ${slice}_mem_out \[^;\]*FIXED" \
            [read_text [file join $rename top.def]]]} "top.def does not place ${slice}_mem_out"
    }
    expect_check_pass $rename_rules $rename
}

# A kept route that went around gives that as its reason
test "kept routes sent around say so in nets.csv" {
    set same [file join $work drop_same_nets]
    drop_or_fail $plain $earlier $same
    set around 0
    foreach row [read_csv [file join $earlier nets.csv]] {
        set after [lsearch -inline -exact -index 1 [lmap r [read_csv [file join $same nets.csv]] \
            {list [dict get $r net] "[dict get $r driver] [dict get $r sink]" [dict get $r reason]}] \
            "[dict get $row driver] [dict get $row sink]"]
        expect_true {$after ne ""} "nets.csv of the drop lacks [dict get $row driver] [dict get $row sink]"
        if {[dict get $row reason] eq ""} {
            expect [lindex $after 2] "" "reason of [dict get $row net]"
        } else {
            incr around
            expect [lindex $after 2] "kept from the earlier plan" "reason of [dict get $row net]"
        }
    }
    expect_true {$around > 0} "no net of the earlier plan was sent around, so nothing was checked"
}

# Budgets: the earlier plan had the slice's home_resp[1] behind eight
# buffers, which left the core a small setup amount and a high hold floor
# there. The drop takes them out and changes only the slice's netlist, so
# the core's fresh budgets are stricter and it is listed.
set budget_rules [file join $drop_cases twobytwo_budget rules.tcl]
test "stricter fresh budgets list an unchanged master" {
    set slow [file join $work drop_budget_slow]
    plan_or_fail [file join $drop_cases twobytwo_budget_slow rules.tcl] $slow
    set fresh [file join $work drop_budget_fresh]
    plan_or_fail $budget_rules $fresh
    set outdir [file join $work drop_budget]
    drop_or_fail $budget_rules $slow $outdir
    expect [read_text [file join $outdir reharden.txt]] "core budgets changed\nl2slice netlist changed\n" "reharden.txt"
    foreach command {budget port_budget} {
        expect [lsearch -all -inline -glob [changes_lines $outdir $command] "$command core *"] \
            [lsearch -all -inline -glob [changes_lines $fresh $command] "$command core *"] "$command lines of core"
    }
    set floors [lmap line [changes_lines $slow port_budget] {
        expr {[lrange $line 1 4] eq {core {home_resp[1]} input min} ? [lindex $line 5] : [continue]}
    }]
    set fresh_floors [lmap line [changes_lines $outdir port_budget] {
        expr {[lrange $line 1 4] eq {core {home_resp[1]} input min} ? [lindex $line 5] : [continue]}
    }]
    expect_true {[llength $floors] == 1 && [llength $fresh_floors] == 1 && [lindex $fresh_floors 0] < [lindex $floors 0]} \
        "hold floors of core/home_resp\[1\] are {$floors} before and {$fresh_floors} after"
    expect_true {[read_text [file join $outdir core.budget.sdc]] eq [read_text [file join $fresh core.budget.sdc]]} \
        "core.budget.sdc differs from a fresh plan's"
}

# Stricter budgets, one rule at a time against the same earlier lines
load_planner
set earlier_budgets {
    budgets {{core 0 0.100} {l2slice 1 0.010}}
    port_budgets {{core a input max 0.050 * r} {core b input min 0.040 clk r}}
}
set max_a {core a input max 0.050 * r}
set min_b {core b input min 0.040 clk r}
foreach {what budgets port_budgets stricter} [list \
    "the same budgets"                {{core 0 0.100}} [list $max_a $min_b] 0 \
    "a larger channel budget"         {{core 0 0.101}} [list $max_a $min_b] 0 \
    "a smaller channel budget"        {{core 0 0.099}} [list $max_a $min_b] 1 \
    "a new channel budget"            {{core 0 0.100} {core 1 0.500}} [list $max_a $min_b] 1 \
    "no channel budget"               {} [list $max_a $min_b] 0 \
    "a smaller setup amount"          {{core 0 0.100}} [list {core a input max 0.049 * r} $min_b] 0 \
    "a larger setup amount"           {{core 0 0.100}} [list {core a input max 0.051 * r} $min_b] 1 \
    "a new setup amount"              {{core 0 0.100}} [list $max_a $min_b {core c output max 0.001 * r}] 1 \
    "no setup amount"                 {{core 0 0.100}} [list $min_b] 0 \
    "a higher hold floor"             {{core 0 0.100}} [list $max_a {core b input min 0.041 clk r}] 0 \
    "a lower hold floor"              {{core 0 0.100}} [list $max_a {core b input min 0.039 clk r}] 1 \
    "a hold floor on another clock"   {{core 0 0.100}} [list $max_a {core b input min 0.040 other r}] 1 \
    "no hold floor"                   {{core 0 0.100}} [list $max_a] 1 \
    "a new hold floor"                {{core 0 0.100}} [list $max_a $min_b {core d input min 0.010 clk r}] 0 \
    "another master's budgets"        {{core 0 0.100} {l2slice 1 0.001}} [list $max_a $min_b] 0 \
] {
    test "stricter budgets: $what" {
        set fresh [dict create budgets $budgets port_budgets $port_budgets]
        expect [pinplan::pass::stricter_budgets core $earlier_budgets $fresh] $stricter "stricter_budgets"
    }
}

finish
