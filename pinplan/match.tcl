namespace eval pinplan::assign {}

proc pinplan::assign::tier {kind slack thresholds} {
    if {$kind in {fixed dont_touch}} {
        return 0
    }
    if {$kind in {clock reset}} {
        return 1
    }
    if {$slack eq ""} {
        return [expr {2 + [llength $thresholds]}]
    }
    set below 0
    foreach threshold $thresholds {
        if {$threshold <= $slack} {
            incr below
        }
    }
    return [expr {2 + $below}]
}

# A site's extra cost (its layer's) counts like that many micrometres of
# displacement in every use of the port
proc pinplan::assign::port_cost {ideals weights offset {extra 0.0}} {
    set cost 0.0
    foreach ideal $ideals weight $weights {
        set cost [expr {$cost + $weight * (abs($offset - $ideal) + $extra)}]
    }
    return $cost
}

# Minimum-cost assignment of rows to distinct columns (rows <= columns) by
# shortest augmenting paths.  Returns the column of each row.
proc pinplan::assign::hungarian {costs} {
    set rows [llength $costs]
    if {$rows == 0} {
        return {}
    }
    set columns [llength [lindex $costs 0]]
    set infinity 1e300
    set u [lrepeat [expr {$rows + 1}] 0.0]
    set v [lrepeat [expr {$columns + 1}] 0.0]
    set owner [lrepeat [expr {$columns + 1}] 0]
    set way [lrepeat [expr {$columns + 1}] 0]
    for {set row 1} {$row <= $rows} {incr row} {
        lset owner 0 $row
        set column0 0
        set minimum [lrepeat [expr {$columns + 1}] $infinity]
        set used [lrepeat [expr {$columns + 1}] 0]
        while 1 {
            lset used $column0 1
            set row0 [lindex $owner $column0]
            set delta $infinity
            set column1 0
            set cost_row [lindex $costs [expr {$row0 - 1}]]
            set u_row0 [lindex $u $row0]
            for {set column 1} {$column <= $columns} {incr column} {
                if {[lindex $used $column]} continue
                set reduced [expr {[lindex $cost_row [expr {$column - 1}]] - $u_row0 - [lindex $v $column]}]
                if {$reduced < [lindex $minimum $column]} {
                    lset minimum $column $reduced
                    lset way $column $column0
                }
                if {[lindex $minimum $column] < $delta} {
                    set delta [lindex $minimum $column]
                    set column1 $column
                }
            }
            for {set column 0} {$column <= $columns} {incr column} {
                if {[lindex $used $column]} {
                    set r [lindex $owner $column]
                    lset u $r [expr {[lindex $u $r] + $delta}]
                    lset v $column [expr {[lindex $v $column] - $delta}]
                } else {
                    lset minimum $column [expr {[lindex $minimum $column] - $delta}]
                }
            }
            set column0 $column1
            if {[lindex $owner $column0] == 0} break
        }
        while 1 {
            set column1 [lindex $way $column0]
            lset owner $column0 [lindex $owner $column1]
            set column0 $column1
            if {$column0 == 0} break
        }
    }
    set result [lrepeat $rows -1]
    for {set column 1} {$column <= $columns} {incr column} {
        set r [lindex $owner $column]
        if {$r > 0} {
            lset result [expr {$r - 1}] [expr {$column - 1}]
        }
    }
    return $result
}

