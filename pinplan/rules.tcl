namespace eval pinplan::rules {
    variable rules
}

proc pinplan::rules::defaults {} {
    return [dict create \
        tech_lef {} lefs {} liberty {} masters {} top {} pin_layers {} \
        corner_keepout 0 sram_keepout 0 strap_reach 5.0 edge_blockages {} dont_touch {} \
        fixed_pins {} buffer_cell {} buffer_count 2 wire_rc {} buffer_spacing none buffer_ends {} buffer_derate {} tie_cell TIELOx1_ASAP7_75t_R reset_ports {*rst*} \
        tiers {0.0 0.1} slack_weight 10 window {-tile 30 -size 3 -stride 2} \
        reason_tracks 4 channel_cost 200 site_cost 20 density 0.65 \
        skip_prototype 0 point_mode copy transition_budget {} transition_masters {} \
        hold_liberty {} derates {} interface_budget 0 setup_margin 0.0 hold_margin 0.1 clock_arrivals {}]
}

proc pinplan::rules::read {path} {
    variable rules
    variable folder
    if {![file readable $path]} {
        pinplan::refuse "cannot read rules file $path"
    }
    set folder [file dirname [file normalize $path]]
    set rules [defaults]

    set interp [interp create]
    foreach command {tech_lef lef liberty master top pin_layer corner_keepout sram_keepout
                     strap_reach edge_blockage dont_touch fixed_pin buffer_cell tie_cell reset_ports tiers
                     slack_weight window reason_tracks route prototype transition_budget
                     hold_liberty timing_derate interface_budget clock_arrival} {
        interp alias $interp $command {} pinplan::rules::dispatch $interp $command
    }
    $interp eval [list set ::rules_folder $folder]
    set code [catch {$interp eval [list source $path]} message options]
    interp delete $interp
    if {$code} {
        if {[lindex [dict get $options -errorcode] 0] eq "PINPLAN"} {
            pinplan::refuse $message
        }
        pinplan::refuse "rules: $path: $message"
    }

    # Required entries
    foreach key {tech_lef lefs liberty masters top buffer_cell} {
        if {[dict get $rules $key] eq ""} {
            pinplan::refuse "rules: $path sets no $key"
        }
    }
    foreach master [dict keys [dict get $rules clock_arrivals]] {
        if {![dict exists $rules masters $master]} {
            pinplan::refuse "rules: clock_arrival names $master, which is no master"
        }
    }
    foreach master [dict get $rules transition_masters] {
        if {![dict exists $rules masters $master]} {
            pinplan::refuse "rules: transition_budget -masters names $master, which is no master"
        }
    }
    foreach side {N E S W} {
        set found 0
        dict for {layer entry} [dict get $rules pin_layers] {
            if {$side in [dict get $entry sides]} { set found 1 }
        }
        if {!$found} {
            pinplan::refuse "rules: no pin layer for side $side"
        }
    }
    return $rules
}

# Relative paths are taken from the folder of the rules file that names
# them, which may be one sourced by another
proc pinplan::rules::dispatch {interp command args} {
    variable folder
    set script [$interp eval {info script}]
    if {$script ne ""} {
        set folder [file dirname [file normalize $script]]
    }
    return [cmd_$command {*}$args]
}

proc pinplan::rules::path {name} {
    variable folder
    return [file normalize [file join $folder $name]]
}

proc pinplan::rules::existing {name} {
    set full [path $name]
    if {![file readable $full]} {
        pinplan::refuse "cannot read $full"
    }
    return $full
}

proc pinplan::rules::number {command value} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
        error "$command expects a number, got \"$value\""
    }
    return $value
}

proc pinplan::rules::options {command arguments allowed} {
    if {[llength $arguments] % 2} {
        error "$command: options come in pairs"
    }
    foreach {key value} $arguments {
        if {$key ni $allowed} {
            error "$command: unknown option $key"
        }
    }
    return $arguments
}

proc pinplan::rules::cmd_tech_lef {path} {
    variable rules
    dict set rules tech_lef [existing $path]
}

proc pinplan::rules::cmd_lef {args} {
    variable rules
    foreach path $args {
        dict lappend rules lefs [existing $path]
    }
}

proc pinplan::rules::cmd_liberty {args} {
    variable rules
    foreach path $args {
        dict lappend rules liberty [existing $path]
    }
}

proc pinplan::rules::cmd_master {name args} {
    variable rules
    set entry [options master $args {-lef -def -verilog -sdc}]
    foreach key {-lef -def -verilog -sdc} {
        if {![dict exists $entry $key]} {
            error "master $name: $key is required"
        }
        dict set entry $key [existing [dict get $entry $key]]
    }
    dict set rules masters $name $entry
}

