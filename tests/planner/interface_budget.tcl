# Interface budgets: arithmetic, merging, the port budget fragment in OpenSTA and refusals
source [file join [file dirname [info script]] common.tcl]
load_planner

set work [file join $root build planner_tests_interface tests]
file delete -force $work
file mkdir $work

proc expect_pair {pair output input tolerance what} {
    expect [llength $pair] 2 "length of $what {$pair}"
    near [lindex $pair 0] $output $tolerance "output amount of $what"
    near [lindex $pair 1] $input $tolerance "input amount of $what"
}

# Setup split

test "split of the worked example, copy c0" {
    expect_pair [pinplan::budget::split 0.010 0.620 0.410 0.02] 0.006 0.004 1e-3 "split c0"
}

test "split of the worked example, copy c2" {
    expect_pair [pinplan::budget::split -0.040 0.640 0.400 0.02] 0.037 0.023 1e-3 "split c2"
}

test "split shares the deficit by the path shares" {
    expect_pair [pinplan::budget::split -0.040 0.640 0.400 0.02] [expr {0.06 * 0.64 / 1.04}] \
        [expr {0.06 * 0.40 / 1.04}] 1e-9 "split c2"
    expect_pair [pinplan::budget::split -0.1 0.3 0.1 0.05] 0.1125 0.0375 1e-9 "split of a 0.15 ns deficit"
}

test "split is zero at and above the margin" {
    expect_pair [pinplan::budget::split 0.02 0.62 0.41 0.02] 0.0 0.0 0 "split at the margin"
    expect_pair [pinplan::budget::split 0.3 0.62 0.41 0.02] 0.0 0.0 0 "split above the margin"
    expect_pair [pinplan::budget::split 0.0 0.5 0.5 0.0] 0.0 0.0 0 "split of zero slack, margin 0"
}

test "split is even when the shares do not add to a positive total" {
    expect_pair [pinplan::budget::split -0.05 0.0 0.0 0.0] 0.025 0.025 1e-9 "split of zero shares"
    expect_pair [pinplan::budget::split -0.05 -0.1 0.05 0.0] 0.025 0.025 1e-9 "split of a negative total"
    expect_pair [pinplan::budget::split 0.01 0.0 0.0 0.03] 0.01 0.01 1e-9 "split of zero shares under a margin"
}

test "split with margin 0 and negative slack" {
    expect_pair [pinplan::budget::split -0.03 0.2 0.1 0] 0.02 0.01 1e-9 "split of -0.03 ns"
}

# Hold floor

test "hold floor of the worked example" {
    near [pinplan::budget::hold_floor 0.287 0.010 0.12] 0.157 1e-9 "floor of copy c2"
    near [pinplan::budget::hold_floor 0.301 0.010 0.12] 0.171 1e-9 "floor of copy c0"
}

test "hold floor at or below 0 is empty" {
    expect [pinplan::budget::hold_floor 0.25 0.125 0.125] "" "floor of exactly 0"
    expect [pinplan::budget::hold_floor 0.05 0.010 0.12] "" "negative floor"
    near [pinplan::budget::hold_floor 0.5 0.25 0.125] 0.125 1e-9 "floor of 0.125 ns"
}

# Clock-tree term, with arrangement B's arrivals at the fast corner

set arrivals {
    core {uncore_clk {0.0314 0.0323} core_clk {0.1008 0.1140}}
    l2slice {uncore_clk {0.0695 0.0836}}
}

proc expect_term {actual expected what} {
    if {![string is double -strict $actual]} {
        error "$what is {$actual}, which is no number"
    }
    near $actual $expected 1e-9 $what
}

test "tree term is the launching earliest arrival less the capturing reference" {
    expect_term [pinplan::budget::tree_term $arrivals l2slice core uncore_clk] 0.0372 "term of a slice response"
}

test "tree term may be negative" {
    expect_term [pinplan::budget::tree_term $arrivals core l2slice uncore_clk] -0.0522 "term of a core configuration bit"
}

test "tree term of one master on both sides" {
    expect_term [pinplan::budget::tree_term $arrivals core core core_clk] -0.0132 "term of core to core on core_clk"
    expect_term [pinplan::budget::tree_term $arrivals l2slice l2slice uncore_clk] -0.0141 "term of slice to slice"
}

test "tree term is 0 when the launching master lacks the clock" {
    expect_term [pinplan::budget::tree_term $arrivals l2slice core core_clk] 0.0 "term from a slice without core_clk"
    expect_term [pinplan::budget::tree_term $arrivals hub core uncore_clk] 0.0 "term from a master with no entry"
}

test "tree term is 0 when the capturing master lacks the clock" {
    expect_term [pinplan::budget::tree_term $arrivals core l2slice core_clk] 0.0 "term into a slice without core_clk"
    expect_term [pinplan::budget::tree_term $arrivals l2slice hub uncore_clk] 0.0 "term into a master with no entry"
}

test "tree term is 0 for a clock that no master has" {
    expect_term [pinplan::budget::tree_term $arrivals l2slice core vclk] 0.0 "term on vclk"
    expect_term [pinplan::budget::tree_term {} l2slice core uncore_clk] 0.0 "term without clock arrivals"
}

# Hold floor with the term, A + T - U - margin

test "hold floor adds the tree term to the earliest arrival" {
    set term [pinplan::budget::tree_term $arrivals l2slice core uncore_clk]
    near [pinplan::budget::hold_floor [expr {0.287 + $term}] 0.010 0.06] 0.2542 1e-9 "floor of a slice response"
    set term [pinplan::budget::tree_term $arrivals core l2slice uncore_clk]
    near [pinplan::budget::hold_floor [expr {0.287 + $term}] 0.010 0.06] 0.1648 1e-9 "floor of a core configuration bit"
}

test "hold floor that a positive tree term lifts above 0" {
    expect [pinplan::budget::hold_floor 0.060 0.0 0.12] "" "floor of a 60 ps arrival under a 0.12 ns margin"
    set term [pinplan::budget::tree_term $arrivals l2slice core uncore_clk]
    near [pinplan::budget::hold_floor [expr {0.060 + $term}] 0.0 0.06] 0.0372 1e-9 "floor with the term and a 0.06 ns margin"
}

