namespace eval pinplan::def {}

proc pinplan::def::unescape {name} {
    return [string map {\\\[ \[ \\\] \] \\/ /} $name]
}

# The few sections of a DEF that the planner needs.  Component and pin
# placements are kept only where placed or fixed.  Supply wiring is read
# only when the technology is given, because its vias need the routing
# layers and via definitions of the technology LEF.
proc pinplan::def::read {path {tech {}}} {
    set tokens [regexp -all -inline {\S+} [pinplan::read_text $path]]
    set result [dict create path $path design {} units 1000 die {} rows {} tracks {} \
        components {} pins {} pin_order {} component_order {} header {} special {}]
    set vias {}
    set special {}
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
                set special [lrange $tokens [expr {$index + 3}] [expr {$end - 1}]]
                set index [expr {$end + 2}]
            }
            VIAS {
                set end [lsearch -exact -start $index $tokens END]
                while {[lindex $tokens [expr {$end + 1}]] ne "VIAS"} {
                    set end [lsearch -exact -start [expr {$end + 1}] $tokens END]
                }
                set vias [read_vias $path [lrange $tokens [expr {$index + 3}] [expr {$end - 1}]]]
                set index [expr {$end + 2}]
            }
            END {
                if {[lindex $tokens [expr {$index + 1}]] eq "DESIGN"} break
                incr index 2
            }
            default {
                # Skip any other section whole
                if {$token in {NETS BLOCKAGES REGIONS GROUPS NONDEFAULTRULES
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

    # Metal shapes of the vias, the DEF's own definitions first
    if {[llength $special] && [dict size $tech]} {
        set metals [dict get $tech vias]
        dict for {name shapes} $vias {
            dict set metals $name [lmap shape $shapes {
                if {![dict exists $tech layers [lindex $shape 0]]} continue
                set shape
            }]
        }
        dict set result special [read_special $path $special $metals]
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

# Via definitions of a VIAS section as {layer {x1 y1 x2 y2}} shapes
# around the via's origin.  A generated via gives its two metal layers, a
# fixed via every layer that it lists.
proc pinplan::def::read_vias {path tokens} {
    set result {}
    set start 0
    while {[set end [lsearch -exact -start $start $tokens ";"]] >= 0} {
        set statement [lrange $tokens $start [expr {$end - 1}]]
        set start [expr {$end + 1}]
        set name [lindex $statement 1]
        set shapes {}
        set rule {}
        set length [llength $statement]
        for {set at 2} {$at < $length} {incr at} {
            if {[lindex $statement $at] ne "+"} continue
            set keyword [lindex $statement [incr at]]
            switch -exact -- $keyword {
                RECT - POLYGON {
                    set layer [lindex $statement [incr at]]
                    incr at
                    if {[lindex $statement $at] eq "+" && [lindex $statement [expr {$at + 1}]] eq "MASK"} {
                        incr at 3
                    }
                    set xs {}
                    set ys {}
                    while {[lindex $statement $at] eq "("} {
                        lappend xs [lindex $statement [expr {$at + 1}]]
                        lappend ys [lindex $statement [expr {$at + 2}]]
                        set at [expr {[lsearch -exact -start $at $statement ")"] + 1}]
                    }
                    if {[llength $xs] < 2} {
                        pinplan::refuse "$path: via $name has a $keyword on $layer without points"
                    }
                    lappend shapes [list $layer [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
                    incr at -1
                }
                VIARULE - PATTERN { incr at }
                CUTSIZE - CUTSPACING - ROWCOL - ORIGIN {
                    dict set rule $keyword [lrange $statement [expr {$at + 1}] [expr {$at + 2}]]
                    incr at 2
                }
                LAYERS {
                    dict set rule $keyword [lrange $statement [expr {$at + 1}] [expr {$at + 3}]]
                    incr at 3
                }
                ENCLOSURE - OFFSET {
                    dict set rule $keyword [lrange $statement [expr {$at + 1}] [expr {$at + 4}]]
                    incr at 4
                }
            }
        }
        if {[dict size $rule]} {
            set shapes [generated_via "$path: via $name" $rule]
        }
        dict set result $name $shapes
    }
    return $result
}

# Metal shapes of a generated via from its CUTSIZE, LAYERS, CUTSPACING,
# ENCLOSURE and the optional ROWCOL, ORIGIN and OFFSET, all in DBU.  Half
# sizes are rounded outwards.
proc pinplan::def::generated_via {what rule} {
    foreach keyword {CUTSIZE LAYERS CUTSPACING ENCLOSURE} {
        if {![dict exists $rule $keyword]} {
            pinplan::refuse "$what is generated but has no $keyword"
        }
    }
    set rule [dict merge {ROWCOL {1 1} ORIGIN {0 0} OFFSET {0 0 0 0}} $rule]
    lassign [dict get $rule CUTSIZE] cut_width cut_height
    lassign [dict get $rule LAYERS] bottom - top
    lassign [dict get $rule CUTSPACING] space_x space_y
    lassign [dict get $rule ENCLOSURE] bottom_x bottom_y top_x top_y
    lassign [dict get $rule ROWCOL] rows columns
    lassign [dict get $rule ORIGIN] origin_x origin_y
    lassign [dict get $rule OFFSET] bottom_dx bottom_dy top_dx top_dy
    set half_x [expr {($columns * $cut_width + ($columns - 1) * $space_x) / 2.0}]
    set half_y [expr {($rows * $cut_height + ($rows - 1) * $space_y) / 2.0}]
    set shapes {}
    foreach {layer enclosure_x enclosure_y dx dy} [list $bottom $bottom_x $bottom_y $bottom_dx $bottom_dy \
                                                        $top $top_x $top_y $top_dx $top_dy] {
        set x [expr {$origin_x + $dx}]
        set y [expr {$origin_y + $dy}]
        lappend shapes [list $layer [list \
            [expr {int(floor($x - $half_x - $enclosure_x))}] [expr {int(floor($y - $half_y - $enclosure_y))}] \
            [expr {int(ceil($x + $half_x + $enclosure_x))}] [expr {int(ceil($y + $half_y + $enclosure_y))}]]]
    }
    return $shapes
}

# Shapes of a via placed at a point, in an orientation and as a DO array
proc pinplan::def::place_via {path vias name x y orient {array {1 1 0 0}}} {
    if {![dict exists $vias $name]} {
        pinplan::refuse "$path: undefined via $name in SPECIALNETS, neither its VIAS section nor the technology LEF defines it"
    }
    lassign $array columns rows step_x step_y
    set result {}
    foreach shape [dict get $vias $name] {
        lassign $shape layer rect
        lassign $rect x1 y1 x2 y2
        switch -exact -- $orient {
            N { set corners [list $x1 $y1 $x2 $y2] }
            S { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
            W { set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
            E { set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
            FN { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
            FS { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
            FE { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}]] }
            FW { set corners [list $y1 $x1 $y2 $x2] }
        }
        lassign $corners u1 v1 u2 v2
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set at_x [expr {$x + $column * $step_x}]
                set at_y [expr {$y + $row * $step_y}]
                lappend result [list $layer [list [expr {$at_x + min($u1, $u2)}] [expr {$at_y + min($v1, $v2)}] \
                    [expr {$at_x + max($u1, $u2)}] [expr {$at_y + max($v1, $v2)}]]]
            }
        }
    }
    return $result
}

# Supply wiring as {layer {x1 y1 x2 y2}} rectangles: wire segments, RECT
# shapes and the metal shapes of each via, looked up by name in VIAS.  A
# via in a path sits on the point before it, and the path goes on from
# there on the via's other metal layer.
proc pinplan::def::read_special {path tokens vias} {
    set orients {N S E W FN FS FE FW}
    set result {}
    set count [llength $tokens]
    set index 0
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED FIXED COVER NEW}} {
            set layer [lindex $tokens [incr index]]
            set width [lindex $tokens [incr index]]
            set wide [expr {[string is integer -strict $width] && $width > 0}]
            set half [expr {$wide ? $width / 2.0 : 0}]
            incr index
            while {[lindex $tokens $index] eq "+"} {
                incr index 3
            }
            set x {}
            set y {}
            set previous {}
            while {$index < $count} {
                set next [lindex $tokens $index]
                if {$next eq "("} {
                    set next_x [lindex $tokens [expr {$index + 1}]]
                    set next_y [lindex $tokens [expr {$index + 2}]]
                    if {$next_x ne "*"} { set x $next_x }
                    if {$next_y ne "*"} { set y $next_y }
                    set index [expr {[lsearch -exact -start $index $tokens ")"] + 1}]
                    if {$wide && $previous ne ""} {
                        lassign $previous x1 y1
                        if {$y1 == $y} {
                            lappend result [list $layer [list [expr {min($x1, $x)}] [expr {round($y - $half)}] \
                                [expr {max($x1, $x)}] [expr {round($y + $half)}]]]
                        } else {
                            lappend result [list $layer [list [expr {round($x1 - $half)}] [expr {min($y1, $y)}] \
                                [expr {round($x1 + $half)}] [expr {max($y1, $y)}]]]
                        }
                    }
                    set previous [list $x $y]
                } elseif {$next eq "MASK"} {
                    incr index 2
                } elseif {$next ni {NEW + ;} && $previous ne ""} {
                    incr index
                    set orient N
                    if {[lindex $tokens $index] in $orients} {
                        set orient [lindex $tokens $index]
                        incr index
                    }
                    set array {1 1 0 0}
                    if {[lindex $tokens $index] eq "DO"} {
                        set array [lmap at {1 3 5 6} {lindex $tokens [expr {$index + $at}]}]
                        incr index 7
                    }
                    lappend result {*}[place_via $path $vias $next $x $y $orient $array]
                    set metals [lsort -unique [lmap shape [dict get $vias $next] {lindex $shape 0}]]
                    set at [lsearch -exact $metals $layer]
                    if {[llength $metals] == 2 && $at >= 0} {
                        set layer [lindex $metals [expr {1 - $at}]]
                    }
                } else {
                    break
                }
            }
            continue
        }
        if {$token eq "VIA" && [lindex $tokens [expr {$index - 1}]] eq "+"} {
            set name [lindex $tokens [incr index]]
            incr index
            set orient N
            if {[lindex $tokens $index] in $orients} {
                set orient [lindex $tokens $index]
                incr index
            }
            while {[lindex $tokens $index] eq "("} {
                set x [lindex $tokens [expr {$index + 1}]]
                set y [lindex $tokens [expr {$index + 2}]]
                lappend result {*}[place_via $path $vias $name $x $y $orient]
                set index [expr {[lsearch -exact -start $index $tokens ")"] + 1}]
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
