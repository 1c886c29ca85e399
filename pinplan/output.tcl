namespace eval pinplan::output {}

proc pinplan::output::lef_number {dbu units} {
    set digits [expr {max(0, int(ceil(log10($units))))}]
    return [format "%.${digits}f" [expr {double($dbu) / $units}]]
}

# Pin rectangle relative to its placement point on the edge
proc pinplan::output::pin_shape {master side offset width depth} {
    set half [expr {$width / 2}]
    switch -exact -- $side {
        N { return [list $offset [dict get $master height] [list [expr {-$half}] [expr {-$depth}] $half 0]] }
        S { return [list $offset 0 [list [expr {-$half}] 0 $half $depth]] }
        E { return [list [dict get $master width] $offset [list [expr {-$depth}] [expr {-$half}] 0 $half]] }
        W { return [list 0 $offset [list 0 [expr {-$half}] $depth $half]] }
    }
}

proc pinplan::output::layer_size {design layer} {
    set entry [dict get $design rules pin_layers $layer]
    set units [dict get $design tech units]
    return [list [pinplan::to_dbu [dict get $entry width] $units] [pinplan::to_dbu [dict get $entry depth] $units]]
}

proc pinplan::output::master_pins {plan master} {
    set result {}
    foreach pin [dict get $plan pins] {
        lassign $pin pin_master port side layer offset
        if {$pin_master eq $master} {
            dict set result $port [list $side $layer $offset]
        }
    }
    return $result
}

proc pinplan::output::master_channels {plan master} {
    set result {}
    foreach channel [dict get $plan channels] {
        if {[lindex $channel 0] eq $master} {
            lappend result $channel
        }
    }
    return $result
}

proc pinplan::output::master_ties {plan master} {
    set result {}
    foreach tie [dict get $plan ties] {
        if {[lindex $tie 0] eq $master} {
            lappend result tie[lindex $tie 1]
        }
    }
    return $result
}

proc pinplan::output::port_directions {design plan master} {
    set ports [dict get $design masters $master ports]
    foreach channel [master_channels $plan $master] {
        set index [lindex $channel 1]
        dict set ports feedthrough${index}_in input
        dict set ports feedthrough${index}_out output
    }
    foreach port [master_ties $plan $master] {
        dict set ports $port output
    }
    return $ports
}

proc pinplan::output::write_all {design plan folder} {
    foreach master [lsort [dict keys [dict get $design masters]]] {
        pinplan::write_text [file join $folder $master.pins.def] [pins_def $design $plan $master]
        pinplan::write_text [file join $folder $master.lef] [master_lef $design $plan $master]
        pinplan::write_text [file join $folder $master.v] [master_verilog $design $plan $master]
        set transition [dict get $design rules transition_budget]
        set limited [dict get $design rules transition_masters]
        if {[llength $limited] && $master ni $limited} {
            set transition {}
        }
        foreach {file judge} {budget.sdc 0 judge.sdc 1} {
            pinplan::write_text [file join $folder $master.$file] [budget_sdc $plan $master [dict get $design time_unit] \
                $transition [dict get $design rules buffer_count] $judge]
        }
        if {[dict get $design rules buffer_spacing] eq "even"} {
            set places [buffer_places $design $plan $master]
            if {$places ne ""} {
                pinplan::write_text [file join $folder $master.place.txt] $places
            }
        }
    }
    pinplan::write_text [file join $folder top.v] [top_verilog $design $plan]
    pinplan::write_text [file join $folder top.def] [top_def $design $plan]
    pinplan::write_text [file join $folder top.sdc] [top_sdc $plan]
    pinplan::write_text [file join $folder changes.tcl] [changes $plan]
    set text {}
    foreach entry [dict get $plan reharden] {
        append text "[join $entry { }]\n"
    }
    pinplan::write_text [file join $folder reharden.txt] $text
}

