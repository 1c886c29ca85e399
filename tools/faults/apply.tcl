#!/usr/bin/env tclsh
# Fault table rows for the runner (list TABLE) and one fault planted in a copy (apply TABLE ID TREE)
source [file join [file dirname [info script]] table.tcl]

proc refuse {message} {
  puts "ERROR $message"
  exit 2
}

set arguments [lassign $argv command table]
if {[catch {faults::read_table $table} rows]} { refuse $rows }

switch -- $command {
  list {
    foreach row $rows {
      puts [join [lmap name {id status file operator check} { dict get $row $name }] \t]
    }
  }
  apply {
    lassign $arguments id tree
    set matches [lsearch -all -inline -index 1 -exact $rows $id]
    if {[llength $matches] != 1} { refuse "no row $id in $table" }
    set row [lindex $matches 0]
    set path [file join $tree [dict get $row file]]
    if {![file exists $path]} { refuse "$id: [dict get $row file] does not exist" }

    # The anchor must be found exactly as recorded
    # A miss is a table maintenance error, never a pass.
    set lines [faults::read_lines $path]
    set anchor [dict get $row anchor]
    set index [faults::locate $lines $anchor [dict get $row occurrence]]
    if {$index < 0} {
      refuse "$id: [dict get $row file] has no line '$anchor' (occurrence [dict get $row occurrence]); the line was renamed, moved into another file or rewritten, so the row must follow it"
    }
    set line [lindex $lines $index]
    set replacement [dict get $row replacement]
    if {$replacement eq $anchor} { refuse "$id: the replacement equals the anchor" }
    if {$replacement eq ""} {
      set lines [lreplace $lines $index $index]
    } else {
      regexp {^\s*} $line indent
      set lines [lreplace $lines $index $index "$indent$replacement"]
    }
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
    puts "$id: [dict get $row file] line [expr {$index + 1}]"
    puts "  - [string trim $line]"
    puts "  + $replacement"
  }
  default {
    refuse "unknown command '$command'"
  }
}
