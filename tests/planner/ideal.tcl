# Ideal crossings on the segments of a chosen path
source [file join [file dirname [info script]] common.tcl]
load_planner

lassign [reduced_floorplan] masters instances die segments

proc vertical {at from to} {
    return [dict create a w a_side E b e b_side W axis y at $at from $from to $to self 0]
}

proc horizontal {at from to} {
    return [dict create a s a_side N b n b_side S axis x at $at from $from to $to self 0]
}

test "crossing example" {
    expect [pinplan::ideal::crossings {1000 1000} {9000 5000} [list [vertical 5000 0 8640]]] {3000} "ideal"
}

test "crossing of a horizontal edge" {
    expect [pinplan::ideal::crossings {1000 1000} {5000 9000} [list [horizontal 5000 0 8640]]] {3000} "ideal"
}

test "line that misses the edge takes the sink" {
    expect [pinplan::ideal::crossings {1000 1000} {3000 5000} [list [vertical 5000 0 8640]]] {5000} "ideal"
    expect [pinplan::ideal::crossings {1000 1000} {3000 5000} [list [vertical 5000 0 8640]] {{0 4000}}] {4000} \
        "clipped ideal"
}

test "crossing clipped to the span" {
    expect [pinplan::ideal::crossings {1000 1000} {9000 5000} [list [vertical 5000 0 8640]] {{3500 8140}}] {3500} \
        "ideal below the span"
}

# Diagonal link from s1 to s0. The straight line crosses into c1, but a free
# core channel sends the path through c0, and every ideal must lie on c0's two
# segments.

set from {8140 2000}
set to {11640 9140}

test "diagonal link ideals on the chosen path" {
    set path [pinplan::route::path $masters $instances $segments s1 s0 -from_point $from -to_point $to \
        -channels {{core S E {}}}]
    expect [dict get $path segments] {8 1} "segments of the path"
    set used {}
    foreach index [dict get $path segments] {
        lappend used [lindex $segments $index]
    }
    set ideals [pinplan::ideal::crossings $from $to $used {{500 8140} {8700 16780}}]
    expect $ideals {8140 8711} "ideals on s1/c0 and c0/s0"
}

test "diagonal link ideals with full spans" {
    set used [list [lindex $segments 8] [lindex $segments 1]]
    set ideals [pinplan::ideal::crossings $from $to $used]
    expect $ideals {8640 8640} "ideals on s1/c0 and c0/s0"
    foreach ideal $ideals segment $used {
        expect_true {$ideal >= [dict get $segment from] && $ideal <= [dict get $segment to]} \
            "ideal $ideal off its segment"
    }
}

test "three segments in path order" {
    set used [list [vertical 8640 0 8640] [horizontal 8640 8640 17280] [vertical 17280 8640 17280]]
    expect [pinplan::ideal::crossings {4320 4320} {21600 12960} $used] {6480 12960 10800} "ideals"
}

finish
