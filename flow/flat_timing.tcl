# Flat timing of the assembled chip in sta
# Usage: sta -exit flat_timing.tcl, with the environment of flat_load.tcl
# (CORNER, TOP_V, MASTERS, TOP_SPEF, TOP_SDC, OUT); OUT is the report folder.
# Partition-crossing paths launch at a register or SRAM of one instance and
# end at one of another. Setup is judged at the slow corner, hold at the fast
# one, with a 5% derate on cells and nets and 10% on the SRAMs.
source [file join [file dirname [info script]] flat_load.tcl]

# Crossing paths
# For each instance, the worst path to each of its endpoints from every
# register of the other instances.
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $out/crossing_$corner.rpt w]
set csv    [open $out/crossing_$corner.csv w]
puts $csv "endpoint,startpoint,slack_ps"
set total 0.0
set worst 1e9
set count 0
set failing 0
set starts [all_registers -clock_pins]
foreach instance $instances {
  set ends {}
  set others {}
  foreach pin [all_registers -data_pins] {
    if {[string match $instance/* [get_full_name $pin]]} { lappend ends $pin }
  }
  foreach pin $starts {
    if {![string match $instance/* [get_full_name $pin]]} { lappend others $pin }
  }
  if {![llength $ends]} continue
  set paths [find_timing_paths -from $others -to $ends -path_delay $path_delay \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} continue
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $csv "$end,$start,[format %.1f $slack]"
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
}
close $csv

puts $report "corner $corner check $path_delay"
puts $report "crossing_endpoints $count"
puts $report "crossing_failing $failing"
puts $report "crossing_wns_ps [format %.1f [expr {$count ? $worst : 0}]]"
puts $report "crossing_tns_ps [format %.1f $total]"
close $report
puts [exec cat $out/crossing_$corner.rpt]

# Slew and capacitance, on the whole chip and on crossing paths
report_check_types -max_slew -max_capacitance -violators > $out/electrical_$corner.rpt
source $root/flow/electrical.tcl
set file [open $out/electrical_$corner.rpt]
set violators [electrical_violators [read $file]]
close $file
write_electrical_crossing $violators [crossing_pins] $corner $out/electrical_crossing_$corner.rpt
puts [exec cat $out/electrical_crossing_$corner.rpt]
