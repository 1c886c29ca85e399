namespace eval pinplan::pass {}

# Final channel names: per master, in the order the channels were made. A
# drop keeps the earlier indices and numbers new channels above them.
proc pinplan::pass::name_channels {} {
    variable channels
    variable channel_name
    variable carried_name
    variable earlier
    array unset channel_name
    set next {}
    if {$earlier ne ""} {
        foreach entry [dict get $earlier plan channels] {
            lassign $entry master index
            if {![dict exists $next $master] || [dict get $next $master] <= $index} {
                dict set next $master [expr {$index + 1}]
            }
        }
    }
    foreach id [lsort -integer [dict keys $channels]] {
        set channel [dict get $channels $id]
        if {![dict size [dict get $channel users]]} continue
        if {[info exists carried_name($id)]} {
            set channel_name($id) $carried_name($id)
            continue
        }
        set master [dict get $channel master]
        if {![dict exists $next $master]} { dict set next $master 0 }
        set index [dict get $next $master]
        dict incr next $master
        set channel_name($id) $index
    }
}

proc pinplan::pass::final_port {port} {
    variable channel_name
    if {[regexp {^@(\d+)_(in|out)$} $port -> id end]} {
        return "feedthrough$channel_name($id)_$end"
    }
    return $port
}

# The plan: everything the change list holds
proc pinplan::pass::make_plan {} {
    variable design
    variable channels
    variable channel_name
    variable placed
    variable requests
    variable routes
    variable crossings
    variable master_ports
    variable tie_ports
    variable fixed
    set plan [pinplan::output::empty_plan]

    # What a later drop needs: netlists, fixed pins and routes
    foreach master [lsort [dict keys [dict get $design masters]]] {
        dict lappend plan netlists [list $master {*}[pinplan::drop::fingerprint \
            [dict get $design masters $master verilog_path]]]
    }
    foreach key [array names fixed] {
        lassign [split $key /] master
        dict lappend plan fixed [list $master [string range $key [string length $master/] end]]
    }
    foreach index [lsort -integer [array names routes]] {
        set request [lindex $requests $index]
        set list {}
        foreach hop [dict get $routes($index) hops] {
            set tile [lindex $hop 0]
            if {[dict exists $routes($index) channels $tile]} {
                lappend list $tile $channel_name([dict get $routes($index) channels $tile])
            }
        }
        dict lappend plan routes [list "[dict get $request from]/[dict get $request from_port]" \
            "[dict get $request to]/[dict get $request to_port]" $list]
    }

    foreach id [lsort -integer [array names channel_name]] {
        set channel [dict get $channels $id]
        dict lappend plan channels [list [dict get $channel master] $channel_name($id) \
            [dict get $channel in] [dict get $channel out] [dict get $channel buffered]]
    }
    variable ties
    dict for {key tie} $ties {
        dict lappend plan ties [list [dict get $tie master] [dict get $tie index] [dict get $tie side] \
            [dict get $tie faced_master] [dict get $tie faced_port]]
    }
    foreach key [lsort -dictionary [array names placed]] {
        lassign $placed($key) master side layer offset
        set port [string range $key [string length $master/] end]
        dict lappend plan pins [list $master [final_port $port] $side $layer $offset]
    }

    # Top connections: original nets, split at each channel
    set connection [dict create]
    dict for {instance ports} [dict get $design connected] {
        dict for {port net} $ports {
            dict set connection $instance $port $net
        }
    }
    set used_names {}
    foreach index [lsort -integer [array names routes]] {
        set request [lindex $requests $index]
        set route $routes($index)
        set net [dict get $request net]
        set to_die [expr {[dict get $request to] eq "die"}]

        # Pieces of the net between channels.  A net to a chip port keeps
        # its name on the last piece, any other on the driver's piece.
        set tiles {}
        foreach hop [dict get $route hops] {
            lassign $hop tile
            if {[dict exists $route channels $tile]} { lappend tiles $tile }
        }
        set pieces {}
        set count [expr {[llength $tiles] + 1}]
        for {set position 0} {$position < $count} {incr position} {
            if {($to_die && $position == $count - 1) || (!$to_die && $position == 0)} {
                lappend pieces $net
                continue
            }
            set tile [lindex $tiles [expr {$to_die ? $position : $position - 1}]]
            set piece "${net}_$tile"
            set suffix 1
            while {$piece in $used_names} {
                set piece "${net}_${tile}_[incr suffix]"
            }
            lappend used_names $piece
            lappend pieces $piece
        }
        if {[dict get $request from] ne "die"} {
            dict set connection [dict get $request from] [dict get $request from_port] [lindex $pieces 0]
        }
        set position 0
        foreach tile $tiles {
            set id [dict get $route channels $tile]
            dict set connection $tile [final_port [channel_port $id in]] [lindex $pieces $position]
            incr position
            dict set connection $tile [final_port [channel_port $id out]] [lindex $pieces $position]
        }
        if {!$to_die} {
            dict set connection [dict get $request to] [dict get $request to_port] [lindex $pieces end]
        }
    }

    # Facing pins touch, so they share a net.  Unused channel inputs on the
    # die boundary get a chip port of their own.
    set tie_ports {}
    set masters [dict get $design masters]
    foreach key [lsort -dictionary [array names placed]] {
        set site $placed($key)
        set master [lindex $site 0]
        set port [string range $key [string length $master/] end]
        if {[port_direction $master $port] ne "input"} continue
        foreach instance [copies $master] {
            set name [final_port $port]
            if {[dict exists $connection $instance $name]} continue
            set faced [face $instance $site]
            lassign $faced other other_site
            if {$other eq "die"} {
                set chip_port "${instance}_$name"
                dict set connection $instance $name $chip_port
                dict lappend plan chip_ports [list $chip_port input $chip_port]
                lappend tie_ports [list $instance $name $chip_port]
                continue
            }
            variable pin_at
            if {$other eq "" || ![info exists pin_at($other_site)]} {
                pinplan::refuse "no legal site: unused input $instance/$name faces no pin that can drive it"
            }
            set other_port [final_port $pin_at($other_site)]
            if {[dict exists $connection $other $other_port]} {
                set net [dict get $connection $other $other_port]
            } else {
                set net "${other}_$other_port"
                dict set connection $other $other_port $net
            }
            dict set connection $instance $name $net
            lappend tie_ports [list $instance $name "$other/$other_port"]
        }
    }
    foreach instance [lsort [dict keys $connection]] {
        foreach port [lsort -dictionary [dict keys [dict get $connection $instance]]] {
            dict lappend plan connections [list $instance $port [dict get $connection $instance $port]]
        }
    }
    variable tie_net
    array unset tie_net
    dict for {key tie} $ties {
        set port tie[dict get $tie index]
        foreach instance [copies [dict get $tie master]] {
            if {[dict exists $connection $instance $port]} {
                set tie_net($instance/$port) [dict get $connection $instance $port]
            }
        }
    }

    # Channel budgets
    # A net timed by the prototype may take its wire delay there plus any
    # positive slack, and each channel gets the share of that by length
    # through its tile.  An untimed net falls back to a share of half the
    # fastest clock period.  No channel gets less than its own buffers'
    # least delay, which the prototype did not see, or, with the buffer's
    # wire RC given, less than those buffers need to drive the channel's
    # own wire (channel_floor).
    set rules [dict get $design rules]
    set least [pinplan::design::least_delay $rules [dict get $design buffer cell]]
    variable budget_floor [expr {$least eq "" ? "" : [dict get $rules buffer_count] * $least}]
    variable budget_floors
    array unset budget_floors
    set drive {}
    if {[llength [dict get $rules wire_rc]]} {
        set cell [dict get $design buffer cell]
        set drive [dict create buffer [pinplan::design::cell_tables $rules $cell] driver {} load 0.0 \
            derate [buffer_derate $rules $cell]]
        if {[dict get $drive buffer] eq ""} {
            pinplan::refuse "buffer_cell -wire_rc: the Liberty files give no delay and transition tables by input slew and load, or no input capacitance, of $cell"
        }
        set ends [dict get $rules buffer_ends]
        if {[llength $ends]} {
            lassign $ends driver load
            dict set drive driver [pinplan::design::cell_tables $rules $driver]
            dict set drive load $load
            if {[dict get $drive driver] eq ""} {
                pinplan::refuse "buffer_cell -ends: the Liberty files give no delay and transition tables by input slew and load of $driver"
            }
        }
    }
    set periods [lmap clock [dict get $design top_clocks] {lindex $clock 1}]
    set periods [lsearch -all -inline -not -exact $periods {}]
    set period [expr {[llength $periods] ? [tcl::mathfunc::min {*}$periods] : 1.0}]
    variable budget_period $period
    variable budget_sources
    array unset budget_sources
    set budget {}
    foreach index [lsort -integer [array names routes]] {
        set route $routes($index)
        set request [lindex $requests $index]
        set slack [dict get $request slack]
        set delay [wire_delay $request]
        foreach {tile share} [tile_shares $index] {
            if {![dict exists $route channels $tile]} continue
            set id [dict get $route channels $tile]
            if {![dict get $channels $id buffered]} continue
            set share [expr {max(0.1, $share)}]
            if {![info exists budget_floors($id)]} {
                set value [expr {$drive eq "" ? ($least eq "" ? 0.0 : $budget_floor)
                    : [channel_floor $drive [dict get $rules wire_rc] [dict get $rules buffer_count] [channel_length $id]]}]
                set budget_floors($id) [round_up $value]
            }
            set floor $budget_floors($id)
            if {$slack ne "" && $delay ne ""} {
                set value [expr {max($floor, $share * ($delay + max(0.0, $slack)))}]
                set source path
            } else {
                set value [expr {max($floor, 0.5 * $period * $share)}]
                set source period
            }
            if {![dict exists $budget $id] || $value < [dict get $budget $id]} {
                dict set budget $id $value
                set budget_sources($id) $source
            }
        }
    }
    variable budget_at_floor 0
    foreach id [lsort -integer [dict keys $budget]] {
        if {[dict get $budget $id] <= $budget_floors($id) + 1e-9} { incr budget_at_floor }
        set master [dict get $channels $id master]
        dict lappend plan budgets [list $master $channel_name($id) [format %.3f [dict get $budget $id]]]
    }

    # Interface budgets, one per master port and bound
    variable port_budget_entries
    variable unraised
    set unraised {}
    foreach entry [pinplan::budget::merge $port_budget_entries] {
        lassign $entry master port direction bound value clock reason
        set value [format %.3f $value]
        if {$bound eq "min" && $value <= 0} {
            dict incr unraised $master
        }
        if {$value <= 0} continue
        dict lappend plan port_budgets [list $master $port $direction $bound $value $clock $reason]
    }

    foreach master [lsort [dict keys $masters]] {
        set count 0
        foreach channel [dict get $plan channels] {
            if {[lindex $channel 0] eq $master} { incr count }
        }
        set reason "pins placed"
        if {$count} {
            append reason ", $count feedthrough channels added"
        }
        set tie_count [llength [lsearch -all -exact -index 0 [dict get $plan ties] $master]]
        if {$tie_count} {
            append reason ", $tie_count tie outputs added"
        }
        dict lappend plan reharden [list $master $reason]
    }
    variable earlier
    if {$earlier ne ""} {
        set plan [drop_finish $plan]
    }
    return [pinplan::output::canonical $plan]
}

