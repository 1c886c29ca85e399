namespace eval pinplan::def {}

proc pinplan::def::unescape {name} {
    return [string map {\\\[ \[ \\\] \] \\/ /} $name]
}

# The few sections of a DEF that the planner needs.  Component and pin
# placements are kept only where placed or fixed.
proc pinplan::def::read {path} {
    set tokens [regexp -all -inline {\S+} [pinplan::read_text $path]]
    set result [dict create path $path design {} units 1000 die {} rows {} tracks {} \
        components {} pins {} pin_order {} component_order {} header {} special {}]
    set count [llength $tokens]
    set index 0
    while {$index < $count} {
        set token [lindex $tokens $index]
        switch -exact -- $token {
            VERSION - DIVIDERCHAR - BUSBITCHARS {
                set end [lsearch -exact -start $index $tokens ";"]
                dict lappend result header [lrange $tokens $index $end]
                set index [expr {$end + 1}]
            }
            DESIGN {
                dict set result design [lindex $tokens [expr {$index + 1}]]
                set index [expr {[lsearch -exact -start $index $tokens ";"] + 1}]
            }
            UNITS {
                dict set result units [lindex $tokens [expr {$index + 3}]]
                set index [expr {[lsearch -exact -start $index $tokens ";"] + 1}]
            }
            DIEAREA {
                set end [lsearch -exact -start $index $tokens ";"]
                set numbers [lsearch -all -inline -regexp [lrange $tokens $index $end] {^-?\d+$}]
                set xs {}
                set ys {}
                foreach {x y} $numbers {
                    lappend xs $x
                    lappend ys $y
                }
                if {[llength $numbers] > 4} {
                    pinplan::refuse "$path: DIEAREA is not a rectangle"
                }
                dict set result die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                set index [expr {$end + 1}]
            }
            ROW {
                set end [lsearch -exact -start $index $tokens ";"]
                dict lappend result rows [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
                set index [expr {$end + 1}]
            }
            TRACKS {
                set end [lsearch -exact -start $index $tokens ";"]
                set statement [lrange $tokens $index $end]
                lassign $statement - axis start - number - step
                set layers_at [lsearch -exact $statement LAYER]
                foreach layer [lrange $statement [expr {$layers_at + 1}] end-1] {
                    dict set result tracks $layer [string tolower $axis] [list $start $step $number]
                }
                set index [expr {$end + 1}]
            }
            COMPONENTS {
                set end [lsearch -exact -start $index $tokens END]
                while {[lindex $tokens [expr {$end + 1}]] ne "COMPONENTS"} {
                    set end [lsearch -exact -start [expr {$end + 1}] $tokens END]
                }
                read_components result [lrange $tokens [expr {$index + 3}] [expr {$end - 1}]]
                set index [expr {$end + 2}]
            }
            PINS {
                set end [lsearch -exact -start $index $tokens END]
                while {[lindex $tokens [expr {$end + 1}]] ne "PINS"} {
                    set end [lsearch -exact -start [expr {$end + 1}] $tokens END]
                }
                read_pins result [lrange $tokens [expr {$index + 3}] [expr {$end - 1}]]
                set index [expr {$end + 2}]
            }
            SPECIALNETS {
                set end [lsearch -exact -start $index $tokens END]
                while {[lindex $tokens [expr {$end + 1}]] ne "SPECIALNETS"} {
                    set end [lsearch -exact -start [expr {$end + 1}] $tokens END]
                }
                dict set result special [read_special [lrange $tokens [expr {$index + 3}] [expr {$end - 1}]]]
                set index [expr {$end + 2}]
            }
            END {
                if {[lindex $tokens [expr {$index + 1}]] eq "DESIGN"} break
                incr index 2
            }
            default {
                # Skip any other section whole
                if {$token in {NETS BLOCKAGES REGIONS GROUPS VIAS NONDEFAULTRULES
                               PROPERTYDEFINITIONS FILLS STYLES SCANCHAINS}} {
                    set index [lsearch -exact -start $index $tokens END]
                    while {[lindex $tokens [expr {$index + 1}]] ne $token} {
                        set index [lsearch -exact -start [expr {$index + 1}] $tokens END]
                    }
                    incr index 2
                } elseif {$token eq "GCELLGRID"} {
                    set index [expr {[lsearch -exact -start $index $tokens ";"] + 1}]
                } else {
                    set next [lsearch -exact -start $index $tokens ";"]
                    set index [expr {$next < 0 ? $count : $next + 1}]
                }
            }
        }
    }
    if {[dict get $result die] eq ""} {
        pinplan::refuse "$path has no DIEAREA"
    }
    return $result
}

proc pinplan::def::read_components {result_name tokens} {
    upvar 1 $result_name result
    set start 0
    while {[set end [lsearch -exact -start $start $tokens ";"]] >= 0} {
        set statement [lrange $tokens $start [expr {$end - 1}]]
        set start [expr {$end + 1}]
        set name [unescape [lindex $statement 1]]
        set model [lindex $statement 2]
        set entry [dict create model $model status {} x {} y {} orient {}]
        foreach status {PLACED FIXED COVER} {
            set at [lsearch -exact $statement $status]
            if {$at >= 0} {
                dict set entry status $status
                dict set entry x [lindex $statement [expr {$at + 2}]]
                dict set entry y [lindex $statement [expr {$at + 3}]]
                dict set entry orient [lindex $statement [expr {$at + 5}]]
            }
        }
        dict set result components $name $entry
        dict lappend result component_order $name
    }
}

# Supply wiring as {layer {x1 y1 x2 y2}} rectangles.  Paths of zero width
# stand for vias and are left out.
proc pinplan::def::read_special {tokens} {
    set result {}
    set count [llength $tokens]
    set index 0
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED FIXED COVER NEW}} {
            set layer [lindex $tokens [incr index]]
            set width [lindex $tokens [incr index]]
            incr index
            while {[lindex $tokens $index] eq "+"} {
                incr index 3
            }
            set points {}
            set x {}
            set y {}
            while {[lindex $tokens $index] eq "("} {
                set next_x [lindex $tokens [expr {$index + 1}]]
                set next_y [lindex $tokens [expr {$index + 2}]]
                if {$next_x ne "*"} { set x $next_x }
                if {$next_y ne "*"} { set y $next_y }
                lappend points [list $x $y]
                set index [expr {[lsearch -exact -start $index $tokens ")"] + 1}]
            }
            if {![string is integer -strict $width] || $width <= 0} continue
            set half [expr {$width / 2.0}]
            for {set i 1} {$i < [llength $points]} {incr i} {
                lassign [lindex $points [expr {$i - 1}]] x1 y1
                lassign [lindex $points $i] x2 y2
                if {$y1 == $y2} {
                    lappend result [list $layer [list [expr {min($x1, $x2)}] [expr {round($y1 - $half)}] \
                        [expr {max($x1, $x2)}] [expr {round($y1 + $half)}]]]
                } else {
                    lappend result [list $layer [list [expr {round($x1 - $half)}] [expr {min($y1, $y2)}] \
                        [expr {round($x1 + $half)}] [expr {max($y1, $y2)}]]]
                }
            }
            continue
        }
        if {$token eq "RECT" && [lindex $tokens [expr {$index - 1}]] eq "+"} {
            set layer [lindex $tokens [incr index]]
            set numbers [lsearch -all -inline -regexp [lrange $tokens $index [expr {$index + 12}]] {^-?\d+$}]
            if {[lindex $tokens [expr {$index + 1}]] eq "+"} {
                set numbers [lsearch -all -inline -regexp [lrange $tokens [expr {$index + 3}] [expr {$index + 15}]] {^-?\d+$}]
            }
            lassign $numbers x1 y1 x2 y2
            lappend result [list $layer [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]
        }
        incr index
    }
    return $result
}

