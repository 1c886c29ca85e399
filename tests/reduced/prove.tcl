# Proofs on a plan of the reduced chip: each edited master equals its
# original with every channel added as a wire, and the flattened edited chip
# equals the flattened original.
# tclsh prove.tcl BUILD ?core|l2slice|chip?, all three when none is given
set build [lindex $argv 0]
set targets [lrange $argv 1 end]
if {![llength $targets]} {
  set targets {core l2slice chip}
}
set plan  $build/plan
set root  [file normalize [file join [file dirname [info script]] ../..]]

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(LIBERTY) [glob $build/lib/*.lib]
set ::env(SRAM_LIBERTY) [glob $platform/lib/NLDM/fakeram7_*.lib]

proc prove {top gold gate log} {
  set ::env(TOP) $top
  set ::env(GOLD) $gold
  set ::env(GATE) $gate
  set ::env(AIGER) [file rootname $log].aig
  if {[catch {exec yosys -q -l $log -c $::root/tests/reduced/equiv.tcl >@ stdout 2>@ stderr}]} {
    puts "FAIL equivalence of $top: miter, see $log"
    exit 1
  }
  if {[catch {exec yosys-abc -c "read_aiger $::env(AIGER); strash; dprove" 2>@1} result]} {
    puts "FAIL equivalence of $top: ABC did not run"
    exit 1
  }
  set file [open $log a]
  puts $file $result
  close $file
  if {![regexp {Property proved|Networks are equivalent} $result]} {
    puts "FAIL equivalence of $top, see $log"
    exit 1
  }
  puts "PASS equivalence of $top"
}

# Original master with its channels as wires
foreach master {core l2slice} {
  if {$master ni $targets} continue
  set file [open $plan/$master.v]
  set edited [read $file]
  close $file
  set file [open $build/$master.v]
  set original [read $file]
  close $file

  # Positions, not non-greedy matches, which take minutes on a large netlist
  set start [string first "module $master" $edited]
  if {$start < 0} {
    puts "FAIL proof: no module $master in $plan/$master.v"
    exit 1
  }
  set body [string range $edited $start [string first "endmodule" $edited $start]]
  # Gold: the original module with each channel added as a wire
  set channels {}
  foreach {-> name} [regexp -all -inline {input\s+(feedthrough\d+_in)\s*;} $body] {
    lappend channels [string range $name 0 end-3]
  }
  set start [string first "module $master" $original]
  set close [string first ");" $original $start]
  if {$start < 0 || $close < 0} {
    puts "FAIL proof: no module $master in $build/$master.v"
    exit 1
  }
  set header [list $start [expr {$close - 1}]]
  set end [expr {[lindex $header 1] + 3}]
  set added ""
  foreach channel $channels {
    append added "  input ${channel}_in;\n  output ${channel}_out;\n  assign ${channel}_out = ${channel}_in;\n"
  }
  set extra [join [lmap channel $channels {format "%s_in, %s_out" $channel $channel}] ", "]
  set gold [string range $original 0 [lindex $header 1]]
  if {$extra ne ""} { append gold ", $extra" }
  append gold [string range $original [lindex $header 1]+1 $end] "\n" $added [string range $original $end+1 end]

  set file [open $build/${master}_gold.v w]
  puts -nonewline $file $gold
  close $file

  prove $master [list $build/${master}_gold.v] [list $plan/$master.v] $build/equiv_$master.log
}

# Flattened chip
# The masters' netlists are already elaborated, so the top's parameter
# overrides go.
if {"chip" ni $targets} exit
set file [open $build/top/chip.v]
set chip [regsub -all {#\(\.\w+\(\d+\)(?:,\s*\.\w+\(\d+\))*\)\s*} [read $file] ""]
close $file
set file [open $build/chip_gold.v w]
puts -nonewline $file $chip
close $file
prove chip [list $build/chip_gold.v $build/core.v $build/l2slice.v] \
  [list $plan/top.v $plan/core.v $plan/l2slice.v] $build/equiv_chip.log
