namespace eval pinplan::pass {}

# Fixed pins of the rules and the top floorplan, mapped to master sites
proc pinplan::pass::collect_fixed {} {
    variable design
    variable fixed
    variable legal
    variable side_of
    array unset fixed
    set units [dict get $design tech units]
    set masters [dict get $design masters]
    set instances [dict get $design instances]
    set entries {}
    foreach entry [dict get $design rules fixed_pins] {
        lassign $entry instance port layer x y
        lappend entries [list $instance $port $layer [pinplan::to_dbu $x $units] [pinplan::to_dbu $y $units] rules]
    }
    dict for {name pin} [dict get $design top_def pins] {
        foreach port_entry [dict get $pin ports] {
            if {[dict get $port_entry status] ni {FIXED PLACED}} continue
            set x [dict get $port_entry x]
            set y [dict get $port_entry y]
            foreach {instance ports} [dict get $design connected] {
                dict for {port net} $ports {
                    if {$net ne $name} continue
                    set box [pinplan::geom::instance_box [dict get $instances $instance] \
                        [dict get $masters [dict get $instances $instance master]]]
                    lassign $box x1 y1 x2 y2
                    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                        lappend entries [list $instance $port [dict get $port_entry layer] $x $y "chip port $name"]
                    }
                }
            }
        }
    }
    foreach entry $entries {
        lassign $entry instance port layer x y origin
        if {![dict exists $instances $instance]} {
            pinplan::refuse "fixed pin: no instance $instance"
        }
        set instance_entry [dict get $instances $instance]
        set master [dict get $instance_entry master]
        if {![dict exists $masters $master ports $port]} {
            pinplan::refuse "missing port: fixed pin $instance/$port is not a port of $master"
        }
        lassign [pinplan::geom::instance_box $instance_entry [dict get $masters $master]] x1 y1 x2 y2
        if {$x == $x1} {
            set chip_side W; set coordinate $y
        } elseif {$x == $x2} {
            set chip_side E; set coordinate $y
        } elseif {$y == $y1} {
            set chip_side S; set coordinate $x
        } elseif {$y == $y2} {
            set chip_side N; set coordinate $x
        } else {
            pinplan::refuse "illegal site: fixed pin $instance/$port ($origin) is not on an edge of $instance"
        }
        lassign [pinplan::geom::to_master $instance_entry [dict get $masters $master] $chip_side $coordinate] side offset
        set site [list $master $side $layer $offset]
        set key $master/$port
        if {[info exists fixed($key)] && $fixed($key) ne [list $side $layer $offset]} {
            lassign $fixed($key) old_side old_layer old_offset
            pinplan::refuse "fixed pin $key: copies disagree, one gives $old_side $old_layer $old_offset and $instance gives $side $layer $offset"
        }
        if {![info exists legal($site)]} {
            pinplan::refuse "illegal site: fixed pin $instance/$port at $side $layer $offset of $master is not a legal site (off track, keep-out, corner or blockage)"
        }
        set fixed($key) [list $side $layer $offset]
        set side_of($key) $side
    }
}

proc pinplan::pass::default_points {} {
    variable points
    variable slack_of
    variable wire_delay_of
    array unset points
    array unset slack_of
    array unset wire_delay_of
}

proc pinplan::pass::run {rules_path previous folder} {
    variable design
    variable times
    variable side_of
    variable face_cache
    variable copies_of
    variable earlier {}
    variable ties {}
    set times {}
    array unset side_of
    array unset face_cache
    array unset copies_of

    stage read {
        set rules [pinplan::rules::read $rules_path]
        set design [pinplan::design::read $rules]
        build_sites
        collect_fixed
        if {$previous ne ""} {
            read_earlier $previous
        }
    }
    stage prototype {
        variable port_budget_entries {}
        default_points
        if {![dict get $rules skip_prototype]} {
            pinplan::prototype::run $folder
        }
    }
    stage route {
        build_requests
        route_all
        name_channels
    }
    stage ideals {
        build_crossings
        find_ties
        build_uses
        build_ports
        build_groups
    }
    stage assign {
        variable kept
        variable released_port
        array unset kept
        array unset released_port
        if {$earlier ne ""} {
            find_kept
        }
        assign_all
    }
    stage edit {
        set plan [make_plan]
        pin_reasons
        net_rows
    }
    stage write {
        pinplan::output::write_all $design $plan $folder
        if {$earlier ne ""} {
            pinplan::write_text [file join $folder drop.tcl] [pinplan::drop::difference \
                [dict get $earlier path] [dict get $earlier text] [pinplan::output::changes $plan]]
        }
    }
    write_reports $plan $folder
    return $plan
}

