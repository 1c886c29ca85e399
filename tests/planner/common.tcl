# Helpers shared by the planner tests

set root [file normalize [file join [file dirname [info script]] .. ..]]
set cases [file join $root tests cases]
set work [file join $root build planner_tests]
set failures 0

# Results

proc near {actual expected tolerance what} {
    if {![string is double -strict $actual] || abs($actual - $expected) > $tolerance} {
        error "$what is {$actual}, expected $expected within $tolerance"
    }
}


proc test {name body} {
    global failures
    set status [catch {uplevel 1 $body} result]
    if {$status == 1} {
        incr failures
        puts "FAIL $name: [lindex [split $result \n] 0]"
    } else {
        puts "PASS $name"
    }
}

proc finish {} {
    global failures
    flush stdout
    exit [expr {$failures > 0}]
}

# Comparison

proc same {actual expected} {
    if {$actual eq $expected} {
        return 1
    }
    if {[string is double -strict $actual] && [string is double -strict $expected]} {
        return [expr {abs($actual - $expected) < 1e-6}]
    }
    if {[catch {llength $actual} actual_length] || [catch {llength $expected} expected_length]} {
        return 0
    }
    if {$actual_length != $expected_length || $expected_length < 2} {
        return 0
    }
    foreach a $actual e $expected {
        if {![same $a $e]} {
            return 0
        }
    }
    return 1
}

proc expect {actual expected what} {
    if {![same $actual $expected]} {
        error "$what is {$actual}, expected {$expected}"
    }
}

proc expect_true {condition what} {
    if {![uplevel 1 [list expr $condition]]} {
        error $what
    }
}

proc expect_error {script text what} {
    if {![catch {uplevel 1 $script} message]} {
        error "$what raised no error"
    }
    if {[string first $text $message] < 0} {
        error "$what raised '$message', which lacks '$text'"
    }
}

# Package

proc load_planner {} {
    global root
    lappend ::auto_path [file join $root pinplan] $root
    if {[catch {package require pinplan} message]} {
        puts "FAIL load pinplan: $message"
        exit 1
    }
}

# Site order: master, side N E S W, layer, offset

proc compare_sites {a b} {
    set order {N 0 E 1 S 2 W 3}
    lassign $a master_a side_a layer_a offset_a
    lassign $b master_b side_b layer_b offset_b
    if {$master_a ne $master_b} {
        return [string compare $master_a $master_b]
    }
    if {$side_a ne $side_b} {
        return [expr {[dict get $order $side_a] - [dict get $order $side_b]}]
    }
    if {$layer_a ne $layer_b} {
        return [string compare $layer_a $layer_b]
    }
    return [expr {$offset_a - $offset_b}]
}

# Plan runs

proc pinplan {args} {
    global root work
    set wrapper [file join $root bin pinplan]
    if {![file executable $wrapper]} {
        error "bin/pinplan not found"
    }
    set log [file join $work pinplan_[pid]_[clock clicks].log]
    set status 0
    if {[catch {exec env PINPLAN_THREADS=2 $wrapper {*}$args > $log.out 2> $log.err} message options]} {
        set code [lindex [dict get $options -errorcode] 0]
        if {$code eq "CHILDSTATUS"} {
            set status [lindex [dict get $options -errorcode] 2]
        } else {
            error "bin/pinplan did not run: $message"
        }
    }
    set handle [open $log.out]
    set out [read $handle]
    close $handle
    set handle [open $log.err]
    set err [read $handle]
    close $handle
    return [dict create status $status out $out err $err]
}

proc run_detail {run} {
    set lines [split [string trim "[dict get $run err]\n[dict get $run out]"] \n]
    return "exit [dict get $run status]: [join [lrange $lines 0 3] { | }]"
}

proc plan_or_fail {rules outdir} {
    file delete -force $outdir
    set run [pinplan plan $rules $outdir]
    if {[dict get $run status] != 0} {
        error "plan failed, [run_detail $run]"
    }
    return $run
}

# Plan folder contents

proc read_text {path} {
    if {![file exists $path]} {
        error "[file tail $path] was not written"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    set length [string length $line]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $line $i]
        if {$quoted} {
            if {$char eq "\"" && [string index $line [expr {$i + 1}]] eq "\""} {
                append field \"
                incr i
            } elseif {$char eq "\""} {
                set quoted 0
            } else {
                append field $char
            }
        } elseif {$char eq "\""} {
            set quoted 1
        } elseif {$char eq ","} {
            lappend fields $field
            set field ""
        } else {
            append field $char
        }
    }
    lappend fields $field
    return $fields
}