test "hold floor that a negative tree term takes to 0 or below is empty" {
    set term [pinplan::budget::tree_term $arrivals core l2slice uncore_clk]
    expect [pinplan::budget::hold_floor [expr {0.040 + $term}] 0.0 0.005] "" "floor of a 40 ps arrival"
    expect [pinplan::budget::hold_floor [expr {0.25 - 0.125}] 0.0625 0.0625] "" "floor of exactly 0"
    near [pinplan::budget::hold_floor [expr {0.25 - 0.125}] 0.0625 0.03125] 0.03125 1e-9 "floor of 31.25 ps"
}

# Merge

proc expect_entries {actual expected what {fields {0 1 2 3 5 6}}} {
    expect [llength $actual] [llength $expected] "entries of $what {$actual}"
    foreach got $actual want $expected {
        expect [llength $got] 7 "fields of $what entry {$got}"
        foreach index $fields {
            expect_true {[lindex $got $index] eq [lindex $want $index]} "$what gives {$got}, expected {$want}"
        }
        near [lindex $got 4] [lindex $want 4] 1e-9 "value of $what entry {$got}"
    }
}

test "merge keeps the largest max and the smallest min" {
    set entries {
        {core {home_resp_data[5]} input max 0.004 * {c0 setup}}
        {core {home_resp_data[5]} input max 0.023 * {c2 setup}}
        {core {home_resp_data[5]} input min 0.171 uncore_clk {c0 hold}}
        {core {home_resp_data[5]} input min 0.157 uncore_clk {c2 hold}}
        {core {home_resp_data[5]} input max 0.010 * {c4 setup}}
        {core {home_resp_data[5]} input min 0.200 uncore_clk {c4 hold}}
    }
    expect_entries [pinplan::budget::merge $entries] {
        {core {home_resp_data[5]} input max 0.023 * {c2 setup}}
        {core {home_resp_data[5]} input min 0.157 uncore_clk {c2 hold}}
    } "merge"
}

test "merge keeps one entry per master, port and bound" {
    set entries {
        {l2slice {home_resp_data[5]} output max 0.037 * {c2 output}}
        {core {home_resp_data[5]} input min 0.157 uncore_clk {c2 floor}}
        {core {home_resp_data[5]} input min 0.120 uncore_clk {c0 floor}}
        {core {home_resp_data[5]} input max 0.023 * {c2 input}}
        {core {home_resp_data[4]} input max 0.002 * {bit 4 in c2}}
        {core {home_resp_data[4]} input max 0.001 * {bit 4 in c0}}
    }
    expect_entries [pinplan::budget::merge $entries] {
        {core {home_resp_data[4]} input max 0.002 * {bit 4 in c2}}
        {core {home_resp_data[5]} input max 0.023 * {c2 input}}
        {core {home_resp_data[5]} input min 0.120 uncore_clk {c0 floor}}
        {l2slice {home_resp_data[5]} output max 0.037 * {c2 output}}
    } "merge"
}

# The reason of such an entry is not given, so it is not compared
test "merge gives min 0.0 on the first clock for floors on clocks of different names" {
    set entries {
        {core x input min 0.157 uncore_clk {uncore floor}}
        {core x input max 0.023 * {setup of x}}
        {core x input min 0.120 core_clk {core floor}}
    }
    expect_entries [pinplan::budget::merge $entries] {
        {core x input max 0.023 * {setup of x}}
        {core x input min 0.0 uncore_clk {}}
    } "merge" {0 1 2 3 5}
    set entries {
        {core x input min 0.120 core_clk {core floor}}
        {core x input min 0.100 core_clk {second core floor}}
        {core x input min 0.157 uncore_clk {uncore floor}}
    }
    expect_entries [pinplan::budget::merge $entries] {
        {core x input min 0.0 core_clk {}}
    } "merge with the core clock first" {0 1 2 3 5}
}

test "merge keeps entries of 0" {
    expect_entries [pinplan::budget::merge {{core x input min 0.0 uncore_clk {no floor in c1}}}] \
        {{core x input min 0.0 uncore_clk {no floor in c1}}} "merge of a 0 min"
    expect_entries [pinplan::budget::merge {{core x input max 0.0 * {no deficit}}}] \
        {{core x input max 0.0 * {no deficit}}} "merge of a 0 max"
    set entries {
        {core x input min 0.0 uncore_clk {chip port sink in c1}}
        {core x input min 0.157 uncore_clk {floor in c0}}
    }
    expect_entries [pinplan::budget::merge $entries] {{core x input min 0.0 uncore_clk {chip port sink in c1}}} \
        "merge of a copy without a floor"
}

test "merge sorts ports in dictionary order" {
    set entries {
        {core {d[10]} input max 0.010 * ten}
        {core {d[2]} input max 0.020 * two}
        {core {d[1]} input min 0.030 uncore_clk {one min}}
        {core {d[1]} input max 0.030 * {one max}}
        {core a output max 0.040 * scalar}
    }
    expect_entries [pinplan::budget::merge $entries] {
        {core a output max 0.040 * scalar}
        {core {d[1]} input max 0.030 * {one max}}
        {core {d[1]} input min 0.030 uncore_clk {one min}}
        {core {d[2]} input max 0.020 * two}
        {core {d[10]} input max 0.010 * ten}
    } "merge"
}

test "merge keeps the first reason on a tie" {
    set entries {
        {core x input max 0.023 * {first max}}
        {core x input max 0.023 * {second max}}
        {core x input min 0.157 uncore_clk {first min}}
        {core x input min 0.157 uncore_clk {second min}}
    }
    expect_entries [pinplan::budget::merge $entries] {
        {core x input max 0.023 * {first max}}
        {core x input min 0.157 uncore_clk {first min}}
    } "merge"
}

test "merge of one entry and of none" {
    expect_entries [pinplan::budget::merge {{core x input max 0.5 * only}}] {{core x input max 0.5 * only}} "merge"
    expect [pinplan::budget::merge {}] {} "merge of no entries"
}

# Fragment text

