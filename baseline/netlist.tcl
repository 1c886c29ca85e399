# Structural Verilog reader for the baseline scripts
namespace eval netlist {}

proc netlist::strip {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    return $text
}

proc netlist::range_bits {name range} {
    if {$range eq ""} {
        return [list $name]
    }
    if {![regexp {^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$} $range -> msb lsb]} {
        error "unsupported range $range of $name"
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Identifier without its escape
proc netlist::identifier {token} {
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    return $token
}

proc netlist::declarations {statement nets_var} {
    upvar $nets_var nets
    set found {}
    if {![regexp {^(input|output|inout|wire)\s+(?:wire\s+)?(?:signed\s+)?(\[[^\]]*\])?\s*(.*)$} $statement -> kind range names]} {
        return ""
    }
    foreach name [split $names ,] {
        set name [string trim $name]
        if {$name eq ""} continue
        if {[string index $name 0] ne "\\" && ![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
            error "unsupported declaration '$statement'"
        }
        set name [identifier $name]
        set bits [range_bits $name [string map {" " ""} $range]]
        dict set nets $name $bits
        lappend found [list $kind $name $bits]
    }
    return $found
}

# Bits of one connection expression, msb first
proc netlist::expression_bits {expression nets} {
    set expression [string trim $expression]
    if {$expression eq ""} {
        return {}
    }
    if {[string index $expression 0] eq "\{"} {
        if {[string index $expression end] ne "\}"} {
            error "unsupported connection '$expression'"
        }
        set bits {}
        foreach part [split [string range $expression 1 end-1] ,] {
            lappend bits {*}[expression_bits $part $nets]
        }
        return $bits
    }
    if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$} $expression -> name first last]} {
        set name [identifier $name]
        if {![dict exists $nets $name]} {
            error "connection to undeclared net $name"
        }
        if {$first eq ""} {
            return [dict get $nets $name]
        }
        if {$last eq ""} {
            set last $first
        }
        set step [expr {$first >= $last ? -1 : 1}]
        set bits {}
        for {set i $first} {$i != $last + $step} {incr i $step} {
            if {"$name\[$i\]" ni [dict get $nets $name]} {
                error "bit $i of $name is not declared"
            }
            lappend bits "$name\[$i\]"
        }
        return $bits
    }
    error "unsupported connection '$expression'"
}

# One module as a dict of ports ({name direction bits} in header order), nets
# (name -> bits) and instances ({name cell {port bits}}). A bit is "name" or
# "name[i]", as odb names bus bits, and connections list bits msb first. In
# ports_only mode the body is read for declarations only, which is enough for
# a large gate netlist.
proc netlist::read_module {text module {mode full}} {
    set text [strip $text]
    if {![regexp -indices "module\\s+[string map {\\ \\\\} $module]\\s*(?:#\\s*\\(\[^;\]*?\\)\\s*)?\\(" $text header]} {
        error "no module $module"
    }
    set header_end [lindex $header 1]
    set close [string first ")" $text $header_end]
    set body_end [string first "endmodule" $text $header_end]
    if {$close < 0 || $body_end < 0 || $close > $body_end} {
        error "module $module has no complete header"
    }
    set port_text [string range $text [expr {$header_end + 1}] [expr {$close - 1}]]
    set body [string range $text [expr {$close + 1}] [expr {$body_end - 1}]]
    regsub {^\s*;} $body "" body

    set nets {}
    set directions {}
    set order {}

    # ANSI header: declarations in the port list
    if {[regexp {^\s*(input|output|inout)\M} $port_text]} {
        set current ""
        foreach item [split $port_text ,] {
            set item [string trim $item]
            if {[regexp {^(input|output|inout)\M} $item]} {
                set current [regexp -inline {^(?:input|output|inout)\s+(?:wire\s+)?(?:signed\s+)?(?:\[[^\]]*\])?\s*} $item]
                set statement $item
            } else {
                set statement "$current $item"
            }
            foreach declaration [declarations [string trim $statement] nets] {
                lassign $declaration kind name bits
                dict set directions $name $kind
                lappend order $name
            }
        }
    } else {
        foreach name [split $port_text ,] {
            set name [identifier [string trim $name]]
            if {$name ne ""} {
                lappend order $name
            }
        }
    }

    set instances {}
    foreach statement [split $body ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq ""} continue
        if {[regexp {^(input|output|inout|wire)\M} $statement]} {
            foreach declaration [declarations $statement nets] {
                lassign $declaration kind name bits
                if {$kind ne "wire"} {
                    dict set directions $name $kind
                }
            }
            continue
        }
        if {$mode eq "ports_only"} continue
        if {[regexp {^(assign|supply0|supply1|tri|reg|parameter|localparam)\M} $statement keyword]} {
            error "unsupported statement '$keyword' in module $module"
        }
        lappend instances $statement
    }

    set ports {}
    foreach name $order {
        if {![dict exists $directions $name]} {
            error "port $name of $module has no direction"
        }
        set direction [dict get {input in output out inout inout} [dict get $directions $name]]
        lappend ports [list $name $direction [dict get $nets $name]]
    }

    set parsed {}
    foreach statement $instances {
        # Parameter values are dropped
        if {[regexp -indices {^\S+\s*#\s*\(} $statement open]} {
            set depth 0
            for {set i [lindex $open 1]} {$i < [string length $statement]} {incr i} {
                switch -- [string index $statement $i] {
                    "(" {incr depth}
                    ")" {incr depth -1}
                }
                if {$depth == 0} break
            }
            set statement "[lindex [split $statement] 0] [string range $statement [expr {$i + 1}] end]"
        }
        if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name connection_text]} {
            error "unreadable statement '[string range $statement 0 80]' in module $module"
        }
        set connections {}
        set connection_text [string trim $connection_text]
        while {$connection_text ne ""} {
            if {![regexp {^\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)\s*(?:,\s*)?(.*)$} $connection_text -> port expression connection_text]} {
                error "instance [identifier $name] of module $module connects ports by position or in an unreadable way"
            }
            dict set connections [identifier $port] [expression_bits $expression $nets]
        }
        lappend parsed [list [identifier $name] [identifier $cell] $connections]
    }

    return [dict create ports $ports nets $nets instances $parsed]
}

proc netlist::read_file {path module {mode full}} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [read_module $text $module $mode]
}

# Base name and index of a bit name, index "" for a scalar
proc netlist::split_bit {bit} {
    if {[regexp {^(.*)\[(\d+)\]$} $bit -> base index]} {
        return [list $base $index]
    }
    return [list $bit ""]
}

# Declaration range of some indices
proc netlist::range_of {indices} {
    if {[lindex $indices 0] eq ""} {
        return ""
    }
    set sorted [lsort -integer $indices]
    return "\[[lindex $sorted end]:[lindex $sorted 0]\]"
}

# Connection expression for a list of net bits, msb first
proc netlist::expression {bits} {
    set bases {}
    set indices {}
    foreach bit $bits {
        lassign [split_bit $bit] base index
        lappend bases $base
        lappend indices $index
    }
    set base [lindex $bases 0]
    if {[llength [lsort -unique $bases]] == 1} {
        if {[llength $bits] == 1} {
            return $bit
        }
        if {"" ni $indices} {
            set contiguous 1
            for {set i 1} {$i < [llength $indices]} {incr i} {
                if {[lindex $indices $i] != [lindex $indices [expr {$i - 1}]] - 1} {
                    set contiguous 0
                    break
                }
            }
            if {$contiguous} {
                return "$base\[[lindex $indices 0]:[lindex $indices end]\]"
            }
        }
    }
    return "\{[join $bits {, }]\}"
}