proc pinplan::assign::match {ports sites args} {
    set options [dict create -tile 30 -size 3 -stride 2 -valid {}]
    foreach {key value} $args {
        if {![dict exists $options $key]} {
            error "pinplan::assign::match: unknown option $key"
        }
        dict set options $key $value
    }
    set tile [dict get $options -tile]
    set size [dict get $options -size]
    set stride [dict get $options -stride]
    set valid [dict get $options -valid]
    set forbidden 1e12

    set sites [lsort -integer -index 1 [lsort -index 0 $sites]]
    set site_count [llength $sites]
    set offsets {}
    set extras {}
    foreach site $sites {
        lappend offsets [lindex $site 1]
        set extra [lindex $site 2]
        lappend extras [expr {$extra eq "" ? 0.0 : $extra}]
    }

    # Drop the ports of least priority that cannot get a site
    set unplaced {}
    if {[llength $ports] > $site_count} {
        foreach port [lrange $ports $site_count end] {
            lappend unplaced [lindex $port 0]
        }
        set ports [lrange $ports 0 [expr {$site_count - 1}]]
    }

    # Preferred index of each port, the cheapest site on its own
    set pending {}
    set number 0
    foreach port $ports {
        lassign $port name ideals weights
        set best 0
        set best_cost {}
        set index 0
        foreach offset $offsets extra $extras {
            set cost [port_cost $ideals $weights $offset $extra]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best $index
            }
            incr index
        }
        lappend pending [list $best $number]
        incr number
    }
    set pending [lsort -integer -index 0 [lsort -integer -index 1 $pending]]

    set taken [lrepeat $site_count 0]
    set placed [dict create]
    set start 0
    while {[llength $pending]} {
        set window_end [expr {min($site_count, $start + $size * $tile)}]
        set keep_before [expr {$start + $stride * $tile}]
        set last [expr {$window_end >= $site_count}]

        set window_ports {}
        set rest {}
        foreach entry $pending {
            if {$last || [lindex $entry 0] < $keep_before} {
                lappend window_ports [lindex $entry 1]
            } else {
                lappend rest $entry
            }
        }
        if {![llength $window_ports]} {
            set start $keep_before
            continue
        }

        # Grow the window until its free sites cover its ports
        while 1 {
            set free {}
            for {set index 0} {$index < $window_end} {incr index} {
                if {![lindex $taken $index]} {
                    lappend free $index
                }
            }
            if {[llength $free] >= [llength $window_ports] || $window_end >= $site_count} break
            set window_end [expr {min($site_count, $window_end + $tile)}]
        }
        if {$window_end >= $site_count} {
            set last 1
            foreach entry $rest {
                lappend window_ports [lindex $entry 1]
            }
            set rest {}
        }

        # Free sites left before the window count as its own
        set columns $free
        set costs {}
        foreach number $window_ports {
            lassign [lindex $ports $number] name ideals weights
            set row {}
            foreach index $columns {
                if {$valid ne "" && ![{*}$valid $name [lindex $sites $index 0]]} {
                    lappend row $forbidden
                } else {
                    lappend row [port_cost $ideals $weights [lindex $offsets $index] [lindex $extras $index]]
                }
            }
            lappend costs $row
        }
        set solution [hungarian $costs]

        set carried {}
        foreach number $window_ports column $solution row $costs {
            set index [lindex $columns $column]
            if {[lindex $row $column] >= $forbidden} {
                if {$last} {
                    lappend unplaced [lindex $ports $number 0]
                } else {
                    lappend carried $number
                }
                continue
            }
            if {$last || $index < $keep_before} {
                lset taken $index 1
                dict set placed $number $index
            } else {
                lappend carried $number
            }
        }

        # Ports that landed beyond the stride move on with their preference
        set pending {}
        foreach number $carried {
            lappend pending [list $keep_before $number]
        }
        foreach entry $rest {
            lappend pending $entry
        }
        set pending [lsort -integer -index 0 [lsort -integer -index 1 $pending]]
        set start $keep_before
    }

    set assignment [dict create]
    set total 0.0
    set number 0
    foreach port $ports {
        lassign $port name ideals weights
        if {![dict exists $placed $number]} {
            incr number
            continue
        }
        set index [dict get $placed $number]
        dict set assignment $name [lindex $sites $index 0]
        set total [expr {$total + [port_cost $ideals $weights [lindex $offsets $index] [lindex $extras $index]]}]
        incr number
    }
    return [dict create assignment $assignment cost $total unplaced $unplaced]
}