# Budgets of the toy master in ns, in merged order, and one of another
# master. Port twin has delays on two clocks, pair on both edges of one
# clock, anchored on both edges of one clock from a reference pin, and
# both is set by an SDC line without -min or -max.
set port_budgets {
    {other z output max 0.500 * {setup budget of another master}}
    {toy anchored input max 0.012 * {setup: c1 slack 0.008 ns on both edges from r5}}
    {toy anchored input min 0.060 uncore_clk {hold: floor on both edges from r5}}
    {toy b input max 0.011 * {setup: c0 slack 0.001 ns through b}}
    {toy b input min 0.150 uncore_clk {hold: floor under the figure of the SDC}}
    {toy both input max 0.030 * {setup: c2 input share on one SDC line for min and max}}
    {toy both input min 0.070 uncore_clk {hold: c0 floor above the one SDC line}}
    {toy {d[1]} input min 0.300 vclk {hold: a clock that the SDC gives d[1] no delay on}}
    {toy {d[2]} input max 0.005 * {setup: s2/home_resp_data[5] in c2}}
    {toy {d[2]} input min 0.040 uncore_clk {hold: s0/home_resp_data[5] in c0}}
    {toy pair input max 0.004 * {setup: c0 slack 0.016 ns on both edges}}
    {toy pair input min 0.090 uncore_clk {hold: floor on a port with both edges of its clock}}
    {toy twin input max 0.023 * {setup: c2 slack -0.040 ns, input share of 0.060 ns}}
    {toy twin input min 0.157 uncore_clk {hold: c2 arrival 0.287 ns less 0.010 ns and 0.12 ns}}
    {toy y output max 0.037 * {setup: c2 output share}}
}
set toy_budgets [lsearch -all -inline -index 0 -exact $port_budgets toy]

# The SDC time unit is ps
set sdc_unit 0.001

proc fragment_plan {} {
    global port_budgets
    dict create channels {} pins {} connections {} chip_ports {} budgets {} reharden {} port_budgets $port_budgets
}

# Fragment entries {DIRECTION BOUND PORT VALUE CLOCK} in ps
proc sdc_entries {budgets judge} {
    set entries {}
    foreach budget $budgets {
        lassign $budget master port direction bound value clock
        if {$judge && $bound eq "max"} {
            continue
        }
        lappend entries [list $direction $bound $port [expr {$value * 1000.0}] $clock]
    }
    return $entries
}

proc sort_entries {entries} {
    lsort -index 4 [lsort -index 1 [lsort -dictionary -index 2 $entries]]
}

proc expect_recorded {path budgets judge} {
    set calls [recorded_calls $path]
    expect [llength $calls] 1 "calls of pinplan_port_budgets in [file tail $path]"
    set arguments [lindex $calls 0]
    expect [llength $arguments] 1 "arguments of the pinplan_port_budgets call"
    if {[catch {llength [lindex $arguments 0]}]} {
        error "pinplan_port_budgets gets no proper list"
    }
    foreach entry [lindex $arguments 0] {
        if {[catch {llength $entry} length] || $length != 5} {
            error "pinplan_port_budgets gets the element {$entry}, which is no {DIRECTION BOUND PORT VALUE CLOCK}\
                (a comment line inside a braced list is a list of elements)"
        }
    }
    set actual [sort_entries [lindex $arguments 0]]
    set expected [sort_entries [sdc_entries $budgets $judge]]
    expect [llength $actual] [llength $expected] "entries in [file tail $path]: {$actual}"
    foreach got $actual want $expected {
        expect [llength $got] 5 "fields of entry {$got}"
        foreach index {0 1 2 4} {
            expect_true {[lindex $got $index] eq [lindex $want $index]} "[file tail $path] passes {$got}, expected {$want}"
        }
        near [lindex $got 3] [lindex $want 3] 1e-6 "value of entry {$got}"
    }
}

proc comment_line {line} {
    string match #* [string trimleft $line]
}

# The budget's reason is in a comment, and the first line after that
# comment names the port, the bound and, for min, the clock
proc expect_reason_above {text budget} {
    lassign $budget master port direction bound value clock reason
    set lines [split $text \n]
    set found -1
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {[comment_line [lindex $lines $i]] && [string first $reason [lindex $lines $i]] >= 0} {
            set found $i
            break
        }
    }
    if {$found < 0} {
        error "no comment holds the reason '$reason'"
    }
    set next ""
    foreach line [lrange $lines $found+1 end] {
        if {[string trim $line] ne "" && ![comment_line $line]} {
            set next $line
            break
        }
    }
    set names [list $port [string map {[ \\[ ] \\]} $port]]
    set named 0
    foreach name $names {
        if {[string first $name $next] >= 0} {
            set named 1
        }
    }
    if {!$named || ![regexp "\\m$bound\\M" $next] || ($bound eq "min" && [string first $clock $next] < 0)} {
        error "line after the reason '$reason' is not the $bound budget of $port: $next"
    }
}

set toy [file join $work toy]
file delete -force $toy
file mkdir $toy
set fragment [file join $toy toy.budget.sdc]
set judge_fragment [file join $toy toy.judge.sdc]

test "budget_sdc writes the port budgets" {
    write_text $fragment [pinplan::output::budget_sdc [fragment_plan] toy $sdc_unit {} 0 0]
    expect_recorded $fragment $toy_budgets 0
}

test "budget_sdc gives every budget its reason in a comment above it" {
    set text [read_text $fragment]
    foreach budget $toy_budgets {
        expect_reason_above $text $budget
    }
}

test "budget_sdc leaves out the budgets of other masters" {
    set text [read_text $fragment]
    expect_true {[string first "another master" $text] < 0} "toy.budget.sdc holds the reason of master other"
    expect_true {![regexp {\mz\M} $text]} "toy.budget.sdc names port z of master other"
}

test "budget_sdc with JUDGE 1 leaves out the max budgets" {
    write_text $judge_fragment [pinplan::output::budget_sdc [fragment_plan] toy $sdc_unit {} 0 1]
    expect_recorded $judge_fragment $toy_budgets 1
    set text [read_text $judge_fragment]
    foreach budget $toy_budgets {
        set reason [lindex $budget 6]
        if {[lindex $budget 3] eq "max"} {
            expect_true {[string first $reason $text] < 0} "toy.judge.sdc holds the max reason '$reason'"
        } else {
            expect_reason_above $text $budget
        }
    }
}

