# Channel budget floors across each channel's own wire, and the buffers' places
source [file join [file dirname [info script]] common.tcl]
load_planner

set work [file join $root build planner_tests channel_floor]
file delete -force $work
file mkdir $work

set case [file join $cases planner_unit channel_floor]
set platform [file join $env(FLOW_HOME) platforms asap7]
set slow_buffers [file join $platform lib NLDM asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
set buffer BUFx2_ASAP7_75t_R
set driver BUFx4_ASAP7_75t_R
set signal_wire {0.0323151 0.173323}

# Liberty reading

proc liberty_text {path} {
    global liberty_texts
    if {[info exists liberty_texts($path)]} {
        return $liberty_texts($path)
    }
    set handle [open $path rb]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text "" text
    set liberty_texts($path) [string map [list \\\r\n " " \\\n " "] $text]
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
    lmap value [split [string map {"\"" "" " " "" "\t" ""} $quoted] ,] {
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

# The four tables of a cell's first timing group, each {slews loads rows}
# in ns and fF, and its largest input capacitance in fF, from the first of
# PATHS that describes the cell. Empty where that file lacks a table, a
# table is not indexed by input transition and then load, or the input has
# no capacitance.
proc cell_reading {paths cell} {
    foreach path $paths {
        set text [liberty_text $path]
        if {[regexp -indices "\\mcell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\\{" $text found]} {
            break
        }
        unset -nocomplain found
    }
    if {![info exists found]} {
        return ""
    }
    lassign [liberty_units $text] time capacitance
    set body [group_body $text [lindex $found 0]]

    set templates {}
    foreach {whole name variables} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}} $text] {
        dict set templates $name [lmap {whole variable} [regexp -all -inline {variable_\d\s*:\s*(\w+)} $variables] {
            set variable
        }]
    }

    if {![regexp -indices {\mtiming\s*\(\s*\)\s*\{} $body arc]} {
        return ""
    }
    set timing [group_body $body [lindex $arc 0]]
    set reading {}
    foreach kind {cell_rise cell_fall rise_transition fall_transition} {
        if {![regexp "\\m$kind\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\{(\[^{}\]*)\\}" $timing whole template table]} {
            return ""
        }
        if {[dict get $templates $template] ne {input_net_transition total_output_net_capacitance}} {
            return ""
        }
        regexp {index_1\s*\(\s*("[^"]*")\s*\)} $table whole slews
        regexp {index_2\s*\(\s*("[^"]*")\s*\)} $table whole loads
        regexp {values\s*\((.*)\)} $table whole values
        set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {
            lmap value [numbers $row] {expr {$value * $time}}
        }]
        dict set reading $kind [list [lmap value [numbers $slews] {expr {$value * $time}}] \
            [lmap value [numbers $loads] {expr {$value * $capacitance}}] $rows]
    }

    set input ""
    set search 0
    while {[regexp -indices -start $search {\mpin\s*\(\s*"?\w+"?\s*\)\s*\{} $body found]} {
        set pin [group_body $body [lindex $found 0]]
        set search [expr {[lindex $found 1] + [string length $pin] + 2}]
        if {[regexp {direction\s*:\s*input} $pin]
                && [regexp {(?:^|[\s;])capacitance\s*:\s*([0-9.eE+-]+)\s*;} $pin whole value]
                && ($input eq "" || $value * $capacitance > $input)} {
            set input [expr {$value * $capacitance}]
        }
    }
    if {$input eq ""} {
        return ""
    }
    dict set reading input $input
}

# Interpolation

# Lower index of the segment of AXIS that holds VALUE, the edge segment
# beyond either end
proc segment {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$value < [lindex $axis [expr {$i + 1}]]} {
            return $i
        }
    }
    return $last
}

proc lookup {table slew load} {
    lassign $table slews loads rows
    set i [segment $slews $slew]
    set j [segment $loads $load]
    lassign [lrange $slews $i [expr {$i + 1}]] slew_0 slew_1
    lassign [lrange $loads $j [expr {$j + 1}]] load_0 load_1
    set u [expr {($slew - $slew_0) / double($slew_1 - $slew_0)}]
    set v [expr {($load - $load_0) / double($load_1 - $load_0)}]
    set low [lindex $rows $i]
    set high [lindex $rows [expr {$i + 1}]]
    expr {(1 - $u) * (1 - $v) * [lindex $low $j] + (1 - $u) * $v * [lindex $low [expr {$j + 1}]]
        + $u * (1 - $v) * [lindex $high $j] + $u * $v * [lindex $high [expr {$j + 1}]]}
}

# Floor

# The wire falls into COUNT + 1 equal pieces. With a driving cell, its stage
# counts its delay at the first piece and first input less its delay at no
# load, and the last buffer drives its piece and the port load. Without one,
# the first buffer sees no transition and the last drives only its piece.
# Kilohm times fF gives ps. Returns the derated floor in ns.
proc expected_floor {cell ends_cell port_load wire count derate length} {
    lassign $wire resistance capacitance
    set piece [expr {double($length) / ($count + 1)}]
    set piece_r [expr {$resistance * $piece}]
    set piece_c [expr {$capacitance * $piece}]
    set input [dict get $cell input]
    set last_load [expr {$ends_cell eq "" ? 0.0 : $port_load}]
    set totals {}
    foreach {delay transition} {cell_rise rise_transition cell_fall fall_transition} {
        set slew 0.0
        set total 0.0
        if {$ends_cell ne ""} {
            set load [expr {$piece_c + $input}]
            set total [expr {[lookup [dict get $ends_cell $delay] 0.0 $load]
                - [lookup [dict get $ends_cell $delay] 0.0 0.0]}]
            set slew [lookup [dict get $ends_cell $transition] 0.0 $load]
        }
        set total [expr {$total + $piece_r * ($piece_c / 2.0 + $input) / 1000.0}]
        for {set stage 1} {$stage <= $count} {incr stage} {
            set next [expr {$stage < $count ? $input : $last_load}]
            set load [expr {$piece_c + $next}]
            set total [expr {$total + [lookup [dict get $cell $delay] $slew $load]
                + $piece_r * ($piece_c / 2.0 + $next) / 1000.0}]
            set slew [lookup [dict get $cell $transition] $slew $load]
        }
        lappend totals $total
    }
    expr {[tcl::mathfunc::max {*}$totals] * $derate}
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

proc written {ns} {
    format %.3f [expr {ceil($ns * 1000.0 - 1e-6) / 1000.0}]
}

# Liberty tables

set reading [dict create $buffer [cell_reading [list $slow_buffers] $buffer] \
    $driver [cell_reading [list $slow_buffers] $driver]]
set liberty_rules [dict create liberty [list $slow_buffers]]
set tables [dict create $buffer [pinplan::design::cell_tables $liberty_rules $buffer] \
    $driver [pinplan::design::cell_tables $liberty_rules $driver]]

# Figures typed from the slow-corner INVBUF library, which the reading above
# must find
test "Liberty reading finds the library's BUFx2 and BUFx4 figures" {
    foreach {cell kind slews loads first second} {
        BUFx2_ASAP7_75t_R cell_rise {5 10} {1.44 2.88} {24.4071 29.7048} {26.3042 31.6256}
        BUFx2_ASAP7_75t_R rise_transition {5 10} {1.44 2.88} {16.7753 26.4741} {16.7664 26.4701}
        BUFx2_ASAP7_75t_R cell_fall {5 10} {1.44 2.88} {27.6902 32.3373} {29.3422 33.9744}
        BUFx2_ASAP7_75t_R fall_transition {5 10} {1.44 2.88} {14.9705 21.8597} {14.9524 21.8508}
        BUFx4_ASAP7_75t_R cell_rise {5 10} {2.88 5.76} {33.5128 39.4729} {35.2431 41.2353}
        BUFx4_ASAP7_75t_R rise_transition {5 10} {2.88 5.76} {21.1226 30.8756} {21.17 30.8704}
        BUFx4_ASAP7_75t_R cell_fall {5 10} {2.88 5.76} {39.754 45.3062} {41.3493 46.899}
        BUFx4_ASAP7_75t_R fall_transition {5 10} {2.88 5.76} {20.69 27.873} {20.7223 27.8497}
    } {
        expect_true {[dict get $reading $cell] ne ""} "no reading of $cell"
        lassign [dict get $reading $cell $kind] read_slews read_loads rows
        expect [llength $read_slews] 7 "$cell $kind slews"
        expect [llength $read_loads] 7 "$cell $kind loads"
        expect [llength $rows] 7 "$cell $kind rows"
        set ps [list [lrange $read_slews 0 1] [lrange $read_loads 0 1] \
            [lrange [lindex $rows 0] 0 1] [lrange [lindex $rows 1] 0 1]]
        set ps [lmap group $ps scale {1000 1 1000 1000} {lmap value $group {expr {$value * $scale}}}]
        expect $ps [list $slews $loads $first $second] "$cell $kind corner"
    }
    near [dict get $reading $buffer input] 0.5065 1e-12 "BUFx2 input capacitance"
    near [dict get $reading $driver input] 0.511385 1e-12 "BUFx4 input capacitance"
}

test "cell_tables gives the Liberty tables in ns and fF" {
    foreach cell [list $buffer $driver] {
        set unit [dict get $tables $cell]
        expect_true {$unit ne ""} "cell_tables gives nothing for $cell"
        near [dict get $unit input] [dict get $reading $cell input] 1e-12 "$cell input"
        foreach kind {cell_rise cell_fall rise_transition fall_transition} {
            expect_true {[dict exists $unit $kind]} "cell_tables gives no $kind of $cell"
            foreach part {slews loads rows} actual [dict get $unit $kind] expected [dict get $reading $cell $kind] {
                expect_true {[llength [concat {*}$actual]] == [llength [concat {*}$expected]]} \
                    "$cell $kind $part has [llength [concat {*}$actual]] values"
                foreach a [concat {*}$actual] e [concat {*}$expected] {
                    near $a $e 1e-12 "$cell $kind $part"
                }
            }
        }
    }
}

test "cell_tables gives nothing for a cell no file describes" {
    expect [pinplan::design::cell_tables $liberty_rules NOSUCHBUF_ASAP7_75t_R] "" "tables of an unknown cell"
}

# Each refused library lacks one thing that buffer_only.lib has
test "the small libraries are read as the refusals expect" {
    set readable [cell_reading [list [file join $case buffer_only.lib]] $buffer]
    expect_true {$readable ne ""} "no reading of buffer_only.lib"
    set unit [pinplan::design::cell_tables [dict create liberty [list [file join $case buffer_only.lib]]] $buffer]
    expect_true {$unit ne ""} "cell_tables gives nothing for buffer_only.lib"
    near [dict get $unit input] [dict get $readable input] 1e-12 "input of buffer_only.lib"
    foreach kind {cell_rise cell_fall rise_transition fall_transition} {
        foreach a [concat {*}[concat {*}[dict get $unit $kind]]] e [concat {*}[concat {*}[dict get $readable $kind]]] {
            near $a $e 1e-12 "$kind of buffer_only.lib"
        }
    }
    foreach file {load_first no_capacitance no_transition} {
        expect [cell_reading [list [file join $case $file.lib]] $buffer] "" "reading of $file.lib"
    }
    expect [cell_reading [list [file join $case buffer_only.lib] [file join $case ends_no_transition.lib]] $driver] "" \
        "reading of BUFx4 in ends_no_transition.lib"
}

# Liberty allows a space before a statement's semicolon
test "cell_tables reads an input pin written with a space before its semicolon" {
    set spaced [file join $work spaced.lib]
    set text [string map {"direction : input;" "direction : input ;"} [read_text [file join $case buffer_only.lib]]]
    expect_true {[string first "direction : input ;" $text] >= 0} "buffer_only.lib has no input direction to space"
    set file [open $spaced w]
    puts -nonewline $file $text
    close $file
    set unit [pinplan::design::cell_tables [dict create liberty [list $spaced]] $buffer]
    expect_true {$unit ne ""} "cell_tables gives nothing for the spaced library"
    near [dict get $unit input] [dict get [cell_reading [list [file join $case buffer_only.lib]] $buffer] input] 1e-12 \
        "input of the spaced library"
}

# Points inside the table, on its grid, between and beyond its edges on
# either axis, in ns and fF
set points {
    0.005 1.44  0.01 2.88  0.0075 2.16  0.03 8.0  0.1 20.0  0.25 70.0
    0.0 0.0  0.0 1.0  0.002 0.5  0.0 30.0  0.1 0.0  0.4 100.0  0.4 1.0  0.01 120.0
}

test "table_value is bilinear inside the table and linear beyond it" {
    foreach cell [list $buffer $driver] {
        foreach kind {cell_rise cell_fall rise_transition fall_transition} {
            foreach {slew load} $points {
                near [pinplan::design::table_value [dict get $tables $cell $kind] $slew $load] \
                    [lookup [dict get $reading $cell $kind] $slew $load] 1e-12 \
                    "$cell $kind at $slew ns and $load fF"
            }
        }
    }
}

# The corner cell of the table: its centre is the mean of its four entries,
# and at no slew and no load each axis extends its first segment
test "table_value matches figures worked by hand from the BUFx2 corner" {
    set rise [dict get $tables $buffer cell_rise]
    near [pinplan::design::table_value $rise 0.0075 2.16] \
        [expr {(24.4071 + 29.7048 + 26.3042 + 31.6256) / 4000.0}] 1e-12 "cell_rise at the corner's centre"
    set at_5 [expr {24.4071 - (29.7048 - 24.4071)}]
    set at_10 [expr {26.3042 - (31.6256 - 26.3042)}]
    near [pinplan::design::table_value $rise 0.0 0.0] [expr {($at_5 - ($at_10 - $at_5)) / 1000.0}] 1e-12 \
        "cell_rise at no slew and no load"
    near [pinplan::design::table_value $rise 0.0 0.0] 0.017236 1e-9 "cell_rise at no slew and no load"
}

# Floor arithmetic

proc unit_drive {ends load derate} {
    global tables buffer
    dict create buffer [dict get $tables $buffer] driver [expr {$ends eq "" ? "" : [dict get $tables $ends]}] \
        load $load derate $derate
}

proc expected_at {ends load wire count derate length {cells ""}} {
    global reading buffer
    if {$cells eq ""} {
        set cells $reading
    }
    expected_floor [dict get $cells $buffer] [expr {$ends eq "" ? "" : [dict get $cells $ends]}] \
        $load $wire $count $derate $length
}

# Arrangement B's rule: one BUFx2, BUFx4 and 1 fF at the ends, 1.05 derate
test "floors of the specification's example channels" {
    foreach {count length quoted} {1 76 84.2 1 100 104.3 2 76 117.9 2 100 139.4} {
        set expected [expected_at $driver 1.0 $signal_wire $count 1.05 $length]
        near [expr {$expected * 1000}] $quoted 0.1 "worked floor of $count buffers over $length um in ps"
        set floor [pinplan::pass::channel_floor [unit_drive $driver 1.0 1.05] $signal_wire $count $length]
        near [expr {$floor * 1000}] $quoted 0.1 "channel_floor of $count buffers over $length um in ps"
        near $floor $expected 1e-9 "channel_floor of $count buffers over $length um"
    }
}

test "floor follows the stages over counts, ends, wires, derates and lengths" {
    foreach count {1 2 3} {
        foreach {ends load} [list {} 0.0 $driver 1.0 $driver 0.0 $buffer 2.5] {
            foreach wire [list $signal_wire {1.0 1.0}] {
                foreach derate {1.0 1.05 1.2} {
                    foreach length {0 0.5 8.64 76 300} {
                        near [pinplan::pass::channel_floor [unit_drive $ends $load $derate] $wire $count $length] \
                            [expected_at $ends $load $wire $count $derate $length] 1e-9 \
                            "floor of $length um, $count buffers, ends {$ends $load}, wire {$wire}, derate $derate"
                    }
                }
            }
        }
    }
}

# The driving cell's own delay at no load belongs to the path before the
# port, so its stage adds only what the channel's load costs it
test "the driving cell counts its delay at the load less its delay at no load" {
    set floor [pinplan::pass::channel_floor [unit_drive $driver 1.0 1.0] $signal_wire 1 0]
    set bufx4 [dict get $reading $driver]
    set bufx2 [dict get $reading $buffer]
    set input [dict get $bufx2 input]
    set totals {}
    set whole_delays {}
    foreach {delay transition} {cell_rise rise_transition cell_fall fall_transition} {
        set loaded [lookup [dict get $bufx4 $delay] 0.0 $input]
        set stage [expr {$loaded - [lookup [dict get $bufx4 $delay] 0.0 0.0]}]
        set slew [lookup [dict get $bufx4 $transition] 0.0 $input]
        set last [lookup [dict get $bufx2 $delay] $slew 1.0]
        lappend totals [expr {$stage + $last}]
        lappend whole_delays [expr {$loaded + $last}]
    }
    near $floor [tcl::mathfunc::max {*}$totals] 1e-9 "floor of one buffer on no wire behind BUFx4"
    expect_true {abs($floor - [tcl::mathfunc::max {*}$whole_delays]) > 0.02} \
        "floor counts the driving cell's whole delay"
    set alone [pinplan::pass::channel_floor [unit_drive {} 0.0 1.0] $signal_wire 1 0]
    expect_true {$floor > $alone} "the driving cell adds nothing"
}

test "floor without ends on no wire is the buffers' chain from no transition" {
    foreach count {1 2 3} {
        set totals {}
        set input [dict get $reading $buffer input]
        foreach {delay transition} {cell_rise rise_transition cell_fall fall_transition} {
            set slew 0.0
            set total 0.0
            for {set stage 1} {$stage <= $count} {incr stage} {
                set load [expr {$stage < $count ? $input : 0.0}]
                set total [expr {$total + [lookup [dict get $reading $buffer $delay] $slew $load]}]
                set slew [lookup [dict get $reading $buffer $transition] $slew $load]
            }
            lappend totals $total
        }
        near [pinplan::pass::channel_floor [unit_drive {} 0.0 1.1] $signal_wire $count 0] \
            [expr {1.1 * [tcl::mathfunc::max {*}$totals]}] 1e-9 "floor of $count buffers on no wire"
    }
}

test "floor grows with length" {
    foreach ends [list {} $driver] {
        set previous -1.0
        foreach length {0 0.5 2 8.88 9.456 20 76 200 1000} {
            set floor [pinplan::pass::channel_floor [unit_drive $ends 1.0 1.05] $signal_wire 2 $length]
            expect_true {$floor > $previous} "floor of $length um with ends {$ends} is $floor, not above $previous"
            set previous $floor
        }
    }
}

# Derates

set row_inputs [file join $case row_inputs.tcl]

# Reads rules of the row with the given buffer options and timing_derate
# option lists
proc row_rules {name options derates} {
    global work row_inputs slow_buffers buffer
    set path [file join $work rules_$name.tcl]
    set text "source [list $row_inputs]\nliberty [list $slow_buffers]\nbuffer_cell $buffer $options\n"
    foreach entry $derates {
        append text "timing_derate $entry\n"
    }
    write_text $path $text
    pinplan::rules::read $path
}

set wire_option [list -wire_rc $signal_wire]
foreach {name derates expected} {
    none {} 1.0
    global {{-early 0.95 -late 1.05}} 1.05
    "buffer pattern above global" {{-early 0.95 -late 1.05} {-early 0.9 -late 1.1 -cells BUF*}} 1.1
    "global above buffer pattern" {{-early 1.0 -late 1.02 -cells BUF*} {-early 0.95 -late 1.07}} 1.07
    "exact cell name" {{-early 0.9 -late 1.2 -cells BUFx2_ASAP7_75t_R} {-early 1.0 -late 1.08}} 1.2
    "other cells only" {{-early 0.8 -late 1.3 -cells INV*} {-early 0.9 -late 1.25 -cells BUFx4*}} 1.0
    "other cells beside global" {{-early 0.95 -late 1.05} {-early 0.8 -late 1.3 -cells INV*}} 1.05
} {
    test "buffer_derate from timing_derate, $name" {
        set entries [lmap entry $derates {
            dict create {*}$entry
        }]
        expect [expected_derate $entries $buffer] $expected "derate the rule gives"
        set rules [row_rules [string map {" " _} $name] $wire_option $derates]
        expect [pinplan::pass::buffer_derate $rules $buffer] $expected "buffer_derate"
    }
}

foreach {name derate derates} {
    "above a larger buffer pattern" 1.05 {{-early 0.95 -late 1.02} {-early 0.9 -late 1.2 -cells BUF*}}
    "of 1 above a global derate" 1 {{-early 0.95 -late 1.1}}
    "with no timing_derate" 1.3 {}
} {
    test "buffer_derate takes -derate $name" {
        set rules [row_rules derate_[string map {" " _} $name] "$wire_option -derate $derate" $derates]
        expect [pinplan::pass::buffer_derate $rules $buffer] $derate "buffer_derate"
    }
}

# Rules reader

proc read_buffer_rule {name rule} {
    global work row_inputs slow_buffers
    set path [file join $work rule_$name.tcl]
    write_text $path "source [list $row_inputs]\nliberty [list $slow_buffers]\n$rule\n"
    pinplan::rules::read $path
}

test "rules reader keeps the defaults of buffer_cell" {
    set rules [read_buffer_rule defaults "buffer_cell BUFx2_ASAP7_75t_R"]
    expect [dict get $rules buffer_count] 2 "buffer count"
    expect [dict get $rules wire_rc] {} "wire_rc"
    expect [dict get $rules buffer_ends] {} "ends"
    expect [dict get $rules buffer_derate] {} "derate"
    expect [dict get $rules buffer_spacing] none "spacing"
}

test "rules reader keeps every buffer_cell option" {
    set rules [read_buffer_rule kept "buffer_cell BUFx2_ASAP7_75t_R -wire_rc {0.0323151 0.173323} -count 4\
        -ends {BUFx4_ASAP7_75t_R 1.0} -derate 1.05 -spacing even"]
    expect [dict get $rules wire_rc] {0.0323151 0.173323} "wire_rc"
    expect [dict get $rules buffer_count] 4 "buffer count"
    expect [dict get $rules buffer_ends] {BUFx4_ASAP7_75t_R 1.0} "ends"
    expect [dict get $rules buffer_derate] 1.05 "derate"
    expect [dict get $rules buffer_spacing] even "spacing"
}

foreach {name rule} {
    "a load of 0 fF" {buffer_cell X -wire_rc {0.03 0.17} -ends {BUFx4_ASAP7_75t_R 0}}
    "a derate of exactly 1" {buffer_cell X -wire_rc {0.03 0.17} -derate 1}
    "spacing none" {buffer_cell X -spacing none}
    "spacing even without -wire_rc" {buffer_cell X -spacing even}
} {
    test "rules reader takes $name" {
        read_buffer_rule taken_[string map {" " _} $name] $rule
    }
}

foreach {name rule text} {
    "one value" {buffer_cell X -wire_rc {1}} -wire_rc
    "three values" {buffer_cell X -wire_rc {0.03 0.17 0.1}} -wire_rc
    "zero capacitance" {buffer_cell X -wire_rc {0.0323151 0}} -wire_rc
    "negative resistance" {buffer_cell X -wire_rc {-0.0323151 0.173323}} -wire_rc
    "no number" {buffer_cell X -wire_rc {abc 0.173323}} buffer_cell
    "ends of one item" {buffer_cell X -wire_rc {0.03 0.17} -ends {BUFx4_ASAP7_75t_R}} -ends
    "ends of three items" {buffer_cell X -wire_rc {0.03 0.17} -ends {BUFx4_ASAP7_75t_R 1.0 2.0}} -ends
    "negative end load" {buffer_cell X -wire_rc {0.03 0.17} -ends {BUFx4_ASAP7_75t_R -0.5}} -ends
    "end load not a number" {buffer_cell X -wire_rc {0.03 0.17} -ends {BUFx4_ASAP7_75t_R heavy}} buffer_cell
    "derate below 1" {buffer_cell X -wire_rc {0.03 0.17} -derate 0.99} -derate
    "derate not a number" {buffer_cell X -wire_rc {0.03 0.17} -derate late} buffer_cell
    "ends without -wire_rc" {buffer_cell X -ends {BUFx4_ASAP7_75t_R 1.0}} -wire_rc
    "derate without -wire_rc" {buffer_cell X -derate 1.05} -wire_rc
    "spacing odd" {buffer_cell X -wire_rc {0.03 0.17} -spacing odd} -spacing
    "spacing in capitals" {buffer_cell X -wire_rc {0.03 0.17} -spacing EVEN} -spacing
    "spacing empty" {buffer_cell X -wire_rc {0.03 0.17} -spacing {}} -spacing
} {
    test "rules reader rejects $name" {
        expect_error {read_buffer_rule [string map {" " _} $name] $rule} $text "rules with $rule"
    }
}

foreach {name option} {"ends of one item" -ends "spacing odd" -spacing} {
    test "plan refuses $name with an error line" {
        set path [file join $work rule_[string map {" " _} $name].tcl]
        set outdir [file join $work refused_rule_[string map {" " _} $name]]
        file delete -force $outdir
        set run [pinplan plan $path $outdir]
        expect [dict get $run status] 1 "exit status, [run_detail $run]"
        set errors [regexp -all -inline -line "^pinplan: error:.*$option.*\$" [dict get $run err]]
        expect_true {[llength $errors] > 0} "no 'pinplan: error:' line naming $option, [run_detail $run]"
        expect_true {![file exists $outdir]} "the refused run wrote $outdir"
    }
}

# Plans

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

# Input and output pin points of every buffered channel, by "master index"
proc channel_ends {plan} {
    set ends {}
    foreach line [changes_lines $plan channel] {
        lassign $line command master index in_side out_side buffered
        if {!$buffered} continue
        set points [pin_points [file join $plan $master.pins.def]]
        foreach end {in out} {
            if {![dict exists $points feedthrough${index}_$end]} {
                error "$master.pins.def has no pin feedthrough${index}_$end"
            }
        }
        dict set ends [list $master $index] \
            [list [dict get $points feedthrough${index}_in] [dict get $points feedthrough${index}_out]]
    }
    return $ends
}

proc channel_length {ends} {
    lassign $ends in out
    expr {abs([lindex $in 0] - [lindex $out 0]) + abs([lindex $in 1] - [lindex $out 1])}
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

# Every buffered channel's budget against the floor of its own wire, and
# the report's range and count. Budgets are written to three decimals of ns
# and floors are rounded up to them, so a budget sits at its floor when the
# two agree as written. The libraries are ps, so the fragment holds the
# budget times 1000.
proc check_floors {figures plan} {
    global slow_buffers buffer
    set ends [channel_ends $plan]
    set budgets [channel_budgets $plan]
    set fragments [fragment_budgets $plan]
    expect_true {[dict size $ends] > 0} "[file tail $plan] has no buffered channel"
    expect [lsort [dict keys $budgets]] [lsort [dict keys $ends]] "channels with a budget"
    expect [lsort [dict keys $fragments]] [lsort [dict keys $ends]] "channels with a set_max_delay"
    lassign [dict get $figures ends] ends_cell port_load
    set liberty $slow_buffers
    if {[dict exists $figures liberty]} {
        set liberty [dict get $figures liberty]
    }
    set cells [dict create $buffer [cell_reading $liberty $buffer]]
    if {$ends_cell ne ""} {
        dict set cells $ends_cell [cell_reading $liberty $ends_cell]
    }
    set floors {}
    set at_floor 0
    dict for {key points} $ends {
        set length [channel_length $points]
        set floor [written [expected_at $ends_cell $port_load [dict get $figures wire] [dict get $figures count] \
            [dict get $figures derate] $length $cells]]
        lappend floors $floor
        set budget [dict get $budgets $key]
        if {$budget < $floor} {
            error "budget $budget ns of [join $key { channel }] ([format %.3f $length] um) is below its floor $floor ns"
        }
        near [dict get $fragments $key] [expr {$budget * 1000}] 1e-6 "set_max_delay of [join $key { channel }]"
        if {$budget == $floor} {
            incr at_floor
        }
    }
    set report [read_text [file join $plan report.txt]]
    if {![regexp {\(([0-9.]+) to ([0-9.]+) ns\); (\d+) budgets sit at their floor} $report whole low high count]} {
        error "report.txt states no floor range and count"
    }
    set floors [lsort -real $floors]
    expect [list $low $high] [list [lindex $floors 0] [lindex $floors end]] "floor range in report.txt"
    expect $count $at_floor "budgets at their floor in report.txt"
    dict create floors $floors at_floor $at_floor channels [dict size $ends]
}

# With -spacing even, buffer j of N of every buffered channel at (j + 1)/(N + 1)
# of the straight line from the channel's input pin to its output pin,
# a place file only for masters with buffered channels. Points are written
# to 0.001 um.
proc check_places {figures plan} {
    set ends [channel_ends $plan]
    set count [dict get $figures count]
    set masters {}
    foreach path [glob -directory $plan *.pins.def] {
        lappend masters [string range [file tail $path] 0 end-[string length .pins.def]]
    }
    set files [lsort [glob -nocomplain -directory $plan -tails *.place.txt]]
    if {[dict get $figures spacing] ne "even"} {
        expect $files {} "place files of a plan without -spacing even"
        return 0
    }
    set expected {}
    dict for {key points} $ends {
        lassign $key master index
        lassign $points in out
        for {set j 0} {$j < $count} {incr j} {
            set fraction [expr {($j + 1.0) / ($count + 1)}]
            dict set expected $master feedthrough${index}_buffer$j [list \
                [expr {[lindex $in 0] + $fraction * ([lindex $out 0] - [lindex $in 0])}] \
                [expr {[lindex $in 1] + $fraction * ([lindex $out 1] - [lindex $in 1])}]]
        }
    }
    expect $files [lsort [lmap master [dict keys $expected] {string cat $master .place.txt}]] "place files"
    set lines 0
    dict for {master places} $expected {
        set seen {}
        set netlist [read_text [file join $plan $master.v]]
        foreach line [split [string trim [read_text [file join $plan $master.place.txt]] \n] \n] {
            if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
                    || ![string is double -strict [lindex $line 2]]} {
                error "$master.place.txt has the line '$line'"
            }
            lassign $line name x y
            if {![dict exists $places $name]} {
                error "$master.place.txt places $name, which is no channel buffer"
            }
            if {[dict exists $seen $name]} {
                error "$master.place.txt places $name twice"
            }
            dict set seen $name 1
            lassign [dict get $places $name] expected_x expected_y
            near $x $expected_x 0.0005 "x of $name in $master.place.txt"
            near $y $expected_y 0.0005 "y of $name in $master.place.txt"
            expect_true {[regexp "\\m$name\\s*\\(" $netlist]} "$master.v has no instance $name"
            incr lines
        }
        expect [llength [dict keys $seen]] [dict size $places] "buffers in $master.place.txt"
    }
    return $lines
}

# Budgets without -wire_rc against the least delay of the buffers
proc check_least_floor {rules plan} {
    global buffer
    set liberty [dict get [pinplan::rules::read $rules] liberty]
    set count [dict get [pinplan::rules::read $rules] buffer_count]
    set least ""
    foreach path $liberty {
        set text [liberty_text $path]
        if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$buffer\"?\\s*\\)\\s*\\\{" $text found]} continue
        set time [lindex [liberty_units $text] 0]
        set body [group_body $text [lindex $found 0]]
        foreach {whole values} [regexp -all -inline {(?:cell_rise|cell_fall)\s*\(\s*\w*\s*\)\s*\{[^{}]*values\s*\(([^)]*)\)} $body] {
            foreach value [numbers $values] {
                if {$least eq "" || $value * $time < $least} {
                    set least [expr {$value * $time}]
                }
            }
        }
    }
    expect_true {$least ne ""} "no delay table of $buffer"
    set floor [written [expr {$count * $least}]]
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
    expect [glob -nocomplain -directory $plan *.place.txt] {} "place files without -spacing even"
}

# Count, wire, ends (cell and load), late derate and spacing of each plan
set plan_figures [dict create \
    twobytwo [dict create count 3 wire $signal_wire ends {} derate 1.05 spacing none] \
    twobytwo_even [dict create count 3 wire $signal_wire ends {BUFx4_ASAP7_75t_R 1.0} derate 1.05 spacing even] \
    row_heavy [dict create count 2 wire {1.0 1.0} ends {} derate 1.1 spacing none] \
    row_platform [dict create count 2 wire $signal_wire ends {} derate 1.05 spacing none] \
    row_ends [dict create count 1 wire $signal_wire ends {BUFx4_ASAP7_75t_R 1.0} derate 1.05 spacing even] \
    row_heavy_ends [dict create count 2 wire {1.0 1.0} ends {BUFx2_ASAP7_75t_R 2.5} derate 1.1 spacing even]]

set plain_rules [dict create twobytwo_plain [file join $cases planner_unit budget_fragment rules.tcl] \
    row_plain [file join $cases planner_unit two_hop rules.tcl]]
set plans {}
foreach name [concat [dict keys $plan_figures] twobytwo_plain row_plain] {
    set rules [file join $case $name.tcl]
    if {[dict exists $plain_rules $name]} {
        set rules [dict get $plain_rules $name]
    }
    set plan [file join $work $name]
    if {[catch {plan_or_fail $rules $plan} message]} {
        puts "FAIL $name plan: $message"
        finish
    }
    puts "PASS $name plan"
    dict set plans $name [list $rules $plan]
}

set results {}
dict for {name figures} $plan_figures {
    test "$name budgets are at least their channel floors" {
        dict set results $name [check_floors $figures [lindex [dict get $plans $name] 1]]
    }
    test "$name buffer places follow its spacing" {
        set plan [lindex [dict get $plans $name] 1]
        set lines [check_places $figures $plan]
        if {[dict get $figures spacing] eq "even"} {
            expect $lines [expr {[dict size [channel_ends $plan]] * [dict get $figures count]}] "place lines"
        }
    }
}

test "cases cover budgets at and above their floors and floors that differ" {
    expect [dict size $results] [dict size $plan_figures] "plans checked"
    set at 0
    set above 0
    set differ 0
    dict for {name result} $results {
        incr at [dict get $result at_floor]
        incr above [expr {[dict get $result channels] - [dict get $result at_floor]}]
        if {[lindex [dict get $result floors] 0] < [lindex [dict get $result floors] end]} {
            incr differ
        }
    }
    expect_true {$at > 0} "no budget sits at its floor"
    expect_true {$above > 0} "no budget is above its floor"
    expect_true {$differ > 0} "no plan has floors that differ between channels"
}

foreach name {twobytwo_plain row_plain} {
    test "$name budgets are at least the least delay of the buffers" {
        check_least_floor {*}[dict get $plans $name]
    }
}

# The checks against broken copies

# Copy of a plan with its first channel budget 2 ps lower in the change
# list and in the master's fragment
proc lowered {name source} {
    set copy [copy_plan $source broken_$name]
    set path [file join $copy changes.tcl]
    set text [read_text $path]
    if {![regexp -line -indices {^budget (\S+) (\d+) (\S+)$} $text whole master index value]} {
        error "changes.tcl has no budget line"
    }
    set master [string range $text {*}$master]
    set index [string range $text {*}$index]
    set budget [string range $text {*}$value]
    write_text $path [string replace $text {*}$value [written [expr {$budget - 0.002}]]]

    set path [file join $copy $master.budget.sdc]
    set text [read_text $path]
    set pattern "^(set_max_delay )(\\S+)( -from \\\[get_ports feedthrough${index}_in\\\])"
    if {![regexp -line $pattern $text whole command delay]} {
        error "$master.budget.sdc has no set_max_delay of channel $index"
    }
    regsub -line $pattern $text "\\1[format %.3f [expr {$delay - 2.0}]]\\3" text
    write_text $path $text
    return $copy
}

test "floor check catches a budget lowered by 2 ps" {
    set plan [lindex [dict get $plans row_heavy_ends] 1]
    expect_error {check_floors [dict get $plan_figures row_heavy_ends] [lowered row_heavy_ends $plan]} \
        "is below its floor" "floor check"
}

test "floor check catches a wrong count in the report" {
    set plan [lindex [dict get $plans row_heavy] 1]
    set copy [copy_plan $plan broken_report]
    set path [file join $copy report.txt]
    write_text $path [regsub {(\d+) budgets sit at their floor} [read_text $path] {0 budgets sit at their floor}]
    expect_error {check_floors [dict get $plan_figures row_heavy] $copy} "budgets at their floor in report.txt" \
        "report check"
}

test "place check catches a buffer moved by 0.002 um" {
    set plan [lindex [dict get $plans twobytwo_even] 1]
    set copy [copy_plan $plan broken_place]
    set path [file join $copy core.place.txt]
    set lines [split [string trim [read_text $path]] \n]
    lassign [lindex $lines 1] name x y
    lset lines 1 [format "%s %.3f %s" $name [expr {$x + 0.002}] $y]
    write_text $path "[join $lines \n]\n"
    expect_error {check_places [dict get $plan_figures twobytwo_even] $copy} "x of $name" "place check"
}

test "place check catches a missing buffer" {
    set plan [lindex [dict get $plans row_ends] 1]
    set copy [copy_plan $plan broken_place_line]
    set path [file join $copy core.place.txt]
    set lines [split [string trim [read_text $path]] \n]
    write_text $path "[join [lrange $lines 1 end] \n]\n"
    expect_error {check_places [dict get $plan_figures row_ends] $copy} "buffers in core.place.txt" "place check"
}

test "least-delay check catches a lowered budget" {
    lassign [dict get $plans twobytwo_plain] rules plan
    expect_error {check_least_floor $rules [lowered twobytwo_plain $plan]} "is below" "least-delay check"
}

# Refusals

foreach {name option} {
    load_first -wire_rc
    no_capacitance -wire_rc
    no_transition -wire_rc
    no_cell -wire_rc
    ends_no_cell -ends
    ends_no_transition -ends
} {
    test "plan refuses $option, $name" {
        set outdir [file join $work refused_$name]
        file delete -force $outdir
        set run [pinplan plan [file join $case refused_$name.tcl] $outdir]
        expect [dict get $run status] 1 "exit status, [run_detail $run]"
        set errors [regexp -all -inline -line {^pinplan: error:.*$} [dict get $run err]]
        expect_true {[llength $errors] > 0} "no 'pinplan: error:' line, [run_detail $run]"
        expect_true {[string first "$option:" [lindex $errors 0]] >= 0} "error names no $option: [lindex $errors 0]"
        expect_true {![file exists $outdir]} "the refused run wrote $outdir"
    }

    # Without the option the same Liberty files plan
    test "plan takes the $name Liberty without $option" {
        set path [file join $work accepted_$name.tcl]
        set text [read_text [file join $case refused_$name.tcl]]
        set text [string map [list {[file dirname [info script]]} [list $case]] $text]
        if {![regexp -line {^liberty (.*)$} $text whole files]} {
            error "refused_$name.tcl has no liberty line"
        }
        set files [lmap file $files {
            file normalize [file join $case $file]
        }]
        regsub -line {^liberty .*$} $text "liberty $files" text
        regsub -line [format {\s+%s\s+\{[^\}]*\}} $option] $text "" text
        write_text $path $text
        plan_or_fail $path [file join $work accepted_$name]
        if {$option eq "-ends"} {
            check_floors [dict create count 1 wire $signal_wire ends {} derate 1.0 spacing none liberty $files] \
                [file join $work accepted_$name]
        }
    }
}

finish
