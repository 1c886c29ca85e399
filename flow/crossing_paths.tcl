# Stretches of the worst partition-crossing paths at the slow corner
# Usage: sta -exit crossing_paths.tcl, with the environment of flat_timing.tcl
# (TOP_V, MASTERS, TOP_SPEF, TOP_SDC, OUT), at the slow corner, and COUNT, the number of worst endpoints.
# It reads OUT/crossing_slow.csv, which flat timing wrote, and writes
# OUT/crossing_paths.csv, one row a path, times in ps.
set root   [file normalize [file join [file dirname [info script]] ..]]
set out    $::env(OUT)
set count  $::env(COUNT)

set ::env(CORNER) slow
source [file join [file dirname [info script]] flat_load.tcl]

# Worst endpoints of flat timing
set rows {}
set file [open $out/crossing_slow.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] end start slack
  lappend rows [list $end $start $slack]
}
close $file
set rows [lrange [lsort -real -index 2 $rows] 0 [expr {$count - 1}]]
if {![llength $rows]} {
  error "crossing_paths: no endpoint in $out/crossing_slow.csv"
}

# Stretches: the arrival at the startpoint (launch clock and the start cell,
# such as an SRAM's clock to output), the rest of the launching instance,
# the instances passed on the way (channels and their wires), hold buffers
# that the capturing master's repair put right behind its port (its input
# buffer among them does not end the run but is not counted), and the rest
# of the capturing instance, up to the required time.
set csv [open $out/crossing_paths.csv w]
puts $csv "endpoint,startpoint,slack,launch,launch_logic,passed,hold_buffers,hold_buffer_count,capture_logic,required"
foreach row $rows {
  lassign $row end start slack
  set path [lindex [find_timing_paths -from [get_pins $start] -to [get_pins $end] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "crossing_paths: no path from $start to $end"
  }
  set launch_instance [lindex [split $start /] 0]
  set capture_instance [lindex [split $end /] 0]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set previous $first
  set launch_logic 0.0
  set hold 0.0
  set holds 0
  set capture 0.0
  set passed 0.0
  set index 0
  set in_capture 0
  set leading 1
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {$index > 0} {
      if {[string match $capture_instance/* $pin]} { set in_capture 1 }
      set local [lindex [split $pin /] 1]
      if {$in_capture && ![regexp {^(hold|input)\d+$} $local]} { set leading 0 }
      if {$in_capture && $leading && [regexp {^hold\d+$} $local] && [string match */Y $pin]} {
        set hold [expr {$hold + $step}]
        incr holds
      } elseif {$in_capture} {
        set capture [expr {$capture + $step}]
      } elseif {![string match $launch_instance/* $pin] || $passed > 0} {
        set passed [expr {$passed + $step}]
      } else {
        set launch_logic [expr {$launch_logic + $step}]
      }
    }
    incr index
  }
  puts $csv [join [list $end $start $slack [format %.1f $first] [format %.1f $launch_logic] \
    [format %.1f $passed] [format %.1f $hold] $holds [format %.1f $capture] [format %.1f [expr {$previous + [get_property $path slack]}]]] ,]
}
close $csv
puts [exec cat $out/crossing_paths.csv]
