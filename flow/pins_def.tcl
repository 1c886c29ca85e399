# Write the pins of a master's database as a plan's pin DEF (PINS section
# only, each pin FIXED at its shape's centre), the form that the plan
# hardening reads: ODB=<database> OUT=<file>
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pins_def: port [$bterm getName] has [llength $bpins] pins, one expected"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pins_def: port [$bterm getName] has [llength $boxes] shapes, one expected"
  }
  set box [lindex $boxes 0]
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set direction [string map {INOUT INOUT INPUT INPUT OUTPUT OUTPUT} [$bterm getIoType]]
  lappend lines "- [$bterm getName] + NET [[$bterm getNet] getName] + DIRECTION $direction + USE SIGNAL"
  lappend lines "  + LAYER [[$box getTechLayer] getName] ( [expr {$x1 - $x}] [expr {$y1 - $y}] ) ( [expr {$x2 - $x}] [expr {$y2 - $y}] )"
  lappend lines "  + FIXED ( $x $y ) N ;"
  incr count
}
if {$count == 0} {
  error "pins_def: no signal pins in $::env(ODB)"
}
set out [open $::env(OUT) w]
puts $out "VERSION 5.8 ;"
puts $out "DESIGN [$block getName] ;"
puts $out "UNITS DISTANCE MICRONS $scale ;"
puts $out "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
puts $out "PINS $count ;"
puts $out [join $lines \n]
puts $out "END PINS"
puts $out "END DESIGN"
close $out
puts "pins_def: $count pins from $::env(ODB)"