proc pinplan::def::read_pins {result_name tokens} {
    upvar 1 $result_name result
    set start 0
    while {[set end [lsearch -exact -start $start $tokens ";"]] >= 0} {
        set statement [lrange $tokens $start [expr {$end - 1}]]
        set start [expr {$end + 1}]
        set name [unescape [lindex $statement 1]]
        set entry [dict create net {} direction {} use {} ports {}]
        set port [dict create layer {} rect {} status {} x {} y {} orient {}]
        set length [llength $statement]
        for {set at 2} {$at < $length} {incr at} {
            switch -exact -- [lindex $statement $at] {
                NET { dict set entry net [unescape [lindex $statement [incr at]]] }
                DIRECTION { dict set entry direction [string tolower [lindex $statement [incr at]]] }
                USE { dict set entry use [string tolower [lindex $statement [incr at]]] }
                PORT {
                    if {[dict get $port layer] ne "" || [dict get $port status] ne ""} {
                        dict lappend entry ports $port
                        set port [dict create layer {} rect {} status {} x {} y {} orient {}]
                    }
                }
                LAYER {
                    dict set port layer [lindex $statement [incr at]]
                    set numbers [lsearch -all -inline -regexp [lrange $statement $at [expr {$at + 10}]] {^-?\d+$}]
                    dict set port rect [lrange $numbers 0 3]
                }
                PLACED - FIXED - COVER {
                    dict set port status [lindex $statement $at]
                    dict set port x [lindex $statement [expr {$at + 2}]]
                    dict set port y [lindex $statement [expr {$at + 3}]]
                    dict set port orient [lindex $statement [expr {$at + 5}]]
                    incr at 5
                }
            }
        }
        if {[dict get $port layer] ne "" || [dict get $port status] ne ""} {
            dict lappend entry ports $port
        }
        dict set result pins $name $entry
        dict lappend result pin_order $name
    }
}

proc pinplan::def::escape {name} {
    return [string map {" " "\\ "} $name]
}

proc pinplan::def::header {design units die} {
    lassign $die x1 y1 x2 y2
    set text "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\n"
    append text "DESIGN $design ;\nUNITS DISTANCE MICRONS $units ;\n"
    append text "DIEAREA ( $x1 $y1 ) ( $x2 $y2 ) ;\n"
    return $text
}

# One PINS entry, with ports as {layer rect x y} and each rectangle
# relative to its placement point
proc pinplan::def::pin_entry {name net direction use ports} {
    set text "    - [escape $name] + NET [escape $net] + DIRECTION [string toupper $direction] + USE [string toupper $use]"
    foreach port $ports {
        lassign $port layer rect x y
        lassign $rect x1 y1 x2 y2
        if {[llength $ports] > 1} {
            append text "\n      + PORT"
        }
        append text "\n        + LAYER $layer ( $x1 $y1 ) ( $x2 $y2 )\n        + FIXED ( $x $y ) N"
    }
    append text " ;\n"
    return $text
}
