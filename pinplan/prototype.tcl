namespace eval pinplan::prototype {}

proc pinplan::prototype::run {folder} {
    upvar #0 pinplan::pass::design design
    set scratch "$folder.lib"
    file mkdir $scratch
    set code [catch {pinplan::prototype::place_and_time $design $scratch} message options]
    file delete -force $scratch
    if {$code} {
        if {[lindex [dict get $options -errorcode] 0] eq "PINPLAN"} {
            return -options $options $message
        }
        pinplan::refuse "prototype: $message"
    }
}

proc pinplan::prototype::place_and_time {design scratch} {
    upvar #0 pinplan::pass::points points
    upvar #0 pinplan::pass::slack_of slack_of
    upvar #0 pinplan::pass::wire_delay_of wire_delay_of
    upvar #0 pinplan::pass::times times
    set rules [dict get $design rules]
    set units [dict get $design tech units]
    set masters [dict get $design masters]
    set instances [dict get $design instances]
    set start [clock milliseconds]

    # Flat chip
    # With fast-corner Liberty the chip is timed at both corners: setup
    # figures come from the slow one, earliest arrivals from the fast one.
    set hold_paths [lmap path [dict get $rules hold_liberty] {unzipped $path $scratch}]
    if {[llength $hold_paths]} {
        define_corners slow fast
        load_libraries [library_paths $rules $scratch] slow
        load_libraries $hold_paths fast
        match_corners [library_paths $rules $scratch] $hold_paths
    } else {
        load_libraries [library_paths $rules $scratch]
    }
    dict for {name master} $masters {
        read_verilog [dict get $master verilog_path]
    }
    # The timer's reader takes no parameter overrides, so the top is read
    # as the planner writes it back.
    set connections {}
    dict for {instance ports} [dict get $design connected] {
        dict for {port net} $ports {
            lappend connections [list $instance $port $net]
        }
    }
    set top [file join $scratch top.v]
    pinplan::write_text $top [pinplan::output::top_verilog $design \
        [dict create channels {} ties {} connections $connections chip_ports {}]]
    read_verilog $top
    link_design [dict get $design top_module name]
    set block [ord::get_db_block]
    set rows [dict get $masters [lindex [dict keys $masters] 0] def rows]
    if {![llength $rows]} {
        pinplan::refuse "prototype: the floorplan DEF of [lindex [dict keys $masters] 0] has no ROW statements"
    }
    set die [lmap value [dict get $design die] {expr {double($value) / $units}}]
    initialize_floorplan -die_area $die -core_area $die -site [lindex $rows 0 1]

    # Fences and blocks
    # Each copy's cells are held to its own rows by an exclusive region, and
    # its SRAMs are fixed where the master's floorplan puts them, mirrored
    # with the copy.  Every cell belongs to some copy, since the top has no
    # cells of its own, so no cell is left to squeeze between the fences.
    set groups {}
    set fixed_area {}
    dict for {name instance} $instances {
        set master [dict get $masters [dict get $instance master]]
        lassign [pinplan::geom::transform_rect $instance $master [row_box $master]] x1 y1 x2 y2
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        dict set groups $name [odb::dbGroup_create $region $name]
        dict set fixed_area $name 0.0
    }
    set block_placement {}
    dict for {name master} $masters {
        foreach entry [dict get $master blocks] {
            lassign $entry component model box
            dict set block_placement $name $component [list $box \
                [pinplan::geom::orient [dict get $master def components $component orient]]]
        }
    }
    set movable_area {}
    foreach cell [$block getInsts] {
        set full [$cell getName]
        set slash [string first / $full]
        set owner [string range $full 0 [expr {$slash - 1}]]
        if {![dict exists $instances $owner]} {
            pinplan::refuse "prototype: cell $full belongs to no instance"
        }
        set instance [dict get $instances $owner]
        set master_name [dict get $instance master]
        set local [string map {\\ {}} [string range $full [expr {$slash + 1}] end]]
        set cell_master [$cell getMaster]
        set area [expr {double([$cell_master getWidth]) * [$cell_master getHeight]}]
        if {[dict exists $block_placement $master_name $local]} {
            lassign [dict get $block_placement $master_name $local] box orient
            lassign [pinplan::geom::transform_rect $instance [dict get $masters $master_name] $box] x1 y1
            $cell setOrient [compose $orient [dict get $instance orient]]
            $cell setLocation $x1 $y1
            $cell setPlacementStatus FIRM
            dict set fixed_area $owner [expr {[dict get $fixed_area $owner] + $area}]
            continue
        }
        if {[$cell_master isBlock]} {
            pinplan::refuse "prototype: block $full is not placed in the floorplan DEF of $master_name"
        }
        [dict get $groups $owner] addInst $cell
        dict set movable_area $owner [expr {([dict exists $movable_area $owner] ? [dict get $movable_area $owner] : 0.0) + $area}]
    }

    # The target density must stay above the fullest copy's utilization,
    # or the placer gives up
    set density [dict get $rules density]
    dict for {name area} $movable_area {
        set instance [dict get $instances $name]
        set master [dict get $masters [dict get $instance master]]
        lassign [row_box $master] x1 y1 x2 y2
        set free [expr {double($x2 - $x1) * ($y2 - $y1) - [dict get $fixed_area $name]}]
        if {$free > 0} {
            set density [expr {max($density, min(1.0, $area / $free + 0.05))}]
        }
    }
    lappend times [list "  floorplan" [expr {([clock milliseconds] - $start) / 1000.0}]]

    set start [clock milliseconds]
    global_placement -skip_io -density $density
    lappend times [list "  placement" [expr {([clock milliseconds] - $start) / 1000.0}]]

    # Driver and sink positions of every instance port
    set start [clock milliseconds]
    dict for {name ports} [dict get $design connected] {
        dict for {port net_name} $ports {
            set net [find_net $block $net_name]
            if {$net eq "NULL"} continue
            set xs {}
            set ys {}
            set direction [dict get $masters [dict get $instances $name master] ports $port]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![string match "$name/*" [$inst getName]]} continue
                set io [$iterm getIoType]
                if {$direction eq "output" && $io ne "OUTPUT"} continue
                if {$direction eq "input" && $io ne "INPUT"} continue
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[llength $xs]} {
                set points($name/$port) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }

    # Points of a master port, one for all copies
    # The mean over the copies, in master coordinates, is mapped back into
    # each copy, so that placement noise between copies does not pull one
    # shared pin apart.
    if {[dict get $rules point_mode] eq "master"} {
        set copies {}
        foreach key [array names points] {
            set slash [string first / $key]
            set instance [dict get $instances [string range $key 0 [expr {$slash - 1}]]]
            set master [dict get $masters [dict get $instance master]]
            set port_of($key) [list [dict get $instance master] [string range $key [expr {$slash + 1}] end]]
            set frame($key) [list [dict get $instance orient] [dict get $master width] [dict get $master height] \
                [dict get $instance x] [dict get $instance y]]
            lassign $points($key) x y
            lassign $frame($key) orient width height origin_x origin_y
            dict lappend copies $port_of($key) \
                [pinplan::geom::point $orient $width $height [expr {$x - $origin_x}] [expr {$y - $origin_y}]]
        }
        foreach key [array names points] {
            set local [dict get $copies $port_of($key)]
            set mean_x [expr {[tcl::mathop::+ {*}[lmap point $local {lindex $point 0}]] / double([llength $local])}]
            set mean_y [expr {[tcl::mathop::+ {*}[lmap point $local {lindex $point 1}]] / double([llength $local])}]
            lassign $frame($key) orient width height origin_x origin_y
            lassign [pinplan::geom::point $orient $width $height $mean_x $mean_y] x y
            set points($key) [list [expr {round($x + $origin_x)}] [expr {round($y + $origin_y)}]]
        }
    }

    # Timing of the flat chip on placement parasitics
    read_sdc [dict get $rules top -sdc]
    # No tree is built, so clocks are ideal
    unset_propagated_clock [all_clocks]
    foreach derate [dict get $rules derates] {
        lassign $derate cells early late
        if {$cells eq ""} {
            set_timing_derate -early $early
            set_timing_derate -late $late
            continue
        }
        set library_cells [get_lib_cells -quiet */$cells]
        if {![llength $library_cells]} {
            pinplan::refuse "prototype: timing_derate -cells $cells matches no library cell"
        }
        set_timing_derate -early -cell_delay $early $library_cells
        set_timing_derate -late -cell_delay $late $library_cells
    }
    set platform_rc [file join [file dirname [file dirname [dict get $rules tech_lef]]] setRC.tcl]
    if {[file readable $platform_rc]} {
        source $platform_rc
    }
    estimate_parasitics -placement

    # Slack of each top net at its sinks, and its delay from the driver pin
    # to the latest sink pin, in ns.  The flat net also reaches the cells
    # inside the driving copy, which are left out.
    set scale [expr {[sta::unit_scale time] / 1e-9}]
    dict for {net_name entry} [dict get $design nets] {
        set net [find_net $block $net_name]
        if {$net eq "NULL"} continue
        set driver [lindex [dict get $entry driver] 0]
        set sink_instances [lsort -unique [lmap sink [dict get $entry sinks] {lindex $sink 0}]]
        set driver_pins {}
        set sink_pins {}
        foreach iterm [$net getITerms] {
            set name [$iterm getName]
            set owner [string range $name 0 [expr {[string first / $name] - 1}]]
            if {[$iterm getIoType] eq "OUTPUT" && $owner eq $driver} {
                lappend driver_pins [get_pins $name]
            } elseif {[$iterm getIoType] eq "INPUT" && $owner in $sink_instances} {
                lappend sink_pins [get_pins $name]
            }
        }
        foreach bterm [$net getBTerms] {
            set pin [sta::find_pin [$bterm getName]]
            if {[$bterm getIoType] eq "INPUT"} {
                lappend driver_pins $pin
            } else {
                lappend sink_pins $pin
            }
        }
        set worst {}
        set latest {}
        foreach pin $sink_pins {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                if {$latest eq "" || $arrival > $latest} { set latest $arrival }
            }
        }
        set launch {}
        foreach pin $driver_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                set launch $arrival
            }
        }
        foreach endpoint [concat [list [dict get $entry driver]] [dict get $entry sinks]] {
            lassign $endpoint instance port
            if {$instance eq "die"} continue
            if {$worst ne ""} {
                set slack_of($instance/$port) [expr {$worst * $scale}]
            }
            if {$launch ne "" && $latest ne ""} {
                set wire_delay_of($instance/$port) [expr {max(0.0, $latest - $launch) * $scale}]
            }
        }
    }
    interface_budgets $design $block $scratch $scale
    lappend times [list "  timing" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# A top net by its bit name.  The top is written one bit a net, so a bit of
# a bus that is no chip port is one escaped name.
proc pinplan::prototype::find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# Bounding box of a master's rows, where its cells may go
proc pinplan::prototype::row_box {master} {
    set x1 {}
    foreach row [dict get $master def rows] {
        lassign $row - site x y orient - columns - rows_count - step_x step_y
        set row_x2 [expr {$x + $columns * $step_x}]
        set row_y2 [expr {$y + [site_height $site]}]
        if {$x1 eq ""} {
            lassign [list $x $y $row_x2 $row_y2] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $row_x2)}]
        set y2 [expr {max($y2, $row_y2)}]
    }
    return [list $x1 $y1 $x2 $y2]
}