# Up to the 0.001 ns that the change list holds, so that no budget is
# written below its floor
proc pinplan::pass::round_up {ns} {
    return [expr {ceil($ns * 1000.0 - 1e-6) / 1000.0}]
}

# Delay of a channel across LENGTH um of its own wire, its buffers spaced
# evenly, at the slow corner: the port's driving cell (when given, its delay
# over that at no load) into the first piece of wire and the first buffer's
# input, each buffer into its piece and the next input or the port's load.
# Each stage's delay and output transition come from the tables at the
# transition before it, starting from none at the driver (or at the buffer
# without one); wire delay is Elmore. The larger of the rising and falling
# totals, scaled by the late derate, in ns. DRIVE holds the tables of the
# buffer and the driver, the port load in fF and the derate; WIRE_RC is in
# kilohm and fF per um.
proc pinplan::pass::channel_floor {drive wire_rc count length} {
    lassign $wire_rc r c
    set piece [expr {double($length) / ($count + 1)}]
    set wire_r [expr {$r * $piece}]
    set wire_c [expr {$c * $piece}]
    set buffer [dict get $drive buffer]
    set input [dict get $buffer input]
    set stages {}
    if {[dict get $drive driver] ne ""} {
        lappend stages [dict get $drive driver] $input 1
    }
    for {set k 1} {$k <= $count} {incr k} {
        lappend stages $buffer [expr {$k < $count ? $input : [dict get $drive load]}] 0
    }
    set worst 0.0
    foreach {delay transition} {cell_rise rise_transition cell_fall fall_transition} {
        set slew 0.0
        # kilohm times fF is ps
        set total [expr {[dict get $drive driver] eq "" ? $wire_r * ($wire_c / 2.0 + $input) * 1e-3 : 0.0}]
        foreach {cell load driving} $stages {
            set table [dict get $cell $delay]
            set stage [pinplan::design::table_value $table $slew [expr {$wire_c + $load}]]
            # A driving cell adds only what its load adds, as the timer has it
            if {$driving} {
                set stage [expr {$stage - [pinplan::design::table_value $table $slew 0.0]}]
            }
            set total [expr {$total + $stage + $wire_r * ($wire_c / 2.0 + $load) * 1e-3}]
            set slew [pinplan::design::table_value [dict get $cell $transition] $slew [expr {$wire_c + $load}]]
        }
        set worst [expr {max($worst, $total)}]
    }
    return [expr {$worst * [dict get $drive derate]}]
}

