namespace eval pinplan::verilog {}

proc pinplan::verilog::tokens {text} {
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text
    return [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S} $text]
}

# Identifiers are kept without the escape, so "\a[3] " and the bit a[3]
# of a bus differ only in how they are recorded: an escaped name is one
# scalar net.
proc pinplan::verilog::name {token} {
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    return $token
}

proc pinplan::verilog::read {path} {
    set tokens [tokens [pinplan::read_text $path]]
    set modules {}
    set count [llength $tokens]
    set index 0
    while {$index < $count} {
        if {[lindex $tokens $index] eq "module"} {
            set module [parse_module $tokens index $path]
            dict set modules [dict get $module name] $module
        } else {
            incr index
        }
    }
    return $modules
}

proc pinplan::verilog::expect {tokens index_name expected path} {
    upvar 1 $index_name index
    set token [lindex $tokens $index]
    if {$token ne $expected} {
        pinplan::refuse "$path: expected \"$expected\" but found \"$token\""
    }
    incr index
}

proc pinplan::verilog::range_of {tokens index_name} {
    upvar 1 $index_name index
    if {[lindex $tokens $index] ne "\["} {
        return {}
    }
    set msb [lindex $tokens [expr {$index + 1}]]
    set lsb [lindex $tokens [expr {$index + 3}]]
    incr index 5
    return [list $msb $lsb]
}