proc pinplan::prototype::site_height {name} {
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $name]
        if {$site ne "NULL"} {
            return [$site getHeight]
        }
    }
    pinplan::refuse "prototype: site $name of the floorplan rows is in none of the LEFs"
}

# Orientation of a block placed with one orientation inside a copy placed
# with another
proc pinplan::prototype::compose {inner outer} {
    set inner [pinplan::geom::orient $inner]
    set outer [pinplan::geom::orient $outer]
    set mirror_x [expr {($inner in {MX R180}) ^ ($outer in {MX R180})}]
    set mirror_y [expr {($inner in {MY R180}) ^ ($outer in {MY R180})}]
    return [dict get {00 R0 10 MX 01 MY 11 R180} "$mirror_x$mirror_y"]
}

# Libraries, with gzip files opened in a scratch folder
proc pinplan::prototype::library_paths {rules scratch} {
    set result [list [dict get $rules tech_lef]]
    foreach path [dict get $rules lefs] {
        lappend result $path
    }
    foreach path [dict get $rules liberty] {
        if {[file extension $path] eq ".gz"} {
            set copy [file join $scratch [file rootname [file tail $path]]]
            exec gzip -dc $path > $copy
            set path $copy
        }
        lappend result $path
    }
    return $result
}

proc pinplan::prototype::load_libraries {paths {corner {}}} {
    foreach path $paths {
        if {[file extension $path] eq ".lef"} {
            read_lef $path
        } elseif {$corner ne ""} {
            read_liberty -corner $corner $path
        } else {
            read_liberty $path
        }
    }
}

