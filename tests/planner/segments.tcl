# Segments of small floorplans
source [file join [file dirname [info script]] common.tcl]
load_planner

lassign [reduced_floorplan] masters instances die expected

test "segments of two rows of two" {
    set segments [pinplan::topo::segments $die $masters $instances]
    expect [llength $segments] [llength $expected] "segment count"
    set index 0
    foreach actual $segments wanted $expected {
        expect_segment $actual $wanted "segment $index"
        incr index
    }
}

# Tiles facing themselves

set square {core {width 8640 height 8640}}

test "R0 beside MY faces itself" {
    set instances {c0 {master core x 0 y 0 orient R0} c1 {master core x 8640 y 0 orient MY}}
    set segments [pinplan::topo::segments {0 0 17280 8640} $square $instances]
    expect [llength $segments] 7 "segment count"
    expect_segment [lindex $segments 1] {a c0 a_side E b c1 b_side W axis y at 8640 from 0 to 8640 self 1} \
        "abutment"
}

test "R0 above MX faces itself" {
    set instances {c0 {master core x 0 y 8640 orient R0} c1 {master core x 0 y 0 orient MX}}
    set segments [pinplan::topo::segments {0 0 8640 17280} $square $instances]
    set found 0
    foreach segment $segments {
        if {[dict get $segment b] ne ""} {
            expect_segment $segment {a c1 a_side N b c0 b_side S axis x at 8640 from 0 to 8640 self 1} "abutment"
            incr found
        }
    }
    expect $found 1 "abutment count"
}

test "R0 beside R0 does not face itself" {
    set instances {c0 {master core x 0 y 0 orient R0} c1 {master core x 8640 y 0 orient R0}}
    set segments [pinplan::topo::segments {0 0 17280 8640} $square $instances]
    expect_segment [lindex $segments 1] {a c0 a_side E b c1 b_side W axis y at 8640 from 0 to 8640 self 0} \
        "abutment"
}

# One side against two tiles

test "side split between two neighbours" {
    set masters {tall {width 8640 height 17280} core {width 8640 height 8640}}
    set instances {
        t0 {master tall x 0 y 0 orient R0}
        c0 {master core x 8640 y 0 orient R0}
        c1 {master core x 8640 y 8640 orient MX}
    }
    set segments [pinplan::topo::segments {0 0 17280 17280} $masters $instances]
    set east {}
    foreach segment $segments {
        if {[dict get $segment a] eq "t0" && [dict get $segment a_side] eq "E"} {
            lappend east $segment
        }
    }
    expect [llength $east] 2 "segments on the E side of t0"
    expect_segment [lindex $east 0] {a t0 a_side E b c0 b_side W axis y at 8640 from 0 to 8640 self 0} "lower"
    expect_segment [lindex $east 1] {a t0 a_side E b c1 b_side W axis y at 8640 from 8640 to 17280 self 0} "upper"
    set order {}
    foreach segment $segments {
        lappend order [list [dict get $segment a] [dict get $segment a_side] [dict get $segment from]]
    }
    expect [lsearch -all -inline $order {c0 N *}] {{c0 N 8640}} "abutment of c0 and c1"
}

# Refusals

set pair_masters {core {width 8640 height 8640}}

test "overlap refused" {
    set instances {c0 {master core x 0 y 0 orient R0} c1 {master core x 6912 y 0 orient R0}}
    expect_error {pinplan::topo::segments {0 0 15552 8640} $pair_masters $instances} "overlap" "overlapping tiles"
}

test "gap refused" {
    set instances {c0 {master core x 0 y 0 orient R0} c1 {master core x 10368 y 0 orient R0}}
    expect_error {pinplan::topo::segments {0 0 19008 8640} $pair_masters $instances} "gap" "tiles with a gap"
}

test "outside die refused" {
    set instances {c0 {master core x 0 y 0 orient R0} c1 {master core x 8640 y 0 orient R0}}
    expect_error {pinplan::topo::segments {0 0 12960 8640} $pair_masters $instances} "outside die" \
        "tile past the die"
}

finish