# Channel buffers spaced evenly on the line from the channel's input pin to
# its output pin, as centres in microns of master coordinates
proc pinplan::output::buffer_places {design plan master} {
    set entry [dict get $design masters $master]
    set units [dict get $design tech units]
    set count [dict get $design rules buffer_count]
    set pins [master_pins $plan $master]
    set text {}
    foreach channel [master_channels $plan $master] {
        lassign $channel - index - - buffered
        if {!$buffered} continue
        set ends {}
        foreach end {in out} {
            lassign [dict get $pins feedthrough${index}_$end] side layer offset
            lappend ends [pinplan::geom::side_point $entry $side $offset]
        }
        lassign $ends from to
        for {set j 0} {$j < $count} {incr j} {
            set share [expr {($j + 1.0) / ($count + 1)}]
            set x [expr {([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])) / double($units)}]
            set y [expr {([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])) / double($units)}]
            append text [format "feedthrough%s_buffer%d %.3f %.3f\n" $index $j $x $y]
        }
    }
    return $text
}

proc pinplan::output::pins_def {design plan master} {
    set entry [dict get $design masters $master]
    set units [dict get $design tech units]
    set pins [master_pins $plan $master]
    set directions [port_directions $design $plan $master]
    set text [pinplan::def::header $master $units [list 0 0 [dict get $entry width] [dict get $entry height]]]
    append text "PINS [dict size $pins] ;\n"
    foreach port [lsort -dictionary [dict keys $pins]] {
        lassign [dict get $pins $port] side layer offset
        lassign [layer_size $design $layer] width depth
        lassign [pin_shape $entry $side $offset $width $depth] x y rect
        append text [pinplan::def::pin_entry $port $port [dict get $directions $port] signal \
            [list [list $layer $rect $x $y]]]
    }
    append text "END PINS\nEND DESIGN\n"
    return $text
}

proc pinplan::output::lef_pin {design master port direction use side layer offset {written {}}} {
    set units [dict get $design tech units]
    lassign [layer_size $design $layer] width depth
    set rect [pinplan::geom::pin_rect [dict get $design masters $master] $side $offset $width $depth]
    set numbers [lmap value $rect {lef_number $value $units}]
    if {$written eq ""} {
        set written $port
    }
    set text "  PIN $written\n"
    append text "    DIRECTION [string toupper $direction] ;\n"
    append text "    USE [string toupper $use] ;\n"
    append text "    PORT\n      LAYER $layer ;\n        RECT [join $numbers { }] ;\n    END\n"
    append text "  END $written"
    return $text
}

proc pinplan::output::master_lef {design plan master} {
    set entry [dict get $design masters $master]
    set pieces [pinplan::lef::pieces [dict get $entry lef_path] $master]
    set macro [dict get [pinplan::lef::read_macros [dict get $entry lef_path]] $master]
    set pins [master_pins $plan $master]
    set directions [port_directions $design $plan $master]
    if {![llength [dict get $pieces order]]} {
        pinplan::refuse "[dict get $entry lef_path]: macro $master has no pins"
    }
    set blocks {}
    foreach pin [dict get $pieces order] {
        if {[dict exists $pins $pin]} {
            lassign [dict get $pins $pin] side layer offset
            set use [dict get $macro pins $pin use]
            lappend blocks [lef_pin $design $master $pin [dict get $directions $pin] $use $side $layer $offset \
                [dict get $pieces written $pin]]
        } else {
            lappend blocks [dict get $pieces blocks $pin]
        }
    }
    foreach pin [lsort -dictionary [dict keys $pins]] {
        if {$pin in [dict get $pieces order]} continue
        lassign [dict get $pins $pin] side layer offset
        lappend blocks [lef_pin $design $master $pin [dict get $directions $pin] signal $side $layer $offset]
    }
    set text "[dict get $pieces head]\n[join $blocks "\n"]\n[dict get $pieces tail]"
    return "[string trimright $text]\n"
}