proc pinplan::prototype::unzipped {path scratch} {
    if {[file extension $path] ne ".gz"} {
        return $path
    }
    set copy [file join $scratch fast_[file rootname [file tail $path]]]
    exec gzip -dc $path > $copy
    return $copy
}

# Clock edges and the largest hold uncertainty of the SDC read, in SDC units
proc pinplan::prototype::sdc_facts {scratch} {
    set path [file join $scratch facts.sdc]
    write_sdc $path
    set edges {}
    set uncertainty 0.0
    foreach line [split [pinplan::read_text $path] "\n"] {
        if {[regexp {^create_(generated_)?clock .*-name (\S+) .*-period (\S+)} $line -> - name period]} {
            # write_sdc leaves out the default waveform
            if {![regexp {\-waveform \{(\S+) (\S+)\}} $line -> rise fall]} {
                lassign [list 0.0 [expr {$period / 2.0}]] rise fall
            }
            dict set edges $name [list $rise $fall]
        } elseif {[regexp {^set_clock_uncertainty (.*)$} $line -> words]} {
            if {[string match *-setup* $words] && ![string match *-hold* $words]} continue
            foreach word $words {
                if {[string is double -strict $word]} {
                    set uncertainty [expr {max($uncertainty, $word)}]
                    break
                }
            }
        }
    }
    return [list $edges $uncertainty]
}

