# Three tiles in a row, the east one mirrored
source [file join [file dirname [info script]] common.tcl]

set rules [file join $cases planner_unit row rules.tcl]
set plan [file join $work row]
file mkdir $work

if {[catch {plan_or_fail $rules $plan} message]} {
    puts "FAIL row plan: $message"
    exit 1
}
puts "PASS row plan"

test "row plan folder" {
    foreach name {bridge.pins.def bridge.lef bridge.v bridge.budget.sdc leaf.pins.def leaf.lef leaf.v
            leaf.budget.sdc top.v top.def top.sdc changes.tcl reharden.txt report.txt pins.csv nets.csv} {
        expect_true {[file isfile [file join $plan $name]]} "$name was not written"
    }
    expect [glob -nocomplain -directory $work row.tmp-*] {} "temporary folders left"
}

set pins [read_csv [file join $plan pins.csv]]
set nets [read_csv [file join $plan nets.csv]]

test "row one site per master port" {
    expect_one_site_per_port $pins
}

test "row pin kinds" {
    expect_pin_kinds $pins $nets
}

test "pins.csv in fixed order" {
    set keys {}
    foreach row $pins {
        lappend keys [list [dict get $row master] [dict get $row port] [dict get $row instance]]
    }
    expect_true {$keys eq [lsort $keys]} "rows are not sorted by master, port and instance: [lrange $keys 0 5]"
}

# Channel of each net through b0, from the change list
proc channel_of {plan net} {
    foreach line [changes_lines $plan connect] {
        lassign $line command instance port top_net
        if {$instance eq "b0" && $top_net eq $net && [regexp {^feedthrough(\d+)_in$} $port whole index]} {
            return $index
        }
    }
    error "changes.tcl connects no channel input of b0 to $net"
}

test "dont_touch net gets a bare-wire channel" {
    set index [channel_of $plan n_east]
    set channel [lsearch -all -inline -glob [changes_lines $plan channel] "channel bridge $index *"]
    expect [llength $channel] 1 "channel lines for feedthrough$index"
    expect [lrange [lindex $channel 0] 3 5] {W E 0} "sides and buffering of feedthrough$index"
    expect [dict get [net_row $nets n_east] kind] dont_touch "kind of n_east"
    expect_true {[string match *b0* [dict get [net_row $nets n_east] channels]]} "n_east lists no channel in b0"
    expect [dict get [pin_row $pins l0 tx] tier] 0 "tier of l0/tx"
}

test "dont_touch channel has no cell" {
    set index [channel_of $plan n_east]
    set netlist [read_text [file join $plan bridge.v]]
    foreach port [list feedthrough${index}_in feedthrough${index}_out] {
        expect_true {[regexp "(input|output)\[^;\]*\\m$port\\M" $netlist]} "bridge.v does not declare $port"
        expect_true {![regexp "\\.\[A-Za-z0-9_\]+\\s*\\(\\s*$port\\s*\\)" $netlist]} "a cell pin connects to $port"
    }
    expect_true {![regexp "feedthrough${index}_buffer" $netlist]} "bridge.v has buffers on feedthrough$index"
    set assign "assign\\s+feedthrough${index}_out\\s*=\\s*feedthrough${index}_in\\s*;"
    expect_true {[regexp $assign $netlist]} "bridge.v does not assign feedthrough${index}_out from _in"
}

test "dont_touch channel is marked in the budget SDC" {
    set index [channel_of $plan n_east]
    set marked 0
    foreach line [split [read_text [file join $plan bridge.budget.sdc]] \n] {
        if {[string match *set_dont_touch* $line] && [string match *feedthrough${index}_* $line]} {
            incr marked
        }
        if {[string match *set_max_delay* $line] && [string match *feedthrough${index}_* $line]} {
            error "bare-wire channel feedthrough$index has a budget: $line"
        }
    }
    expect_true {$marked > 0} "bridge.budget.sdc has no set_dont_touch on feedthrough$index"
}

test "other channel is buffered and budgeted" {
    set index [channel_of $plan n_west]
    set channel [lsearch -all -inline -glob [changes_lines $plan channel] "channel bridge $index *"]
    expect [lrange [lindex $channel 0] 3 5] {E W 1} "sides and buffering of feedthrough$index"
    set netlist [read_text [file join $plan bridge.v]]
    foreach buffer [list feedthrough${index}_buffer0 feedthrough${index}_buffer1] {
        expect_true {[regexp "BUFx2_ASAP7_75t_R\\s+$buffer\\M" $netlist]} "bridge.v lacks $buffer"
    }
    set budget [read_text [file join $plan bridge.budget.sdc]]
    expect_true {[regexp "set_max_delay\[^\\n\]*feedthrough${index}_in\[^\\n\]*feedthrough${index}_out" $budget]} \
        "bridge.budget.sdc has no set_max_delay from feedthrough${index}_in to _out"
}

