namespace eval pinplan::route {}

proc pinplan::route::midpoint {segment} {
    set middle [expr {([dict get $segment from] + [dict get $segment to]) / 2.0}]
    if {[dict get $segment axis] eq "x"} {
        return [list $middle [dict get $segment at]]
    }
    return [list [dict get $segment at] $middle]
}

proc pinplan::route::distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc pinplan::route::centre {masters instances name} {
    set instance [dict get $instances $name]
    set master [dict get $masters [dict get $instance master]]
    return [list [expr {[dict get $instance x] + [dict get $master width] / 2.0}] \
                [expr {[dict get $instance y] + [dict get $master height] / 2.0}]]
}

# Paths are compared by cost, then by number of hops, then by the list of
# instance names.
proc pinplan::route::better {cost tiles best_cost best_tiles} {
    if {$best_cost eq ""} { return 1 }
    if {$cost < $best_cost - 1e-9} { return 1 }
    if {$cost > $best_cost + 1e-9} { return 0 }
    if {[llength $tiles] != [llength $best_tiles]} {
        return [expr {[llength $tiles] < [llength $best_tiles]}]
    }
    foreach name $tiles best_name $best_tiles {
        set order [string compare $name $best_name]
        if {$order != 0} { return [expr {$order < 0}] }
    }
    return 0
}

proc pinplan::route::path {masters instances segments from to args} {
    set options [dict create -from_point {} -to_point {} -from_side {} -to_side {} \
        -channels {} -channel_cost 200000 -site_cost 20000 -load {} -accept {}]
    foreach {key value} $args {
        if {![dict exists $options $key]} {
            error "pinplan::route::path: unknown option $key"
        }
        dict set options $key $value
    }
    variable state
    set state [dict merge $options [dict create masters $masters instances $instances \
        segments $segments to $to best_cost {} best_tiles {} best {}]]
    if {$from ne "die" && [dict get $state -from_point] eq ""} {
        dict set state -from_point [centre $masters $instances $from]
    }
    if {$to ne "die" && [dict get $state -to_point] eq ""} {
        dict set state -to_point [centre $masters $instances $to]
    }

    # First crossings out of the driver's tile or in from the die
    set index 0
    foreach segment $segments {
        if {![usable $index]} {
            incr index
            continue
        }
        if {$from eq "die"} {
            if {[dict get $segment b] eq ""} {
                set tile [dict get $segment a]
                set in_side [master_side $tile [dict get $segment a_side]]
                set cost [site_term $index]
                extend $tile $in_side [midpoint $segment] $cost [list $index] {} [list $tile]
            }
        } else {
            foreach {here there} {a b b a} {
                if {[dict get $segment $here] ne $from || [dict get $segment b] eq ""} continue
                set out_side [master_side $from [dict get $segment ${here}_side]]
                if {[dict get $state -from_side] ne "" && $out_side ne [dict get $state -from_side]} continue
                set tile [dict get $segment $there]
                set point [midpoint $segment]
                set cost [expr {[distance [dict get $state -from_point] $point] + [site_term $index]}]
                set in_side [master_side $tile [dict get $segment ${there}_side]]
                extend $tile $in_side $point $cost [list $index] [list [list $from {} $out_side]] [list $from $tile]
            }
            if {$to eq "die" && [dict get $segment a] eq $from && [dict get $segment b] eq ""} {
                set out_side [master_side $from [dict get $segment a_side]]
                if {[dict get $state -from_side] eq "" || $out_side eq [dict get $state -from_side]} {
                    set point [midpoint $segment]
                    set cost [expr {[distance [dict get $state -from_point] $point] + [site_term $index]}]
                    finish $cost [list $index] [list [list $from {} $out_side]] [list $from]
                }
            }
        }
        incr index
    }
    if {[dict get $state best] eq ""} {
        pinplan::refuse "no route from $from to $to"
    }
    return [dict get $state best]
}

proc pinplan::route::master_side {tile chip_side} {
    variable state
    set instance [dict get $state instances $tile]
    return [pinplan::geom::side [dict get $instance orient] $chip_side]
}

