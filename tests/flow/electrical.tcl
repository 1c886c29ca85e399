# Reading of report_check_types violators, tclsh tests/flow/electrical.tcl
set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/electrical.tcl
set cases $root/tests/cases/electrical
set failed 0

proc read_case {name} {
  set file [open $::cases/$name]
  set text [read $file]
  close $file
  return $text
}

proc expect {name condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS electrical: $name"
  } else {
    puts "FAIL electrical: $name"
    incr ::failed
  }
}

# Violators by check
set violators [electrical_violators [read_case violators.rpt]]
expect "two slew violators" {[llength [dict get $violators {max slew}]] == 2}
expect "one capacitance violator" {[llength [dict get $violators {max capacitance}]] == 1}
expect "pin and slack read" {[lindex [dict get $violators {max slew}] 0] eq {c0/_35933_/A1 320.00 336.05 -16.05}}

# Crossing split
set file [file join [pwd] electrical_test.rpt]
write_electrical_crossing $violators [dict create s2/_6411_/C 1 c1/_101_/Y 1] slow $file
set handle [open $file]
set written [read $handle]
close $handle
file delete $file
expect "crossing slew counted" {[string match "*slew_violations_all 2\nslew_violations_crossing 1\n*" $written]}
expect "crossing capacitance counted" {[string match "*capacitance_violations_crossing 1\n*" $written]}
expect "internal violator not listed" {![string match "*_35933_*" $written]}

# An empty report holds no violator
set violators [electrical_violators [read_case none.rpt]]
expect "empty report" {[llength [dict get $violators {max slew}]] == 0}

# A line of another check is an error, never a silent zero
expect "unparsed line refused" {[catch {electrical_violators [read_case unparsed.rpt]}]}

puts "electrical tests: [expr {$failed ? "$failed failed" : "all passed"}]"
exit [expr {$failed != 0}]
