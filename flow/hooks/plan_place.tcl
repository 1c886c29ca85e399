# Channel buffers moved to the plan's points after global placement
# The placer sees the same wirelength wherever the buffers sit on the line
# between a channel's pins, and it left one buffer at each end, the first
# driving the whole wire. Detailed placement legalizes them from here.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set file [open $::env(PLAN_PLACE)]
set lines [split [read $file] "\n"]
close $file

set moved 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    error "plan_place: unreadable line '$line' in $::env(PLAN_PLACE)"
  }
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "plan_place: no instance $name in [$block getName]"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $scale) - [$master getWidth] / 2}] \
    [expr {round($y * $scale) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
if {!$moved} {
  error "plan_place: $::env(PLAN_PLACE) places no buffer"
}
puts "plan_place: moved $moved channel buffers to the plan's points"