# Fragment in OpenSTA

set platform_lib [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries [list [file join $toy invbuf.lib] [file join $platform_lib asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]]
set signoff_procedures /opt/signoff/sdc.tcl
set toy_ready 0

# The toy SDC in two variants: plain, and sourcing the signoff procedures
# first as the master SDCs do. Ports b and both count from a register clock
# pin once the tree is built, as at_mean_arrival gives them.
set toy_sdc {@START@
create_clock -name uncore_clk -period 400 [get_ports clk]
create_clock -name vclk -period 500
@ARRIVAL@

set_input_delay 100 -max -clock uncore_clk [get_ports twin]
set_input_delay 20 -min -clock uncore_clk [get_ports twin]
set_input_delay 90 -max -clock vclk -clock_fall -add_delay [get_ports twin]
set_input_delay 30 -min -clock vclk -clock_fall -add_delay [get_ports twin]
set_input_delay 100 -max -clock uncore_clk [get_ports pair]
set_input_delay 20 -min -clock uncore_clk [get_ports pair]
set_input_delay 110 -max -clock uncore_clk -clock_fall -add_delay [get_ports pair]
set_input_delay 25 -min -clock uncore_clk -clock_fall -add_delay [get_ports pair]
set_input_delay 100 -max -clock uncore_clk -reference_pin [get_pins r5/CLK] [get_ports anchored]
set_input_delay 20 -min -clock uncore_clk -reference_pin [get_pins r5/CLK] [get_ports anchored]
set_input_delay 110 -max -clock uncore_clk -clock_fall -add_delay -reference_pin [get_pins r5/CLK] [get_ports anchored]
set_input_delay 25 -min -clock uncore_clk -clock_fall -add_delay -reference_pin [get_pins r5/CLK] [get_ports anchored]
set_input_delay 60 -max {*}$uncore_ref [get_ports b]
set_input_delay 200 -min {*}$uncore_ref [get_ports b]
set_input_delay 50 {*}$uncore_ref [get_ports both]
set_input_delay 80 -max -clock uncore_clk -reference_pin [get_pins r2/CLK] [get_ports d*]
set_input_delay 10 -min -clock uncore_clk -reference_pin [get_pins r2/CLK] [get_ports d*]
set_output_delay 70 -max -clock uncore_clk -reference_pin [get_pins r0/CLK] [get_ports y]
set_output_delay -10 -min -clock uncore_clk -reference_pin [get_pins r0/CLK] [get_ports y]

if {[info exists ::port_budget_fragment]} {
  source $::port_budget_fragment
}
}
set plain_arrival {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set uncore_ref [list -clock uncore_clk -reference_pin [get_pins r1/CLK]]
} else {
  set uncore_ref [list -clock uncore_clk]
}}
set variants [dict create]
dict set variants plain [dict create label "" sdc [file join $toy toy.sdc] start "" arrival $plain_arrival]
dict set variants signoff [dict create label " under the signoff SDC procedures" sdc [file join $toy toy_signoff.sdc] \
    start [list source $signoff_procedures] arrival {set uncore_ref [at_mean_arrival uncore_clk]}]

test "toy master for the timer" {
    if {[auto_execok sta] eq ""} {
        error "sta not found"
    }
    if {![file isfile $signoff_procedures]} {
        error "$signoff_procedures not found"
    }
    exec gzip -dc [file join $platform_lib asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz] > [lindex $libraries 0]
    foreach path $libraries {
        expect_true {[file size $path] > 0} "[file tail $path] is empty"
    }
    write_text [file join $toy toy.v] {module toy (clk, twin, pair, anchored, b, both, d, y);
  input clk;
  input twin;
  input pair;
  input anchored;
  input b;
  input both;
  input [2:0] d;
  output y;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(twin), .QN(q0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(b), .QN(q1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(d[2]), .QN(q2));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(pair), .QN(q3));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(clk), .D(both), .QN(q4));
  DFFHQNx1_ASAP7_75t_R r5 (.CLK(clk), .D(anchored), .QN(q5));
  BUFx2_ASAP7_75t_R y_buffer (.A(q0), .Y(y));
endmodule
}
    dict for {variant settings} $variants {
        write_text [dict get $settings sdc] [string map [list @START@ [dict get $settings start] \
            @ARRIVAL@ [dict get $settings arrival]] $toy_sdc]
    }
    set toy_ready 1
}

# Port delays of a write_sdc file, one record per direction, port, clock,
# clock edge, reference pin, transition and bound. Kept as text because the
# stand-in fragments below run it inside sta as well.
set parser {
proc delay_records {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set records {}
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay\s+(\S+)\s} $line whole direction value]} {
            if {[regexp {^\s*set_(input|output)_delay} $line]} {
                error "write_sdc line not understood: $line"
            }
            continue
        }
        set rest [string range $line [string length $whole] end]
        set clock ""
        set reference ""
        set port ""
        regexp {(?:^|\s)-clock \[get_clocks \{([^\}]*)\}\]} $rest clause clock
        regexp {\s-reference_pin \[get_pins \{([^\}]*)\}\]} $rest clause reference
        regexp {\[get_ports \{([^\}]*)\}\]\s*$} $rest clause port
        set flags {}
        foreach word [regsub -all {\[get_\w+ \{[^\}]*\}\]} $rest ""] {
            if {$word ni {-clock -reference_pin -clock_fall -rise -fall -min -max -add_delay}} {
                error "write_sdc line not understood ($word): $line"
            }
            lappend flags $word
        }
        if {![string is double -strict $value] || $clock eq "" || $port eq "" || [llength $port] != 1} {
            error "write_sdc line not understood: $line"
        }
        set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
        set transitions {}
        set bounds {}
        foreach word {rise fall} {
            if {"-$word" in $flags} {
                lappend transitions $word
            }
        }
        foreach word {min max} {
            if {"-$word" in $flags} {
                lappend bounds $word
            }
        }
        if {$transitions eq ""} {
            set transitions {rise fall}
        }
        if {$bounds eq ""} {
            set bounds {min max}
        }
        foreach transition $transitions {
            foreach bound $bounds {
                set key [list $direction $port $clock $edge $reference $transition $bound]
                if {[dict exists $records $key]} {
                    error "write_sdc gives {$key} twice"
                }
                dict set records $key $value
            }
        }
    }
    return $records
}
}
eval $parser