proc pinplan::rules::cmd_top {name args} {
    variable rules
    set entry [options top $args {-verilog -def -sdc}]
    foreach key {-verilog -def -sdc} {
        if {![dict exists $entry $key]} {
            error "top $name: $key is required"
        }
        dict set entry $key [existing [dict get $entry $key]]
    }
    dict set entry name $name
    dict set rules top $entry
}

proc pinplan::rules::cmd_pin_layer {layer args} {
    variable rules
    set entry [options pin_layer $args {-sides -width -depth -spacing -cost}]
    foreach key {-sides -width -depth -spacing} {
        if {![dict exists $entry $key]} {
            error "pin_layer $layer: $key is required"
        }
    }
    foreach side [dict get $entry -sides] {
        if {$side ni {N E S W}} {
            error "pin_layer $layer: bad side $side"
        }
    }
    set spacing [dict get $entry -spacing]
    if {![string is integer -strict $spacing] || $spacing < 1} {
        error "pin_layer $layer: -spacing must be a whole number of tracks"
    }
    set cost 0.0
    if {[dict exists $entry -cost]} {
        set cost [number pin_layer [dict get $entry -cost]]
        if {$cost < 0} {
            error "pin_layer $layer: -cost must not be negative"
        }
    }
    dict set rules pin_layers $layer [dict create sides [dict get $entry -sides] \
        width [number pin_layer [dict get $entry -width]] \
        depth [number pin_layer [dict get $entry -depth]] spacing $spacing cost $cost]
}

proc pinplan::rules::cmd_corner_keepout {value} {
    variable rules
    dict set rules corner_keepout [number corner_keepout $value]
}

proc pinplan::rules::cmd_sram_keepout {value} {
    variable rules
    dict set rules sram_keepout [number sram_keepout $value]
}

proc pinplan::rules::cmd_transition_budget {value args} {
    variable rules
    set value [number transition_budget $value]
    if {$value <= 0} {
        error "transition_budget must be positive"
    }
    set entry [options transition_budget $args {-masters}]
    dict set rules transition_budget $value
    if {[dict exists $entry -masters]} {
        if {![llength [dict get $entry -masters]]} {
            error "transition_budget: -masters names no master"
        }
        dict set rules transition_masters [dict get $entry -masters]
    }
}

proc pinplan::rules::cmd_strap_reach {value} {
    variable rules
    dict set rules strap_reach [number strap_reach $value]
}

proc pinplan::rules::cmd_edge_blockage {master side from to args} {
    variable rules
    set entry [options edge_blockage $args {-layers}]
    if {$side ni {N E S W}} {
        error "edge_blockage: bad side $side"
    }
    set layers [expr {[dict exists $entry -layers] ? [dict get $entry -layers] : {}}]
    dict lappend rules edge_blockages [list $master $side \
        [number edge_blockage $from] [number edge_blockage $to] $layers]
}

proc pinplan::rules::cmd_dont_touch {args} {
    variable rules
    foreach net $args {
        dict lappend rules dont_touch $net
    }
}

proc pinplan::rules::cmd_fixed_pin {instance port layer x y} {
    variable rules
    dict lappend rules fixed_pins [list $instance $port $layer \
        [number fixed_pin $x] [number fixed_pin $y]]
}

proc pinplan::rules::cmd_buffer_cell {cell args} {
    variable rules
    set entry [options buffer_cell $args {-count -wire_rc -spacing -ends -derate}]
    dict set rules buffer_cell $cell
    if {[dict exists $entry -count]} {
        set count [dict get $entry -count]
        if {![string is integer -strict $count] || $count < 1} {
            error "buffer_cell: -count must be at least 1"
        }
        dict set rules buffer_count $count
    }
    if {[dict exists $entry -wire_rc]} {
        set rc [dict get $entry -wire_rc]
        if {[llength $rc] != 2} {
            error "buffer_cell: -wire_rc takes a resistance and a capacitance per micron"
        }
        foreach value $rc {
            if {[number buffer_cell $value] <= 0} {
                error "buffer_cell: -wire_rc values must be positive"
            }
        }
        dict set rules wire_rc $rc
    }
    if {[dict exists $entry -spacing]} {
        set spacing [dict get $entry -spacing]
        if {$spacing ni {none even}} {
            error "buffer_cell: -spacing must be none or even"
        }
        dict set rules buffer_spacing $spacing
    }
    if {[dict exists $entry -ends]} {
        set ends [dict get $entry -ends]
        if {[llength $ends] != 2 || [number buffer_cell [lindex $ends 1]] < 0} {
            error "buffer_cell: -ends takes the ports' driving cell and a load of at least 0 fF"
        }
        dict set rules buffer_ends $ends
    }
    if {[dict exists $entry -derate]} {
        if {[number buffer_cell [dict get $entry -derate]] < 1} {
            error "buffer_cell: -derate must be at least 1"
        }
        dict set rules buffer_derate [dict get $entry -derate]
    }
    if {([dict exists $entry -ends] || [dict exists $entry -derate]) && ![llength [dict get $rules wire_rc]]} {
        error "buffer_cell: -ends and -derate need -wire_rc"
    }
}

