# Fixed pins from a plan's pin DEF
# Each pin's shape is read from the PINS section and placed as given, so the
# stock pin placer is skipped for this master.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]

set file [open $::env(PLAN_PINS_DEF)]
set text [read $file]
close $file

# Line-based, because a non-greedy match over a large PINS section takes
# seconds in Tcl.
set start [string first "\nPINS " $text]
set end   [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
  error "plan_pins: no PINS section in $::env(PLAN_PINS_DEF)"
}
set pins_text [string range $text [string first ";" $text $start]+1 $end]
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> def_scale
set ratio [expr {double($scale) / $def_scale}]

set placed 0
foreach record [split $pins_text ";"] {
  set record [string trim $record]
  if {$record eq ""} continue
  if {![regexp -- {^-\s+(\S+)} $record -> name]} {
    error "plan_pins: unreadable record '$record'"
  }
  if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $record -> layer_name x1 y1 x2 y2]} {
    error "plan_pins: pin $name has no LAYER shape"
  }
  if {![regexp {\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $record -> x y orient]} {
    error "plan_pins: pin $name is not placed"
  }
  if {$orient ne "N"} {
    error "plan_pins: pin $name has orientation $orient, only N is read"
  }
  set bterm [$block findBTerm [string map {\\ {}} $name]]
  if {$bterm eq "NULL"} {
    error "plan_pins: pin $name is not a port of [$block getName]"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "plan_pins: pin $name names unknown layer $layer_name"
  }

  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr {round(($x + $x1) * $ratio)}] [expr {round(($y + $y1) * $ratio)}] \
    [expr {round(($x + $x2) * $ratio)}] [expr {round(($y + $y2) * $ratio)}]
  $bpin setPlacementStatus FIRM
  incr placed
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "plan_pins: port [$bterm getName] has no pin in $::env(PLAN_PINS_DEF)"
  }
}
puts "plan_pins: placed $placed pins from $::env(PLAN_PINS_DEF)"