proc pinplan::route::usable {index} {
    variable state
    set segment [lindex [dict get $state segments] $index]
    if {[dict get $segment self]} { return 0 }
    set load [dict get $state -load]
    if {[dict exists $load $index]} {
        lassign [dict get $load $index] used free
        if {$used >= $free} { return 0 }
    }
    return 1
}

proc pinplan::route::site_term {index} {
    variable state
    set load [dict get $state -load]
    if {![dict exists $load $index]} { return 0 }
    lassign [dict get $load $index] used free
    return [expr {[dict get $state -site_cost] * ($used + 1.0) / $free}]
}

proc pinplan::route::finish {cost crossed hops tiles} {
    variable state
    if {![better $cost $tiles [dict get $state best_cost] [dict get $state best_tiles]]} return
    set candidate [dict create hops $hops segments $crossed cost $cost]
    set accept [dict get $state -accept]
    if {$accept ne "" && ![{*}$accept $candidate]} return
    dict set state best_cost $cost
    dict set state best_tiles $tiles
    dict set state best $candidate
}

# Depth-first search over simple paths, bounded by the best cost found
proc pinplan::route::extend {tile in_side point cost crossed hops tiles} {
    variable state
    set best_cost [dict get $state best_cost]
    if {$best_cost ne "" && $cost > $best_cost + 1e-9} return
    set to [dict get $state to]

    # Arrival at the sink's tile
    if {$tile eq $to} {
        set to_side [dict get $state -to_side]
        if {$to_side eq "" || $to_side eq $in_side} {
            set total [expr {$cost + [distance $point [dict get $state -to_point]]}]
            finish $total $crossed [concat $hops [list [list $tile $in_side {}]]] $tiles
        }
        return
    }

    set master [dict get $state instances $tile master]
    set index 0
    foreach segment [dict get $state segments] {
        set here {}
        if {[dict get $segment a] eq $tile} {
            set here a
        } elseif {[dict get $segment b] eq $tile} {
            set here b
        }
        if {$here eq "" || ![usable $index]} {
            incr index
            continue
        }
        set out_side [master_side $tile [dict get $segment ${here}_side]]
        if {$out_side eq $in_side} {
            incr index
            continue
        }
        set next_point [midpoint $segment]
        set step [expr {[distance $point $next_point] + [site_term $index]}]
        if {![free_channel $master $in_side $out_side $tile]} {
            set step [expr {$step + [dict get $state -channel_cost]}]
        }
        set hop [list $tile $in_side $out_side]
        if {[dict get $segment b] eq ""} {
            if {$to eq "die"} {
                finish [expr {$cost + $step}] [concat $crossed $index] [concat $hops [list $hop]] $tiles
            }
        } else {
            set there [expr {$here eq "a" ? "b" : "a"}]
            set next [dict get $segment $there]
            if {$next ni $tiles} {
                set next_in [master_side $next [dict get $segment ${there}_side]]
                extend $next $next_in $next_point [expr {$cost + $step}] [concat $crossed $index] \
                    [concat $hops [list $hop]] [concat $tiles [list $next]]
            }
        }
        incr index
    }
}

proc pinplan::route::free_channel {master in_side out_side tile} {
    variable state
    foreach channel [dict get $state -channels] {
        lassign $channel channel_master channel_in channel_out busy
        if {$channel_master eq $master && $channel_in eq $in_side && $channel_out eq $out_side && $tile ni $busy} {
            return 1
        }
    }
    return 0
}

# Shortest number of hops between two tiles on the bare graph
proc pinplan::route::hop_count {segments from to} {
    set frontier [list $from]
    set seen [list $from]
    set hops 0
    while {[llength $frontier]} {
        incr hops
        set next {}
        foreach node $frontier {
            foreach segment $segments {
                if {[dict get $segment self]} continue
                set a [dict get $segment a]
                set b [dict get $segment b]
                if {$b eq ""} { set b die }
                foreach {here there} [list $a $b $b $a] {
                    if {$here ne $node || $there in $seen} continue
                    if {$there eq $to} { return $hops }
                    if {$there eq "die"} continue
                    lappend seen $there
                    lappend next $there
                }
            }
        }
        set frontier $next
    }
    return {}
}