# Runs sta on the toy master and returns the delay records of write_sdc.
# The SDC, and with it the fragment, is read once per element of reads,
# each a script run before that read.
proc timed {name fragment variant reads} {
    global toy libraries variants
    set script [file join $toy $name.tcl]
    set written [file join $toy $name.out.sdc]
    set log [file join $toy $name.log]
    file delete $written
    set lines {}
    foreach path $libraries {
        lappend lines [list read_liberty $path]
    }
    lappend lines [list read_verilog [file join $toy toy.v]] {link_design toy}
    if {$fragment ne ""} {
        lappend lines [list set ::port_budget_fragment $fragment]
    }
    set sdc [dict get $variants $variant sdc]
    foreach prelude $reads {
        lappend lines $prelude
        lappend lines "if {\[catch {[list read_sdc $sdc]} message\]} {puts \"toy SDC error: \$message\"; exit 1}"
    }
    lappend lines {puts "signoff procedures: [llength [info commands ::clock_arrival::set_delay]]"}
    lappend lines [list write_sdc $written] {exit 0}
    write_text $script [join $lines \n]\n
    if {[catch {exec sta -no_init -no_splash -exit $script >& $log} message]} {
        set tail [lrange [split [string trim [read_text $log]] \n] end-2 end]
        error "sta run $name failed: [join $tail { | }]"
    }
    if {![file exists $written]} {
        error "sta run $name wrote no SDC"
    }
    set wrapped [regexp -inline -line {^signoff procedures: \d+$} [read_text $log]]
    set expected [expr {$variant eq "signoff" ? "signoff procedures: 1" : "signoff procedures: 0"}]
    if {$wrapped ne [list $expected]} {
        error "sta run $name reports {$wrapped}, expected '$expected'"
    }
    return [delay_records $written]
}

set after_tree {{} {set ::clock_tree_built 1}}

# Clock edges {clock edge} of a port's delays
proc clock_edges {records direction port} {
    set edges {}
    foreach key [dict keys $records] {
        if {[lindex $key 0] eq $direction && [lindex $key 1] eq $port} {
            lappend edges [lrange $key 2 3]
        }
    }
    lsort -unique $edges
}

# Applies the budgets of the format to the SDC's delays, in ps. A port
# with delays on more than one clock edge keeps every delay of its own.
proc expected_delays {base judge} {
    global toy_budgets
    set expected {}
    dict for {key value} $base {
        lassign $key direction port clock edge reference transition bound
        set edges [llength [clock_edges $base $direction $port]]
        foreach entry [sdc_entries $toy_budgets $judge] {
            lassign $entry budget_direction budget_bound budget_port amount budget_clock
            if {$budget_direction ne $direction || $budget_port ne $port || $budget_bound ne $bound || $edges > 1} {
                continue
            }
            if {$bound eq "max"} {
                set value [expr {$value + $amount}]
            } elseif {$direction eq "input" && $budget_clock eq $clock && $amount > $value} {
                set value $amount
            }
        }
        dict set expected $key $value
    }
    return $expected
}

# Ports with a budget of this bound and delays on more than one clock edge
proc kept_ports {base bound} {
    global toy_budgets
    set ports {}
    foreach entry [sdc_entries $toy_budgets 0] {
        lassign $entry direction budget_bound port
        if {$budget_bound eq $bound && [llength [clock_edges $base $direction $port]] > 1} {
            lappend ports $port
        }
    }
    return $ports
}

proc describe {key} {
    lassign $key direction port clock edge reference transition bound
    set text "$bound $direction delay of $port on $clock ($edge edge, $transition"
    if {$reference ne ""} {
        append text ", from $reference"
    }
    return "$text)"
}

proc check_kept {actual base} {
    foreach key [dict keys $base] {
        if {![dict exists $actual $key]} {
            error "the [describe $key] is gone"
        }
    }
    foreach key [dict keys $actual] {
        if {![dict exists $base $key]} {
            error "the fragment added the [describe $key]"
        }
    }
}

proc check_bound {actual expected base bound {port *}} {
    dict for {key value} $expected {
        if {[lindex $key 6] ne $bound || ![string match $port [lindex $key 1]] || ![dict exists $actual $key]} {
            continue
        }
        if {abs([dict get $actual $key] - $value) > 1e-3} {
            error "the [describe $key] is [dict get $actual $key], expected $value (SDC [dict get $base $key])"
        }
    }
}

proc check_same {actual once} {
    check_kept $actual $once
    dict for {key value} $once {
        if {abs([dict get $actual $key] - $value) > 1e-3} {
            error "read twice, the [describe $key] is [dict get $actual $key], read once $value"
        }
    }
}

# Every delay of the SDC read last, with each budget applied once
proc check_applied_once {actual base judge} {
    check_kept $actual $base
    check_bound $actual [expected_delays $base $judge] $base max
    check_bound $actual [expected_delays $base $judge] $base min
}

# A printed line names each port that keeps its delays of the bound, as a
# whole word, and the bound (min or minimum, max or maximum)
proc check_kept_lines {log ports bound} {
    set lines [split [read_text $log] \n]
    foreach port $ports {
        set said 0
        foreach line $lines {
            if {[string match "toy SDC error*" $line]} {
                continue
            }
            if {$port in [regexp -all -inline {[\w\[\]]+} $line] && [regexp -nocase "\\m$bound" $line]} {
                set said 1
            }
        }
        if {!$said} {
            error "no line of [file tail $log] says that $port keeps its $bound delays"
        }
    }
}

