# Planted-fault table, read and located by anchor
package require csv

namespace eval faults {
  variable columns {id file anchor occurrence operator replacement check status reason seed}
  variable statuses {open caught equivalent removed}
}

# Rows as dicts, in file order. Any malformed row stops the caller.
proc faults::read_table {path} {
  variable columns
  variable statuses
  set file [open $path]
  set text [read $file]
  close $file
  set lines [split [string trimright $text \n] \n]
  if {[lindex $lines 0] ne [join $columns ,]} {
    error "$path: the header is not '[join $columns ,]'"
  }
  set rows {}
  set ids {}
  foreach line [lrange $lines 1 end] {
    set fields [csv::split $line]
    if {[llength $fields] != [llength $columns]} {
      error "$path: row '$line' has [llength $fields] fields, expected [llength $columns]"
    }
    set row {}
    foreach name $columns value $fields { dict set row $name $value }
    set id [dict get $row id]
    if {$id in $ids} { error "$path: id $id appears twice" }
    lappend ids $id
    if {[dict get $row status] ni $statuses} {
      error "$path: $id has status '[dict get $row status]', expected one of $statuses"
    }
    if {[dict get $row status] in {equivalent removed} && [string trim [dict get $row reason]] eq ""} {
      error "$path: $id is [dict get $row status] without a reason"
    }
    if {![string is integer -strict [dict get $row occurrence]] || [dict get $row occurrence] < 1} {
      error "$path: $id has occurrence '[dict get $row occurrence]'"
    }
    lappend rows $row
  }
  return $rows
}

proc faults::format_row {row} {
  variable columns
  return [csv::join [lmap name $columns { dict get $row $name }]]
}

# Index of the line that carries an anchor, or -1
# Lines are compared trimmed; occurrence counts from 1 among equal lines.
proc faults::locate {lines anchor occurrence} {
  set seen 0
  set index 0
  foreach line $lines {
    if {[string trim $line] eq $anchor} {
      incr seen
      if {$seen == $occurrence} { return $index }
    }
    incr index
  }
  return -1
}

proc faults::read_lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines [split $text \n]
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  return $lines
}
