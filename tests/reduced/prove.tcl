# Proofs on a plan of the reduced chip: each edited master equals its
# original with every channel added as a wire, and the flattened edited chip
# equals the flattened original.
# tclsh prove.tcl BUILD
set build [lindex $argv 0]
set plan  $build/plan
set root  [file normalize [file join [file dirname [info script]] ../..]]

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(LIBERTY) [glob $build/lib/*.lib]
set ::env(SRAM_LIBERTY) [glob $platform/lib/NLDM/fakeram7_*.lib]

proc prove {top gold gate log} {
  set ::env(TOP) $top
  set ::env(GOLD) $gold
  set ::env(GATE) $gate
  if {[catch {exec yosys -q -l $log -c $::root/tests/reduced/equiv.tcl >@ stdout 2>@ stderr}]} {
    puts "FAIL equivalence of $top, see $log"
    exit 1
  }
  puts "PASS equivalence of $top"
}

# Original master with its channels as wires
foreach master {core l2slice} {
  set file [open $plan/$master.v]
  set edited [read $file]
  close $file
  set file [open $build/$master.v]
  set original [read $file]
  close $file

  if {![regexp "module $master\\s*\\(.*?endmodule" $edited body]} {
    puts "FAIL proof: no module $master in $plan/$master.v"
    exit 1
  }
  set ports {}
  set wires {}
  foreach {-> direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $body] {
    lappend ports "$direction $range$name"
    if {[regexp {^feedthrough(\d+)_out$} $name -> index]} {
      lappend wires "  assign $name = feedthrough${index}_in;"
    }
  }
  set originals [lmap {-> name} [regexp -all -inline {(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $original] {set name}]

  set wrapper "module $master ([join [lmap port $ports {lindex $port end}] {, }]);\n"
  foreach port $ports {
    append wrapper "  $port;\n"
  }
  append wrapper "  ${master}_original original ([join [lmap name $originals {format ".%s(%s)" $name $name}] {, }]);\n"
  append wrapper [join $wires "\n"] "\nendmodule\n"

  set file [open $build/${master}_gold.v w]
  puts $file [regsub "module $master\\s*\\(" $original "module ${master}_original ("]
  puts $file $wrapper
  close $file

  prove $master [list $build/${master}_gold.v] [list $plan/$master.v] $build/equiv_$master.log
}

# Flattened chip
prove chip [list $build/top/chip.v $build/core.v $build/l2slice.v] \
  [list $plan/top.v $plan/core.v $plan/l2slice.v] $build/equiv_chip.log