# Port anchored has reference pin delays on both edges of uncore_clk, and
# every one of them stays as the SDC gives it. Under the signoff SDC
# procedures its second read adds the SDC's delays to those of the first
# rather than replacing them, so a max budget would be applied twice.
proc check_anchored {actual base} {
    set keys [lmap key [dict keys $base] {
        if {[lindex $key 1] ne "anchored"} continue
        set key
    }]
    expect [llength $keys] 8 "delays of anchored in the SDC"
    foreach key $keys {
        lassign $key direction port clock edge reference transition bound
        set own [dict get {rise,max 100.0 rise,min 20.0 fall,max 110.0 fall,min 25.0} $edge,$bound]
        expect_true {$reference eq "r5/CLK"} "the SDC gives the [describe $key]"
        expect [dict get $base $key] $own "the SDC's [describe $key]"
        if {![dict exists $actual $key]} {
            error "the [describe $key] is gone"
        }
        if {abs([dict get $actual $key] - $own) > 1e-3} {
            error "the [describe $key] is [dict get $actual $key], expected the SDC's own $own"
        }
    }
}

set bases {}
set tree_bases {}

foreach variant [dict keys $variants] {
    set label [dict get $variants $variant label]

    test "toy SDC gives the delays the checks need$label" {
        if {!$toy_ready} {
            error "no toy master"
        }
        set base [timed base_$variant "" $variant {{}}]
        foreach {port clock edge reference} {twin uncore_clk rise {} twin vclk fall {} pair uncore_clk rise {}
                pair uncore_clk fall {} anchored uncore_clk rise r5/CLK anchored uncore_clk fall r5/CLK
                b uncore_clk rise {} both uncore_clk rise {} {d[2]} uncore_clk rise r2/CLK
                {d[1]} uncore_clk rise r2/CLK} {
            foreach bound {min max} {
                set key [list input $port $clock $edge $reference rise $bound]
                expect_true {[dict exists $base $key]} "write_sdc of the toy lacks the [describe $key]"
            }
        }
        foreach bound {min max} {
            set key [list output y uncore_clk rise r0/CLK rise $bound]
            expect_true {[dict exists $base $key]} "write_sdc of the toy lacks the [describe $key]"
        }
        expect [dict size $base] 48 "delay records of the toy"
        foreach bound {min max} {
            expect [lsort [kept_ports $base $bound]] {anchored pair twin} "ports with a $bound budget on two clock edges"
        }
        foreach bound {min max} {
            expect [dict get $base [list input both uncore_clk rise {} fall $bound]] 50.0 "$bound delay of both"
        }
        set tree_base [timed tree_base_$variant "" $variant $after_tree]
        expect [dict size $tree_base] 48 "delay records of the toy after the tree"
        foreach port {b both} {
            set references [lsort -unique [lmap key [dict keys $tree_base] {
                if {[lindex $key 1] ne $port} continue
                lindex $key 4
            }]]
            expect_true {[llength $references] == 1 && [lindex $references 0] ne ""} \
                "after the tree, port $port has the reference pins {$references}"
        }
        dict set bases $variant $base
        dict set tree_bases $variant $tree_base
    }
}

test "toy SDC gives the same delays under the signoff SDC procedures" {
    expect_true {[dict exists $bases plain] && [dict exists $bases signoff]} "no delays of the toy SDC"
    check_same [dict get $bases signoff] [dict get $bases plain]
}

proc timed_fragment {name path variant reads} {
    global bases
    if {![dict exists $bases $variant]} {
        error "no delays of the toy SDC"
    }
    if {![file exists $path]} {
        error "[file tail $path] was not written"
    }
    timed $name $path $variant $reads
}

foreach variant [dict keys $variants] {
    set label [dict get $variants $variant label]
    set once {}

    test "budget fragment reads in sta$label" {
        set once [timed_fragment once_$variant $fragment $variant {{}}]
    }

    test "budget fragment keeps every delay's clock, edge and reference pin$label" {
        expect_true {$once ne ""} "no delays with the fragment"
        check_kept $once [dict get $bases $variant]
    }

    test "budget fragment adds exactly the budget to every max delay$label" {
        expect_true {$once ne ""} "no delays with the fragment"
        set base [dict get $bases $variant]
        check_bound $once [expected_delays $base 0] $base max
    }

    test "budget fragment raises min input delays on the named clock where above the SDC$label" {
        expect_true {$once ne ""} "no delays with the fragment"
        set base [dict get $bases $variant]
        check_bound $once [expected_delays $base 0] $base min
    }

    test "ports with delays on two clock edges keep their min and max delays and the fragment says so$label" {
        expect_true {$once ne ""} "no delays with the fragment"
        set base [dict get $bases $variant]
        foreach port {twin pair anchored} {
            check_bound $once $base $base max $port
            check_bound $once $base $base min $port
        }
        foreach bound {max min} {
            check_kept_lines [file join $toy once_$variant.log] {twin pair anchored} $bound
        }
    }

    test "a port with reference pin delays on two clock edges keeps them, read once and read twice$label" {
        expect_true {$once ne ""} "no delays with the fragment"
        set base [dict get $bases $variant]
        check_anchored $once $base
        check_anchored [timed_fragment anchored_twice_$variant $fragment $variant {{} {}}] $base
    }

    test "an SDC line without -min or -max gets its max tightened and its min raised$label" {
        expect_true {$once ne ""} "no delays with the fragment"
        set base [dict get $bases $variant]
        foreach transition {rise fall} {
            expect [dict get $once [list input both uncore_clk rise {} $transition max]] 80.0 "max delay of both ($transition)"
            expect [dict get $once [list input both uncore_clk rise {} $transition min]] 70.0 "min delay of both ($transition)"
        }
        check_bound $once [expected_delays $base 0] $base max both
        check_bound $once [expected_delays $base 0] $base min both
    }

    test "SDC and budget fragment read twice give the delays of one read$label" {
        expect_true {$once ne ""} "no delays with the fragment"
        check_same [timed_fragment twice_$variant $fragment $variant {{} {}}] $once
    }

    test "SDC and budget fragment read before and after the tree apply each budget once$label" {
        if {![dict exists $tree_bases $variant]} {
            error "no delays of the toy SDC after the tree"
        }
        set tree [timed_fragment tree_$variant $fragment $variant $after_tree]
        check_applied_once $tree [dict get $tree_bases $variant] 0
    }

    test "judge fragment keeps the max delays and raises the min ones$label" {
        set judged [timed_fragment judged_$variant $judge_fragment $variant {{}}]
        check_applied_once $judged [dict get $bases $variant] 1
        check_kept_lines [file join $toy judged_$variant.log] {twin pair anchored} min
    }
}

