namespace eval pinplan::budget {}

# Setup deficit of a net, shared by the two sides' delays
proc pinplan::budget::split {slack output input margin} {
    if {$slack >= $margin} {
        return {0.0 0.0}
    }
    set deficit [expr {double($margin) - $slack}]
    set total [expr {double($output) + $input}]
    if {$total <= 0} {
        set share 0.5
    } else {
        set share [expr {max(0.0, min(1.0, $output / $total))}]
    }
    set out [expr {$deficit * $share}]
    return [list $out [expr {$deficit - $out}]]
}

proc pinplan::budget::hold_floor {arrival uncertainty margin} {
    set value [expr {double($arrival) - $uncertainty - $margin}]
    if {$value <= 0} {
        return ""
    }
    return $value
}

# Clock-tree term of a hold floor: the launching master's earliest arrival
# of CLOCK less the capturing master's reference arrival of it, from the
# rules' clock_arrival entries {MASTER {CLOCK {EARLIEST REFERENCE}}}; 0.0
# unless both masters have the clock
proc pinplan::budget::tree_term {arrivals launch capture clock} {
    if {![dict exists $arrivals $launch $clock] || ![dict exists $arrivals $capture $clock]} {
        return 0.0
    }
    return [expr {[lindex [dict get $arrivals $launch $clock] 0] - [lindex [dict get $arrivals $capture $clock] 1]}]
}

# One entry per master, port and bound: the largest setup amount, the lowest
# hold floor.  Floors launched from different clocks give 0.
proc pinplan::budget::merge {entries} {
    set kept [dict create]
    foreach entry $entries {
        lassign $entry master port direction bound value clock reason
        set key [list $master $port $bound]
        if {[dict exists $kept $key]} {
            set old [dict get $kept $key]
            lassign $old - - - - old_value old_clock
            if {$bound eq "min" && $value > 0 && $old_value > 0 && $clock ne $old_clock} {
                dict set kept $key [list $master $port $direction min 0.0 $old_clock \
                    "launched from $old_clock and $clock"]
                continue
            }
            if {$bound eq "max" && $value <= $old_value} continue
            if {$bound eq "min" && $value >= $old_value} continue
        }
        dict set kept $key $entry
    }
    set result [dict values $kept]
    set result [lsort -index 5 $result]
    set result [lsort -index 3 $result]
    set result [lsort -dictionary -index 1 $result]
    return [lsort -index 0 $result]
}

# The SDC text that applies port budgets when sourced after a master's own
# constraints.  Each port's delays are read back with write_sdc and issued
# again with the same clock, edge and reference pin.  Nothing is unset:
# OpenSTA can fail after an input delay with a reference pin is deleted.  A
# larger maximum goes in with -add_delay, which keeps the larger value.  A
# minimum goes in without it, which replaces the minimum of that clock edge
# but drops the delays of any other edge.  A port with delays on more than
# one edge is left alone: its SDC's own delays, read again after the tree,
# turn into adds under signoff's wrapper, so a budget would be added twice.
proc pinplan::budget::sdc_procedure {} {
    return {proc pinplan_port_budgets {budgets} {
  close [file tempfile path .sdc]
  write_sdc $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports \{(.+)\}\]$} $line -> direction value options port]} {
      dict lappend lines "$direction $port" [list $value $options]
    }
  }
  foreach budget $budgets {
    lassign $budget direction bound port amount clock
    if {![dict exists $lines "$direction $port"]} continue
    set entries [dict get $lines "$direction $port"]
    set edges {}
    foreach entry $entries {
      lassign $entry value options
      regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> name
      set edge [expr {[regexp {(^| )-clock_fall( |$)} $options] ? "fall" : "rise"}]
      if {"$name $edge" ni $edges} { lappend edges "$name $edge" }
    }
    if {[llength $edges] != 1} {
      puts "pinplan: $bound delay of $port kept, its delays are on [llength $edges] clock edges"
      continue
    }
    if {$bound eq "max"} {
      foreach entry $entries {
        lassign $entry value options
        if {[regexp {(^| )-min( |$)} $options]} continue
        if {![regexp {(^| )-max( |$)} $options]} { append options " -max" }
        if {![regexp {(^| )-add_delay( |$)} $options]} { append options " -add_delay" }
        eval "set_${direction}_delay [expr {$value + $amount}] $options \[get_ports {$port}\]"
      }
      continue
    }
    foreach entry $entries {
      lassign $entry value options
      if {$direction ne "input" || [regexp {(^| )-max( |$)} $options]} continue
      if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> name] || $name ne $clock || $amount <= $value} continue
      regsub { -add_delay} $options {} options
      if {![regexp {(^| )-min( |$)} $options]} { append options " -min" }
      eval "set_${direction}_delay $amount $options \[get_ports {$port}\]"
    }
  }
}
}
}
