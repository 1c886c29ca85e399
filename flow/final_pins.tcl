# Pins of a hardened master's final database as a plan's pin DEF, compared
# with the plan's own: ODB=<6_final.odb> OUT=<pins DEF> PLAN_PINS=<plan pins DEF>
proc fail {message} {
  puts stderr "final_pins: error: $message"
  exit 1
}

foreach name {ODB OUT PLAN_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ODB PLAN_PINS} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# Final terminals
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set master [$block getName]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set final {}
set lines {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      lappend shapes [list $status [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # The check takes exactly one FIXED shape a pin, so anything else is
  # reported here rather than flattened into a shape that was never there.
  if {[llength $shapes] != 1} {
    fail "$master/$name has [llength $shapes] pin shapes in $::env(ODB), one expected"
  }
  lassign [lindex $shapes 0] status layer x1 y1 x2 y2

  # The pin placer leaves its pins FIRM, which OpenROAD's own DEF writer
  # writes as FIXED, so FIRM and LOCKED are taken as FIXED here too.
  if {$status ni {FIXED FIRM LOCKED}} {
    fail "$master/$name is $status in $::env(ODB), not fixed"
  }
  dict set final $name [list $layer $x1 $y1 $x2 $y2]

  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? $name : [$net getName]}]
  lappend lines "    - $name + NET $net_name + DIRECTION [$bterm getIoType] + USE [$bterm getSigType]"
  lappend lines "      + LAYER $layer ( [expr {$x1 - $x}] [expr {$y1 - $y}] ) ( [expr {$x2 - $x}] [expr {$y2 - $y}] )"
  lappend lines "      + FIXED ( $x $y ) N ;"
}
if {[dict size $final] == 0} {
  fail "$::env(ODB) has no signal pins"
}

# Pins DEF
set out [open $::env(OUT) w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN $master ;"
puts $out "UNITS DISTANCE MICRONS $scale ;"
puts $out "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
puts $out ""
puts $out "PINS [dict size $final] ;"
puts $out [join $lines \n]
puts $out "END PINS"
puts $out ""
puts $out "END DESIGN"
close $out

# Plan pins in absolute coordinates
set channel [open $::env(PLAN_PINS)]
set text [read $channel]
close $channel
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> px1 py1 px2 py2]} {
  fail "$::env(PLAN_PINS) has no DIEAREA"
}
set start [string first "PINS " $text]
set finish [string first "END PINS" $text]
if {$start < 0 || $finish < 0} {
  fail "$::env(PLAN_PINS) has no PINS section"
}
set section [string range $text $start [expr {$finish - 1}]]
if {![regexp {^PINS\s+(\d+)\s*;} $section -> announced]} {
  fail "$::env(PLAN_PINS) has no PINS count"
}
set plan {}
foreach record [lrange [split $section ";"] 1 end] {
  set record [string trim $record]
  if {$record eq ""} continue
  if {![regexp {^-\s+(\S+).*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N$} \
          $record -> name layer x1 y1 x2 y2 x y]} {
    fail "$::env(PLAN_PINS): unreadable pin '$record'"
  }
  dict set plan $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}
if {[dict size $plan] != $announced} {
  fail "$::env(PLAN_PINS) announces $announced pins and holds [dict size $plan]"
}

# Differences from the plan
set die_differs [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $px1 $py1 $px2 $py2]}]
if {$die_differs} {
  puts "final_pins: $master die is ([$die xMin] [$die yMin]) ([$die xMax] [$die yMax]), plan ($px1 $py1) ($px2 $py2)"
}
set differ 0
dict for {name shape} $final {
  if {![dict exists $plan $name]} {
    puts "final_pins: $master/$name is not in the plan"
    incr differ
  } elseif {[dict get $plan $name] ne $shape} {
    puts "final_pins: $master/$name is {$shape}, plan {[dict get $plan $name]}"
    incr differ
  }
}
dict for {name shape} $plan {
  if {![dict exists $final $name]} {
    puts "final_pins: $master/$name of the plan is not in the final database"
    incr differ
  }
}
puts "final_pins: $master [dict size $final] pins, plan [dict size $plan], $differ differ, die [expr {$die_differs ? "differs" : "same"}]"
