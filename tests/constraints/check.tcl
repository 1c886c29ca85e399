# Stand-in netlists, and constraints and flow settings against the expected figures
source [file join [file dirname [info script]] expected.tcl]

set failures {}

proc fail {message} {
  if {$message ni $::failures} { lappend ::failures $message }
}

proc finish {label} {
  foreach message $::failures { puts "FAIL $label: $message" }
  if {[llength $::failures]} { exit 1 }
  puts "ok   $label"
  exit 0
}

proc same {a b} {
  expr {[string is double -strict $a] && [string is double -strict $b] && abs($a - $b) < 1e-6}
}

proc nm {value} { expr {round($value * 1000)} }

# Port rows of a master with its home ports named as in the specification,
# or of the top with the ports of its netlist
proc master_ports {master variant} {
  if {$master eq "top"} { return [top_ports $variant] }
  set home_ports $variant
  set rows {}
  foreach {name direction width clock budget delay} $::ports($master) {
    set row [list $direction $width $clock $budget $delay]
    if {$home_ports > 1 && [string match home_* $name]} {
      for {set k 0} {$k < $home_ports} {incr k} {
        lappend rows [string replace $name 0 3 home$k] {*}$row
      }
    } else {
      lappend rows $name {*}$row
    }
  }
  return $rows
}

proc top_ports {netlist} {
  set rows {}
  foreach line [split [read_file $netlist] \n] {
    if {![regexp {^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s+)?(\w+)\s*,?\s*$} $line -> direction high name]} continue
    set width [expr {$high eq "" ? 1 : $high + 1}]
    set direction [expr {$direction eq "input" ? "in" : "out"}]
    set matched 0
    foreach {pattern rule_direction clock budget delay} $::top_rules {
      if {[string match $pattern $name] && $rule_direction eq $direction} {
        lappend rows $name $direction $width $clock $budget $delay
        set matched 1
        break
      }
    }
    if {!$matched} { error "no rule for top port $name" }
  }
  if {![llength $rows]} { error "no ports in $netlist" }
  return $rows
}

proc register_name {port} { return "r_[string map {\[ _ \] {}} $port]" }