# Returns a list of dicts keyed by the header
proc read_csv {path} {
    set lines [split [string trim [read_text $path] \n] \n]
    set header [csv_fields [string trimright [lindex $lines 0] \r]]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set line [string trimright $line \r]
        if {$line eq ""} {
            continue
        }
        set fields [csv_fields $line]
        if {[llength $fields] != [llength $header]} {
            error "[file tail $path] row has [llength $fields] fields, header has [llength $header]: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}

proc pin_row {pins instance port} {
    foreach row $pins {
        if {[dict get $row instance] eq $instance && [dict get $row port] eq $port} {
            return $row
        }
    }
    error "pins.csv has no row for $instance/$port"
}

proc net_row {nets net} {
    foreach row $nets {
        if {[dict get $row net] eq $net} {
            return $row
        }
    }
    error "nets.csv has no row for net $net"
}

# Every master port has one side and one offset in all its copies
proc expect_one_site_per_port {pins} {
    set seen {}
    foreach row $pins {
        set key [list [dict get $row master] [dict get $row port]]
        set site [list [dict get $row side] [dict get $row layer] [dict get $row offset]]
        if {[dict exists $seen $key] && [dict get $seen $key site] ne $site} {
            error "port [join $key /] is at {$site} in [dict get $row instance] and at\
                {[dict get $seen $key site]} in [dict get $seen $key instance]"
        }
        dict set seen $key [dict create site $site instance [dict get $row instance]]
    }
}

# Pin kinds are the specification's, and a pin on a net has the net's kind
proc expect_pin_kinds {pins nets} {
    set kinds {}
    foreach row $nets {
        dict set kinds [dict get $row net] [dict get $row kind]
    }
    foreach row $pins {
        set where "[dict get $row instance]/[dict get $row port]"
        set kind [dict get $row kind]
        if {$kind ni {abutment through chip clock reset dont_touch unused}} {
            error "$where has kind '$kind'"
        }
        set net [dict get $row net]
        if {[dict exists $kinds $net] && $kind ne [dict get $kinds $net] && $kind ni {clock reset}} {
            error "$where has kind $kind on [dict get $kinds $net] net $net"
        }
    }
}

proc changes_lines {plan command} {
    set lines {}
    foreach line [split [read_text [file join $plan changes.tcl]] \n] {
        if {[lindex $line 0] eq $command} {
            lappend lines $line
        }
    }
    return $lines
}

# Moves the FIXED point of one pin in a pins DEF
proc move_pin {path pin dx dy} {
    set text [read_text $path]
    set pattern "-\\s+[string map {[ \\[ ] \\]} $pin]\\s+\\+"
    if {![regexp -indices -- $pattern $text start]} {
        error "pin $pin not found in [file tail $path]"
    }
    set from [lindex $start 0]
    set end [string first ";" $text $from]
    set statement [string range $text $from $end]
    set point {(FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)}
    if {![regexp $point $statement whole status x y]} {
        error "pin $pin has no placed point in [file tail $path]"
    }
    set moved "$status ( [expr {$x + $dx}] [expr {$y + $dy}] )"
    regsub $point $statement $moved statement
    write_text $path [string replace $text $from $end $statement]
}

proc copy_plan {plan name} {
    global work
    set copy [file join $work $name]
    file delete -force $copy
    file copy $plan $copy
    return $copy
}

proc check_plan {rules plan} {
    set run [pinplan check $rules $plan]
    set violations {}
    foreach line [split [dict get $run out] \n] {
        if {[regexp {^violation: ([a-z_]+): } $line whole kind]} {
            lappend violations $kind
        }
    }
    dict set run violations $violations
    set summary [regexp -inline -line {^check: [0-9]+ violations} [dict get $run out]]
    dict set run summary [lindex $summary 0]
    return $run
}

proc expect_check_pass {rules plan} {
    set run [check_plan $rules $plan]
    if {[dict get $run status] != 0 || [dict get $run summary] ne "check: 0 violations"} {
        error "check of the plan failed, [run_detail $run]"
    }
}

# Two rows of two tiles as in the reduced chip, 8.64 um square
proc reduced_floorplan {} {
    set masters {core {width 8640 height 8640} slice {width 8640 height 8640}}
    set instances {
        c0 {master core x 0 y 8640 orient R0}
        s0 {master slice x 8640 y 8640 orient R0}
        s1 {master slice x 0 y 0 orient MX}
        c1 {master core x 8640 y 0 orient MX}
    }
    set die {0 0 17280 17280}
    set segments {}
    foreach {a a_side b b_side axis at from to} {
        c0 N {} {} x 17280 0 8640
        c0 E s0 W  y 8640  8640 17280
        c0 W {} {} y 0     8640 17280
        c1 N s0 S  x 8640  8640 17280
        c1 E {} {} y 17280 0 8640
        c1 S {} {} x 0     8640 17280
        s0 N {} {} x 17280 8640 17280
        s0 E {} {} y 17280 8640 17280
        s1 N c0 S  x 8640  0 8640
        s1 E c1 W  y 8640  0 8640
        s1 S {} {} x 0     0 8640
        s1 W {} {} y 0     0 8640
    } {
        lappend segments [dict create a $a a_side $a_side b $b b_side $b_side axis $axis at $at \
            from $from to $to self 0]
    }
    return [list $masters $instances $die $segments]
}

proc expect_segment {actual expected what} {
    foreach key {a a_side b b_side axis at from to self} {
        if {![dict exists $actual $key]} {
            error "$what has no key $key"
        }
        expect [dict get $actual $key] [dict get $expected $key] "$what $key"
    }
}

# Sources a fragment in a bare interpreter and returns the arguments of
# every call of pinplan_port_budgets. Other commands are ignored.
proc recorded_calls {path} {
    set timer [interp create]
    $timer eval {
        set calls {}
        rename proc tcl_proc
        tcl_proc proc {name arguments body} {
            if {[string trimleft $name :] eq "pinplan_port_budgets"} {
                tcl_proc $name args {
                    global calls
                    lappend calls $args
                }
            } else {
                tcl_proc $name $arguments $body
            }
        }
        tcl_proc unknown {args} {
            return ""
        }
    }
    set status [catch {$timer eval [list source $path]} message]
    set calls [$timer eval {set calls}]
    interp delete $timer
    if {$status == 1} {
        error "[file tail $path] fails in a bare interpreter: $message"
    }
    return $calls
}