# Each check against a stand-in fragment: one written to the format, and
# broken copies of it

set standin_procedure {
proc pinplan_port_budgets {budgets} {
    close [file tempfile path .sdc]
    write_sdc $path
    set delays [delay_records $path]
    file delete $path
    foreach budget $budgets {
        lassign $budget direction bound port amount clock
        set own [dict filter $delays script {key value} {
            expr {[lindex $key 0] eq $direction && [lindex $key 1] eq $port}
        }]
        set edges [lsort -unique [lmap key [dict keys $own] {lrange $key 2 3}]]
        if {[llength $edges] > 1} {
            puts "port budget: $port has delays on [llength $edges] clock edges and keeps its $bound delays"
            continue
        }
        dict for {key value} $own {
            lassign $key - - delay_clock edge reference transition delay_bound
            if {$delay_bound ne $bound} {
                continue
            }
            if {$bound eq "max"} {
                set value [expr {$value + $amount}]
                set options [list -max -add_delay]
            } elseif {$direction eq "input" && $delay_clock eq $clock && $amount > $value} {
                set value $amount
                set options [list -min]
            } else {
                continue
            }
            lappend options -clock [get_clocks $delay_clock] -$transition
            if {$edge eq "fall"} {
                lappend options -clock_fall
            }
            if {$reference ne ""} {
                lappend options -reference_pin [get_pins $reference]
            }
            set_${direction}_delay $value {*}$options [get_ports $port]
        }
    }
}
}

proc standin {name map} {
    global parser standin_procedure toy toy_budgets
    set text "$parser\n$standin_procedure"
    set mutated [string map $map $text]
    if {$map ne "" && $mutated eq $text} {
        error "stand-in $name changes nothing"
    }
    set path [file join $toy standin_$name.sdc]
    set lines [list $mutated {set budgets {}}]
    foreach entry [sdc_entries $toy_budgets 0] {
        lappend lines [list lappend budgets $entry]
    }
    lappend lines {pinplan_port_budgets $budgets}
    write_text $path [join $lines \n]\n
    return $path
}

foreach variant [dict keys $variants] {
    set label [dict get $variants $variant label]

    test "checks pass a stand-in fragment written to the format$label" {
        set path [standin format {}]
        set base [dict get $bases $variant]
        set standin_once [timed_fragment standin_once_$variant $path $variant {{}}]
        check_applied_once $standin_once $base 0
        foreach bound {max min} {
            check_kept_lines [file join $toy standin_once_$variant.log] [kept_ports $base $bound] $bound
        }
        check_anchored $standin_once $base
        set standin_twice [timed_fragment standin_twice_$variant $path $variant {{} {}}]
        check_same $standin_twice $standin_once
        check_anchored $standin_twice $base
        check_applied_once [timed_fragment standin_tree_$variant $path $variant $after_tree] \
            [dict get $tree_bases $variant] 0
    }
}

proc standin_delays {name map reads {variant plain}} {
    timed_fragment standin_$name [standin $name $map] $variant $reads
}

test "max check catches a fragment that sets instead of adds" {
    set delays [standin_delays sets {{set value [expr {$value + $amount}]} {set value $amount}} {{}}]
    expect_error {check_bound $delays [expected_delays [dict get $bases plain] 0] [dict get $bases plain] max} \
        "max input delay of b" "max check"
}

test "min check catches a floor on every clock" {
    set delays [standin_delays every_clock {{$delay_clock eq $clock && } {}} {{}}]
    expect_error {check_bound $delays [expected_delays [dict get $bases plain] 0] [dict get $bases plain] min} \
        "min input delay of d\[1\] on uncore_clk" "min check"
}

test "min check catches a floor below the SDC" {
    set delays [standin_delays below {{ && $amount > $value} {}} {{}}]
    expect_error {check_bound $delays [expected_delays [dict get $bases plain] 0] [dict get $bases plain] min} \
        "min input delay of b on uncore_clk" "min check"
}

test "kept check catches a dropped reference pin" {
    set delays [standin_delays no_reference {{-reference_pin [get_pins $reference]} {}} {{}}]
    expect_error {check_kept $delays [dict get $bases plain]} "from r" "kept check"
}

test "twice check catches a fragment that tightens again on every read" {
    set map {{set delays [delay_records $path]} {set delays [delay_records $path]
    incr ::port_budget_reads} {$value + $amount} {$value + $amount * $::port_budget_reads}}
    set standin_once [standin_delays again_once $map {{}}]
    set standin_twice [standin_delays again_twice $map {{} {}}]
    expect_error {check_same $standin_twice $standin_once} "read twice" "twice check"
}

test "kept check catches a minimum raised on a port with two clock edges" {
    set delays [standin_delays two_edges {{if {[llength $edges] > 1}} {if {$bound eq "max" && [llength $edges] > 1}}} {{}}]
    expect_error {check_kept $delays [dict get $bases plain]} "is gone" "kept check"
}

# Keeps only the minimum of a port with two clock edges and tightens its max
set max_on_two_edges {{if {[llength $edges] > 1}} {if {$bound eq "min" && [llength $edges] > 1}}}

test "max check catches a fragment that tightens the max of a port with two clock edges" {
    set delays [standin_delays two_edge_max $max_on_two_edges {{}}]
    foreach port {twin pair anchored} {
        expect_error {check_bound $delays [expected_delays [dict get $bases plain] 0] [dict get $bases plain] max $port} \
            "max input delay of $port" "max check of $port"
    }
}

test "reference pin check catches that fragment read twice under the signoff SDC procedures" {
    set delays [standin_delays two_edge_max_signoff $max_on_two_edges {{} {}} signoff]
    expect_error {check_anchored $delays [dict get $bases signoff]} "max input delay of anchored" "reference pin check"
}