# Nets of a channel from its input port to its output port, through
# feedthrough<k>_net<j> between its buffers
proc pinplan::output::channel_nets {index buffers} {
    set nets [list feedthrough${index}_in]
    for {set j 0} {$j < $buffers - 1} {incr j} {
        lappend nets feedthrough${index}_net$j
    }
    lappend nets feedthrough${index}_out
    return $nets
}

proc pinplan::output::master_verilog {design plan master} {
    set entry [dict get $design masters $master]
    set text [pinplan::read_text [dict get $entry verilog_path]]
    set channels [master_channels $plan $master]
    set ties [master_ties $plan $master]
    if {![llength $channels] && ![llength $ties]} {
        return $text
    }
    if {![regexp -indices "(?:^|\\s)module\\s+\\\\?[regsub -all {[][\\.^$*+?(){}|]} $master {\\&}]\\s*\\(" $text found]} {
        pinplan::refuse "[dict get $entry verilog_path]: cannot find the header of module $master"
    }
    set header_end [string first ";" $text [lindex $found 1]]
    set close [string last ")" $text $header_end]
    set header [string range $text [lindex $found 0] $header_end]
    set ansi [regexp {\m(input|output)\M} $header]
    set body_end [string first "endmodule" $text $header_end]
    set buffer [dict get $design buffer]

    set ports {}
    set declarations {}
    set cells {}
    foreach channel $channels {
        lassign $channel - index - - buffered
        set in feedthrough${index}_in
        set out feedthrough${index}_out
        if {$ansi} {
            append ports ",\n  input $in,\n  output $out"
        } else {
            append ports ", $in, $out"
            append declarations "  input $in;\n  output $out;\n"
        }
        if {!$buffered} {
            append cells "  assign $out = $in;\n"
            continue
        }
        set nets [channel_nets $index [dict get $design rules buffer_count]]
        foreach wire [lrange $nets 1 end-1] {
            append declarations "  wire $wire;\n"
        }
        for {set j 0} {$j < [llength $nets] - 1} {incr j} {
            append cells "  [dict get $buffer cell] feedthrough${index}_buffer$j (.[dict get $buffer input]([lindex $nets $j]), .[dict get $buffer output]([lindex $nets $j+1]));\n"
        }
    }
    if {[llength $ties]} {
        set tie [pinplan::design::tie_cell $design]
    }
    foreach port $ties {
        if {$ansi} {
            append ports ",\n  output $port"
        } else {
            append ports ", $port"
            append declarations "  output $port;\n"
        }
        append cells "  [dict get $tie cell] ${port}_cell (.[dict get $tie output]($port));\n"
    }
    set result [string range $text 0 [expr {$close - 1}]]
    append result $ports
    append result [string range $text $close $header_end]
    append result "\n$declarations"
    append result [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]
    append result $cells
    append result [string range $text $body_end end]
    return $result
}

