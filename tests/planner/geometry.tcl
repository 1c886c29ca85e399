# Orientation transforms of points and sides
source [file join [file dirname [info script]] common.tcl]
load_planner

set width 17280
set height 8640
set core {width 17280 height 8640}

# Points

set expected_points {
    R0   {1000 2000}
    MX   {1000 6640}
    MY   {16280 2000}
    R180 {16280 6640}
    N    {1000 2000}
    FS   {1000 6640}
    FN   {16280 2000}
    S    {16280 6640}
}
foreach {orient point} $expected_points {
    test "point $orient" {
        expect [pinplan::geom::point $orient $width $height 1000 2000] $point "point (1000, 2000) under $orient"
    }
}

test "point corners" {
    expect [pinplan::geom::point MX $width $height 0 0] {0 8640} "MX of the origin"
    expect [pinplan::geom::point MY $width $height 0 0] {17280 0} "MY of the origin"
    expect [pinplan::geom::point R180 $width $height $width $height] {0 0} "R180 of the far corner"
}

test "point is its own inverse" {
    foreach orient {R0 MX MY R180} {
        foreach point {{0 0} {24 8616} {17256 4344} {9000 100}} {
            set there [pinplan::geom::point $orient $width $height {*}$point]
            expect [pinplan::geom::point $orient $width $height {*}$there] $point "$orient twice on {$point}"
        }
    }
}

test "point refuses rotations" {
    foreach orient {R90 R270 E W FE FW MXR90 MYR90} {
        expect_error {pinplan::geom::point $orient $width $height 1000 2000} "not supported" "point under $orient"
    }
}

# Sides

set expected_sides {
    R0   {N N E E S S W W}
    MX   {N S E E S N W W}
    MY   {N N E W S S W E}
    R180 {N S E W S N W E}
    FS   {N S E E S N W W}
    FN   {N N E W S S W E}
    S    {N S E W S N W E}
}
foreach {orient mapping} $expected_sides {
    test "side $orient" {
        foreach {side chip_side} $mapping {
            expect [pinplan::geom::side $orient $side] $chip_side "master side $side under $orient"
            expect [pinplan::geom::side $orient $chip_side] $side "chip side $chip_side mapped back under $orient"
        }
    }
}

test "side refuses rotations" {
    foreach orient {R90 E FW MXR90} {
        expect_error {pinplan::geom::side $orient N} "not supported" "side under $orient"
    }
}

# Master and chip coordinates

set placements {
    {c0 {master core x 0 y 8640 orient MX}}       S 1000  {N 1000}
    {c0 {master core x 0 y 8640 orient MX}}       E 1000  {E 16280}
    {c0 {master core x 0 y 8640 orient MX}}       N 5000  {S 5000}
    {c1 {master core x 17280 y 0 orient MY}}      N 1000  {N 33560}
    {c1 {master core x 17280 y 0 orient MY}}      W 2000  {E 2000}
    {c2 {master core x 17280 y 8640 orient R180}} N 1000  {S 33560}
    {c2 {master core x 17280 y 8640 orient R180}} E 2000  {W 15280}
    {c3 {master core x 17280 y 8640 orient R0}}   W 500   {W 9140}
    {c3 {master core x 17280 y 8640 orient R0}}   S 24    {S 17304}
    {c4 {master core x 0 y 0 orient FS}}          W 24    {W 8616}
}
foreach {named side offset chip} $placements {
    lassign $named name instance
    set orient [dict get $instance orient]
    test "to_chip $name $orient $side $offset" {
        expect [pinplan::geom::to_chip $instance $core $side $offset] $chip "$side $offset of $name"
    }
    test "to_master $name $orient $chip" {
        expect [pinplan::geom::to_master $instance $core {*}$chip] [list $side $offset] "chip $chip of $name"
    }
}

test "to_chip refuses rotations" {
    expect_error {pinplan::geom::to_chip {master core x 0 y 0 orient R90} $core N 1000} "not supported" \
        "to_chip of an R90 instance"
}

finish
