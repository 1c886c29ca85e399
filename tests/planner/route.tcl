# Routes over the tile graph of two rows of two
source [file join [file dirname [info script]] common.tcl]
load_planner

lassign [reduced_floorplan] masters instances die segments

proc expect_path {path hops indices cost} {
    expect [dict get $path hops] $hops "hops"
    expect [dict get $path segments] $indices "segments"
    expect [dict get $path cost] $cost "cost"
}

# A chain link from s1 to s0 whose direct line bends through c1
set ends {-from_point {8140 2000} -to_point {11640 9140}}
set via_c0 {{s1 {} S} {c0 S E} {s0 W {}}}
set via_c1 {{s1 {} E} {c1 W S} {s0 S {}}}

test "shortest path pays a new channel" {
    set path [pinplan::route::path $masters $instances $segments s1 s0 {*}$ends]
    expect_path $path $via_c1 {9 3} [expr {13280 + 200000}]
}

test "free channel of the master wins" {
    set path [pinplan::route::path $masters $instances $segments s1 s0 {*}$ends -channels {{core S E {}}}]
    expect_path $path $via_c0 {8 1} 25920
}

test "busy channel is not reused" {
    set path [pinplan::route::path $masters $instances $segments s1 s0 {*}$ends -channels {{core S E {c0}}}]
    expect_path $path $via_c1 {9 3} [expr {13280 + 200000}]
}

test "channel cost option" {
    set path [pinplan::route::path $masters $instances $segments s1 s0 {*}$ends -channel_cost 5000]
    expect_path $path $via_c1 {9 3} [expr {13280 + 5000}]
}

test "segment fill cost" {
    set path [pinplan::route::path $masters $instances $segments s1 s0 {*}$ends -channels {{core S E {}}} \
        -load {8 {1 4}}]
    expect_path $path $via_c0 {8 1} [expr {25920 + 20000 * 2 / 4}]
}

test "full segment is not crossed" {
    set path [pinplan::route::path $masters $instances $segments s1 s0 {*}$ends -channels {{core S E {}}} \
        -load {8 {3 3}}]
    expect_path $path $via_c1 {9 3} [expr {13280 + 200000}]
}

test "port side bounds the path" {
    set path [pinplan::route::path $masters $instances $segments s1 s0 {*}$ends -from_side S]
    expect_path $path $via_c0 {8 1} [expr {25920 + 200000}]
    set path [pinplan::route::path $masters $instances $segments s1 s0 {*}$ends -to_side W]
    expect_path $path $via_c0 {8 1} [expr {25920 + 200000}]
}

test "equal paths break ties by instance names" {
    set path [pinplan::route::path $masters $instances $segments s1 s0]
    expect_path $path $via_c0 {8 1} [expr {17280 + 200000}]
}

test "chip port to a tile" {
    set path [pinplan::route::path $masters $instances $segments die s0 -to_point {16000 17000}]
    expect_path $path {{s0 N {}}} {6} 3320
}

test "no route on a boundary side" {
    expect_error {pinplan::route::path $masters $instances $segments s1 s0 -from_side W} "no route" \
        "a link leaving s1 on its die-boundary side"
}

finish
