# Supply vias of a floorplan DEF and the tracks that their pads block
source [file join [file dirname [info script]] common.tcl]
load_planner

set fixtures [file join $cases planner_unit vias]
file mkdir $work
set tech_lef [file join $env(FLOW_HOME) platforms asap7 lef asap7_tech_1x_201209.lef]
set tech [pinplan::lef::read_tech $tech_lef]

proc shapes_on {shapes layer} {
    return [lsearch -all -inline -index 0 $shapes $layer]
}

# Via definitions

test "technology LEF vias keep their metal layers" {
    expect [dict get $tech vias VIA45] {{M4 {-23 -12 23 12}} {M5 {-12 -23 12 23}}} "VIA45"
    expect [dict get $tech vias VIA12] {{M1 {-9 -11 9 11}} {M2 {-14 -9 14 9}}} "VIA12"
}

test "generated via with rows, columns, origin and offset" {
    set rule {CUTSIZE {20 10} LAYERS {M5 V5 M6} CUTSPACING {10 20} ENCLOSURE {5 0 0 5}
              ROWCOL {2 3} ORIGIN {100 0} OFFSET {0 10 -10 0}}
    expect [pinplan::def::generated_via test $rule] {{M5 {55 -10 145 30}} {M6 {50 -25 130 25}}} "shapes"
}

test "generated via rounds half sizes outwards" {
    set rule {CUTSIZE {25 24} LAYERS {M4 V4 M5} CUTSPACING {0 0} ENCLOSURE {0 0 0 0}}
    expect [pinplan::def::generated_via test $rule] {{M4 {-13 -12 13 12}} {M5 {-13 -12 13 12}}} "shapes"
}

test "generated via without CUTSIZE is refused" {
    expect_error {pinplan::def::generated_via "via odd" {LAYERS {M4 V4 M5} CUTSPACING {0 0} ENCLOSURE {0 0 0 0}}} \
        "via odd is generated but has no CUTSIZE" "generated_via"
}

test "generated LEF via" {
    set body "VIARULE M5_M4widePWR0p864 ;\nCUTSIZE 0.024 0.024 ;\nLAYERS M4 V4 M5 ;\n"
    append body "CUTSPACING 0.034 0.034 ;\nENCLOSURE 0.004 0 0 0.012 ;\nROWCOL 1 2 ;\n"
    expect [pinplan::lef::via_shapes test $body 1000 [dict get $tech layers]] \
        {{M4 {-45 -12 45 12}} {M5 {-41 -24 41 24}}} "shapes"
}

test "via orientations" {
    set vias {step {{M4 {0 0 40 10}}}}
    foreach {orient rect} {
        N {100 200 140 210}  S {60 190 100 200}  W {90 200 100 240}  E {100 160 110 200}
        FN {60 200 100 210}  FS {100 190 140 200}  FE {90 160 100 200}  FW {100 200 110 240}
    } {
        expect [pinplan::def::place_via test $vias step 100 200 $orient] [list [list M4 $rect]] "step in $orient"
    }
}

# Supply wiring

set def [pinplan::def::read [file join $fixtures stack.def] $tech]
set special [dict get $def special]

test "no cut shapes" {
    foreach shape $special {
        expect_true {[dict exists $tech layers [lindex $shape 0]]} "shape {$shape} is not on a routing layer"
    }
}

test "strap and via pads of every form" {
    expect [lindex $special 0] {M5 {780 500 900 8140}} "M5 strap"
    expect [shapes_on $special M4] {
        {M4 {795 1080 885 1104}} {M4 {794 1080 886 1104}}
        {M4 {5001 2628 5091 2652}} {M4 {5000 3108 5090 3132}}
        {M4 {817 4308 863 4332}}
        {M4 {795 5388 885 5412}} {M4 {795 5928 885 5952}}
        {M4 {955 7488 1045 7512}}
        {M4 {8595 2148 8685 2172}}
        {M4 {16234 6468 16326 6492}}
    } "M4 pads"
    expect [shapes_on $special M3] {{M3 {800 1075 880 1109}} {M3 {16240 6463 16320 6497}}} "M3 pads"
    expect [llength [shapes_on $special M5]] 9 "M5 strap and pads"
}

test "a DEF without a technology keeps no supply wiring" {
    expect [dict get [pinplan::def::read [file join $fixtures stack.def]] special] {} "special"
}

test "fixed via given as a polygon" {
    set text [read_text [file join $fixtures stack.def]]
    set path [file join $work vias_polygon.def]
    write_text $path [string map {"( 8640 2160 ) pdn45" "( 8640 2160 ) pad4 S"} $text]
    set shapes [shapes_on [dict get [pinplan::def::read $path $tech] special] M4]
    expect [lindex $shapes end-1] {M4 {8610 2148 8670 2172}} "pad4"
}

test "undefined via is refused with its name" {
    expect_error {pinplan::def::read [file join $fixtures undefined.def] $tech} \
        "undefined via pdn45_2x1 in SPECIALNETS" "reading undefined.def"
}

# Blocked tracks
# M4 pins are 24 wide and keep the layer's 24 spacing, so a pad from y1 to
# y2 blocks the tracks from y1 - 35 to y2 + 35 when its near edge is at most
# strap_reach (5 um) from the side.

test "M4 spacing of the technology" {
    expect [dict get $tech layers M4 spacing] 0.024 "spacing"
}

set rules [dict merge [pinplan::rules::defaults] [dict create strap_reach 5.0 \
    pin_layers {M4 {sides {E W} width 0.024 depth 0.096 spacing 2 cost 0.0}}]]
set master [dict create width 17280 height 8640 tracks [dict create M4 [dict get $def tracks M4 y]] \
    obstructions {} straps [shapes_on $special M4]]
set pinplan::pass::design [dict create rules $rules tech $tech instances {} segments {} \
    masters [dict create stack $master]]
pinplan::pass::build_sites
set tracks {}
for {set k 0} {$k < 180} {incr k} {
    lappend tracks [expr {24 + 48 * $k}]
}

proc blocked {side} {
    global tracks
    set free $pinplan::pass::lattice(stack,$side,M4)
    return [lmap offset $tracks {
        if {$offset in $free} continue
        set offset
    }]
}

test "via pads block the W tracks within reach" {
    # Stack at 1.092, pad at the reach, LEF via at 4.32, a DO array at 5.4
    # and 5.94, and the via at the end of a path at 7.5; the pad 5.001 from
    # the side and the one in the middle block nothing
    expect [blocked W] {1080 1128 3096 3144 4296 4344 5400 5928 5976 7464 7512} "blocked W tracks"
}

test "a fixed via pad near E blocks only E tracks" {
    expect [blocked E] {6456 6504} "blocked E tracks"
}

finish