# Late derate of a cell: buffer_cell's -derate, else the largest of the
# rules' timing_derate entries that cover all cells or match it, 1 with none
proc pinplan::pass::buffer_derate {rules cell} {
    if {[dict get $rules buffer_derate] ne ""} {
        return [dict get $rules buffer_derate]
    }
    set derate 1.0
    foreach entry [dict get $rules derates] {
        lassign $entry cells early late
        if {$cells eq "" || [string match $cells $cell]} {
            set derate [expr {max($derate, $late)}]
        }
    }
    return $derate
}

# Length of a channel in um, from its input pin to its output pin across
# its master, Manhattan
proc pinplan::pass::channel_length {id} {
    variable design
    variable channels
    variable placed
    set master [dict get $channels $id master]
    set entry [dict get $design masters $master]
    set points {}
    foreach end {in out} {
        set key $master/[channel_port $id $end]
        if {![info exists placed($key)]} {
            error "channel $id of $master: pin $key is not placed"
        }
        lassign $placed($key) - side - offset
        lappend points [pinplan::geom::side_point $entry $side $offset]
    }
    lassign $points first second
    set units [dict get $design tech units]
    return [expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / double($units)}]
}

# Delay of a net from its driver pin to its sink pin in the prototype
proc pinplan::pass::wire_delay {request} {
    variable wire_delay_of
    foreach end {from to} {
        set key "[dict get $request $end]/[dict get $request ${end}_port]"
        if {[info exists wire_delay_of($key)]} {
            return $wire_delay_of($key)
        }
    }
    return {}
}