proc pinplan::output::budget_sdc {plan master {unit 1.0} {transition {}} {buffers 0} {judge 0}} {
    set text "# Feedthrough budgets of $master\n"
    if {$transition ne ""} {
        append text "set_max_transition [format %.3f [expr {$transition / $unit}]] \[current_design\]\n"
    }
    set kept_nets {}
    foreach channel [master_channels $plan $master] {
        lassign $channel - index - - buffered
        if {$buffered} {
            foreach budget [dict get $plan budgets] {
                lassign $budget budget_master budget_index delay
                if {$budget_master eq $master && $budget_index == $index} {
                    set value [format %.3f [expr {$delay / $unit}]]
                    append text "# Channel feedthrough$index, its share of the crossing\n"
                    append text "set_max_delay $value -from \[get_ports feedthrough${index}_in\] -to \[get_ports feedthrough${index}_out\]\n"
                }
            }
            lappend kept_nets {*}[channel_nets $index $buffers]
        } else {
            lappend kept_nets {*}[channel_nets $index 1]
        }
    }

    # Channels kept as planned
    # The hardening flow removes buffers it did not place. Their nets are
    # held, not the buffers, since global_connect skips a dont_touch cell
    # and would leave its supply pins open. A timer without the command
    # skips this.
    if {[llength $kept_nets]} {
        append text "if {\[info commands set_dont_touch\] ne \"\"} {\n"
        append text "  set_dont_touch \[get_nets {$kept_nets}\]\n"
        append text "}\n"
    }

    # Interface budgets
    set calls {}
    if {[dict exists $plan port_budgets]} {
        foreach entry [dict get $plan port_budgets] {
            lassign $entry budget_master port direction bound value clock reason
            if {$budget_master ne $master || ($judge && $bound eq "max")} continue
            append calls "# $port: [string map {\n { }} $reason]\n"
            append calls "[list lappend pinplan_budgets [list $direction $bound $port [format %.3f [expr {$value / $unit}]] $clock]]\n"
        }
    }
    if {$calls ne ""} {
        append text "\n# Interface budgets\n"
        append text [pinplan::budget::sdc_procedure]
        append text "set pinplan_budgets {}\n$calls"
        append text "pinplan_port_budgets \$pinplan_budgets\n"
    }
    return $text
}

proc pinplan::output::top_verilog {design plan} {
    set module [dict get $design top_module]
    set name [dict get $module name]
    set decls [dict get $module decls]
    set masters [dict get $design masters]

    set buses {}
    set chip_bits {}
    foreach port [dict get $module ports] {
        if {[lindex [dict get $decls $port] 1] ne ""} {
            dict set buses $port 1
        }
        foreach bit [pinplan::verilog::bits $decls $port] {
            dict set chip_bits $bit 1
        }
    }
    set new_ports [lmap entry [dict get $plan chip_ports] {lindex $entry 0}]

    set connection {}
    foreach entry [dict get $plan connections] {
        lassign $entry instance port net
        dict set connection $instance $port $net
    }
    set wires {}
    dict for {instance ports} $connection {
        dict for {port net} $ports {
            if {![dict exists $chip_bits $net] && $net ni $new_ports} {
                dict set wires $net 1
            }
        }
    }

    set header [lmap port [concat [dict get $module ports] $new_ports] {pinplan::verilog::escape $port}]
    set text "module [pinplan::verilog::escape $name] ([join $header {, }]);\n"
    foreach port [dict get $module ports] {
        lassign [dict get $decls $port] direction range
        set range_text [expr {$range eq "" ? "" : " \[[lindex $range 0]:[lindex $range 1]\]"}]
        append text "  $direction$range_text [pinplan::verilog::escape $port];\n"
    }
    foreach port $new_ports {
        append text "  input [pinplan::verilog::escape $port];\n"
    }
    set open_wires {}
    set instance_text {}
    foreach entry [dict get $module instances] {
        lassign $entry cell instance
        set master_decls [dict get $masters $cell decls]
        set port_list [dict get $masters $cell port_order]
        foreach channel [pinplan::output::master_channels $plan $cell] {
            set index [lindex $channel 1]
            lappend port_list feedthrough${index}_in feedthrough${index}_out
            dict set master_decls feedthrough${index}_in {input {}}
            dict set master_decls feedthrough${index}_out {output {}}
        }
        foreach port [pinplan::output::master_ties $plan $cell] {
            lappend port_list $port
            dict set master_decls $port {output {}}
        }
        set lines {}
        foreach port $port_list {
            set refs {}
            set any 0
            foreach bit [pinplan::verilog::bits $master_decls $port] {
                if {[dict exists $connection $instance $bit]} {
                    lappend refs [pinplan::verilog::reference [dict get $connection $instance $bit] $buses]
                    set any 1
                } else {
                    set open "${instance}_${bit}_open"
                    dict set open_wires $open 1
                    lappend refs [pinplan::verilog::escape $open]
                }
            }
            if {!$any} {
                lappend lines "    .[pinplan::verilog::escape $port]()"
            } elseif {[llength $refs] == 1} {
                lappend lines "    .[pinplan::verilog::escape $port]([lindex $refs 0])"
            } else {
                lappend lines "    .[pinplan::verilog::escape $port]({[join $refs {, }]})"
            }
        }
        append instance_text "  [pinplan::verilog::escape $cell] [pinplan::verilog::escape $instance] (\n[join $lines ",\n"]\n  );\n"
    }
    foreach wire [lsort -dictionary [concat [dict keys $wires] [dict keys $open_wires]]] {
        append text "  wire [pinplan::verilog::escape $wire];\n"
    }
    append text $instance_text
    append text "endmodule\n"
    return $text
}

