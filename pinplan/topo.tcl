namespace eval pinplan::topo {}

proc pinplan::topo::boxes {masters instances} {
    set boxes {}
    dict for {name instance} $instances {
        pinplan::geom::orient [dict get $instance orient]
        set master [dict get $masters [dict get $instance master]]
        dict set boxes $name [pinplan::geom::instance_box $instance $master]
    }
    return $boxes
}

# Edge of a chip side of a box: the fixed coordinate and the span along it
proc pinplan::topo::edge {box side} {
    lassign $box x1 y1 x2 y2
    switch -exact -- $side {
        N { return [list $y2 $x1 $x2] }
        S { return [list $y1 $x1 $x2] }
        E { return [list $x2 $y1 $y2] }
        W { return [list $x1 $y1 $y2] }
    }
}

proc pinplan::topo::is_self {masters instances a a_side b b_side from to} {
    set instance_a [dict get $instances $a]
    set instance_b [dict get $instances $b]
    if {[dict get $instance_a master] ne [dict get $instance_b master]} {
        return 0
    }
    set master [dict get $masters [dict get $instance_a master]]
    foreach coordinate [list $from $to] {
        set face_a [pinplan::geom::to_master $instance_a $master $a_side $coordinate]
        set face_b [pinplan::geom::to_master $instance_b $master $b_side $coordinate]
        if {$face_a ne $face_b} {
            return 0
        }
    }
    return 1
}

proc pinplan::topo::segments {die masters instances} {
    set boxes [boxes $masters $instances]
    lassign $die die_x1 die_y1 die_x2 die_y2
    set names [lsort [dict keys $boxes]]

    # Overlaps and die bounds
    foreach name $names {
        lassign [dict get $boxes $name] x1 y1 x2 y2
        if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
            pinplan::refuse "instance $name lies outside die area $die"
        }
    }
    foreach first $names {
        foreach second $names {
            if {[string compare $first $second] >= 0} continue
            if {[pinplan::geom::overlaps [dict get $boxes $first] [dict get $boxes $second]]} {
                pinplan::refuse "instances $first and $second overlap"
            }
        }
    }

    set segments {}
    foreach name $names {
        set box [dict get $boxes $name]
        foreach side {N E S W} {
            lassign [edge $box $side] at low high
            set die_edge [dict get [list N $die_y2 S $die_y1 E $die_x2 W $die_x1] $side]
            set axis [pinplan::geom::axis $side]
            if {$at == $die_edge} {
                lappend segments [dict create a $name a_side $side b {} b_side {} \
                    axis $axis at $at from $low to $high self 0]
                continue
            }

            # Stretches that abut another instance
            set covered {}
            set opposite [pinplan::opposite $side]
            foreach other $names {
                if {$other eq $name} continue
                lassign [edge [dict get $boxes $other] $opposite] other_at other_low other_high
                if {$other_at != $at} continue
                set from [expr {max($low, $other_low)}]
                set to [expr {min($high, $other_high)}]
                if {$from >= $to} continue
                lappend covered [list $from $to]
                if {$side in {E N}} {
                    set self [is_self $masters $instances $name $side $other $opposite $from $to]
                    lappend segments [dict create a $name a_side $side b $other b_side $opposite \
                        axis $axis at $at from $from to $to self $self]
                }
            }

            # Whatever is left open is a gap between tiles
            set position $low
            foreach stretch [lsort -integer -index 0 $covered] {
                lassign $stretch from to
                if {$from > $position} {
                    pinplan::refuse "gap: instance $name side $side from $position to $from faces neither an instance nor the die boundary"
                }
                set position [expr {max($position, $to)}]
            }
            if {$position < $high} {
                pinplan::refuse "gap: instance $name side $side from $position to $high faces neither an instance nor the die boundary"
            }
        }
    }
    return [lsort -command pinplan::topo::compare_segments $segments]
}

proc pinplan::topo::compare_segments {first second} {
    set order [string compare [dict get $first a] [dict get $second a]]
    if {$order != 0} { return $order }
    set order [expr {[pinplan::side_rank [dict get $first a_side]] - [pinplan::side_rank [dict get $second a_side]]}]
    if {$order != 0} { return [expr {$order < 0 ? -1 : 1}] }
    return [expr {[dict get $first from] - [dict get $second from] < 0 ? -1 : ([dict get $first from] == [dict get $second from] ? 0 : 1)}]
}

# Segment on which a chip side of an instance lies at a coordinate, as
# {index role}, where role is a or b; an empty list if none
proc pinplan::topo::find {segments instance chip_side coordinate} {
    set index 0
    foreach segment $segments {
        if {[dict get $segment from] <= $coordinate && $coordinate <= [dict get $segment to]} {
            if {[dict get $segment a] eq $instance && [dict get $segment a_side] eq $chip_side} {
                return [list $index a]
            }
            if {[dict get $segment b] eq $instance && [dict get $segment b_side] eq $chip_side} {
                return [list $index b]
            }
        }
        incr index
    }
    return {}
}