proc bits {name width} {
  if {$width == 1} { return [list $name] }
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Stand-in netlist
# Every port other than a clock meets one flip-flop of its domain, so each
# budget is a complete path and check_setup sees every endpoint.
proc write_netlist {master variant out} {
  set rows [master_ports $master $variant]
  set clock_port {}
  foreach {name direction width clock budget delay} $rows {
    if {$budget eq "-" && ![dict exists $clock_port $clock]} { dict set clock_port $clock $name }
  }
  set names {}
  set declarations {}
  set cells {}
  foreach {name direction width clock budget delay} $rows {
    lappend names $name
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [expr {$direction eq "in" ? "input " : "output"}] $range$name;"
    if {$budget eq "-"} continue
    foreach bit [bits $name $width] {
      set pin [expr {$direction eq "in" ? ".D($bit), .QN()" : ".D(1'b0), .QN($bit)"}]
      lappend cells "  DFFHQNx1_ASAP7_75t_R [register_name $bit] (.CLK([dict get $clock_port $clock]), $pin);"
    }
  }
  set file [open $out w]
  puts $file "module $master ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file [join $cells \n]
  puts $file "endmodule"
  close $file
}

# Reader of the SDC that sta writes back
# Each command the writer can emit for these constraints is recorded, and any
# other command stops the comparison, so nothing goes unread.
proc read_written {path} {
  set reader [interp create -safe]
  $reader eval {
    set clocks {}
    set delays {}
    set exceptions {}
    set loads {}
    set drivers {}
    set uncertainty {}
    set propagated {}
    proc set_propagated_clock {clocks} { lappend ::propagated {*}$clocks }
    proc get_ports {names} { return $names }
    proc get_clocks {names} { return $names }
    proc current_design {name} {}
    proc options {arguments flags} {
      set found {}
      set rest {}
      for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {[string match -* $word] && ![string is double -strict $word]} {
          if {$word in $flags} {
            dict set found $word 1
          } else {
            incr i
            dict set found $word [lindex $arguments $i]
          }
        } else {
          lappend rest $word
        }
      }
      return [list $found $rest]
    }
    proc create_clock {args} {
      lassign [options $args {-add}] found rest
      lappend ::clocks [list [dict get $found -name] [dict get $found -period] \
        [expr {[dict exists $found -waveform] ? [dict get $found -waveform] : ""}] [join $rest]]
    }
    proc set_clock_uncertainty {args} {
      lassign [options $args {-setup -hold}] found rest
      set both [expr {![dict size $found]}]
      foreach side {-setup -hold} {
        if {$both || [dict exists $found $side]} {
          foreach clock [join [lrange $rest 1 end]] { lappend ::uncertainty $clock $side [lindex $rest 0] }
        }
      }
    }
    proc port_delay {kind arguments} {
      lassign [options $arguments {-min -max -rise -fall -add_delay -clock_fall -network_latency_included -source_latency_included}] found rest
      lassign $rest value ports
      set sides [lmap side {-min -max} { if {[dict exists $found $side]} { set side } else continue }]
      if {![llength $sides]} { set sides {-min -max} }
      set edges [lmap edge {-rise -fall} { if {[dict exists $found $edge]} { set edge } else continue }]
      if {![llength $edges]} { set edges {-rise -fall} }
      set clock [expr {[dict exists $found -clock] ? [dict get $found -clock] : "none"}]
      set extra [dict keys [dict remove $found -min -max -rise -fall -add_delay -clock]]
      foreach port $ports {
        foreach side $sides {
          foreach edge $edges { lappend ::delays [list $port $kind "$side $edge" $clock $value $extra] }
        }
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    proc set_max_delay {args} {
      lassign [options $args {-ignore_clock_latency -rise -fall}] found rest
      lappend ::exceptions [list max_delay $found [lindex $rest 0]]
    }
    proc set_false_path {args} {
      lassign [options $args {-setup -hold -rise -fall}] found rest
      lappend ::exceptions [list false_path $found {}]
    }
    proc set_multicycle_path {args} { lappend ::exceptions [list multicycle_path $args {}] }
    proc set_load {args} {
      lassign [options $args {-pin_load -wire_load -subtract_pin_load}] found rest
      lassign $rest value ports
      foreach port $ports { lappend ::loads $port $value }
    }
    proc set_driving_cell {args} {
      lassign [options $args {}] found rest
      foreach port [lindex $rest 0] { lappend ::drivers $port [dict get $found -lib_cell] }
    }
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {$reader eval $text} message]} {
    fail "sta wrote a command that this check does not read: $message"
    return {}
  }
  set result {}
  foreach name {clocks delays exceptions loads drivers uncertainty propagated} {
    dict set result $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $result
}

proc base {port} { regsub {\[\d+\]$} $port {} }

proc check_sdc {master variant out} {
  # Reading the SDC
  # A warning here means a command or a pattern did not do what it says.
  foreach line [split [read_file $out.read] \n] {
    if {[regexp {^(Warning|Error)} $line]} { fail "sta on reading the SDC: $line" }
  }

  set sdc [read_written $out.sdc]
  if {![dict size $sdc]} return
  set rows [master_ports $master $variant]

  # Clocks
  # The top has no clock tree of its own, so its clocks are propagated from
  # the start, and a master's only once its tree is built.
  set clock_sources {}
  foreach {name direction width clock budget delay} $rows {
    if {$budget eq "-"} { dict lappend clock_sources $clock $name }
  }
  set wanted_clocks [dict keys $clock_sources]
  set found_clocks {}
  foreach clock [dict get $sdc clocks] {
    lassign $clock name period waveform sources
    lappend found_clocks $name
    if {$name ni $wanted_clocks} {
      fail "clock $name is not one of the clocks ($wanted_clocks)"
      continue
    }
    set wanted [dict get $::clock_periods $name]
    if {![same $period $wanted]} { fail "clock $name has period $period, expected $wanted" }
    if {$waveform ne "" && !([same [lindex $waveform 0] 0] && [same [lindex $waveform 1] [expr {$wanted / 2.0}]])} {
      fail "clock $name has waveform {$waveform}, expected a rise at 0 and a fall at half the period"
    }
    if {[lsort $sources] ne [lsort [dict get $clock_sources $name]]} {
      fail "clock $name is defined on {$sources}, expected {[dict get $clock_sources $name]}"
    }
    set propagated [expr {$name in [dict get $sdc propagated]}]
    if {$propagated != ($master eq "top")} {
      fail "clock $name is [expr {$propagated ? "" : "not "}]propagated"
    }
    foreach side {-setup -hold} wanted [list $::uncertainty_setup $::uncertainty_hold] {
      set values [lmap {clock kind value} [dict get $sdc uncertainty] {
        if {$clock eq $name && $kind eq $side} { set value } else continue
      }]
      if {[llength $values] != 1 || ![same [lindex $values 0] $wanted]} {
        fail "clock $name has uncertainty $side {$values}, expected $wanted"
      }
    }
  }
  foreach name $wanted_clocks {
    if {[llength [lsearch -all -exact $found_clocks $name]] != 1} { fail "clock $name is defined [llength [lsearch -all -exact $found_clocks $name]] times" }
  }

  # Port budgets, drivers and loads
  set known {}
  foreach {name direction width clock budget delay} $rows {
    foreach port [bits $name $width] { dict set known $port [list $direction $budget $delay] }
  }
  foreach record [dict get $sdc delays] {
    lassign $record port kind side clock value extra
    if {![dict exists $known $port]} { fail "$kind delay on $port, which is not a port of the master"; continue }
    lassign [dict get $known $port] direction budget delay
    set label [base $port]
    if {$budget in {- reset}} { fail "$label has an $kind delay, expected none"; continue }
    if {$kind ne "${direction}put"} { fail "$label has an $kind delay, expected an ${direction}put delay"; continue }
    if {[llength $extra]} { fail "$label has $kind delay options {$extra}" }
    if {$clock ne $budget} { fail "$label $kind delay $side is on $clock, expected $budget" }
    set wanted [expr {[lindex $side 0] eq "-max" ? $delay : 0}]
    if {![same $value $wanted]} { fail "$label $kind delay $side is $value, expected $wanted" }
  }
  dict for {port expectation} $known {
    lassign $expectation direction budget delay
    set label [base $port]
    if {$budget ni {- reset}} {
      foreach side {{-min -rise} {-min -fall} {-max -rise} {-max -fall}} {
        set count [llength [lsearch -all -exact -index 2 [lsearch -all -inline -exact -index 0 [dict get $sdc delays] $port] $side]]
        if {$count != 1} { fail "$label has $count ${direction}put delays at $side, expected one" }
      }
    }
    if {$direction eq "in"} {
      set cells [lmap {name cell} [dict get $sdc drivers] { if {$name eq $port} { set cell } else continue }]
      set wanted [expr {$budget eq "-" ? {} : [list $::port_driver]}]
      if {$cells ne $wanted} { fail "$label is driven by {$cells}, expected {$wanted}" }
    } else {
      set values [lmap {name value} [dict get $sdc loads] { if {$name eq $port} { set value } else continue }]
      if {[llength $values] != 1 || ![same [lindex $values 0] $::port_load]} {
        fail "$label has load {$values}, expected $::port_load"
      }
    }
  }

  # Exceptions
  # Only the reset ports may carry one, a max delay and a false hold path each.
  set resets {}
  foreach {name direction width clock budget delay} $rows {
    if {$budget eq "reset"} { lappend resets $name }
  }
  set bounded {}
  set unheld {}
  foreach exception [dict get $sdc exceptions] {
    lassign $exception kind found value
    set from [expr {[dict exists $found -from] ? [join [dict get $found -from]] : ""}]
    set others [dict keys [dict remove $found -from -ignore_clock_latency -hold]]
    if {$kind eq "max_delay" && [dict exists $found -ignore_clock_latency] && ![llength $others]
        && [same $value $::reset_max_delay] && [llength $from] && [llength [lmap port $from { if {$port in $resets} continue { set port } }]] == 0} {
      lappend bounded {*}$from
    } elseif {$kind eq "false_path" && [dict exists $found -hold] && ![dict exists $found -ignore_clock_latency]
        && ![llength $others] && [llength $from] && [llength [lmap port $from { if {$port in $resets} continue { set port } }]] == 0} {
      lappend unheld {*}$from
    } else {
      fail "unexpected exception: $kind $found $value"
    }
  }
  foreach port $resets {
    if {[llength [lsearch -all -exact $bounded $port]] != 1} { fail "$port is not bounded by one max delay of $::reset_max_delay -ignore_clock_latency" }
    if {[llength [lsearch -all -exact $unheld $port]] != 1} { fail "$port has no false hold path" }
  }

  # check_setup
  # A reset port has no input delay and its synchronizer input counts as an
  # unconstrained endpoint, because only the max delay above times that path.
  set allowed {}
  foreach port $resets {
    dict lappend allowed input $port
    dict lappend allowed endpoint [register_name $port]/D
  }
  set section ""
  foreach line [split [string trim [read_file $out.setup]] \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
      switch -regexp -- $section {
        {^input ports? missing set_input_delay$} { set kind input }
        {^unconstrained endpoints?$} { set kind endpoint }
        default { set kind ""; fail "check_setup: $line" }
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      if {$kind eq "" || ![dict exists $allowed $kind] || $name ni [dict get $allowed $kind]} {
        fail "check_setup: $section: $name"
      }
    } elseif {[string trim $line] ne ""} {
      fail "check_setup line not understood: $line"
    }
  }
}

# Flow settings
proc check_flow {root settings_files} {
  # Make variables of each master
  foreach path $settings_files {
    set file [open $path]
    set settings [read $file]
    close $file
    set master [dict get $settings DESIGN_NAME]
    dict for {name wanted} $::footprint {
      set value [dict get $settings $name]
      if {[llength $value] != [llength $wanted]
          || [llength [lmap a $value b $wanted { if {[same $a $b]} continue { set a } }]]} {
        fail "$master $name is {$value}, expected {$wanted}"
      }
    }
    dict for {name wanted} $::pin_layers {
      if {[dict get $settings $name] ne $wanted} { fail "$master $name is [dict get $settings $name], expected $wanted" }
    }
    if {[dict get $settings SDC_FILE] ne "$root/constraints/$master.sdc"} {
      fail "$master SDC_FILE is [dict get $settings SDC_FILE]"
    }
    set width  [nm [dict get $settings FOOTPRINT_W]]
    set height [nm [dict get $settings FOOTPRINT_H]]
    if {$width % [nm $::footprint_step_x] || $height % [nm $::footprint_step_y]} {
      fail "$master footprint $width nm by $height nm is not a multiple of $::footprint_step_x um by $::footprint_step_y um"
    }
  }
  set width  [nm [dict get $::footprint FOOTPRINT_W]]
  set height [nm [dict get $::footprint FOOTPRINT_H]]

  # Tracks
  set tracks [interp create -safe]
  $tracks eval { set calls {}; proc make_tracks {layer args} { lappend ::calls $layer $args } }
  if {[catch {$tracks eval [read_file $root/flow/hooks/tracks.tcl]} message]} {
    fail "flow/hooks/tracks.tcl: $message"
    return
  }
  set calls [$tracks eval {set calls}]
  dict for {layer wanted} $::tracks {
    set grids [lmap {name options} $calls { if {$name eq $layer} { set options } else continue }]
    if {[llength $grids] != 1} { fail "$layer has [llength $grids] track grids, expected one"; continue }
    set grid [lindex $grids 0]
    set axis [expr {[dict get $wanted direction] eq "vertical" ? "x" : "y"}]
    set span [expr {$axis eq "x" ? $width : $height}]
    set pitch  [dict get $grid -${axis}_pitch]
    set offset [dict get $grid -${axis}_offset]
    if {![same $pitch [dict get $wanted pitch]] || ![same $offset [dict get $wanted offset]]} {
      fail "$layer tracks are $offset + k x $pitch along $axis, expected [dict get $wanted offset] + k x [dict get $wanted pitch]"
    }
    if {($span - 2 * [nm $offset]) % [nm $pitch]} {
      fail "$layer tracks at $offset + k x $pitch do not map onto themselves when mirrored across $span nm"
    }
  }
  interp delete $tracks

  # Power grid
  set pdn [interp create -safe]
  $pdn eval {
    set stripes {}; set connects {}; set grids {}
    proc add_global_connection {args} {}
    proc global_connect {args} {}
    proc set_voltage_domain {args} {}
    proc define_pdn_grid {args} { lappend ::grids $args }
    proc add_pdn_stripe {args} { lappend ::stripes $args }
    proc add_pdn_connect {args} { lappend ::connects $args }
  }
  if {[catch {$pdn eval [read_file $root/flow/hooks/pdn.tcl]} message]} {
    fail "flow/hooks/pdn.tcl: $message"
    return
  }
  set stripes  [$pdn eval {set stripes}]
  set connects [$pdn eval {set connects}]
  set grids    [$pdn eval {set grids}]
  interp delete $pdn
  set layers {}
  foreach stripe $stripes {
    set options [flags_to_dict $stripe]
    set layer [dict get $options -layer]
    lappend layers $layer
    if {![dict exists $::pdn_stripes $layer]} { fail "power stripe on $layer, which the grid does not have"; continue }
    set wanted [flags_to_dict [dict get $::pdn_stripes $layer]]
    foreach key [lsort -unique [concat [dict keys $wanted] [dict keys [dict remove $options -layer -grid]]]] {
      set a [expr {[dict exists $options $key] ? [dict get $options $key] : "none"}]
      set b [expr {[dict exists $wanted $key] ? [dict get $wanted $key] : "none"}]
      if {$a ne $b && ![same $a $b]} { fail "power stripe on $layer has $key $a, expected $b" }
    }
  }
  if {[lsort $layers] ne [lsort [dict keys $::pdn_stripes]]} {
    fail "power stripes on {$layers}, expected {[dict keys $::pdn_stripes]}"
  }
  set pairs {}
  foreach connect $connects {
    set options [flags_to_dict $connect]
    if {[dict get $options -grid] eq "sram"} continue
    set pair [dict get $options -layers]
    lappend pairs $pair
    lassign $::pdn_cut_pitch low high cut
    set found [expr {[dict exists $options -cut_pitch] ? [dict get $options -cut_pitch] : ""}]
    set wanted [expr {$pair eq [list $low $high] ? $cut : ""}]
    if {[llength $found] != [llength $wanted] || [llength [lmap a $found b $wanted { if {[same $a $b]} continue { set a } }]]} {
      fail "power connection $pair has cut pitch {$found}, expected {$wanted}"
    }
  }
  if {[lsort $pairs] ne [lsort $::pdn_connects]} { fail "power connections {$pairs}, expected {$::pdn_connects}" }
  foreach grid $grids {
    set options [flags_to_dict $grid]
    if {[dict exists $options -macro]} {
      set halo [dict get $options -halo]
      if {[llength [lmap a $halo b $::sram_halo { if {[same $a $b]} continue { set a } }]]} { fail "SRAM grid halo {$halo}, expected {$::sram_halo}" }
    } elseif {[dict get $options -pins] ne $::pdn_pin_layer} {
      fail "the grid's supply pins are on {[dict get $options -pins]}, expected $::pdn_pin_layer"
    }
  }
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Options of a command, a flag alone taking the value 1
proc flags_to_dict {words} {
  set options {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    set next [lindex $words [expr {$i + 1}]]
    if {$i + 1 < [llength $words] && !([string match -* $next] && ![string is double -strict $next])} {
      dict set options $word $next
      incr i
    } else {
      dict set options $word 1
    }
  }
  return $options
}

set arguments [lassign $argv command]
set status [catch {
  switch -- $command {
    netlist {
      lassign $arguments master variant out
      write_netlist $master $variant $out
    }
    sdc {
      lassign $arguments master variant out
      check_sdc $master $variant $out
      if {$master eq "top"} {
        finish "top constraints on [file tail [file dirname $variant]]"
      } else {
        finish "$master constraints with $variant home port[expr {$variant > 1 ? "s" : ""}]"
      }
    }
    flow {
      set arguments [lassign $arguments root]
      check_flow $root $arguments
      finish "flow settings"
    }
    default {
      error "unknown command '$command'"
    }
  }
} message]
if {$status == 1} {
  puts "ERROR check.tcl $command: $message"
  exit 2
}