proc pinplan::pass::write_reports {plan folder} {
    variable design
    variable pin_rows
    variable net_rows
    variable times
    variable tie_ports
    variable budget_period
    set units [dict get $design tech units]

    set text [pinplan::csv_row {instance master port direction net kind tier side layer offset ideal displacement tracks reason previous}]
    foreach row $pin_rows {
        set values {}
        foreach key {instance master port direction net kind tier side layer} {
            lappend values [dict get $row $key]
        }
        lappend values [pinplan::microns [dict get $row offset] $units]
        foreach key {ideal displacement} {
            set value [dict get $row $key]
            lappend values [expr {$value eq "" ? "" : [pinplan::microns $value $units]}]
        }
        set tracks [dict get $row tracks]
        lappend values [expr {$tracks eq "" ? "" : [format %.2f $tracks]}] [dict get $row reason] [dict get $row previous]
        append text [pinplan::csv_row $values]
    }
    pinplan::write_text [file join $folder pins.csv] $text

    set text [pinplan::csv_row {net kind driver sink tiles channels length reason}]
    foreach row $net_rows {
        append text [pinplan::csv_row [lmap key {net kind driver sink tiles channels length reason} {dict get $row $key}]]
    }
    pinplan::write_text [file join $folder nets.csv] $text

    # Summary
    set report "Pin plan of [dict get $design top_module name]\n\n"
    append report "Displacement from the ideal crossing, pins with an ideal\n\n"
    append report [format "%-12s %-5s %6s %10s %10s %10s %8s\n" master tier pins "worst um" "mean um" "mean trk" reasons]
    set summary {}
    foreach row $pin_rows {
        if {[dict get $row ideal] eq ""} continue
        set key [list [dict get $row master] [dict get $row tier]]
        dict lappend summary $key [list [dict get $row displacement] [dict get $row tracks] [expr {[dict get $row reason] ne ""}]]
    }
    set all {}
    foreach key [lsort [dict keys $summary]] {
        set values [dict get $summary $key]
        set displacements [lmap v $values {lindex $v 0}]
        set tracks [lmap v $values {lindex $v 1}]
        set reasons [tcl::mathop::+ 0 {*}[lmap v $values {lindex $v 2}]]
        lappend all {*}$values
        append report [format "%-12s %-5s %6d %10s %10s %10.2f %8d\n" {*}$key [llength $values] \
            [pinplan::microns [tcl::mathfunc::max {*}$displacements] $units] \
            [pinplan::microns [expr {[tcl::mathop::+ 0 {*}$displacements] / double([llength $values])}] $units] \
            [expr {[tcl::mathop::+ 0 {*}$tracks] / double([llength $tracks])}] $reasons]
    }
    if {[llength $all]} {
        set displacements [lmap v $all {lindex $v 0}]
        append report [format "%-12s %-5s %6d %10s %10s %10.2f %8d\n" all {} [llength $all] \
            [pinplan::microns [tcl::mathfunc::max {*}$displacements] $units] \
            [pinplan::microns [expr {[tcl::mathop::+ 0 {*}$displacements] / double([llength $all])}] $units] \
            [expr {[tcl::mathop::+ 0 {*}[lmap v $all {lindex $v 1}]] / double([llength $all])}] \
            [tcl::mathop::+ 0 {*}[lmap v $all {lindex $v 2}]]]
    }

    set reasons {}
    foreach row $pin_rows {
        if {[dict get $row reason] ne ""} { dict incr reasons [dict get $row reason] }
    }
    append report "\nReasons of pins more than [dict get $design rules reason_tracks] tracks from their ideal\n\n"
    if {![dict size $reasons]} { append report "none\n" }
    dict for {reason count} $reasons {
        append report [format "%6d  %s\n" $count $reason]
    }

    set kinds {}
    set around 0
    foreach row $net_rows {
        dict incr kinds [dict get $row kind]
        if {[dict get $row reason] ne ""} { incr around }
    }
    append report "\nRouted connections by kind\n\n"
    dict for {kind count} $kinds {
        append report [format "%6d  %s\n" $count $kind]
    }
    append report [format "%6d  sent around a partition, reasons in nets.csv\n" $around]

    # Channel use and buffer area
    append report "\nFeedthrough channels\n\n"
    append report [format "%-12s %8s %10s %6s %12s %10s\n" master channels buffers ties "area um2" "of master"]
    set buffer [dict get $design buffer]
    set chip_area 0.0
    set buffer_total 0.0
    dict for {name master} [dict get $design masters] {
        set count 0
        set buffers 0
        foreach channel [dict get $plan channels] {
            if {[lindex $channel 0] ne $name} continue
            incr count
            if {[lindex $channel 4]} { incr buffers [dict get $design rules buffer_count] }
        }
        set tie_count [llength [lsearch -all -exact -index 0 [dict get $plan ties] $name]]
        set area [expr {$buffers * [dict get $buffer area] + $tie_count * [dict get $design tie area]}]
        set cell_area [dict get $master cell_area]
        set copies [llength [copies $name]]
        set chip_area [expr {$chip_area + $copies * $cell_area}]
        set buffer_total [expr {$buffer_total + $copies * $area}]
        append report [format "%-12s %8d %10d %6d %12.3f %9.2f%%\n" $name $count $buffers $tie_count $area \
            [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0.0}]]
    }
    append report [format "chip: %.3f um2 of buffers and tie cells against %.3f um2 of cells (%.2f%%)\n" $buffer_total $chip_area \
        [expr {$chip_area > 0 ? 100.0 * $buffer_total / $chip_area : 0.0}]]
    variable budget_sources
    set counts {path 0 period 0}
    foreach {id source} [array get budget_sources] {
        dict incr counts $source
    }
    append report "Cell areas are those of the input netlists.\n"
    append report "[dict get $counts path] channel budgets come from the prototype's wire delay and slack,\n"
    append report "[dict get $counts period] from half of the fastest top clock period ([format %.3f $budget_period] ns), each by length share.\n"
    variable budget_floor
    variable budget_floors
    if {[llength [dict get $design rules wire_rc]]} {
        set floors [lsort -real [lmap {id value} [array get budget_floors] {set value}]]
        variable budget_at_floor
        if {[llength $floors]} {
            append report "No budget is below its channel's floor, the least delay of its buffers across the channel's own wire\n"
            append report "([format %.3f [lindex $floors 0]] to [format %.3f [lindex $floors end]] ns); $budget_at_floor budgets sit at their floor.\n"
        }
    } elseif {$budget_floor eq ""} {
        append report "The buffer cell has no delay table in the Liberty files, so budgets have no floor.\n"
    } else {
        append report "No budget is below [format %.3f [round_up $budget_floor]] ns, the least delay of the buffers of a channel.\n"
    }

    append report "\nInterface budgets\n\n"
    if {![dict get $design rules interface_budget]} {
        append report "none asked for\n"
    } else {
        set counts {}
        foreach entry [dict get $plan port_budgets] {
            dict incr counts "[lindex $entry 0] [lindex $entry 3]"
        }
        if {![dict size $counts]} { append report "no port needs one\n" }
        foreach key [lsort [dict keys $counts]] {
            lassign $key master bound
            append report [format "%-12s %4d ports %s\n" $master [dict get $counts $key] \
                [expr {$bound eq "max" ? "tightened for setup" : "with a raised minimum input delay"}]]
        }
        if {![llength [dict get $design rules hold_liberty]]} {
            append report "No fast-corner Liberty, so no minimum delay is raised.\n"
        } else {
            variable unraised
            dict for {master count} $unraised {
                append report [format "%-12s %4d input ports keep their minimum delay (a copy with no floor)\n" $master $count]
            }
        }
        foreach entry [dict get $plan port_budgets] {
            lassign $entry master port direction bound value clock reason
            if {$bound eq "max"} {
                append report [format "%-12s %-28s %-6s max +%s ns  %s\n" $master $port $direction $value $reason]
            } else {
                append report [format "%-12s %-28s %-6s min %s ns on %s  %s\n" $master $port $direction $value $clock $reason]
            }
        }
    }

    append report "\nChannel use per instance\n\n"
    variable channels
    variable channel_name
    set use {}
    dict for {id channel} $channels {
        dict for {tile request} [dict get $channel users] {
            dict incr use $tile
        }
    }
    foreach instance [lsort [dict keys [dict get $design instances]]] {
        set used [expr {[dict exists $use $instance] ? [dict get $use $instance] : 0}]
        set master [dict get $design instances $instance master]
        set total 0
        foreach channel [dict get $plan channels] {
            if {[lindex $channel 0] eq $master} { incr total }
        }
        append report [format "%-12s %4d of %4d channels carry a net\n" $instance $used $total]
    }

    append report "\nUnused channel inputs and their drivers\n\n"
    if {![llength $tie_ports]} { append report "none\n" }
    foreach entry $tie_ports {
        lassign $entry instance port driver
        append report "$instance/$port driven by $driver\n"
    }

    append report [tie_report $plan]

    variable earlier
    if {$earlier ne ""} {
        append report [drop_report]
    }

    append report "\nRun time per stage\n\n"
    foreach entry $times {
        lassign $entry name seconds
        append report [format "%-10s %8.1f s\n" $name $seconds]
    }
    pinplan::write_text [file join $folder report.txt] $report
}

