# Slew and capacitance violators of report_check_types, split by whether the
# pin lies on a partition-crossing path

# Violators of a report_check_types -violators text, as a dict of check to
# a list of {pin limit value slack}. A line that is not understood is an
# error, so that a changed report never reads as no violation.
proc electrical_violators {text} {
  set result [dict create {max slew} {} {max capacitance} {}]
  set check ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
    if {$line in {{max slew} {max capacitance}}} {
      set check $line
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      dict lappend result $check [list $pin $limit $value $slack]
      continue
    }
    error "electrical: unparsed line '$line'"
  }
  return $result
}

# Pins on crossing paths, in the flat chip of flat_load.tcl: the data cones
# behind each cell input on a net that cells of two or more partitions share,
# and ahead of each cell output on such a net. A net that reaches a chip port
# is left out, since its paths launch or end at the chip boundary. Clocks
# come only from chip ports.
proc crossing_pins {} {
  set entries {}
  set exits {}
  foreach net [get_nets *] {
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] < 2} continue
    set parts [dict create]
    foreach pin $pins {
      dict set parts [lindex [split [get_full_name $pin] /] 0] 1
    }
    if {[dict size $parts] < 2} continue
    foreach pin $pins {
      if {[get_property $pin direction] eq "input"} {
        lappend entries $pin
      } else {
        lappend exits $pin
      }
    }
  }
  set names [dict create]
  foreach pin [concat $entries $exits] {
    dict set names [get_full_name $pin] 1
  }
  if {[llength $entries]} {
    foreach pin [sta::get_fanout -from $entries -flat -trace_arcs timing] {
      dict set names [get_full_name $pin] 1
    }
  }
  if {[llength $exits]} {
    foreach pin [sta::get_fanin -to $exits -flat -trace_arcs timing] {
      dict set names [get_full_name $pin] 1
    }
  }
  return $names
}

proc write_electrical_crossing {violators on_crossing corner file} {
  set out [open $file w]
  puts $out "corner $corner"
  set listed {}
  foreach {check key} {{max slew} slew {max capacitance} capacitance} {
    set all [dict get $violators $check]
    set crossing [lmap entry $all {
      expr {[dict exists $on_crossing [lindex $entry 0]] ? $entry : [continue]}
    }]
    puts $out "${key}_violations_all [llength $all]"
    puts $out "${key}_violations_crossing [llength $crossing]"
    foreach entry $crossing {
      lappend listed "$key [join $entry { }]"
    }
  }
  foreach line $listed {
    puts $out $line
  }
  close $out
}
