namespace eval pinplan {
    variable sides {N E S W}
}

# Input errors carry their own error code so the command line can tell a
# refused input (exit 1) from a fault of the planner (exit 4).
proc pinplan::refuse {message} {
    return -code error -errorcode {PINPLAN INPUT} $message
}

proc pinplan::side_rank {side} {
    return [lsearch -exact {N E S W} $side]
}

proc pinplan::opposite {side} {
    return [dict get {N S S N E W W E} $side]
}

proc pinplan::compare_sites {first second} {
    lassign $first master_a side_a layer_a offset_a
    lassign $second master_b side_b layer_b offset_b
    set order [string compare $master_a $master_b]
    if {$order != 0} { return $order }
    set order [expr {[side_rank $side_a] - [side_rank $side_b]}]
    if {$order != 0} { return [expr {$order < 0 ? -1 : 1}] }
    set order [string compare $layer_a $layer_b]
    if {$order != 0} { return $order }
    if {$offset_a < $offset_b} { return -1 }
    if {$offset_a > $offset_b} { return 1 }
    return 0
}

proc pinplan::sort_sites {sites} {
    return [lsort -command pinplan::compare_sites -unique $sites]
}

proc pinplan::microns {dbu units} {
    return [format %.3f [expr {double($dbu) / $units}]]
}

proc pinplan::to_dbu {microns units} {
    return [expr {round($microns * $units)}]
}

proc pinplan::read_text {path} {
    if {![file readable $path]} {
        refuse "cannot read $path"
    }
    set channel [open $path r]
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

proc pinplan::write_text {path text} {
    set channel [open $path w]
    fconfigure $channel -translation lf -encoding utf-8
    puts -nonewline $channel $text
    close $channel
}

proc pinplan::csv_field {value} {
    if {[regexp {[",\n]} $value]} {
        return "\"[string map {\" \"\"} $value]\""
    }
    return $value
}

proc pinplan::csv_row {values} {
    set fields {}
    foreach value $values {
        lappend fields [csv_field $value]
    }
    return "[join $fields ,]\n"
}

# Split a bit name such as "bus[3]" into the base and the index.
proc pinplan::split_bit {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name {}]
}
