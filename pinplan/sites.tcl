namespace eval pinplan::sites {}

# Facing position of a site in one copy: {other_instance site} when it faces
# an instance, {die {}} on the boundary.  The site of the other instance is
# built whether or not it is legal.
proc pinplan::sites::facing {masters instances segments instance site} {
    lassign $site master_name side layer offset
    set master [dict get $masters $master_name]
    lassign [pinplan::geom::to_chip [dict get $instances $instance] $master $side $offset] chip_side coordinate
    set found [pinplan::topo::find $segments $instance $chip_side $coordinate]
    if {$found eq ""} {
        return {}
    }
    lassign $found index role
    set segment [lindex $segments $index]
    if {[dict get $segment b] eq ""} {
        return [list die {}]
    }
    if {$role eq "a"} {
        set other [dict get $segment b]
        set other_side [dict get $segment b_side]
    } else {
        set other [dict get $segment a]
        set other_side [dict get $segment a_side]
    }
    set other_instance [dict get $instances $other]
    set other_master_name [dict get $other_instance master]
    lassign [pinplan::geom::to_master $other_instance [dict get $masters $other_master_name] $other_side $coordinate] \
        master_side master_offset
    return [list $other [list $other_master_name $master_side $layer $master_offset]]
}

proc pinplan::sites::classes {masters instances segments sites} {
    set sites [pinplan::sort_sites $sites]
    foreach site $sites {
        set parent($site) $site
        set legal($site) 1
    }

    # Copies of each master
    set copies {}
    foreach name [lsort [dict keys $instances]] {
        dict lappend copies [dict get $instances $name master] $name
    }

    set pair_list {}
    set boundary_list {}
    set blocked_list {}
    foreach site $sites {
        set master_name [lindex $site 0]
        if {![dict exists $copies $master_name]} continue
        foreach instance [dict get $copies $master_name] {
            set face [facing $masters $instances $segments $instance $site]
            if {$face eq ""} continue
            lassign $face other other_site
            if {$other eq "die"} {
                lappend boundary_list [list $instance $site]
                continue
            }
            if {![info exists legal($other_site)]} {
                lappend blocked_list [list $instance $site]
                continue
            }

            # Record each abutting pair once, from the west or south copy
            lassign [pinplan::geom::to_chip [dict get $instances $instance] \
                [dict get $masters $master_name] [lindex $site 1] [lindex $site 3]] chip_side
            if {$chip_side in {E N}} {
                lappend pair_list [list $instance $site $other $other_site]
            }
            union parent $site $other_site
        }
    }

    set members {}
    foreach site $sites {
        dict lappend members [root parent $site] $site
    }
    set classes {}
    set index_of {}
    dict for {root list} $members {
        dict set index_of $root [llength $classes]
        lappend classes [dict create sites [pinplan::sort_sites $list] pairs {} boundary {} blocked {} self 0]
    }
    foreach pair $pair_list {
        set index [dict get $index_of [root parent [lindex $pair 1]]]
        set class [lindex $classes $index]
        dict lappend class pairs $pair
        if {[lindex $pair 1] eq [lindex $pair 3]} {
            dict set class self 1
        }
        lset classes $index $class
    }
    foreach {key list} [list boundary $boundary_list blocked $blocked_list] {
        foreach entry $list {
            set index [dict get $index_of [root parent [lindex $entry 1]]]
            set class [lindex $classes $index]
            dict lappend class $key $entry
            lset classes $index $class
        }
    }
    return [lsort -command pinplan::sites::compare_classes $classes]
}

proc pinplan::sites::compare_classes {first second} {
    return [pinplan::compare_sites [lindex [dict get $first sites] 0] [lindex [dict get $second sites] 0]]
}

proc pinplan::sites::root {parent_name site} {
    upvar 1 $parent_name parent
    while {$parent($site) ne $site} {
        set parent($site) $parent($parent($site))
        set site $parent($site)
    }
    return $site
}

proc pinplan::sites::union {parent_name first second} {
    upvar 1 $parent_name parent
    set root_first [root parent $first]
    set root_second [root parent $second]
    if {$root_first eq $root_second} return
    if {[pinplan::compare_sites $root_first $root_second] < 0} {
        set parent($root_second) $root_first
    } else {
        set parent($root_first) $root_second
    }
}