proc pinplan::output::top_def {design plan} {
    set top_def [dict get $design top_def]
    set units [dict get $design tech units]
    set masters [dict get $design masters]
    set instances [dict get $design instances]
    set module [dict get $design top_module]
    set text [pinplan::def::header [dict get $module name] $units [dict get $design die]]
    dict for {layer axes} [dict get $top_def tracks] {
        dict for {axis grid} $axes {
            lassign $grid start step count
            append text "TRACKS [string toupper $axis] $start DO $count STEP $step LAYER $layer ;\n"
        }
    }
    set components [dict get $top_def component_order]
    append text "COMPONENTS [llength $components] ;\n"
    set def_orient {R0 N MX FS MY FN R180 S}
    foreach name $components {
        set entry [dict get $top_def components $name]
        append text "    - [pinplan::def::escape $name] [dict get $entry model] + [dict get $entry status] ( [dict get $entry x] [dict get $entry y] ) [dict get $entry orient] ;\n"
    }
    append text "END COMPONENTS\n"

    # Partition pins on the die boundary, by net
    set pins [dict create]
    foreach master [dict keys $masters] {
        dict set pins $master [master_pins $plan $master]
    }
    set boundary {}
    foreach entry [dict get $plan connections] {
        lassign $entry instance port net
        set master [dict get $instances $instance master]
        if {![dict exists $pins $master $port]} continue
        lassign [dict get $pins $master $port] side layer offset
        set instance_entry [dict get $instances $instance]
        set master_entry [dict get $masters $master]
        lassign [pinplan::geom::to_chip $instance_entry $master_entry $side $offset] chip_side coordinate
        set found [pinplan::topo::find [dict get $design segments] $instance $chip_side $coordinate]
        if {$found eq ""} continue
        if {[dict get [lindex [dict get $design segments] [lindex $found 0]] b] ne ""} continue
        lassign [layer_size $design $layer] width depth
        set rect [pinplan::geom::transform_rect $instance_entry $master_entry \
            [pinplan::geom::pin_rect $master_entry $side $offset $width $depth]]
        lassign $rect x1 y1 x2 y2
        switch -exact -- $chip_side {
            N { set x $coordinate; set y $y2 }
            S { set x $coordinate; set y $y1 }
            E { set x $x2; set y $coordinate }
            W { set x $x1; set y $coordinate }
        }
        dict lappend boundary $net [list $layer [list [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]] $x $y]
    }

    set chip_ports {}
    foreach port [dict get $module ports] {
        lassign [dict get $module decls $port] direction
        foreach bit [pinplan::verilog::bits [dict get $module decls] $port] {
            lappend chip_ports [list $bit $direction]
        }
    }
    foreach entry [dict get $plan chip_ports] {
        lassign $entry name direction
        lappend chip_ports [list $name $direction]
    }
    append text "PINS [llength $chip_ports] ;\n"
    foreach entry $chip_ports {
        lassign $entry bit direction
        if {[dict exists $boundary $bit]} {
            append text [pinplan::def::pin_entry $bit $bit $direction signal [dict get $boundary $bit]]
        } else {
            append text "    - [pinplan::def::escape $bit] + NET [pinplan::def::escape $bit] + DIRECTION [string toupper $direction] + USE SIGNAL ;\n"
        }
    }
    append text "END PINS\nEND DESIGN\n"
    return $text
}