proc pinplan::verilog::parse_module {tokens index_name path} {
    upvar 1 $index_name index
    incr index
    set name [name [lindex $tokens $index]]
    incr index
    set module [dict create name $name ports {} decls {} assigns {} instances {} path $path]
    if {[lindex $tokens $index] eq "#"} {
        pinplan::refuse "$path: module $name has parameters, a gate netlist is expected"
    }

    # Port list, plain or with declarations
    if {[lindex $tokens $index] eq "("} {
        incr index
        set direction {}
        set range {}
        while {[lindex $tokens $index] ne ")"} {
            set token [lindex $tokens $index]
            if {$token in {input output inout}} {
                set direction $token
                incr index
                while {[lindex $tokens $index] in {wire reg logic signed}} { incr index }
                set range [range_of $tokens index]
                continue
            }
            if {$token eq ","} {
                incr index
                continue
            }
            set port [name $token]
            dict lappend module ports $port
            if {$direction ne ""} {
                dict set module decls $port [list $direction $range]
            }
            incr index
        }
        incr index
    }
    expect $tokens index ";" $path

    set count [llength $tokens]
    while {$index < $count} {
        set token [lindex $tokens $index]
        switch -exact -- $token {
            endmodule {
                incr index
                return [bused_ports $module]
            }
            input - output - inout - wire - reg - tri {
                incr index
                while {[lindex $tokens $index] in {wire reg logic signed}} { incr index }
                set range [range_of $tokens index]
                while {[lindex $tokens $index] ne ";"} {
                    set item [lindex $tokens $index]
                    if {$item eq ","} {
                        incr index
                        continue
                    }
                    if {$item eq "="} {
                        pinplan::refuse "$path: module $name: a net declaration with an assignment is not supported"
                    }
                    set net [name $item]
                    if {$token in {wire reg tri}} {
                        if {![dict exists $module decls $net]} {
                            dict set module decls $net [list wire $range]
                        }
                    } else {
                        dict set module decls $net [list $token $range]
                    }
                    incr index
                }
                incr index
            }
            assign {
                set end [lsearch -exact -start $index $tokens ";"]
                set statement [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
                set equal [lsearch -exact $statement "="]
                dict lappend module assigns [list [lrange $statement 0 [expr {$equal - 1}]] \
                    [lrange $statement [expr {$equal + 1}] end]]
                set index [expr {$end + 1}]
            }
            default {
                # Instance: CELL NAME ( .port ( expr ) , ... ) ;
                set cell [name $token]
                incr index
                # Parameter overrides are kept as text: the netlist of the
                # master must already be the one built with them.
                set parameters {}
                if {[lindex $tokens $index] eq "#"} {
                    incr index 2
                    set depth 1
                    while {$depth > 0} {
                        set item [lindex $tokens $index]
                        if {$item eq "("} { incr depth }
                        if {$item eq ")"} { incr depth -1 }
                        if {$depth > 0} { lappend parameters $item }
                        incr index
                    }
                }
                set instance [name [lindex $tokens $index]]
                incr index
                expect $tokens index "(" $path
                set connections {}
                while {[lindex $tokens $index] ne ")"} {
                    if {[lindex $tokens $index] eq ","} {
                        incr index
                        continue
                    }
                    if {[lindex $tokens $index] ne "."} {
                        pinplan::refuse "$path: instance $instance of $cell connects by order, only named connections are supported"
                    }
                    set port [name [lindex $tokens [expr {$index + 1}]]]
                    incr index 2
                    expect $tokens index "(" $path
                    set depth 1
                    set expression {}
                    while {$depth > 0} {
                        set item [lindex $tokens $index]
                        if {$item eq "("} { incr depth }
                        if {$item eq ")"} { incr depth -1 }
                        if {$depth > 0} { lappend expression $item }
                        incr index
                    }
                    lappend connections [list $port $expression]
                }
                incr index
                expect $tokens index ";" $path
                dict lappend module instances [list $cell $instance $connections [join $parameters {}]]
            }
        }
    }
    pinplan::refuse "$path: module $name has no endmodule"
}

# A synthesized netlist may declare each bit of a bus port as its own
# escaped name, such as "\addr[3] ".  The bus is declared as well, so that a
# connection to the whole port finds its bits.
proc pinplan::verilog::bused_ports {module} {
    set decls [dict get $module decls]
    set buses {}
    foreach port [dict get $module ports] {
        if {![dict exists $decls $port] || ![regexp {^(.*)\[(\d+)\]$} $port -> base bit]
            || [dict exists $decls $base]} continue
        dict lappend buses $base $bit
        dict set directions $base [lindex [dict get $decls $port] 0]
    }
    dict for {base indices} $buses {
        set low [tcl::mathfunc::min {*}$indices]
        set high [tcl::mathfunc::max {*}$indices]
        if {[llength [lsort -unique $indices]] != $high - $low + 1} continue
        dict set decls $base [list [dict get $directions $base] [list $high $low]]
    }
    dict set module decls $decls
    return $module
}

# Bits of a declared name, most significant first
proc pinplan::verilog::bits {decls net} {
    if {[dict exists $decls $net]} {
        set range [lindex [dict get $decls $net] 1]
        if {$range ne ""} {
            lassign $range msb lsb
            set result {}
            set step [expr {$msb >= $lsb ? -1 : 1}]
            for {set bit $msb} {1} {incr bit $step} {
                lappend result "$net\[$bit\]"
                if {$bit == $lsb} break
            }
            return $result
        }
    }
    return [list $net]
}

# Bits of a connection expression, most significant first; a constant bit
# is returned as "const:<value>"
proc pinplan::verilog::expression_bits {decls expression path} {
    set result {}
    set index 0
    set count [llength $expression]
    while {$index < $count} {
        set token [lindex $expression $index]
        if {$token in {"\{" "\}" ","}} {
            incr index
            continue
        }
        if {[regexp {^\d*'} $token] || [string is integer -strict $token]} {
            lappend result "const:$token"
            incr index
            continue
        }
        set net [name $token]
        incr index
        if {[lindex $expression $index] eq "\["} {
            set first [lindex $expression [expr {$index + 1}]]
            if {[lindex $expression [expr {$index + 2}]] eq ":"} {
                set second [lindex $expression [expr {$index + 3}]]
                set step [expr {$first >= $second ? -1 : 1}]
                for {set bit $first} {1} {incr bit $step} {
                    lappend result "$net\[$bit\]"
                    if {$bit == $second} break
                }
                incr index 5
            } else {
                lappend result "$net\[$first\]"
                incr index 3
            }
            continue
        }
        lappend result {*}[bits $decls $net]
    }
    return $result
}

# Ports of a module as a dict of bit name to direction, in declaration order
proc pinplan::verilog::port_bits {module} {
    set result [dict create]
    set decls [dict get $module decls]
    foreach port [dict get $module ports] {
        if {![dict exists $decls $port]} {
            pinplan::refuse "[dict get $module path]: port $port of module [dict get $module name] has no direction"
        }
        set direction [lindex [dict get $decls $port] 0]
        foreach bit [bits $decls $port] {
            dict set result $bit $direction
        }
    }
    return $result
}

proc pinplan::verilog::escape {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# A bit name as written in an expression: bits of a declared bus keep their
# select, any other name is escaped when it needs to be
proc pinplan::verilog::reference {name buses} {
    lassign [pinplan::split_bit $name] base index
    if {$index ne "" && [dict exists $buses $base]} {
        return "[escape $base]\[$index\]"
    }
    return [escape $name]
}