proc pinplan::rules::cmd_tie_cell {cell} {
    variable rules
    dict set rules tie_cell $cell
}

proc pinplan::rules::cmd_reset_ports {args} {
    variable rules
    dict set rules reset_ports $args
}

proc pinplan::rules::cmd_tiers {args} {
    variable rules
    foreach value $args {
        number tiers $value
    }
    if {$args ne [lsort -real $args]} {
        error "tiers: thresholds must ascend"
    }
    dict set rules tiers $args
}

proc pinplan::rules::cmd_slack_weight {value} {
    variable rules
    dict set rules slack_weight [number slack_weight $value]
}

proc pinplan::rules::cmd_window {args} {
    variable rules
    set entry [options window $args {-tile -size -stride}]
    set window [dict merge [dict get $rules window] $entry]
    dict for {key value} $window {
        if {![string is integer -strict $value] || $value < 1} {
            error "window: $key must be a positive whole number"
        }
    }
    dict set rules window $window
}

proc pinplan::rules::cmd_reason_tracks {value} {
    variable rules
    dict set rules reason_tracks [number reason_tracks $value]
}

proc pinplan::rules::cmd_route {args} {
    variable rules
    set entry [options route $args {-channel_cost -site_cost}]
    if {[dict exists $entry -channel_cost]} {
        dict set rules channel_cost [number route [dict get $entry -channel_cost]]
    }
    if {[dict exists $entry -site_cost]} {
        dict set rules site_cost [number route [dict get $entry -site_cost]]
    }
}

proc pinplan::rules::cmd_prototype {args} {
    variable rules
    if {"-skip" in $args} {
        dict set rules skip_prototype 1
        set args [lsearch -all -inline -not -exact $args -skip]
    }
    set entry [options prototype $args {-density -points}]
    if {[dict exists $entry -density]} {
        dict set rules density [number prototype [dict get $entry -density]]
    }
    if {[dict exists $entry -points]} {
        if {[dict get $entry -points] ni {copy master}} {
            error "prototype: -points must be copy or master"
        }
        dict set rules point_mode [dict get $entry -points]
    }
}

proc pinplan::rules::cmd_hold_liberty {args} {
    variable rules
    if {![llength $args]} {
        error "hold_liberty needs at least one file"
    }
    foreach path $args {
        dict lappend rules hold_liberty [existing $path]
    }
}

proc pinplan::rules::cmd_timing_derate {args} {
    variable rules
    set entry [options timing_derate $args {-early -late -cells}]
    foreach key {-early -late} {
        if {![dict exists $entry $key]} {
            error "timing_derate needs $key"
        }
        set value [number timing_derate [dict get $entry $key]]
        if {$value <= 0} {
            error "timing_derate $key must be positive"
        }
        dict set entry $key $value
    }
    if {[dict get $entry -early] > 1.0 || [dict get $entry -late] < 1.0} {
        error "timing_derate: -early must be at most 1 and -late at least 1"
    }
    set cells [expr {[dict exists $entry -cells] ? [dict get $entry -cells] : ""}]
    dict lappend rules derates [list $cells [dict get $entry -early] [dict get $entry -late]]
}

proc pinplan::rules::cmd_interface_budget {args} {
    variable rules
    set entry [options interface_budget $args {-setup_margin -hold_margin}]
    dict set rules interface_budget 1
    foreach {key name} {-setup_margin setup_margin -hold_margin hold_margin} {
        if {[dict exists $entry $key]} {
            set value [number interface_budget [dict get $entry $key]]
            if {$value < 0} {
                error "interface_budget $key must not be negative"
            }
            dict set rules $name $value
        }
    }
}

# Clock arrival that a master's hardening is expected to give its registers
# on one clock at the fast corner: the earliest, and the reference that its
# SDC counts port delays from
proc pinplan::rules::cmd_clock_arrival {args} {
    variable rules
    lassign $args master clock
    if {[llength $args] < 2 || [string match -* $master] || [string match -* $clock]} {
        error "clock_arrival needs a master and a clock before its options"
    }
    set entry [options clock_arrival [lrange $args 2 end] {-earliest -reference}]
    set values {}
    foreach key {-earliest -reference} {
        if {![dict exists $entry $key]} {
            error "clock_arrival needs $key"
        }
        set value [number clock_arrival [dict get $entry $key]]
        if {$value < 0} {
            error "clock_arrival $key must not be negative"
        }
        lappend values [expr {double($value)}]
    }
    if {[dict exists $rules clock_arrivals $master $clock]} {
        error "clock_arrival: $master $clock is given twice"
    }
    dict set rules clock_arrivals $master $clock $values
}
