# Channel budget floors that count the channel's own wire
source [file join [file dirname [info script]] common.tcl]
load_planner

set work [file join $root build planner_tests channel_floor]
file delete -force $work
file mkdir $work

set case [file join $cases planner_unit channel_floor]
set platform [file join $env(FLOW_HOME) platforms asap7]
set slow_buffers [file join $platform lib NLDM asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
set buffer BUFx2_ASAP7_75t_R
set signal_wire {0.0323151 0.173323}

proc near {actual expected tolerance what} {
    if {![string is double -strict $actual] || abs($actual - $expected) > $tolerance} {
        error "$what is {$actual}, expected $expected within $tolerance"
    }
}

# Liberty reading

proc liberty_text {path} {
    set handle [open $path rb]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text "" text
    return [string map [list \\\r\n " " \\\n " "] $text]
}

# Body of the group that opens with the first brace at or after START
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    set length [string length $text]
    for {set i $open} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text [expr {$open + 1}] [expr {$i - 1}]]
                }
            }
        }
    }
    error "unbalanced group at $start"
}

proc numbers {quoted} {
    lmap value [split [string map {"\"" "" " " ""} $quoted] ,] {
        if {$value eq ""} continue
        set value
    }
}

# Time unit in ns and capacitance unit in fF of one Liberty file
proc liberty_units {text} {
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?\s*;} $text whole time]} {
        error "Liberty file has no time unit of 1ps or 1ns"
    }
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)} $text whole capacitance]} {
        error "Liberty file has no capacitive load unit of 1ff or 1pf"
    }
    list [dict get {ps 0.001 ns 1.0} $time] [dict get {ff 1.0 pf 1000.0} $capacitance]
}