# Launch edge time and clock of a path end, from its tag
proc pinplan::prototype::launch {path_end edges} {
    set tag [[$path_end path] tag]
    set clock [lindex $tag 3]
    set edge [lindex $tag 4]
    if {![dict exists $edges $clock] || $edge ni {^ v}} {
        return {}
    }
    lassign [dict get $edges $clock] rise fall
    return [list $clock [expr {$edge eq "^" ? $rise : $fall}]]
}

# Arrivals along a path end: at its first point, at the first of PINS it
# passes, and at its endpoint
proc pinplan::prototype::path_arrivals {path_end pins} {
    set names [lmap pin $pins {get_full_name $pin}]
    set at_pin {}
    set last {}
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        if {$at_pin eq "" && [get_full_name [get_property $point pin]] in $names} {
            set at_pin $arrival
        }
        set last $arrival
    }
    return [list $at_pin $last]
}

# Interface budgets of every net between two instances
proc pinplan::prototype::interface_budgets {design block scratch scale} {
    upvar #0 pinplan::pass::port_budget_entries entries
    set entries {}
    set rules [dict get $design rules]
    if {![dict get $rules interface_budget]} return
    set instances [dict get $design instances]
    set setup_margin [dict get $rules setup_margin]
    set hold_margin [dict get $rules hold_margin]
    set arrivals [dict get $rules clock_arrivals]
    set hold [expr {[llength [dict get $rules hold_liberty]] > 0}]
    lassign [sdc_facts $scratch] edges uncertainty
    set uncertainty [expr {$uncertainty * $scale}]

    dict for {net_name entry} [dict get $design nets] {
        lassign [dict get $entry driver] driver driver_port

        # A sink copy with no floor enters the merge at 0, so that no copy
        # of its port is raised
        set no_floor {}
        foreach sink [dict get $entry sinks] {
            lassign $sink sink_instance sink_port
            if {$sink_instance eq "die"} continue
            lappend no_floor [list [dict get $instances $sink_instance master] $sink_port input min 0.0 {} \
                "no floor at $sink_instance from $driver"]
        }
        set net [find_net $block $net_name]
        if {$driver eq "die" || [pinplan::pass::net_kind $net_name] ne "signal" || $net eq "NULL"} {
            lappend entries {*}$no_floor
            continue
        }
        set sink_instances [lsort -unique [lmap sink [dict get $entry sinks] {lindex $sink 0}]]
        set driver_pins {}
        set sink_pins {}
        foreach iterm [$net getITerms] {
            set name [$iterm getName]
            set owner [string range $name 0 [expr {[string first / $name] - 1}]]
            if {[$iterm getIoType] eq "OUTPUT" && $owner eq $driver} {
                lappend driver_pins [get_pins $name]
            } elseif {[$iterm getIoType] eq "INPUT" && $owner ne $driver && $owner in $sink_instances} {
                dict lappend sink_pins $owner [get_pins $name]
            }
        }
        if {![llength $driver_pins]} {
            lappend entries {*}$no_floor
            continue
        }
        set driver_master [dict get $instances $driver master]

        # The largest clock-tree term that any sink copy of the net can take
        set lift 0.0
        if {[dict exists $arrivals $driver_master]} {
            foreach sink [dict get $entry sinks] {
                set sink_instance [lindex $sink 0]
                if {$sink_instance eq "die"} continue
                foreach tree_clock [dict keys [dict get $arrivals $driver_master]] {
                    set lift [expr {max($lift, [pinplan::budget::tree_term $arrivals $driver_master \
                        [dict get $instances $sink_instance master] $tree_clock])}]
                }
            }
        }

        # Earliest arrival at the driver, from its launch edge.  Any driver
        # pin that cannot be timed, or whose absolute arrival (never earlier
        # than the one from its launch edge), with the largest tree term,
        # raises nothing, leaves the net without a floor.
        set floor {}
        if {$hold} {
            set earliest {}
            set clock {}
            foreach pin $driver_pins {
                set absolute [min_arrival $pin]
                if {$absolute eq "" || [pinplan::budget::hold_floor [expr {$absolute * $scale + $lift}] $uncertainty $hold_margin] eq ""} {
                    set earliest {}
                    break
                }
                set path_end [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
                set launch [expr {$path_end eq "" ? "" : [launch $path_end $edges]}]
                set at_pin [expr {$launch eq "" ? "" : [lindex [path_arrivals $path_end [list $pin]] 0]}]
                if {$at_pin eq "" || ($clock ne "" && [lindex $launch 0] ne $clock)} {
                    set earliest {}
                    break
                }
                set arrival [expr {($at_pin - [lindex $launch 1]) * $scale}]
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
                set clock [lindex $launch 0]
            }
            if {$earliest ne ""} {
                set floor [list $clock $earliest]
            }
        }

        foreach sink [dict get $entry sinks] {
            lassign $sink sink_instance sink_port
            if {$sink_instance eq "die"} continue
            set sink_master [dict get $instances $sink_instance master]
            # The floor of this copy, with the clock-tree term of its pair
            # of masters where the rules give both arrivals
            set value {}
            if {$floor ne ""} {
                lassign $floor clock earliest
                set tree [pinplan::budget::tree_term $arrivals $driver_master $sink_master $clock]
                set value [pinplan::budget::hold_floor [expr {$earliest + $tree}] $uncertainty $hold_margin]
            }
            if {$value eq "" || ![dict exists $sink_pins $sink_instance]} {
                lappend entries [list $sink_master $sink_port input min 0.0 {} "no floor at $sink_instance from $driver"]
                if {![dict exists $sink_pins $sink_instance]} continue
            } else {
                set trees ""
                if {[dict exists $arrivals $driver_master $clock] && [dict exists $arrivals $sink_master $clock]} {
                    set trees [format ", clock trees %+.3f ns" $tree]
                }
                lappend entries [list $sink_master $sink_port input min $value $clock \
                    [format "earliest arrival %.3f ns at %s from %s on %s%s, less %.3f uncertainty and %.3f margin" \
                        $earliest $sink_instance $driver $clock $trees $uncertainty $hold_margin]]
            }

            # Setup deficit at the worst sink pin of this copy
            set worst {}
            set worst_pin {}
            foreach pin [dict get $sink_pins $sink_instance] {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                    set worst_pin $pin
                }
            }
            if {$worst eq "" || $worst * $scale >= $setup_margin} continue
            set path_end [lindex [find_timing_paths -through $worst_pin -path_delay max -group_path_count 1] 0]
            if {$path_end eq ""} continue
            set launch [launch $path_end $edges]
            if {$launch eq ""} continue
            lassign [path_arrivals $path_end $driver_pins] at_driver at_end
            if {$at_driver eq ""} continue
            set output [expr {($at_driver - [lindex $launch 1]) * $scale}]
            set input [expr {($at_end - $at_driver) * $scale}]
            set slack [expr {$worst * $scale}]
            lassign [pinplan::budget::split $slack $output $input $setup_margin] out in
            set reason [format "%s from %s short by %.3f ns at the prototype (slack %.3f, margin %.3f), shares %.3f and %.3f ns" \
                $sink_instance $driver [expr {$setup_margin - $slack}] $slack $setup_margin $output $input]
            lappend entries [list $driver_master $driver_port output max $out * $reason]
            lappend entries [list $sink_master $sink_port input max $in * $reason]
        }
    }
}

proc pinplan::prototype::min_arrival {pin} {
    set result {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e20 && ($result eq "" || $value < $result)} {
            set result $value
        }
    }
    return $result
}

# Every cell of one corner must be in the other, or the timer cannot link
# the design and names only its message code
proc pinplan::prototype::match_corners {slow_paths fast_paths} {
    foreach corner {slow fast} paths [list $slow_paths $fast_paths] {
        set names {}
        foreach path $paths {
            if {[file extension $path] eq ".lef"} continue
            set channel [open $path]
            set head [read $channel 4096]
            close $channel
            if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library]} {
                pinplan::refuse "prototype: $path names no library"
            }
            foreach cell [get_lib_cells -quiet $library/*] {
                dict set names [get_name $cell] $library
            }
        }
        set cells($corner) $names
    }
    foreach {corner other} {fast slow slow fast} {
        set missing {}
        dict for {name library} $cells($corner) {
            if {![dict exists $cells($other) $name]} {
                lappend missing "$library/$name"
            }
        }
        if {[llength $missing]} {
            pinplan::refuse "prototype: [llength $missing] cells of the $corner corner are in no $other-corner Liberty file, for example [lindex $missing 0]: give hold_liberty the fast files of exactly the libraries of liberty"
        }
    }
}