proc pinplan::output::top_sdc {plan} {
    set text "# Chip ports added by the pin plan\n"
    foreach entry [dict get $plan chip_ports] {
        append text "set_case_analysis 0 \[get_ports {[lindex $entry 0]}\]\n"
    }
    return $text
}

# Change commands in file order, their plan keys and argument counts
namespace eval pinplan::output {
    variable commands {
        netlist     netlists     3
        channel     channels     5
        tie         ties         5
        pin         pins         5
        fixed       fixed        2
        route       routes       3
        connect     connections  3
        chip_port   chip_ports   3
        budget      budgets      3
        port_budget port_budgets 7
        reharden    reharden     2
    }
}

proc pinplan::output::empty_plan {} {
    variable commands
    set plan {}
    foreach {command key count} $commands {
        dict set plan $key {}
    }
    return $plan
}

# Lines of every command sorted, so that a plan and its replay agree
proc pinplan::output::canonical {plan} {
    foreach key {netlists reharden} {
        dict set plan $key [lsort -index 0 [dict get $plan $key]]
    }
    foreach key {channels ties budgets} {
        dict set plan $key [lsort -index 0 [lsort -integer -index 1 [dict get $plan $key]]]
    }
    foreach key {pins fixed connections} {
        dict set plan $key [lsort -index 0 [lsort -dictionary -index 1 [dict get $plan $key]]]
    }
    dict set plan routes [lsort -dictionary -index 0 [lsort -dictionary -index 1 [dict get $plan routes]]]
    dict set plan chip_ports [lsort -dictionary -index 0 [dict get $plan chip_ports]]
    dict set plan port_budgets [lsort -index 0 [lsort -dictionary -index 1 \
        [lsort -index 3 [dict get $plan port_budgets]]]]
    return $plan
}

proc pinplan::output::changes {plan} {
    variable commands
    set text "pinplan_changes 2\n"
    foreach {command key count} $commands {
        if {![dict exists $plan $key]} continue
        foreach entry [dict get $plan $key] {
            append text "[list $command {*}$entry]\n"
        }
    }
    return $text
}

# Read a change list back into a plan
proc pinplan::output::read_changes {path} {
    return [parse_changes [pinplan::read_text $path] $path]
}

proc pinplan::output::parse_changes {text path} {
    variable commands
    set plan [empty_plan]
    set first [lindex [split $text "\n"] 0]
    if {[string match "pinplan_drop *" $first]} {
        pinplan::refuse "$path is a drop change list, which replay applies only with -previous PLANDIR"
    }
    if {![string match "pinplan_changes *" $first]} {
        pinplan::refuse "$path does not start with pinplan_changes"
    }
    set expected [dict create pinplan_changes 1]
    set key_of {}
    foreach {command key count} $commands {
        dict set expected $command $count
        dict set key_of $command $key
    }
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[catch {llength $line}]} {
            pinplan::refuse "$path line $number: not a Tcl list"
        }
        set arguments [lassign $line command]
        if {![dict exists $expected $command]} {
            pinplan::refuse "$path line $number: unknown change \"$command\""
        }
        if {[llength $arguments] != [dict get $expected $command]} {
            pinplan::refuse "$path line $number: $command takes [dict get $expected $command] arguments"
        }
        if {$command eq "pinplan_changes"} {
            if {$number != 1 || $arguments ni {1 2}} {
                pinplan::refuse "$path line $number: change list format $arguments is not supported"
            }
            dict set plan format $arguments
            continue
        }
        if {[dict get $plan format] == 1 && $command in {netlist fixed route tie}} {
            pinplan::refuse "$path line $number: $command is not a change of format 1"
        }
        dict lappend plan [dict get $key_of $command] $arguments
    }
    return $plan
}