# Share of a route's length spent in each tile
proc pinplan::pass::tile_shares {index} {
    variable crossings
    variable requests
    variable routes
    variable design
    set request [lindex $requests $index]
    set segments [dict get $design segments]
    set points {}
    set list {}
    foreach crossing $crossings {
        if {[dict get $crossing request] == $index} { lappend list $crossing }
    }
    if {![llength $list]} { return {} }
    set first [lindex $segments [dict get [lindex $list 0] segment]]
    set last [lindex $segments [dict get [lindex $list end] segment]]
    lappend points [endpoint_point $request from $first]
    foreach crossing $list {
        set segment [lindex $segments [dict get $crossing segment]]
        if {[dict get $segment axis] eq "x"} {
            lappend points [list [dict get $crossing coordinate] [dict get $segment at]]
        } else {
            lappend points [list [dict get $segment at] [dict get $crossing coordinate]]
        }
    }
    lappend points [endpoint_point $request to $last]
    set lengths {}
    for {set i 1} {$i < [llength $points]} {incr i} {
        lappend lengths [pinplan::route::distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
    }
    set total [expr {max(1.0, [tcl::mathop::+ 0 {*}$lengths])}]
    set result {}
    set hops [dict get $routes($index) hops]
    set offset [expr {[dict get $request from] eq "die" ? 1 : 0}]
    foreach hop $hops {
        lassign $hop tile
        set position [expr {[lsearch -exact [lmap h $hops {lindex $h 0}] $tile] + $offset}]
        dict set result $tile [expr {[lindex $lengths $position] / $total}]
    }
    return $result
}

# Displacements and reasons of every instance pin
proc pinplan::pass::pin_reasons {} {
    variable design
    variable placed
    variable uses
    variable master_ports
    variable groups
    variable group_of
    variable tier_of_port
    variable fixed
    variable lattice
    variable taken
    variable pin_rows
    variable moved
    variable kept
    variable released_port
    variable tie_net
    set rules [dict get $design rules]
    set units [dict get $design tech units]
    set limit [dict get $rules reason_tracks]
    set by_anchor {}
    foreach group $groups {
        dict set by_anchor [dict get $group anchor] $group
    }
    set pin_rows {}
    foreach key [lsort -dictionary [array names placed]] {
        lassign $placed($key) master side layer offset
        set port [string range $key [string length $master/] end]
        set step [lindex [dict get $design masters $master tracks $layer] 1]
        set group [dict get $by_anchor $group_of($key)]
        set tier $tier_of_port($key)

        # In a drop, the earlier site and why the pin left it
        set previous [earlier_site $key]
        set previous_text {}
        set left {}
        if {$previous ne ""} {
            lassign $previous previous_side previous_layer previous_offset
            set previous_text "$previous_side $previous_layer [pinplan::microns $previous_offset $units]"
            if {$previous ne [list $side $layer $offset]} {
                if {[group_has_fixed $group]} {
                    set left "moved: its fixed site changed"
                } elseif {[info exists moved($key)]} {
                    set left $moved($key)
                } elseif {[info exists released_port($key)]} {
                    set left $released_port($key)
                } else {
                    set left "moved: its net changed"
                }
            }
        }

        # The port's own ideals over its copies
        set own {}
        foreach instance [copies $master] {
            if {[info exists uses($instance/$port)]} {
                lappend own [dict get $uses($instance/$port) ideal]
            }
        }
        foreach instance [copies $master] {
            set use_key $instance/$port
            set ideal {}
            set net {}
            set kind unused
            if {[info exists uses($use_key)]} {
                set ideal [dict get $uses($use_key) ideal]
                set net [dict get $uses($use_key) net]
                set kind [dict get $uses($use_key) kind]
            } elseif {[is_tie $master $port]} {
                set kind tie
                if {[info exists tie_net($use_key)]} {
                    set net $tie_net($use_key)
                }
            }
            set displacement {}
            set tracks {}
            set reason {}
            if {$ideal ne ""} {
                set displacement [expr {abs($offset - $ideal)}]
                set tracks [expr {double($displacement) / $step}]
                if {$tracks > $limit} {
                    if {[info exists kept($key)] && $left eq "" && ![group_has_fixed $group]} {
                        set reason "kept from the earlier plan"
                    } else {
                        set reason [pin_reason $key $group $layer $own $step $limit $tier]
                    }
                }
            }
            if {$left ne ""} {
                set reason $left
            }
            lappend pin_rows [dict create instance $instance master $master port [final_port $port] \
                direction [port_direction $master $port] net $net kind $kind tier $tier side $side \
                layer $layer offset $offset ideal $ideal displacement $displacement tracks $tracks \
                reason $reason previous $previous_text]
        }
    }
    set pin_rows [lsort -command pinplan::pass::compare_rows $pin_rows]
}

proc pinplan::pass::compare_rows {first second} {
    foreach key {master port instance} {
        set order [string compare [dict get $first $key] [dict get $second $key]]
        if {$key eq "port"} {
            set order [lindex [list -1 0 1] [expr {1 + $order}]]
            if {[dict get $first $key] ne [dict get $second $key]} {
                set sorted [lsort -dictionary [list [dict get $first $key] [dict get $second $key]]]
                set order [expr {[lindex $sorted 0] eq [dict get $first $key] ? -1 : 1}]
            }
        }
        if {$order != 0} { return $order }
    }
    return 0
}

proc pinplan::pass::pin_reason {key group layer own step limit tier} {
    variable fixed
    variable design
    variable legal
    variable taken
    variable tier_of_port
    variable master_ports
    if {[group_has_fixed $group]} {
        return fixed
    }
    if {[llength $own] > 1} {
        set spread [expr {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own]}]
        if {$spread > 2 * $limit * $step} {
            return "copies disagree"
        }
    }

    # Best position of the whole group, on the nearest track of the layer
    lassign [group_targets $group] ideals weights
    set median [weighted_median $ideals $weights]
    set anchor $master_ports([dict get $group anchor])
    set grid [dict get $design masters [dict get $anchor master] tracks $layer]
    lassign $grid start pitch
    set t [expr {$start + round(double($median - $start) / $pitch) * $pitch}]
    set sites [member_sites $group $layer $t]
    set illegal 0
    set holder_tier {}
    foreach {member site} $sites {
        if {![info exists legal($site)]} {
            set illegal 1
            continue
        }
        lassign $site master side site_layer offset
        set k [pinplan::geom::track_index [dict get $design masters $master tracks $site_layer] $offset]
        if {[info exists taken($master,$side,$site_layer,$k)]} {
            set holder "$master/$taken($master,$side,$site_layer,$k)"
            if {[info exists tier_of_port($holder)] && $holder ne $member} {
                lappend holder_tier $tier_of_port($holder)
            }
        }
    }
    if {[llength $holder_tier] && [tcl::mathfunc::min {*}$holder_tier] < $tier} {
        return "taken by a pin of higher priority"
    }
    if {$illegal} {
        return "keep-out or blockage"
    }
    if {[llength [dict get $group members]] > 1 && [llength $own]} {
        set own_median [weighted_median $own [lrepeat [llength $own] 1]]
        lassign [dict get $group function $key] a b
        if {abs(($a * $t + $b) - $own_median) > $limit * $step} {
            return "tied to its partner"
        }
    }
    return "side full"
}

