namespace eval pinplan::pass {
    variable design
    variable times
}

proc pinplan::pass::stage {name script} {
    variable times
    set start [clock milliseconds]
    uplevel 1 $script
    lappend times [list $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc pinplan::pass::dbu {microns} {
    variable design
    return [pinplan::to_dbu $microns [dict get $design tech units]]
}

# Legal sites of every master, and capacity of every segment
proc pinplan::pass::build_sites {} {
    variable design
    variable legal
    variable lattice
    array unset legal
    array unset lattice
    set rules [dict get $design rules]
    set masters [dict get $design masters]
    set corner [dbu [dict get $rules corner_keepout]]
    set halo [dbu [dict get $rules sram_keepout]]

    set orients {}
    dict for {name instance} [dict get $design instances] {
        dict lappend orients [dict get $instance master] [dict get $instance orient]
    }

    set all {}
    dict for {name master} $masters {
        set used [expr {[dict exists $orients $name] ? [lsort -unique [dict get $orients $name]] : {R0}}]
        foreach side {N E S W} {
            set axis [pinplan::geom::axis $side]
            set length [dict get $master [expr {$axis eq "x" ? "width" : "height"}]]
            foreach layer [pinplan::design::side_layers $rules $side] {
                set entry [dict get $rules pin_layers $layer]
                set width [dbu [dict get $entry width]]
                set depth [dbu [dict get $entry depth]]
                set half [expr {$width / 2}]
                set grid [dict get $master tracks $layer]
                lassign $grid start step count

                set blockages {}
                foreach blockage [dict get $rules edge_blockages] {
                    lassign $blockage block_master block_side from to block_layers
                    if {$block_master ne $name || $block_side ne $side} continue
                    if {[llength $block_layers] && $layer ni $block_layers} continue
                    lappend blockages [list [dbu $from] [dbu $to]]
                }
                set obstructions {}
                foreach obstruction [dict get $master obstructions] {
                    lassign $obstruction obstruction_layer rect
                    if {$obstruction_layer ne $layer} continue
                    lassign $rect x1 y1 x2 y2
                    lappend obstructions [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] \
                        [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
                }

                set offsets {}
                for {set k 0} {$k < $count} {incr k} {
                    set offset [expr {$start + $k * $step}]
                    if {$offset - $half < 0 || $offset + $half > $length} continue
                    if {$offset < $corner || $offset > $length - $corner} continue
                    if {![pinplan::geom::track_legal $axis $grid $length $used $offset]} continue
                    set blocked 0
                    foreach range $blockages {
                        lassign $range from to
                        if {$offset >= $from && $offset <= $to} { set blocked 1; break }
                    }
                    if {!$blocked} {
                        set rect [pinplan::geom::pin_rect $master $side $offset $width $depth]
                        foreach obstruction $obstructions {
                            if {[pinplan::geom::overlaps $rect $obstruction]} { set blocked 1; break }
                        }
                    }
                    if {$blocked} continue
                    set site [list $name $side $layer $offset]
                    set legal($site) 1
                    lappend offsets $offset
                    lappend all $site
                }
                set lattice($name,$side,$layer) $offsets
            }
        }
    }
    dict set design sites $all

    # Capacity of a segment: pins that fit on it from the side of a
    variable capacity
    array unset capacity
    set index 0
    set instances [dict get $design instances]
    foreach segment [dict get $design segments] {
        set instance [dict get $instances [dict get $segment a]]
        set master_name [dict get $instance master]
        set master [dict get $masters $master_name]
        set side [pinplan::geom::side [dict get $instance orient] [dict get $segment a_side]]
        set total 0
        foreach layer [pinplan::design::side_layers $rules $side] {
            set fits 0
            foreach offset $lattice($master_name,$side,$layer) {
                lassign [pinplan::geom::to_chip $instance $master $side $offset] - coordinate
                if {$coordinate >= [dict get $segment from] && $coordinate <= [dict get $segment to]} {
                    incr fits
                }
            }
            incr total [expr {$fits / [dict get $rules pin_layers $layer spacing]}]
        }
        set capacity($index) $total
        incr index
    }
}

proc pinplan::pass::port_kind {master_name port} {
    variable design
    foreach clock [dict get $design masters $master_name clocks] {
        if {$port in [lindex $clock 2]} { return clock }
    }
    foreach pattern [dict get $design rules reset_ports] {
        if {[string match $pattern $port]} { return reset }
    }
    return {}
}

proc pinplan::pass::net_kind {net} {
    variable design
    if {$net in [dict get $design rules dont_touch]} {
        return dont_touch
    }
    set entry [dict get $design nets $net]
    set instances [dict get $design instances]
    set kinds {}
    foreach endpoint [concat [list [dict get $entry driver]] [dict get $entry sinks]] {
        lassign $endpoint instance port
        if {$instance eq "die"} {
            foreach clock [dict get $design top_clocks] {
                if {$port in [lindex $clock 2]} { lappend kinds clock }
            }
            foreach pattern [dict get $design rules reset_ports] {
                if {[string match $pattern $port]} { lappend kinds reset }
            }
        } else {
            lappend kinds [port_kind [dict get $instances $instance master] $port]
        }
    }
    if {"clock" in $kinds} { return clock }
    if {"reset" in $kinds} { return reset }
    return signal
}

# Route requests: one per instance-driven net, one per sink of a chip input
proc pinplan::pass::build_requests {} {
    variable design
    variable requests
    variable slack_of
    set requests {}
    set thresholds [dict get $design rules tiers]
    dict for {net entry} [dict get $design nets] {
        set driver [dict get $entry driver]
        set kind [net_kind $net]
        foreach sink [dict get $entry sinks] {
            set slack [net_slack $driver $sink]
            set tier [pinplan::assign::tier $kind $slack $thresholds]
            lassign [pinplan::split_bit $net] base bit
            if {$bit eq ""} { set bit 0 }
            lappend requests [dict create net $net kind $kind tier $tier slack $slack \
                from [lindex $driver 0] from_port [lindex $driver 1] \
                to [lindex $sink 0] to_port [lindex $sink 1] base $base bit $bit]
        }
    }
    set requests [lsort -command pinplan::pass::compare_requests $requests]
}

proc pinplan::pass::net_slack {driver sink} {
    variable slack_of
    set values {}
    foreach endpoint [list $driver $sink] {
        set key [join $endpoint /]
        if {[info exists slack_of($key)] && $slack_of($key) ne ""} {
            lappend values $slack_of($key)
        }
    }
    if {![llength $values]} { return {} }
    return [tcl::mathfunc::min {*}$values]
}

proc pinplan::pass::compare_requests {first second} {
    foreach key {tier} {
        set delta [expr {[dict get $first $key] - [dict get $second $key]}]
        if {$delta != 0} { return [expr {$delta < 0 ? -1 : 1}] }
    }
    set order [string compare [dict get $first base] [dict get $second base]]
    if {$order != 0} { return $order }
    set delta [expr {[dict get $first bit] - [dict get $second bit]}]
    if {$delta != 0} { return [expr {$delta < 0 ? -1 : 1}] }
    return [string compare "[dict get $first to]/[dict get $first to_port]" "[dict get $second to]/[dict get $second to_port]"]
}

proc pinplan::pass::master_of {instance} {
    variable design
    return [dict get $design instances $instance master]
}

# Routing of every request with one side per master port
proc pinplan::pass::route_all {} {
    variable design
    variable requests
    variable routes
    variable side_of
    variable side_users
    variable channels
    variable channel_count
    variable load
    variable ripups
    variable bad_sides
    array unset bad_sides
    array unset routes
    array unset side_users
    array unset load
    array unset ripups
    set channels {}
    set channel_count 0
    foreach {key side} [array get side_of] {
        set side_users($key) fixed
    }
    variable port_requests
    array unset port_requests
    set queue {}
    for {set index 0} {$index < [llength $requests]} {incr index} {
        lappend queue $index
        foreach key [request_ports [lindex $requests $index]] {
            lappend port_requests($key) $index
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue index]
        set ripped [route_request $index]
        foreach other $ripped {
            if {$other ni $queue} { lappend queue $other }
        }
    }
}

proc pinplan::pass::request_options {request {free_sides {}}} {
    variable design
    variable side_of
    variable channels
    variable load
    variable capacity
    variable points
    set rules [dict get $design rules]
    set units [dict get $design tech units]
    set options [list -channel_cost [expr {[dict get $rules channel_cost] * $units}] \
        -site_cost [expr {[dict get $rules site_cost] * $units}]]
    foreach {end port_key side_option point_option} {from from_port -from_side -from_point to to_port -to_side -to_point} {
        set instance [dict get $request $end]
        if {$instance eq "die"} continue
        set key "[master_of $instance]/[dict get $request $port_key]"
        if {[info exists side_of($key)] && $key ni $free_sides} {
            lappend options $side_option $side_of($key)
        }
        set point_key "$instance/[dict get $request $port_key]"
        if {[info exists points($point_key)]} {
            lappend options $point_option $points($point_key)
        }
    }
    set buffered [expr {[dict get $request kind] ne "dont_touch"}]
    set list {}
    dict for {id channel} $channels {
        if {[dict get $channel buffered] != $buffered} continue
        lappend list [list [dict get $channel master] [dict get $channel in] [dict get $channel out] \
            [dict keys [dict get $channel users]]]
    }
    lappend options -channels $list
    set load_list {}
    foreach {index value} [array get capacity] {
        set used [expr {[info exists load($index)] ? $load($index) : 0}]
        lappend load_list $index [list $used $value]
    }
    lappend options -load $load_list
    return $options
}

proc pinplan::pass::try_route {request options} {
    variable design
    set code [catch {pinplan::route::path [dict get $design masters] [dict get $design instances] \
        [dict get $design segments] [dict get $request from] [dict get $request to] {*}$options} result]
    if {$code} {
        return {}
    }
    return $result
}

proc pinplan::pass::route_request {index} {
    variable requests
    variable side_of
    variable side_users
    variable routes
    variable ripups
    set request [lindex $requests $index]
    decide_sides $index
    set path [try_route $request [request_options $request]]
    if {$path ne ""} {
        set conflict [channel_conflict $index $path]
        if {$conflict eq ""} {
            commit $index $path
            return {}
        }

        # The port would face two different channels in two copies, so its
        # side is ruled out and its nets are routed again
        variable bad_sides
        lappend bad_sides($conflict) $side_of($conflict)
        if {![info exists ripups($conflict)]} { set ripups($conflict) 0 }
        if {[incr ripups($conflict)] > 3} {
            pinplan::refuse "no route for net [dict get $request net]: every side of $conflict makes it face two different channels"
        }
        variable port_requests
        set keys [list $conflict]
        foreach other $port_requests($conflict) {
            foreach key [request_ports [lindex $requests $other]] {
                if {$key ni $keys && !([info exists side_users($key)] && $side_users($key) eq "fixed")} {
                    lappend keys $key
                }
            }
        }
        set ripped {}
        foreach other [array names routes] {
            foreach key [request_ports [lindex $requests $other]] {
                if {$key in $keys} {
                    uncommit $other
                    lappend ripped $other
                    break
                }
            }
        }
        foreach key $keys {
            unset -nocomplain side_of($key) side_users($key)
        }
        return [lsort -integer -unique [concat $ripped $index]]
    }

    # Find the port whose side blocks every path, and rip up its nets
    set ports {}
    foreach {end port_key} {from from_port to to_port} {
        set instance [dict get $request $end]
        if {$instance eq "die"} continue
        lappend ports "[master_of $instance]/[dict get $request $port_key]"
    }
    foreach candidate [concat [lmap p $ports {list $p}] [list $ports]] {
        set free 1
        foreach key $candidate {
            if {[info exists side_users($key)] && $side_users($key) eq "fixed"} { set free 0 }
        }
        if {!$free} continue
        set path [try_route $request [request_options $request $candidate]]
        if {$path eq ""} continue
        set ripped {}
        foreach key $candidate {
            if {![info exists ripups($key)]} { set ripups($key) 0 }
            if {[incr ripups($key)] > 3} {
                pinplan::refuse "no route for net [dict get $request net] that agrees with the side of $key"
            }
            foreach other [array names routes] {
                if {$key in [request_ports [lindex $requests $other]]} {
                    uncommit $other
                    lappend ripped $other
                }
            }
            unset -nocomplain side_of($key) side_users($key)
        }
        set path [try_route $request [request_options $request]]
        if {$path eq ""} {
            pinplan::refuse "no route for net [dict get $request net] after ripping up [join $candidate {, }]"
        }
        commit $index $path
        return [lsort -integer -unique $ripped]
    }
    pinplan::refuse "[reason_no_route $request]"
}

proc pinplan::pass::reason_no_route {request} {
    variable design
    set from [dict get $request from]
    set to [dict get $request to]
    if {$from ne "die" && $to ne "die"} {
        foreach segment [dict get $design segments] {
            if {![dict get $segment self]} continue
            set pair [list [dict get $segment a] [dict get $segment b]]
            if {$from in $pair && $to in $pair} {
                return "self-facing: net [dict get $request net] between $from and $to can only cross side [dict get $segment a_side] of [dict get $segment a], which faces its own copy"
            }
        }
    }
    return "no route for net [dict get $request net] from $from to $to"
}

proc pinplan::pass::request_ports {request} {
    set result {}
    foreach {end port_key} {from from_port to to_port} {
        set instance [dict get $request $end]
        if {$instance eq "die"} continue
        lappend result "[master_of $instance]/[dict get $request $port_key]"
    }
    return $result
}

proc pinplan::pass::commit {index path} {
    variable requests
    variable routes
    variable side_of
    variable side_users
    variable channels
    variable channel_count
    variable load
    set request [lindex $requests $index]
    set hops [dict get $path hops]
    set buffered [expr {[dict get $request kind] ne "dont_touch"}]

    # Sides of the driver and sink ports
    foreach {end port_key position side_index} {from from_port 0 2 to to_port end 1} {
        set instance [dict get $request $end]
        if {$instance eq "die"} continue
        set key "[master_of $instance]/[dict get $request $port_key]"
        set side [lindex $hops $position $side_index]
        if {![info exists side_of($key)]} {
            set side_of($key) $side
        }
        if {![info exists side_users($key)] || $side_users($key) ne "fixed"} {
            lappend side_users($key) $index
        }
    }

    # Channels of the tiles in between.  In every copy a channel end faces
    # the same site of its neighbour, so a channel is reused only where it
    # meets the same neighbour ports as before.
    set used_channels {}
    set first [expr {[dict get $request from] eq "die" ? 0 : 1}]
    set last [expr {[dict get $request to] eq "die" ? [llength $hops] - 1 : [llength $hops] - 2}]
    set upstream {}
    if {$first == 1} {
        lassign [lindex $hops 0] driver - driver_side
        set upstream [list "[master_of $driver] $driver_side" [dict get $request from_port]]
    }
    set previous {}
    for {set position $first} {$position <= $last} {incr position} {
        lassign [lindex $hops $position] tile in_side out_side
        set master [master_of $tile]
        set downstream {}
        if {$position == [llength $hops] - 2 && [dict get $request to] ne "die"} {
            lassign [lindex $hops end] sink sink_side
            set downstream [list "[master_of $sink] $sink_side" [dict get $request to_port]]
        }
        set chosen {}
        dict for {id channel} $channels {
            if {[dict get $channel master] ne $master || [dict get $channel in] ne $in_side
                || [dict get $channel out] ne $out_side || [dict get $channel buffered] != $buffered
                || [dict exists $channel users $tile]} continue
            if {![partner_fits $channel in $upstream] || ![partner_fits $channel out $downstream]} continue
            set chosen $id
            break
        }
        if {$chosen eq ""} {
            set chosen [incr channel_count]
            dict set channels $chosen [dict create master $master in $in_side out $out_side \
                buffered $buffered users {} partners {in {} out {}}]
        }
        dict set channels $chosen users $tile $index
        foreach {end partner} [list in $upstream out $downstream] {
            if {$partner ne ""} {
                dict set channels $chosen partners $end [lindex $partner 0] [lindex $partner 1]
            }
        }
        if {$previous ne ""} {
            dict set channels $previous partners out "$master $in_side" [channel_port $chosen in]
        }
        set upstream [list "$master $out_side" [channel_port $chosen out]]
        set previous $chosen
        lappend used_channels $tile $chosen
    }
    foreach segment [dict get $path segments] {
        incr load($segment)
    }
    set routes($index) [dict merge $path [dict create channels $used_channels]]
}

proc pinplan::pass::uncommit {index} {
    variable routes
    variable channels
    variable load
    variable side_users
    variable side_of
    variable requests
    set route $routes($index)
    foreach {tile id} [dict get $route channels] {
        dict unset channels $id users $tile
        if {![dict size [dict get $channels $id users]]} {
            dict set channels $id partners {in {} out {}}
        }
    }
    foreach segment [dict get $route segments] {
        incr load($segment) -1
    }
    foreach key [request_ports [lindex $requests $index]] {
        if {![info exists side_users($key)] || $side_users($key) eq "fixed"} continue
        set side_users($key) [lsearch -all -inline -not -exact $side_users($key) $index]
        if {![llength $side_users($key)]} {
            unset side_users($key) side_of($key)
        }
    }
    unset routes($index)
}

# A master port's side is one decision for all its copies.  The undecided
# ports of a net take the sides, together, with the cheapest routes over
# every net that uses them.
proc pinplan::pass::decide_sides {index} {
    variable requests
    variable side_of
    variable port_requests
    variable bad_sides
    set request [lindex $requests $index]
    set open {}
    foreach key [request_ports $request] {
        if {![info exists side_of($key)]} { lappend open $key }
    }
    if {![llength $open]} return
    set others {}
    foreach key $open {
        foreach other $port_requests($key) {
            if {$other ni $others} { lappend others $other }
        }
    }
    set choices {{}}
    foreach key $open {
        set next {}
        foreach choice $choices {
            foreach side {N E S W} {
                if {[info exists bad_sides($key)] && $side in $bad_sides($key)} continue
                lappend next [concat $choice [list $side]]
            }
        }
        set choices $next
    }
    set best {}
    set best_cost {}
    foreach choice $choices {
        foreach key $open side $choice {
            set side_of($key) $side
        }
        set total 0.0
        foreach other $others {
            set other_request [lindex $requests $other]
            set path [try_route $other_request [request_options $other_request]]
            if {$path eq "" || [channel_conflict $other $path] ne ""} {
                set total {}
                break
            }
            set total [expr {$total + [dict get $path cost]}]
        }
        foreach key $open {
            unset side_of($key)
        }
        if {$total ne "" && ($best_cost eq "" || $total < $best_cost - 1e-9)} {
            set best $choice
            set best_cost $total
        }
    }
    foreach key $open side $best {
        if {$side ne ""} {
            set side_of($key) $side
        }
    }
}

proc pinplan::pass::partner_fits {channel end partner} {
    if {$partner eq ""} { return 1 }
    lassign $partner key port
    set partners [dict get $channel partners $end]
    return [expr {![dict exists $partners $key] || [dict get $partners $key] eq $port}]
}

# A driver or sink port that would face a channel end which another
# channel already holds for it in some copy
proc pinplan::pass::channel_conflict {index path} {
    variable requests
    variable channels
    set request [lindex $requests $index]
    set hops [dict get $path hops]
    set buffered [expr {[dict get $request kind] ne "dont_touch"}]
    set first [expr {[dict get $request from] eq "die" ? 0 : 1}]
    set last [expr {[dict get $request to] eq "die" ? [llength $hops] - 1 : [llength $hops] - 2}]
    for {set position $first} {$position <= $last} {incr position} {
        lassign [lindex $hops $position] tile in_side out_side
        set master [master_of $tile]
        set ends {}
        if {$position == 1} {
            lassign [lindex $hops 0] driver - driver_side
            lappend ends in [list "[master_of $driver] $driver_side" [dict get $request from_port]] \
                "[master_of $driver]/[dict get $request from_port]"
        }
        if {$position == [llength $hops] - 2 && [dict get $request to] ne "die"} {
            lassign [lindex $hops end] sink sink_side
            lappend ends out [list "[master_of $sink] $sink_side" [dict get $request to_port]] \
                "[master_of $sink]/[dict get $request to_port]"
        }
        set fits 0
        set claimed {}
        dict for {id channel} $channels {
            if {[dict get $channel master] ne $master || [dict get $channel in] ne $in_side
                || [dict get $channel out] ne $out_side} continue
            set usable [expr {[dict get $channel buffered] == $buffered && ![dict exists $channel users $tile]}]
            set match 1
            foreach {end partner key} $ends {
                if {![partner_fits $channel $end $partner]} {
                    set match 0
                } elseif {[dict exists $channel partners $end [lindex $partner 0]]} {
                    lappend claimed $key
                }
            }
            if {$usable && $match} { set fits 1 }
        }
        if {!$fits && [llength $claimed]} {
            return [lindex $claimed 0]
        }
    }
    return {}
}