test "kept line check catches a fragment that keeps delays silently" {
    standin_delays silent {{puts "port budget: } {list "port budget: }} {{}}
    foreach bound {max min} {
        expect_error {check_kept_lines [file join $toy standin_silent.log] {twin pair anchored} $bound} \
            "keeps its $bound delays" "kept line check of $bound"
    }
}

test "kept line check catches a fragment that names only the minimum" {
    standin_delays min_only_line {{keeps its $bound delays} {keeps its minimum}} {{}}
    check_kept_lines [file join $toy standin_min_only_line.log] {twin pair anchored} min
    expect_error {check_kept_lines [file join $toy standin_min_only_line.log] {twin pair anchored} max} \
        "keeps its max delays" "kept line check of max"
}

test "min check catches a fragment that reads a line without -min or -max as max only" {
    set delays [standin_delays max_only {{set bounds {min max}} {set bounds max}} {{}}]
    expect_error {check_bound $delays [expected_delays [dict get $bases plain] 0] [dict get $bases plain] min both} \
        "min input delay of both" "min check"
}

test "max check catches a minimum issued without -min" {
    set delays [standin_delays no_min_flag {{set options [list -min]} {set options {}}} {{}}]
    expect_error {check_bound $delays [expected_delays [dict get $bases plain] 0] [dict get $bases plain] max} \
        "max input delay of" "max check"
}

test "tree check catches a fragment that keeps the delays of its first read" {
    set map {{set delays [delay_records $path]} {if {![info exists ::first_delays]} {
        set ::first_delays [delay_records $path]
    }
    set delays $::first_delays}}
    set standin_once [standin_delays first_once $map {{}}]
    check_same [standin_delays first_twice $map {{} {}}] $standin_once
    set delays [standin_delays first_tree $map $after_tree]
    expect_error {check_applied_once $delays [dict get $tree_bases plain] 0} "from r1/CLK" "tree check"
}

test "a fragment that unsets delays fails under the signoff SDC procedures" {
    set path [standin unsets {{set_${direction}_delay $value} {unset_${direction}_delay -clock [get_clocks $delay_clock] [get_ports $port]
            set_${direction}_delay $value}}]
    expect_error {timed_fragment standin_unsets_signoff $path signoff $after_tree} "reference pin" "sta run"
}

# Rules refusals

set row [file join $cases planner_unit row]

# The row case with absolute input paths and extra rules lines
proc row_rules {name extra} {
    global row work
    set text [read_text [file join $row rules.tcl]]
    regsub -all {(-(?:lef|def|verilog|sdc)) (\S+)} $text "\\1 $row/\\2" text
    set path [file join $work $name.rules.tcl]
    write_text $path "$text\n$extra\n"
    return $path
}

set budget_rules [row_rules budget {interface_budget -setup_margin 0.02 -hold_margin 0.12
timing_derate -early 0.95 -late 1.05
hold_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz}]
set budget_plan [file join $work budget_plan]

test "row case plans with interface budgets" {
    plan_or_fail $budget_rules $budget_plan
    foreach master {bridge leaf} {
        foreach name [list $master.budget.sdc $master.judge.sdc] {
            expect_true {[file isfile [file join $budget_plan $name]]} "$name was not written"
        }
    }
}

proc expect_refused {run outdir what} {
    global work
    expect [dict get $run status] 1 "exit status of $what, [run_detail $run]"
    set errors [regexp -all -inline -line {^pinplan: error:.*$} [dict get $run err]]
    expect_true {[llength $errors] > 0} "no 'pinplan: error:' line on standard error, [run_detail $run]"
    expect_true {![file exists $outdir]} "the refused run wrote $outdir"
    expect [glob -nocomplain -directory $work [file tail $outdir].tmp-*] {} "temporary folders left"
    return [lindex $errors 0]
}

foreach {name line} {
    setup_word       {interface_budget -setup_margin 0.02ns}
    setup_negative   {interface_budget -setup_margin -0.02}
    hold_word        {interface_budget -hold_margin many}
    hold_negative    {interface_budget -hold_margin -0.12}
    early_word       {timing_derate -early early -late 1.05}
    late_word        {timing_derate -early 0.95 -late 1.05x}
} {
    test "refuses $line" {
        set outdir [file join $work refused_$name]
        file delete -force $outdir
        set run [pinplan plan [row_rules $name $line] $outdir]
        set error [expect_refused $run $outdir "'$line'"]
        expect_true {[string first "rules:" $error] >= 0} "error line lacks 'rules:': $error"
    }
}

# Change list

proc changes_with {name lines} {
    global budget_plan work
    set text [read_text [file join $budget_plan changes.tcl]]
    set at [string first "\nreharden " $text]
    if {$at < 0} {
        error "changes.tcl has no reharden line"
    }
    set path [file join $work $name.changes.tcl]
    write_text $path "[string range $text 0 $at][join $lines \n][string range $text $at end]"
    return $path
}

set replay_max {port_budget leaf rx input max 0.023 * {setup deficit of net n_east_b0}}
set replay_min {port_budget leaf rx input min 0.050 vclk {hold floor of net n_east_b0}}

test "replay writes the port budgets of the change list" {
    set outdir [file join $work replay_budgets]
    file delete -force $outdir
    set run [pinplan replay $budget_rules [changes_with replay_budgets [list $replay_max $replay_min]] $outdir]
    expect [dict get $run status] 0 "replay exit status, [run_detail $run]"
    set text [read_text [file join $outdir leaf.budget.sdc]]
    foreach line [list $replay_max $replay_min] {
        expect_reason_above $text [lrange $line 1 end]
    }
    set text [read_text [file join $outdir leaf.judge.sdc]]
    expect_true {[string first [lindex $replay_max end] $text] < 0} "leaf.judge.sdc holds the setup budget"
    expect_reason_above $text [lrange $replay_min 1 end]
}

foreach {name line} {
    six_arguments   {port_budget leaf rx input max 0.023 *}
    eight_arguments {port_budget leaf rx input max 0.023 * {setup deficit} extra}
} {
    test "replay refuses '$line'" {
        set outdir [file join $work replay_$name]
        file delete -force $outdir
        set run [pinplan replay $budget_rules [changes_with $name [list $line]] $outdir]
        expect_refused $run $outdir "replay"
    }
}

finish