proc pinplan::pass::weighted_median {values weights} {
    if {![llength $values]} { return 0 }
    set pairs [lsort -real -index 0 [lmap v $values w $weights {list $v $w}]]
    set total [tcl::mathop::+ 0 {*}$weights]
    set sum 0.0
    foreach pair $pairs {
        set sum [expr {$sum + [lindex $pair 1]}]
        if {$sum >= $total / 2.0} {
            return [lindex $pair 0]
        }
    }
    return [lindex $pairs end 0]
}

# Routes of every net and why it went around
proc pinplan::pass::net_rows {} {
    variable design
    variable requests
    variable routes
    variable channel_name
    variable side_of
    variable net_rows
    variable kept_route
    set units [dict get $design tech units]
    set segments [dict get $design segments]
    set net_rows {}
    foreach index [lsort -integer [array names routes]] {
        set request [lindex $requests $index]
        set route $routes($index)
        set tiles [lmap hop [dict get $route hops] {lindex $hop 0}]
        set channel_list {}
        foreach {tile id} [dict get $route channels] {
            lappend channel_list "$tile:feedthrough$channel_name($id)"
        }
        set kind [dict get $request kind]
        if {$kind eq "signal"} {
            if {[llength $channel_list]} {
                set kind through
            } elseif {"die" in [list [dict get $request from] [dict get $request to]]} {
                set kind chip
            } else {
                set kind abutment
            }
        }

        set shortest [pinplan::route::hop_count $segments [dict get $request from] [dict get $request to]]
        set used [llength [dict get $route segments]]
        set reason {}
        if {$shortest ne "" && $used > $shortest && [info exists kept_route($index)]} {
            set reason "kept from the earlier plan"
        } elseif {$shortest ne "" && $used > $shortest} {
            set free [try_route $request [request_options $request [request_ports $request]]]
            if {$free ne "" && [llength [dict get $free segments]] < $used} {
                set reason "port side fixed by an earlier net"
            } else {
                set options [request_options $request]
                set at [lsearch -exact $options -load]
                set free [try_route $request [lreplace $options $at [expr {$at + 1}] -load {}]]
                if {$free ne "" && [llength [dict get $free segments]] < $used} {
                    set reason "segment full"
                } else {
                    set reason "cheaper with an existing channel"
                }
            }
        }
        lappend net_rows [dict create net [dict get $request net] kind $kind \
            driver "[dict get $request from]/[dict get $request from_port]" \
            sink "[dict get $request to]/[dict get $request to_port]" \
            tiles [join $tiles " "] channels [join $channel_list " "] \
            length [pinplan::microns [route_length $index] $units] reason $reason]
    }
}

proc pinplan::pass::route_length {index} {
    variable crossings
    variable requests
    variable design
    set request [lindex $requests $index]
    set segments [dict get $design segments]
    set list {}
    foreach crossing $crossings {
        if {[dict get $crossing request] == $index} { lappend list $crossing }
    }
    if {![llength $list]} { return 0 }
    set points [list [endpoint_point $request from [lindex $segments [dict get [lindex $list 0] segment]]]]
    foreach crossing $list {
        set segment [lindex $segments [dict get $crossing segment]]
        if {[dict get $segment axis] eq "x"} {
            lappend points [list [dict get $crossing coordinate] [dict get $segment at]]
        } else {
            lappend points [list [dict get $segment at] [dict get $crossing coordinate]]
        }
    }
    lappend points [endpoint_point $request to [lindex $segments [dict get [lindex $list end] segment]]]
    set total 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set total [expr {$total + [pinplan::route::distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
    }
    return $total
}
