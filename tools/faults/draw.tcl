#!/usr/bin/env tclsh
# Draw planted faults into the fault table
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root tools faults table.tcl]

proc usage {message} {
  puts stderr "draw: $message"
  puts stderr "usage: draw.tcl -seed N -count N \[-table PATH\] \[-check COMMAND\] \[-dry\] FILE..."
  puts stderr "       draw.tcl -list FILE..."
  exit 2
}

# Random numbers
# A 64-bit linear congruential generator of our own, so a seed gives the same
# draw with any Tcl version.
set state 0
proc seed {value} {
  set ::state [expr {($value * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
}
proc pick {count} {
  set ::state [expr {($::state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
  return [expr {($::state >> 33) % $count}]
}

# File kinds and the check of each
proc kind {path} {
  switch -glob -- $path {
    *.sv            { return verilog }
    constraints/*   { return constraints }
    *.mk            { return make }
    flow/*.tcl      { return flow }
    *.tcl           { return tool }
  }
  return ""
}

proc check_for {path} {
  switch -glob -- $path {
    constraints/*               { return tests/constraints/run.sh }
    flow/*.mk                   { return tests/constraints/run.sh }
    flow/hooks/tracks.tcl       { return tests/constraints/run.sh }
    flow/hooks/pdn.tcl          { return tests/constraints/run.sh }
    flow/hooks/*sides.tcl       { return tests/baseline/run.sh }
    flow/*                      { return tests/reduced/run.sh }
    rtl/core/*                  { return tb/core/run.sh }
    rtl/l2slice/*               { return tb/l2slice/run.sh }
    rtl/*                       { return "tb/chip/run.sh arrangements/reduced.tcl" }
    pinplan/*                   { return tests/planner/run.sh }
    baseline/*                  { return tests/baseline/run.sh }
  }
  return ""
}

proc operators {kind} {
  dict get {
    verilog     {invert_condition swap_equality swap_relation change_constant shift_bit_index swap_concatenation drop_reset_assignment}
    constraints {scale_number change_constant drop_port_delay swap_min_max swap_clock negate_comparison invert_condition}
    make        {scale_number change_constant change_layer}
    flow        {scale_number change_constant change_layer swap_arguments negate_comparison invert_condition}
    tool        {change_constant swap_arguments negate_comparison invert_condition}
  } $kind
}

# Text helpers
proc word_char {char} { regexp {[A-Za-z0-9_.'$]} $char }

# Index of the bracket that closes the one at start, or -1
proc closing {text start} {
  set open [string index $text $start]
  set close [dict get {( ) \{ \} [ ]} $open]
  set depth 0
  for {set i $start} {$i < [string length $text]} {incr i} {
    set char [string index $text $i]
    if {$char eq $open} { incr depth }
    if {$char eq $close} {
      incr depth -1
      if {$depth == 0} { return $i }
    }
  }
  return -1
}

# Conditions of if, elseif and while, and Tcl expressions, as {start end keyword}
proc conditions {code kind} {
  set ranges {}
  set pattern [expr {$kind eq "verilog" ? {\m(if|while)\s*(\()} : {\m(if|elseif|while|expr)\s+(\{)}}]
  foreach {whole keyword bracket} [regexp -all -indices -inline $pattern $code] {
    set start [lindex $bracket 0]
    set end [closing $code $start]
    if {$end > $start + 1} {
      lappend ranges [list [expr {$start + 1}] [expr {$end - 1}] [string range $code {*}$keyword]]
    }
  }
  return $ranges
}

proc inside {index ranges} {
  foreach range $ranges {
    if {$index >= [lindex $range 0] && $index <= [lindex $range 1]} { return 1 }
  }
  return 0
}

# Numbers that stand alone, as {start end text}
proc numbers {code} {
  set found {}
  foreach range [regexp -all -indices -inline {\d+(?:\.\d+)?} $code] {
    lassign $range start end
    if {[word_char [string index $code [expr {$start - 1}]]]} continue
    if {[regexp {[A-Za-z0-9_.']} [string index $code [expr {$end + 1}]]]} continue
    lappend found [list $start $end [string range $code $start $end]]
  }
  return $found
}

# Operators
# Each returns every rewrite of the code part of a line that it can make.
proc op_invert_condition {code kind} {
  set results {}
  foreach range [conditions $code $kind] {
    lassign $range start end keyword
    if {$keyword eq "expr"} continue
    set condition [string range $code $start $end]
    if {[regexp {^\s*!\s*([A-Za-z_][\w.$:]*)\s*$} $condition -> plain]
        || ([regexp {^\s*!\s*(\[.*\])\s*$} $condition -> plain] && [closing $plain 0] == [string length $plain] - 1)} {
      set inverted $plain
    } else {
      set inverted "!([string trim $condition])"
    }
    lappend results [string replace $code $start $end $inverted]
  }
  return $results
}

proc op_swap_equality {code kind} {
  set results {}
  foreach range [regexp -all -indices -inline {[=!]=(?!=)} $code] {
    lassign $range start end
    if {[string index $code [expr {$start - 1}]] in {= ! < >}} continue
    set swapped [expr {[string index $code $start] eq "=" ? "!=" : "=="}]
    lappend results [string replace $code $start $end $swapped]
  }
  return $results
}

proc op_swap_relation {code kind} {
  set ranges [conditions $code $kind]
  if {[regexp -indices {^\s*assign\s+[^=]*=} $code assign]} {
    lappend ranges [list [expr {[lindex $assign 1] + 1}] [string length $code]]
  }
  set results {}
  foreach range [regexp -all -indices -inline {[<>]=?} $code] {
    lassign $range start end
    if {![inside $start $ranges]} continue
    set before [string index $code [expr {$start - 1}]]
    set after [string index $code [expr {$end + 1}]]
    if {$before in {< > = !} || $after in {< > =}} continue
    set operator [string range $code $start $end]
    set swapped [dict get {< <= <= < > >= >= >} $operator]
    lappend results [string replace $code $start $end $swapped]
  }
  return $results
}

proc op_negate_comparison {code kind} {
  set ranges [conditions $code $kind]
  set results {}
  foreach range [regexp -all -indices -inline {==|!=|<=|>=|<|>|\meq\M|\mne\M|\min\M|\mni\M} $code] {
    lassign $range start end
    if {![inside $start $ranges]} continue
    set operator [string range $code $start $end]
    set negated [dict get {== != != == < >= <= > > <= >= < eq ne ne eq in ni ni in} $operator]
    lappend results [string replace $code $start $end $negated]
  }
  return $results
}

proc op_change_constant {code kind} {
  set results {}
  if {$kind eq "verilog"} {
    foreach {range - - -} [regexp -all -indices -inline {(\d+)'([bdhBDH])([0-9a-fA-F_]+)} $code] {
      lassign $range start end
      regexp {(\d+)'([bdhBDH])([0-9a-fA-F_]+)} [string range $code $start $end] -> width base digits
      set radix [dict get {b 2 d 10 h 16} [string tolower $base]]
      set digits [string map {_ {}} $digits]
      set value 0
      foreach digit [split [string tolower $digits] {}] { set value [expr {$value * $radix + [scan $digit %x]}] }
      set value [expr {($value + 1) % (1 << $width)}]
      set text ""
      for {set i 0} {$i < [string length $digits] || $value > 0} {incr i} {
        set text [format %x [expr {$value % $radix}]]$text
        set value [expr {$value / $radix}]
      }
      lappend results [string replace $code $start $end "$width'$base$text"]
    }
    foreach range [regexp -all -indices -inline {'[01]\M} $code] {
      lassign $range start end
      if {[string is digit [string index $code [expr {$start - 1}]]]} continue
      set flipped [expr {[string index $code $end] eq "0" ? "'1" : "'0"}]
      lappend results [string replace $code $start $end $flipped]
    }
  }
  foreach number [numbers $code] {
    lassign $number start end text
    if {![string is integer -strict $text]} continue
    if {$kind eq "verilog" && [string index $code [expr {$end + 1}]] eq "'"} continue
    scan $text %d value
    set changed [expr {$value > 0 ? $value - 1 : $value + 1}]
    lappend results [string replace $code $start $end $changed]
  }
  return $results
}

proc op_scale_number {code kind} {
  set results {}
  foreach number [numbers $code] {
    lassign $number start end text
    if {$text == 0} continue
    set places [expr {[string first . $text] < 0 ? 0 : [string length $text] - [string first . $text] - 1}]
    set scaled [format %.${places}f [expr {$text * 1.2}]]
    if {$scaled == $text} { set scaled [format %.[expr {$places + 1}]f [expr {$text * 1.2}]] }
    lappend results [string replace $code $start $end $scaled]
  }
  return $results
}

proc op_shift_bit_index {code kind} {
  set results {}
  foreach {whole index} [regexp -all -indices -inline {[\w\]]\[([^\[\]:]+)\]} $code] {
    lassign $index start end
    set text [string range $code $start $end]
    if {[regexp {^(\s*[A-Za-z_]\w*\s*-\s*)(\d+)(\s*)$} $text -> head value tail]} {
      set changed "$head[expr {$value + 1}]$tail"
    } elseif {[regexp {^(\s*)(\d+)(\s*)$} $text -> head value tail]} {
      set changed "$head[expr {$value > 0 ? $value - 1 : 1}]$tail"
    } else {
      continue
    }
    lappend results [string replace $code $start $end $changed]
  }
  return $results
}

proc op_swap_concatenation {code kind} {
  set results {}
  foreach range [regexp -all -indices -inline {\{} $code] {
    set start [lindex $range 0]
    if {[string index $code [expr {$start - 1}]] eq "'"} continue
    set end [closing $code $start]
    if {$end < 0} continue
    set body [string range $code [expr {$start + 1}] [expr {$end - 1}]]
    set parts {}
    set depth 0
    set part ""
    foreach char [split $body {}] {
      if {$char in {( \{ [}} { incr depth }
      if {$char in {) \} ]}} { incr depth -1 }
      if {$char eq "," && $depth == 0} { lappend parts $part; set part ""; continue }
      append part $char
    }
    lappend parts $part
    if {[llength $parts] < 2} continue
    set first [string trim [lindex $parts 0]]
    set second [string trim [lindex $parts 1]]
    if {$first eq $second} continue
    set swapped [join [concat [list $second] [list " $first"] [lrange $parts 2 end]] ,]
    lappend results [string replace $code [expr {$start + 1}] [expr {$end - 1}] $swapped]
  }
  return $results
}

# Decided by the line's place in the file, see eligible
proc op_drop_reset_assignment {code kind} { return {} }

proc op_drop_port_delay {code kind} {
  if {[regexp {^\s*set_(input|output)_delay\M} $code]} { return [list ""] }
  return {}
}

proc op_swap_min_max {code kind} {
  set results {}
  foreach {range -} [regexp -all -indices -inline {\s-(min|max)\M} $code] {
    lassign $range start end
    set word [string range $code [expr {$start + 1}] $end]
    lappend results [string replace $code [expr {$start + 1}] $end [expr {$word eq "-min" ? "-max" : "-min"}]]
  }
  return $results
}

proc op_swap_clock {code kind} {
  set results {}
  set pattern {\$(?:un)?core_(?:ref|period)\M|-clock\s+(?:un)?core_clk\M}
  foreach range [regexp -all -indices -inline $pattern $code] {
    lassign $range start end
    set text [string range $code $start $end]
    if {[string match *uncore_* $text]} {
      set text [string map {uncore_ core_} $text]
    } else {
      set text [string map {core_ uncore_} $text]
    }
    lappend results [string replace $code $start $end $text]
  }
  return $results
}

proc op_change_layer {code kind} {
  set results {}
  foreach {range -} [regexp -all -indices -inline {\mM([1-9])\M} $code] {
    lassign $range start end
    set level [string index $code $end]
    lappend results [string replace $code $start $end M[expr {$level == 9 ? 8 : $level + 1}]]
  }
  return $results
}

proc op_swap_arguments {code kind} {
  set results {}
  # Two numeric option values
  set values [regexp -all -indices -inline {\s-\w+\s+\{?(-?[\d.]+)\}?(?=\s|$)} $code]
  for {set i 0} {$i + 3 < [llength $values]} {incr i 2} {
    lassign [lindex $values [expr {$i + 1}]] start1 end1
    lassign [lindex $values [expr {$i + 3}]] start2 end2
    set first [string range $code $start1 $end1]
    set second [string range $code $start2 $end2]
    if {$first == $second} continue
    set swapped [string replace $code $start2 $end2 $first]
    lappend results [string replace $swapped $start1 $end1 $second]
  }
  # The first two plain arguments of a bracketed command
  foreach {whole first second} [regexp -all -indices -inline {\[[A-Za-z_:][\w:]*\s+([^\s\[\]{}"-][^\s\[\]{}"]*)\s+([^\s\[\]{}"-][^\s\[\]{}"]*)(?=[\s\]])} $code] {
    lassign $first start1 end1
    lassign $second start2 end2
    set text1 [string range $code $start1 $end1]
    set text2 [string range $code $start2 $end2]
    if {$text1 eq $text2} continue
    if {[string range $code [lindex $whole 0] [expr {[lindex $whole 0] + 4}]] eq "\[expr"} continue
    set swapped [string replace $code $start2 $end2 $text1]
    lappend results [string replace $swapped $start1 $end1 $text2]
  }
  return $results
}

# Candidates of one file as {line operator replacement}
proc eligible {path kind} {
  set lines [faults::read_lines $path]
  set candidates {}
  set reset_depth 0
  set reset_next 0
  set index 0
  foreach line $lines {
    set trimmed [string trim $line]
    set comment_mark [expr {$kind eq "verilog" ? "//" : "#"}]
    if {$trimmed eq "" || [string match "$comment_mark*" $trimmed]} { incr index; continue }

    set code $line
    set comment ""
    if {$kind in {verilog make}} {
      set at [string first $comment_mark $line]
      if {$at >= 0} {
        set code [string range $line 0 [expr {$at - 1}]]
        set comment [string range $line $at end]
      }
    }

    # Assignments in a reset branch
    # The branch ends at the end that closes its begin, even on a line that
    # goes on with "else begin".
    set in_reset [expr {$reset_depth > 0 || $reset_next}]
    if {$kind eq "verilog"} {
      set reset_next 0
      if {$reset_depth > 0} {
        foreach word [regexp -all -inline {\m(?:begin|end)\M} $code] {
          incr reset_depth [expr {$word eq "begin" ? 1 : -1}]
          if {$reset_depth == 0} break
        }
      } elseif {[regexp {\mif\s*\(\s*(?:[!~]\s*)?\w*(?:rst|reset)\w*\s*\)(.*)$} $code -> rest]} {
        if {[regexp {^\s*begin\M} $rest]} {
          set reset_depth 1
        } elseif {[string trim $rest] eq ""} {
          set reset_next 1
        }
      }
    }

    set found {}
    foreach operator [operators $kind] {
      if {$operator eq "drop_reset_assignment"} {
        if {$in_reset && [regexp {^\s*[\w\[\]:.]+\s*<=[^;]*;\s*$} $code]} {
          lappend found $operator ""
        }
        continue
      }
      foreach rewrite [op_$operator $code $kind] {
        set replacement [string trim "$rewrite$comment"]
        if {$replacement eq $trimmed} continue
        lappend found $operator $replacement
      }
    }
    if {[llength $found]} {
      set occurrence [llength [lsearch -all -exact [lmap other [lrange $lines 0 $index] {string trim $other}] $trimmed]]
      lappend candidates [list $trimmed $occurrence $found]
    }
    incr index
  }
  return $candidates
}

# Arguments
set seed ""
set count ""
set table [file join $root tests faults table.csv]
set check_override ""
set dry 0
set list_only 0
set patterns {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -seed  { set seed [lindex $argv [incr i]] }
    -count { set count [lindex $argv [incr i]] }
    -table { set table [file normalize [lindex $argv [incr i]]] }
    -check { set check_override [lindex $argv [incr i]] }
    -dry   { set dry 1 }
    -list  { set list_only 1 }
    default {
      if {[string match -* $word]} { usage "unknown option $word" }
      lappend patterns $word
    }
  }
}
if {!$list_only && ![string is integer -strict $seed]} { usage "-seed needs an integer" }
if {!$list_only && (![string is integer -strict $count] || $count < 1)} { usage "-count needs a positive integer" }
if {![llength $patterns]} { usage "no files" }

# Files
cd $root
if {[catch {exec git ls-files} tracked]} { usage "git ls-files failed: $tracked" }
set tracked [split $tracked \n]
set files {}
foreach pattern $patterns {
  set matched [lsearch -all -inline -glob $tracked $pattern]
  if {![llength $matched]} { usage "no tracked file matches $pattern" }
  foreach path $matched {
    if {[kind $path] eq ""} { usage "$path is of no kind that faults are drawn in" }
    if {$path ni $files && [file exists $path]} { lappend files $path }
  }
}
set files [lsort $files]

# Existing rows
if {[file exists $table]} {
  if {[catch {faults::read_table $table} rows]} { usage $rows }
  set file [open $table]
  set old_text [read $file]
  close $file
  if {![string match *\n $old_text]} { append old_text \n }
} else {
  set rows {}
  set old_text "[join $faults::columns ,]\n"
}
set taken {}
set last 0
foreach row $rows {
  if {!$list_only && [dict get $row seed] eq $seed} { usage "seed $seed was used for [dict get $row id], choose another" }
  dict set taken [list [dict get $row file] [dict get $row anchor] [dict get $row occurrence]] 1
  regexp {(\d+)$} [dict get $row id] -> number
  set last [expr {max($last, [scan $number %d])}]
}

# Eligible lines, each with its operators and rewrites
set pool {}
foreach path $files {
  set check [expr {$check_override ne "" ? $check_override : [check_for $path]}]
  set script [lindex $check 0]
  if {$check eq "" || ![file exists $script]} {
    puts stderr "draw: skipping $path, its check [expr {$check eq "" ? "is not known" : "$script does not exist yet"}]"
    continue
  }
  foreach candidate [eligible $path [kind $path]] {
    lassign $candidate anchor occurrence found
    if {[dict exists $taken [list $path $anchor $occurrence]]} continue
    lappend pool [list $path $anchor $occurrence $found $check]
  }
}
if {$list_only} {
  foreach entry $pool {
    lassign $entry path anchor occurrence found check
    puts "$path: $anchor"
    foreach {operator rewrite} $found { puts "    [format %-22s $operator] $rewrite" }
  }
  exit
}
if {[llength $pool] < $count} { usage "only [llength $pool] eligible lines for $count faults" }

# Draw
# A line is drawn first, then one operator, then one of its rewrites.
seed $seed
set new_rows {}
for {set n 0} {$n < $count} {incr n} {
  set chosen [pick [llength $pool]]
  lassign [lindex $pool $chosen] path anchor occurrence found check
  set pool [lreplace $pool $chosen $chosen]
  set names [lsort -unique [dict keys $found]]
  set operator [lindex $names [pick [llength $names]]]
  set rewrites {}
  foreach {name rewrite} $found { if {$name eq $operator} { lappend rewrites $rewrite } }
  set replacement [lindex $rewrites [pick [llength $rewrites]]]
  incr last
  lappend new_rows [dict create id [format F%03d $last] file $path anchor $anchor occurrence $occurrence \
    operator $operator replacement $replacement check $check status open reason "" seed $seed]
}

foreach row $new_rows {
  puts [format "%-5s %-28s %-22s %s" [dict get $row id] [dict get $row file] [dict get $row operator] [dict get $row check]]
  puts "      - [dict get $row anchor]"
  puts "      + [dict get $row replacement]"
}
if {$dry} exit

# Rows are only appended, so what was committed stays as it was
set file [open $table w]
puts -nonewline $file $old_text
foreach row $new_rows { puts $file [faults::format_row $row] }
close $file
puts "draw: added [llength $new_rows] rows to [file tail $table]"