# Returns a dict with the cell's delay tables (cell_rise and cell_fall, each
# {template index_1 index_2 rows}), its input pin capacitances and the
# library's template variables and units, or "" where the file lacks the cell
proc liberty_cell {path cell} {
    set text [liberty_text $path]
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\\{" $text found]} {
        return ""
    }
    set body [group_body $text [lindex $found 0]]

    set templates {}
    foreach {whole name variables} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}} $text] {
        set order {}
        foreach {whole variable} [regexp -all -inline {variable_\d\s*:\s*(\w+)} $variables] {
            lappend order $variable
        }
        dict set templates $name $order
    }

    set tables {}
    foreach {whole kind template table} [regexp -all -inline {(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}} $body] {
        regexp {index_1\s*\(\s*("[^"]*")\s*\)} $table whole first
        regexp {index_2\s*\(\s*("[^"]*")\s*\)} $table whole second
        regexp {values\s*\((.*)\)} $table whole values
        set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {numbers $row}]
        lappend tables [dict create kind $kind template $template index_1 [numbers $first] \
            index_2 [numbers $second] rows $rows]
    }

    set inputs {}
    set search 0
    while {[regexp -indices -start $search {\mpin\s*\(\s*"?\w+"?\s*\)\s*\{} $body found]} {
        set pin [group_body $body [lindex $found 0]]
        set search [expr {[lindex $found 1] + [string length $pin] + 2}]
        if {[regexp {direction\s*:\s*input} $pin]} {
            set capacitance ""
            regexp {\mcapacitance\s*:\s*([0-9.eE+-]+)} $pin whole capacitance
            lappend inputs $capacitance
        }
    }
    dict create tables $tables inputs $inputs templates $templates units [liberty_units $text]
}

# Drive of a buffer as the spec defines it, from every Liberty file: the
# least entry of the first row of each load-indexed delay table and its
# load, the first slope of that row, the smaller of rise and fall for
# each, and the largest input capacitance, in ns and fF
proc expected_drive {paths cell} {
    set least ""
    set slope ""
    set input ""
    foreach path $paths {
        set found [liberty_cell $path $cell]
        if {$found eq ""} continue
        lassign [dict get $found units] time capacitance
        foreach table [dict get $found tables] {
            set order [dict get [dict get $found templates] [dict get $table template]]
            if {[lindex $order 1] ne "total_output_net_capacitance"} continue
            set loads [dict get $table index_2]
            set row [lindex [dict get $table rows] 0]
            set smallest [tcl::mathfunc::min {*}$row]
            set at [lindex $loads [lsearch -exact -real $row $smallest]]
            set rise [expr {([lindex $row 1] - [lindex $row 0]) / ([lindex $loads 1] - [lindex $loads 0])}]
            if {$least eq "" || $smallest * $time < $least} {
                set least [expr {$smallest * $time}]
                set load [expr {$at * $capacitance}]
            }
            set rise [expr {$rise * $time / $capacitance}]
            if {$slope eq "" || $rise < $slope} {
                set slope $rise
            }
        }
        foreach value [dict get $found inputs] {
            if {$value ne "" && ($input eq "" || $value * $capacitance > $input)} {
                set input [expr {$value * $capacitance}]
            }
        }
    }
    if {$least eq "" || $input eq ""} {
        return ""
    }
    dict create least $least load $load slope $slope input $input
}

# Smallest entry of the cell's cell_rise and cell_fall tables, in ns
proc least_entry {paths cell} {
    set least ""
    foreach path $paths {
        set found [liberty_cell $path $cell]
        if {$found eq ""} continue
        set time [lindex [dict get $found units] 0]
        foreach table [dict get $found tables] {
            foreach row [dict get $table rows] {
                set smallest [expr {[tcl::mathfunc::min {*}$row] * $time}]
                if {$least eq "" || $smallest < $least} {
                    set least $smallest
                }
            }
        }
    }
    return $least
}

# Floor formula

# The wire falls into COUNT + 1 equal pieces. The first piece's Elmore
# delay into the first buffer, then each buffer's delay at its load and its
# piece into the next input, nothing beyond the last piece. Kilohm times fF
# gives ps.
proc expected_floor {drive wire count derate length} {
    lassign $wire resistance capacitance
    set piece [expr {double($length) / ($count + 1)}]
    set piece_r [expr {$resistance * $piece}]
    set piece_c [expr {$capacitance * $piece}]
    set input [dict get $drive input]
    set total [expr {$piece_r * ($piece_c / 2.0 + $input) / 1000.0}]
    for {set i 1} {$i <= $count} {incr i} {
        set next [expr {$i < $count ? $input : 0.0}]
        set load [expr {$piece_c + $next}]
        set delay [expr {[dict get $drive least] + [dict get $drive slope] * max(0.0, $load - [dict get $drive load])}]
        set total [expr {$total + $delay + $piece_r * ($piece_c / 2.0 + $next) / 1000.0}]
    }
    expr {$total * $derate}
}

# Largest late derate of the rules' entries that cover every cell or match it
proc expected_derate {entries cell} {
    set derate 1.0
    foreach entry $entries {
        if {(![dict exists $entry -cells] || [string match [dict get $entry -cells] $cell])
                && [dict get $entry -late] > $derate} {
            set derate [dict get $entry -late]
        }
    }
    return $derate
}

# Buffer drive

set drive [pinplan::design::buffer_drive [dict create liberty [list $slow_buffers]] $buffer]
set parsed [expected_drive [list $slow_buffers] $buffer]

test "Liberty reading finds the slow corner's BUFx2 figures" {
    # Read off the slow-corner INVBUF Liberty: the first cell_rise row starts
    # 24.4071, 29.7048 ps at 1.44 and 2.88 fF, cell_fall 27.6902, 32.3373 ps,
    # and pin A has 0.5065 fF
    expect_true {$parsed ne ""} "no drive parsed for $buffer"
    near [dict get $parsed least] 0.0244071 1e-9 "least delay"
    near [dict get $parsed load] 1.44 1e-9 "load of the least delay"
    near [dict get $parsed slope] [expr {(32.3373 - 27.6902) / 1.44 / 1000.0}] 1e-12 "first slope"
    near [dict get $parsed input] 0.5065 1e-9 "input capacitance"
    near [least_entry [list $slow_buffers] $buffer] 0.0244071 1e-9 "least table entry"
}

test "buffer_drive gives the least delay, its load, the slope and the input" {
    foreach key {least load slope input} {
        expect_true {[dict exists $drive $key]} "buffer_drive gives no $key: {$drive}"
        near [dict get $drive $key] [dict get $parsed $key] 1e-9 "buffer_drive $key"
    }
}

test "buffer_drive matches the spec's rounded BUFx2 figures" {
    near [expr {[dict get $drive least] * 1000}] 24.4 0.05 "least delay in ps"
    near [dict get $drive load] 1.44 0.005 "load in fF"
    near [expr {[dict get $drive slope] * 1000}] 3.23 0.005 "slope in ps a fF"
    near [dict get $drive input] 0.51 0.005 "input capacitance in fF"
}

# Floor arithmetic

test "floor of the spec's 76 um channel" {
    set floor [pinplan::pass::channel_floor $drive $signal_wire 2 1.05 76]
    near $floor [expected_floor $parsed $signal_wire 2 1.05 76] 1e-9 "floor of 76 um"
    near $floor 0.0795 0.0001 "floor of 76 um against the spec's 79.5 ps"
}

test "floor of a zero-length channel is the derated least delay" {
    near [pinplan::pass::channel_floor $drive $signal_wire 2 1.05 0] [expr {2 * 0.0244071 * 1.05}] 1e-9 \
        "floor of 0 um"
    near [pinplan::pass::channel_floor $drive $signal_wire 3 1.0 0] [expr {3 * 0.0244071}] 1e-9 \
        "floor of 0 um, three buffers, no derate"
}

test "floor grows with length" {
    set previous -1.0
    foreach length {0 0.5 2 8.88 9.456 20 76 200 1000} {
        set floor [pinplan::pass::channel_floor $drive $signal_wire 2 1.05 $length]
        expect_true {$floor > $previous} "floor of $length um is $floor, not above $previous"
        set previous $floor
    }
}

test "floor follows the formula over counts, wires and derates" {
    foreach count {1 2 3 5} {
        foreach wire [list $signal_wire {1.0 1.0} {0.0513971 0.144549}] {
            foreach derate {1.0 1.05 1.1} {
                foreach length {0.5 8.88 76 300} {
                    near [pinplan::pass::channel_floor $drive $wire $count $derate $length] \
                        [expected_floor $parsed $wire $count $derate $length] 1e-9 \
                        "floor of $length um, $count buffers, wire {$wire}, derate $derate"
                }
            }
        }
    }
}

# Derates

set row_inputs [file join $case row_inputs.tcl]

# Reads rules of the row with the given timing_derate option lists
proc row_rules {name derates} {
    global work row_inputs slow_buffers buffer
    set path [file join $work rules_$name.tcl]
    set text "source [list $row_inputs]\nliberty [list $slow_buffers]\nbuffer_cell $buffer\n"
    foreach entry $derates {
        append text "timing_derate $entry\n"
    }
    write_text $path $text
    pinplan::rules::read $path
}

foreach {name derates expected} {
    none {} 1.0
    global {{-early 0.95 -late 1.05}} 1.05
    "buffer pattern above global" {{-early 0.95 -late 1.05} {-early 0.9 -late 1.1 -cells BUF*}} 1.1
    "global above buffer pattern" {{-early 1.0 -late 1.02 -cells BUF*} {-early 0.95 -late 1.07}} 1.07
    "exact cell name" {{-early 0.9 -late 1.2 -cells BUFx2_ASAP7_75t_R} {-early 1.0 -late 1.08}} 1.2
    "other cells only" {{-early 0.8 -late 1.3 -cells INV*} {-early 0.9 -late 1.25 -cells BUFx4*}} 1.0
    "other cells beside global" {{-early 0.95 -late 1.05} {-early 0.8 -late 1.3 -cells INV*}} 1.05
} {
    test "buffer_derate, $name" {
        set entries [lmap entry $derates {
            dict create {*}$entry
        }]
        expect [expected_derate $entries $buffer] $expected "derate the spec gives"
        set rules [row_rules [string map {" " _} $name] $derates]
        expect [pinplan::pass::buffer_derate $rules $buffer] $expected "buffer_derate"
    }
}

# Plans

# Count, wire and late derate of a rules file, read from its text
proc rules_figures {path} {
    global buffer
    set text [read_text $path]
    if {![regexp -line {^\s*buffer_cell\s+(\S+)(.*)$} $text whole cell options]} {
        error "[file tail $path] has no buffer_cell"
    }
    expect $cell $buffer "buffer cell of [file tail $path]"
    set count 2
    regexp {\-count\s+(\d+)} $options whole count
    set wire ""
    regexp {\-wire_rc\s+\{([^\}]*)\}} $options whole wire
    set entries {}
    foreach {whole entry} [regexp -all -inline -line {^\s*timing_derate\s+(.*)$} $text] {
        lappend entries [dict create {*}$entry]
    }
    dict create count $count wire $wire derate [expected_derate $entries $cell]
}

# Pin points of a pins DEF in microns, master coordinates
proc pin_points {path} {
    set text [read_text $path]
    if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text whole units]} {
        error "[file tail $path] has no units"
    }
    set points {}
    foreach {whole name x y} [regexp -all -inline -- {-\s+(\S+)\s+\+[^;]*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text] {
        dict set points $name [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    return $points
}

# Buffered channels of a plan as a dict of "master index" to length in um
proc channel_lengths {plan} {
    set lengths {}
    foreach line [changes_lines $plan channel] {
        lassign $line command master index in_side out_side buffered
        if {!$buffered} continue
        set points [pin_points [file join $plan $master.pins.def]]
        foreach end {in out} {
            if {![dict exists $points feedthrough${index}_$end]} {
                error "$master.pins.def has no pin feedthrough${index}_$end"
            }
        }
        lassign [dict get $points feedthrough${index}_in] in_x in_y
        lassign [dict get $points feedthrough${index}_out] out_x out_y
        dict set lengths [list $master $index] [expr {abs($in_x - $out_x) + abs($in_y - $out_y)}]
    }
    return $lengths
}

proc channel_budgets {plan} {
    set budgets {}
    foreach line [changes_lines $plan budget] {
        lassign $line command master index delay
        if {[dict exists $budgets [list $master $index]]} {
            error "changes.tcl has two budgets of $master channel $index"
        }
        dict set budgets [list $master $index] $delay
    }
    return $budgets
}

# set_max_delay values of every budget fragment, in the SDC unit
proc fragment_budgets {plan} {
    set budgets {}
    foreach path [glob -nocomplain -directory $plan *.budget.sdc] {
        set master [string range [file tail $path] 0 end-[string length .budget.sdc]]
        foreach {whole value index} [regexp -all -inline -line \
                {^\s*set_max_delay\s+(\S+)\s+-from\s+\[get_ports\s+feedthrough(\d+)_in\]} [read_text $path]] {
            dict set budgets [list $master $index] $value
        }
    }
    return $budgets
}

proc written {ns} {
    format %.3f [expr {ceil($ns * 1000.0 - 1e-6) / 1000.0}]
}

# Every buffered channel's budget against the floor of its own wire, and
# the report's range and count. Budgets are written to three decimals of ns
# and floors are rounded up to them, so no budget may be below its floor as
# computed, and one sits at its floor when the two agree as written.
proc check_floors {rules plan} {
    global parsed
    set figures [rules_figures $rules]
    set lengths [channel_lengths $plan]
    set budgets [channel_budgets $plan]
    set fragments [fragment_budgets $plan]
    expect_true {[dict size $lengths] > 0} "[file tail $plan] has no buffered channel"
    expect [lsort [dict keys $budgets]] [lsort [dict keys $lengths]] "channels with a budget"
    expect [lsort [dict keys $fragments]] [lsort [dict keys $lengths]] "channels with a set_max_delay"
    set floors {}
    set at_floor 0
    dict for {key length} $lengths {
        set floor [expected_floor $parsed [dict get $figures wire] [dict get $figures count] \
            [dict get $figures derate] $length]
        lappend floors $floor
        set budget [dict get $budgets $key]
        if {$budget < [written $floor]} {
            error "budget $budget ns of [join $key { channel }] ([format %.3f $length] um) is below its floor [written $floor] ns"
        }
        if {[dict get $fragments $key] < [written $floor] * 1000 - 1e-6} {
            error "set_max_delay [dict get $fragments $key] of [join $key { channel }] is below its floor"
        }
        if {$budget == [written $floor]} {
            incr at_floor
        }
    }
    set report [read_text [file join $plan report.txt]]
    if {![regexp {\(([0-9.]+) to ([0-9.]+) ns\); (\d+) budgets sit at their floor} $report whole low high count]} {
        error "report.txt states no floor range and count"
    }
    expect [list $low $high] [list [written [tcl::mathfunc::min {*}$floors]] [written [tcl::mathfunc::max {*}$floors]]] \
        "floor range in report.txt"
    expect $count $at_floor "budgets at their floor in report.txt"
    dict create floors $floors at_floor $at_floor channels [dict size $lengths]
}

# Budgets without -wire_rc against the least delay of the buffers
proc check_least_floor {rules plan} {
    set figures [rules_figures $rules]
    expect [dict get $figures wire] "" "wire of [file tail $rules]"
    set liberty [pinplan::rules::read $rules]
    set least [least_entry [dict get $liberty liberty] BUFx2_ASAP7_75t_R]
    set floor [written [expr {[dict get $figures count] * $least}]]
    set budgets [channel_budgets $plan]
    expect_true {[dict size $budgets] > 0} "[file tail $plan] has no channel budget"
    dict for {key budget} $budgets {
        if {$budget < $floor} {
            error "budget $budget ns of [join $key { channel }] is below $floor ns"
        }
    }
    set report [read_text [file join $plan report.txt]]
    if {![regexp {No budget is below ([0-9.]+) ns, the least delay} $report whole stated]} {
        error "report.txt states no least-delay floor"
    }
    expect $stated $floor "floor in report.txt"
}

set plans {}
foreach {name rules} [list \
        twobytwo [file join $case rules.tcl] \
        row_heavy [file join $case row_heavy.tcl] \
        row_platform [file join $case row_platform.tcl] \
        twobytwo_plain [file join $cases planner_unit budget_fragment rules.tcl] \
        row_plain [file join $cases planner_unit two_hop rules.tcl]] {
    set plan [file join $work $name]
    if {[catch {plan_or_fail $rules $plan} message]} {
        puts "FAIL $name plan: $message"
        finish
    }
    puts "PASS $name plan"
    dict set plans $name [list $rules $plan]
}

set results {}
foreach name {twobytwo row_heavy row_platform} {
    test "$name budgets are at least their channel floors" {
        dict set results $name [check_floors {*}[dict get $plans $name]]
    }
}

test "cases cover budgets at and above their floors" {
    expect [dict size $results] 3 "plans checked"
    expect_true {[dict get $results row_heavy at_floor] > 0} "row_heavy has no budget at its floor"
    set platform_row [dict get $results row_platform]
    expect_true {[dict get $platform_row at_floor] < [dict get $platform_row channels]} \
        "row_platform has no budget above its floor"
    set floors [dict get $results row_heavy floors]
    expect_true {[written [tcl::mathfunc::min {*}$floors]] < [written [tcl::mathfunc::max {*}$floors]]} \
        "row_heavy floors do not differ between channels"
}

foreach name {twobytwo_plain row_plain} {
    test "$name budgets are at least the least delay of the buffers" {
        check_least_floor {*}[dict get $plans $name]
    }
}

# The checks against broken copies

proc lowered {name source} {
    set copy [copy_plan $source broken_$name]
    set path [file join $copy changes.tcl]
    set text [read_text $path]
    if {![regexp -line -indices {^budget \S+ \d+ (\S+)$} $text whole value]} {
        error "changes.tcl has no budget line"
    }
    lassign $value from to
    set budget [string range $text $from $to]
    write_text $path [string replace $text $from $to [written [expr {$budget - 0.002}]]]
    return $copy
}

test "floor check catches a budget lowered by 2 ps" {
    lassign [dict get $plans row_heavy] rules plan
    expect_error {check_floors $rules [lowered row_heavy $plan]} "is below its floor" "floor check"
}

test "floor check catches a wrong count in the report" {
    lassign [dict get $plans row_heavy] rules plan
    set copy [copy_plan $plan broken_report]
    set path [file join $copy report.txt]
    write_text $path [regsub {(\d+) budgets sit at their floor} [read_text $path] {0 budgets sit at their floor}]
    expect_error {check_floors $rules $copy} "budgets at their floor in report.txt" "report check"
}

test "least-delay check catches a lowered budget" {
    lassign [dict get $plans twobytwo_plain] rules plan
    expect_error {check_least_floor $rules [lowered twobytwo_plain $plan]} "is below" "least-delay check"
}

# Refusals

foreach name {load_first no_capacitance no_cell} {
    test "plan refuses -wire_rc, $name" {
        set outdir [file join $work refused_$name]
        file delete -force $outdir
        set run [pinplan plan [file join $case refused_$name.tcl] $outdir]
        expect [dict get $run status] 1 "exit status, [run_detail $run]"
        set errors [regexp -all -inline -line {^pinplan: error:.*$} [dict get $run err]]
        expect_true {[llength $errors] > 0} "no 'pinplan: error:' line, [run_detail $run]"
        expect_true {[string first -wire_rc [lindex $errors 0]] >= 0} "error names no -wire_rc: [lindex $errors 0]"
        expect_true {![file exists $outdir]} "the refused run wrote $outdir"
    }

    # Without the rule the same Liberty file plans
    test "plan takes the $name Liberty without -wire_rc" {
        set path [file join $work accepted_$name.tcl]
        set text [read_text [file join $case refused_$name.tcl]]
        set text [string map [list {[file dirname [info script]]} [list $case]] $text]
        regsub -line {^liberty (\S+)$} $text "liberty [file join $case {\1}]" text
        regsub -line {\s+-wire_rc\s+\{[^\}]*\}} $text "" text
        write_text $path $text
        plan_or_fail $path [file join $work accepted_$name]
    }
}

proc read_buffer_rule {name rule} {
    global work row_inputs slow_buffers
    set path [file join $work rule_$name.tcl]
    write_text $path "source [list $row_inputs]\nliberty [list $slow_buffers]\n$rule\n"
    pinplan::rules::read $path
}

test "rules reader keeps -count and -wire_rc" {
    set rules [read_buffer_rule kept "buffer_cell BUFx2_ASAP7_75t_R -wire_rc {0.0323151 0.173323} -count 4"]
    expect [dict get $rules wire_rc] {0.0323151 0.173323} "wire_rc"
    expect [dict get $rules buffer_count] 4 "buffer count"
}

foreach {name rule text} {
    "one value" {buffer_cell X -wire_rc {1}} -wire_rc
    "three values" {buffer_cell X -wire_rc {0.03 0.17 0.1}} -wire_rc
    "zero capacitance" {buffer_cell X -wire_rc {0.0323151 0}} -wire_rc
    "negative resistance" {buffer_cell X -wire_rc {-0.0323151 0.173323}} -wire_rc
    "no number" {buffer_cell X -wire_rc {abc 0.173323}} buffer_cell
} {
    test "rules reader rejects -wire_rc, $name" {
        expect_error {read_buffer_rule [string map {" " _} $name] $rule} $text "rules with $rule"
    }
}

test "plan refuses -wire_rc {1} with an error line" {
    set path [file join $work rule_one_value.tcl]
    set outdir [file join $work refused_one_value]
    file delete -force $outdir
    set run [pinplan plan $path $outdir]
    expect [dict get $run status] 1 "exit status, [run_detail $run]"
    set errors [regexp -all -inline -line {^pinplan: error:.*-wire_rc.*$} [dict get $run err]]
    expect_true {[llength $errors] > 0} "no 'pinplan: error:' line naming -wire_rc, [run_detail $run]"
    expect_true {![file exists $outdir]} "the refused run wrote $outdir"
}

finish