proc pinplan::pass::replay {rules_path changes_path previous folder} {
    set rules [pinplan::rules::read $rules_path]
    set design [pinplan::design::read $rules]
    if {$previous ne ""} {
        set plan [pinplan::drop::apply $changes_path $previous]
    } else {
        set plan [pinplan::output::read_changes $changes_path]
    }
    replay_inputs $design $plan
    pinplan::output::write_all $design [pinplan::output::canonical $plan] $folder
}

# The netlists that a change list of format 2 was planned on must be the
# ones the rules name, and every pin must name a port of its master
proc pinplan::pass::replay_inputs {design plan} {
    set masters [dict get $design masters]
    if {[dict get $plan format] == 2} {
        set listed [lsort [lmap entry [dict get $plan netlists] {lindex $entry 0}]]
        if {$listed ne [lsort [dict keys $masters]]} {
            pinplan::refuse "replay: masters differ, the change list has netlists of {$listed} and the rules name {[lsort [dict keys $masters]]}"
        }
        foreach entry [dict get $plan netlists] {
            lassign $entry master length crc
            set path [dict get $masters $master verilog_path]
            lassign [pinplan::drop::fingerprint $path] actual_length actual_crc
            if {$length != $actual_length || $crc != $actual_crc} {
                pinplan::refuse "replay: netlist differs for $master, the change list was planned on $length bytes with CRC $crc and $path has $actual_length bytes with CRC $actual_crc"
            }
        }
    }
    set channels {}
    foreach entry [dict get $plan channels] {
        dict set channels "[lindex $entry 0] [lindex $entry 1]" 1
    }
    set ties {}
    foreach entry [dict get $plan ties] {
        lassign $entry master index
        if {![dict exists $masters $master] || ![string is integer -strict $index] || $index < 0} {
            pinplan::refuse "replay: the change list has the tie output {$entry}, which names no master of the rules or no index"
        }
        dict set ties "$master $index" 1
    }
    foreach entry [dict get $plan pins] {
        lassign $entry master port
        if {![dict exists $masters $master]} {
            pinplan::refuse "replay: masters differ, the change list places a pin of $master, which the rules do not name"
        }
        if {[dict exists $masters $master ports $port]} continue
        if {[regexp {^feedthrough(\d+)_(in|out)$} $port -> index] && [dict exists $channels "$master $index"]} continue
        if {[regexp {^tie(\d+)$} $port -> index] && [dict exists $ties "$master $index"]} continue
        pinplan::refuse "replay: the change list places $master/$port, which is not a port of $master in [dict get $masters $master verilog_path]"
    }
}