# The Liberty time unit is 1 ps, so row.sdc's period of 400 is 0.4 ns
test "channel budget in ns within the clock period" {
    set budgets [changes_lines $plan budget]
    expect [llength $budgets] 1 "budget lines"
    set delay [lindex $budgets 0 3]
    expect_true {$delay > 0 && $delay <= 0.4} "budget of $delay ns is beyond the clock period of 0.4 ns"
}

test "through nets are split in the top netlist" {
    set top [read_text [file join $plan top.v]]
    set east [channel_of $plan n_east]
    expect_true {[regexp "\\.feedthrough${east}_out\\s*\\(\\s*n_east_b0\\s*\\)" $top]} \
        "b0 does not drive n_east_b0 from feedthrough${east}_out"
    expect_true {[regexp {\.rx\s*\(\s*n_east_b0\s*\)} $top]} "no rx pin is on n_east_b0"
}

test "fixed pins stay" {
    foreach instance {l0 l1} {
        set row [pin_row $pins $instance ctl]
        expect [list [dict get $row side] [dict get $row layer] [dict get $row offset]] {N M5 1.224} \
            "site of $instance/ctl"
        expect [dict get $row tier] 0 "tier of $instance/ctl"
    }
}

test "facing pins meet" {
    set index [channel_of $plan n_east]
    expect [dict get [pin_row $pins b0 feedthrough${index}_in] offset] [dict get [pin_row $pins l0 tx] offset] \
        "offset of b0 feedthrough${index}_in against l0/tx"
    expect [dict get [pin_row $pins b0 feedthrough${index}_out] offset] [dict get [pin_row $pins l1 rx] offset] \
        "offset of b0 feedthrough${index}_out against l1/rx"
    expect [dict get [pin_row $pins l1 rx] side] E "master side of l1/rx"
}

test "bridge is marked for hardening" {
    expect_true {[regexp -line {^bridge \S} [read_text [file join $plan reharden.txt]]]} "reharden.txt lacks bridge"
}

# Check on the plan and on broken copies

test "check passes the plan" {
    expect_check_pass $rules $plan
}

test "check finds a pin off track" {
    set index [channel_of $plan n_east]
    set broken [copy_plan $plan row_off_track]
    move_pin [file join $broken bridge.pins.def] feedthrough${index}_in 0 24
    set run [check_plan $rules $broken]
    expect [dict get $run status] 3 "exit status"
    expect_true {"off_track" in [dict get $run violations]} "no off_track violation, [run_detail $run]"
}

# A pin of n_east moved four tracks faces no pin of its net, and neither does l0/tx
set index [channel_of $plan n_east]
set misaligned [copy_plan $plan row_misaligned]
move_pin [file join $misaligned bridge.pins.def] feedthrough${index}_in 0 192
set misaligned_run [check_plan $rules $misaligned]

test "check fails facing pins on different tracks" {
    expect [dict get $misaligned_run status] 3 "exit status, [run_detail $misaligned_run]"
    expect_true {[llength [dict get $misaligned_run violations]] > 0} "no violation, [run_detail $misaligned_run]"
}

test "check calls facing pins on different tracks misaligned" {
    expect_true {"misaligned" in [dict get $misaligned_run violations]} \
        "no misaligned violation, [run_detail $misaligned_run]"
}

test "check finds a cell on the dont_touch channel" {
    set index [channel_of $plan n_east]
    set broken [copy_plan $plan row_dont_touch]
    set path [file join $broken bridge.v]
    set netlist [read_text $path]
    set assign "assign\\s+feedthrough${index}_out\\s*=\\s*feedthrough${index}_in\\s*;"
    set cell "BUFx2_ASAP7_75t_R stray_buffer (.A(feedthrough${index}_in), .Y(feedthrough${index}_out));"
    expect [regsub $assign $netlist $cell netlist] 1 "assigns replaced"
    write_text $path $netlist
    set run [check_plan $rules $broken]
    expect [dict get $run status] 3 "exit status"
    expect_true {"dont_touch" in [dict get $run violations]} "no dont_touch violation, [run_detail $run]"
}

# Replay and refusal of an existing folder

test "replay gives the same files" {
    set replayed [file join $work row_replay]
    file delete -force $replayed
    set run [pinplan replay $rules [file join $plan changes.tcl] $replayed]
    expect [dict get $run status] 0 "replay exit status, [run_detail $run]"
    set names {}
    foreach path [glob -directory $plan *] {
        set name [file tail $path]
        if {$name ni {report.txt pins.csv nets.csv}} {
            lappend names $name
        }
    }
    foreach name [lsort $names] {
        expect_true {[read_text [file join $replayed $name]] eq [read_text [file join $plan $name]]} \
            "replayed $name differs"
    }
}

test "plan refuses an existing folder" {
    set before [read_text [file join $plan pins.csv]]
    set run [pinplan plan $rules $plan]
    expect [dict get $run status] 1 "exit status"
    set error_lines "[dict get $run err]\n[dict get $run out]"
    expect_true {[regexp -line {^pinplan: error:.*exists} $error_lines]} "no 'exists' error, [run_detail $run]"
    expect [read_text [file join $plan pins.csv]] $before "pins.csv after the refused run"
}

finish
