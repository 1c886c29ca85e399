namespace eval pinplan::lef {}

# Technology: database units, the direction of each routing layer and the
# metal shapes of each via in DBU
proc pinplan::lef::read_tech {path} {
    set units 1000
    set layers {}
    set layer {}
    set via {}
    set via_bodies {}
    foreach line [split [pinplan::read_text $path] "\n"] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$via ne ""} {
            if {$line eq "END $via"} {
                set via {}
            } else {
                dict append via_bodies $via "$line\n"
            }
        } elseif {[regexp {^DATABASE\s+MICRONS\s+(\d+)} $line -> value]} {
            set units $value
        } elseif {$layer eq "" && [regexp {^VIA\s+(\S+)} $line -> via]} {
            dict set via_bodies $via {}
        } elseif {$layer eq "" && [regexp {^LAYER\s+(\S+)$} $line -> layer]} {
            set entry [dict create type {} direction {} width 0 spacing 0]
        } elseif {$layer ne "" && $line eq "END $layer"} {
            if {[dict get $entry type] eq "ROUTING"} {
                dict set layers $layer $entry
            }
            set layer {}
        } elseif {$layer ne ""} {
            if {[regexp {^TYPE\s+(\S+)\s*;} $line -> type]} {
                dict set entry type $type
            } elseif {[regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
                dict set entry direction [string tolower $direction]
            } elseif {[regexp {^WIDTH\s+([\d.]+)\s*;} $line -> width]} {
                dict set entry width $width
            } elseif {[regexp {^SPACING\s+([\d.]+)\s*;} $line -> spacing] && [dict get $entry spacing] == 0} {
                dict set entry spacing $spacing
            }
        }
    }

    set vias {}
    dict for {name body} $via_bodies {
        dict set vias $name [via_shapes "$path: via $name" $body $units $layers]
    }
    return [dict create units $units layers $layers vias $vias]
}

# Metal shapes of one LEF via, given as LAYER and RECT or POLYGON
# statements or as a generated via
proc pinplan::lef::via_shapes {what body units layers} {
    set shapes {}
    set rule {}
    set layer {}
    foreach statement [split $body ";"] {
        set words [regexp -all -inline {\S+} $statement]
        set keyword [lindex $words 0]
        if {[lindex $words 1] eq "MASK"} {
            set words [lreplace $words 1 2]
        }
        set numbers {}
        if {$keyword in {RECT POLYGON CUTSIZE CUTSPACING ORIGIN ENCLOSURE OFFSET}} {
            set numbers [lmap value [lrange $words 1 end] {
                if {![string is double -strict $value]} {
                    pinplan::refuse "$what: $keyword has a value $value that is not a number"
                }
                pinplan::to_dbu $value $units
            }]
        }
        switch -exact -- $keyword {
            LAYER { set layer [lindex $words 1] }
            RECT - POLYGON {
                if {![dict exists $layers $layer]} continue
                set xs [lmap {x y} $numbers {set x}]
                set ys [lmap {x y} $numbers {set y}]
                lappend shapes [list $layer [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
            }
            LAYERS { dict set rule LAYERS [lrange $words 1 3] }
            CUTSIZE - CUTSPACING - ORIGIN - ENCLOSURE - OFFSET { dict set rule $keyword $numbers }
            ROWCOL { dict set rule ROWCOL [lrange $words 1 2] }
        }
    }
    if {[dict size $rule]} {
        return [pinplan::def::generated_via $what $rule]
    }
    return $shapes
}

# Macros of a LEF file: size, class, pins with direction, use and shapes,
# and obstruction rectangles by layer, all in microns
proc pinplan::lef::read_macros {path} {
    set macros {}
    set name {}
    foreach line [split [pinplan::read_text $path] "\n"] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$name eq ""} {
            if {[regexp {^MACRO\s+(\S+)$} $line -> name]} {
                set body {}
            }
            continue
        }
        if {$line eq "END $name"} {
            dict set macros $name [parse_macro $name $body]
            set name {}
            continue
        }
        lappend body $line
    }
    return $macros
}

proc pinplan::lef::parse_macro {name lines} {
    set macro [dict create class {} width 0 height 0 pins {} obstructions {} pin_order {}]
    set block {}
    set block_lines {}
    foreach line $lines {
        if {$block eq ""} {
            if {[regexp {^CLASS\s+([^;]+?)\s*;} $line -> class]} {
                dict set macro class $class
            } elseif {[regexp {^SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)} $line -> width height]} {
                dict set macro width $width
                dict set macro height $height
            } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
                set block pin
                set block_lines {}
            } elseif {$line eq "OBS"} {
                set block obs
                set block_lines {}
            }
            continue
        }
        if {$block eq "pin" && $line eq "END $pin"} {
            set direction input
            set use signal
            foreach entry $block_lines {
                regexp {^DIRECTION\s+(\S+)} $entry -> direction
                regexp {^USE\s+(\S+)} $entry -> use
            }
            set name [unescape $pin]
            dict set macro pins $name [dict create direction [string tolower $direction] \
                use [string tolower $use] shapes [shapes [join $block_lines "\n"]]]
            dict lappend macro pin_order $name
            set block {}
            continue
        }
        if {$block eq "obs" && $line eq "END"} {
            dict set macro obstructions [shapes [join $block_lines "\n"]]
            set block {}
            continue
        }
        lappend block_lines $line
    }
    return $macro
}

# Rectangles by layer as {layer {x1 y1 x2 y2}} pairs
proc pinplan::lef::shapes {body} {
    set result {}
    set layer {}
    foreach line [split $body "\n;"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} {
            lappend result [list $layer [list $x1 $y1 $x2 $y2]]
        }
    }
    return $result
}

# A name as the netlist spells it.  write_abstract_lef escapes the bus
# brackets of ports that the netlist declares one bit at a time.
proc pinplan::lef::unescape {name} {
    return [string map {\\\[ \[ \\\] \] \\/ /} $name]
}

# Text pieces of a master abstract: everything before the first PIN, each
# PIN block by name, the name as written, and everything after the last PIN
# block
proc pinplan::lef::pieces {path macro_name} {
    set text [pinplan::read_text $path]
    set lines [split $text "\n"]
    set head {}
    set blocks {}
    set written {}
    set order {}
    set tail {}
    set state head
    set in_macro 0
    foreach line $lines {
        set trimmed [string trim $line]
        switch -- $state {
            head {
                if {[regexp "^MACRO\\s+$macro_name\$" $trimmed]} { set in_macro 1 }
                if {$in_macro && [regexp {^PIN\s+(\S+)$} $trimmed -> pin]} {
                    set state pin
                    set block [list $line]
                } else {
                    lappend head $line
                }
            }
            pin {
                lappend block $line
                if {$trimmed eq "END $pin"} {
                    dict set blocks [unescape $pin] [join $block "\n"]
                    dict set written [unescape $pin] $pin
                    lappend order [unescape $pin]
                    set state between
                }
            }
            between {
                if {[regexp {^PIN\s+(\S+)$} $trimmed -> pin]} {
                    set state pin
                    set block [list $line]
                } elseif {$trimmed eq ""} {
                } else {
                    lappend tail $line
                    set state tail
                }
            }
            tail {
                lappend tail $line
            }
        }
    }
    return [dict create head [join $head "\n"] blocks $blocks written $written order $order \
        tail [join $tail "\n"]]
}
