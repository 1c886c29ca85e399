# Site classes of small arrangements with mirrored copies
source [file join [file dirname [info script]] common.tcl]
load_planner

proc sites_on {masters sides layer} {
    set sites {}
    foreach master $masters {
        foreach side $sides {
            for {set k 0} {$k < 180} {incr k} {
                lappend sites [list $master $side $layer [expr {24 + 48 * $k}]]
            }
        }
    }
    return $sites
}

proc boundary_segment {a side axis at from to} {
    return [dict create a $a a_side $side b {} b_side {} axis $axis at $at from $from to $to self 0]
}

proc class_of {site classes} {
    foreach class $classes {
        if {[lsearch -exact [dict get $class sites] $site] >= 0} {
            return $class
        }
    }
    error "no class holds {$site}"
}

proc expect_class {class expected} {
    set site [lindex [dict get $expected sites] 0]
    expect [dict get $class sites] [dict get $expected sites] "sites of the class of {$site}"
    foreach key {pairs boundary blocked} {
        set wanted {}
        if {[dict exists $expected $key]} {
            set wanted [dict get $expected $key]
        }
        expect [lsort [dict get $class $key]] [lsort $wanted] "$key of the class of {$site}"
    }
    set self 0
    if {[dict exists $expected self]} {
        set self [dict get $expected self]
    }
    expect [dict get $class self] $self "self of the class of {$site}"
}

# Classes cover every site once, in order of their first site
proc expect_partition {classes sites} {
    set seen {}
    set previous {}
    foreach class $classes {
        set members [dict get $class sites]
        if {$members ne [lsort -command compare_sites $members]} {
            error "class members are not sorted: $members"
        }
        if {$previous ne "" && [compare_sites $previous [lindex $members 0]] >= 0} {
            error "classes are not sorted by first site at {[lindex $members 0]}"
        }
        set previous [lindex $members 0]
        foreach site $members {
            if {[dict exists $seen $site]} {
                error "site {$site} is in two classes"
            }
            dict set seen $site 1
        }
    }
    foreach site $sites {
        if {![dict exists $seen $site]} {
            error "site {$site} is in no class"
        }
    }
    expect [dict size $seen] [llength $sites] "sites in classes"
}

# Row of core R0, slice R180 and core MY

set masters {core {width 8640 height 8640} slice {width 8640 height 8640}}
set row {
    c0 {master core x 0 y 0 orient R0}
    s0 {master slice x 8640 y 0 orient R180}
    c1 {master core x 17280 y 0 orient MY}
}
set row_segments [list \
    [boundary_segment c0 N x 8640 0 8640] \
    [dict create a c0 a_side E b s0 b_side W axis y at 8640 from 0 to 8640 self 0] \
    [boundary_segment c0 S x 0 0 8640] \
    [boundary_segment c0 W y 0 0 8640] \
    [boundary_segment c1 N x 8640 17280 25920] \
    [boundary_segment c1 E y 25920 0 8640] \
    [boundary_segment c1 S x 0 17280 25920] \
    [boundary_segment s0 N x 8640 8640 17280] \
    [dict create a s0 a_side E b c1 b_side W axis y at 17280 from 0 to 8640 self 0] \
    [boundary_segment s0 S x 0 8640 17280]]
set row_sites [sites_on {core slice} {E W} M4]

test "classes join two pairs transitively" {
    set classes [pinplan::sites::classes $masters $row $row_segments $row_sites]
    expect_class [class_of {core E M4 24} $classes] {
        sites {{core E M4 24} {slice E M4 8616} {slice W M4 8616}}
        pairs {{c0 {core E M4 24} s0 {slice E M4 8616}} {s0 {slice W M4 8616} c1 {core E M4 24}}}
    }
    expect_class [class_of {core E M4 4344} $classes] {
        sites {{core E M4 4344} {slice E M4 4296} {slice W M4 4296}}
        pairs {{c0 {core E M4 4344} s0 {slice E M4 4296}} {s0 {slice W M4 4296} c1 {core E M4 4344}}}
    }
}

test "classes on the die boundary" {
    set classes [pinplan::sites::classes $masters $row $row_segments $row_sites]
    expect_class [class_of {core W M4 24} $classes] {
        sites {{core W M4 24}}
        boundary {{c0 {core W M4 24}} {c1 {core W M4 24}}}
    }
}

test "classes partition the sites" {
    set classes [pinplan::sites::classes $masters $row $row_segments $row_sites]
    expect_partition $classes $row_sites
    expect [llength $classes] 360 "class count"
}

test "classes with a blocked facing position" {
    set sites [lsearch -all -inline -exact -not $row_sites {slice E M4 8616}]
    set classes [pinplan::sites::classes $masters $row $row_segments $sites]
    expect_class [class_of {core E M4 24} $classes] {
        sites {{core E M4 24} {slice W M4 8616}}
        pairs {{s0 {slice W M4 8616} c1 {core E M4 24}}}
        blocked {{c0 {core E M4 24}}}
    }
}

# Two rows of two, south row MX

lassign [reduced_floorplan] masters reduced die reduced_segments
set reduced_sites [concat [sites_on {core slice} {N S} M5] [sites_on {core slice} {E W} M4]]

test "classes across mirrored rows" {
    set classes [pinplan::sites::classes $masters $reduced $reduced_segments $reduced_sites]
    expect_class [class_of {core S M5 1224} $classes] {
        sites {{core S M5 1224} {slice S M5 1224}}
        pairs {{s1 {slice S M5 1224} c0 {core S M5 1224}} {c1 {core S M5 1224} s0 {slice S M5 1224}}}
    }
    expect_class [class_of {core E M4 1224} $classes] {
        sites {{core E M4 1224} {slice W M4 1224}}
        pairs {{c0 {core E M4 1224} s0 {slice W M4 1224}}}
        boundary {{c1 {core E M4 1224}} {s1 {slice W M4 1224}}}
    }
    expect_class [class_of {core W M4 1224} $classes] {
        sites {{core W M4 1224} {slice E M4 1224}}
        pairs {{s1 {slice E M4 1224} c1 {core W M4 1224}}}
        boundary {{c0 {core W M4 1224}} {s0 {slice E M4 1224}}}
    }
    expect_class [class_of {core N M5 1224} $classes] {
        sites {{core N M5 1224}}
        boundary {{c0 {core N M5 1224}} {c1 {core N M5 1224}}}
    }
    expect_partition $classes $reduced_sites
}

# R0 beside MY

test "self-facing class" {
    set masters {core {width 8640 height 8640}}
    set pair {c0 {master core x 0 y 0 orient R0} c1 {master core x 8640 y 0 orient MY}}
    set segments [list \
        [boundary_segment c0 N x 8640 0 8640] \
        [dict create a c0 a_side E b c1 b_side W axis y at 8640 from 0 to 8640 self 1] \
        [boundary_segment c0 S x 0 0 8640] \
        [boundary_segment c0 W y 0 0 8640] \
        [boundary_segment c1 N x 8640 8640 17280] \
        [boundary_segment c1 E y 17280 0 8640] \
        [boundary_segment c1 S x 0 8640 17280]]
    set classes [pinplan::sites::classes $masters $pair $segments [sites_on core {E W} M4]]
    expect_class [class_of {core E M4 24} $classes] {
        sites {{core E M4 24}}
        pairs {{c0 {core E M4 24} c1 {core E M4 24}}}
        self 1
    }
    expect [dict get [class_of {core W M4 24} $classes] self] 0 "self of a boundary class"
}

finish
