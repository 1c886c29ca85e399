# Track legality of pin layers under every orientation
source [file join [file dirname [info script]] common.tcl]
load_planner

# Footprints of k x 1.728 um by m x 8.64 um, in DBU
set widths {1728 3456 8640 17280 62208}
set heights {8640 17280 69120}

test "grid_maps examples" {
    expect [pinplan::geom::grid_maps y {24 48 180} 8640 MX] 1 "M4 at 24 on 8.64 um under MX"
    expect [pinplan::geom::grid_maps y {12 48 180} 8640 MX] 0 "M4 at 12 on 8.64 um under MX"
}

# Half-pitch offsets

test "half-pitch vertical layers map under MY and R180" {
    foreach width $widths {
        foreach {layer grid} [list M5 [list 24 48 [expr {$width / 48}]] M7 [list 32 64 [expr {$width / 64}]]] {
            foreach orient {R0 MX MY R180} {
                expect [pinplan::geom::grid_maps x $grid $width $orient] 1 "$layer {$grid} on width $width under $orient"
            }
        }
    }
}

test "half-pitch horizontal layers map under MX and R180" {
    foreach height $heights {
        foreach {layer grid} [list M4 [list 24 48 [expr {$height / 48}]] M6 [list 32 64 [expr {$height / 64}]]] {
            foreach orient {R0 MX MY R180} {
                expect [pinplan::geom::grid_maps y $grid $height $orient] 1 "$layer {$grid} on height $height under $orient"
            }
        }
    }
}

# Stock ASAP7 offsets

test "stock M5 and M7 fail under MY" {
    foreach width $widths {
        foreach {layer grid} [list M5 [list 12 48 [expr {$width / 48}]] M7 [list 16 64 [expr {$width / 64}]]] {
            foreach orient {MY R180 FN S} {
                expect [pinplan::geom::grid_maps x $grid $width $orient] 0 "$layer {$grid} on width $width under $orient"
            }
            foreach orient {R0 MX} {
                expect [pinplan::geom::grid_maps x $grid $width $orient] 1 "$layer {$grid} on width $width under $orient"
            }
        }
    }
}

test "stock M4 and M6 fail under MX" {
    foreach height $heights {
        foreach {layer grid} [list M4 [list 12 48 [expr {$height / 48}]] M6 [list 16 64 [expr {$height / 64}]]] {
            foreach orient {MX R180 FS S} {
                expect [pinplan::geom::grid_maps y $grid $height $orient] 0 "$layer {$grid} on height $height under $orient"
            }
            expect [pinplan::geom::grid_maps y $grid $height MY] 1 "$layer {$grid} on height $height under MY"
        }
    }
}

# Single offsets on the 62.208 um side

set all_orients {R0 MX MY R180}
set m5 {24 48 1296}
set m7 {32 64 972}
set stock_m5 {12 48 1296}
set stock_m7 {16 64 972}

test "track_legal half-pitch M5" {
    expect [pinplan::geom::track_legal x $m5 62208 $all_orients 24] 1 "first track"
    expect [pinplan::geom::track_legal x $m5 62208 $all_orients 62184] 1 "track 1295"
    expect [pinplan::geom::track_legal x $m5 62208 $all_orients 31128] 1 "track 648"
    expect [pinplan::geom::track_legal x $m5 62208 $all_orients 48] 0 "offset 48, between tracks"
    expect [pinplan::geom::track_legal x $m5 62208 $all_orients 0] 0 "offset 0"
    expect [pinplan::geom::track_legal x $m5 62208 $all_orients 62232] 0 "track 1296, beyond the count"
}

test "track_legal half-pitch M7" {
    expect [pinplan::geom::track_legal x $m7 62208 $all_orients 32] 1 "first track"
    expect [pinplan::geom::track_legal x $m7 62208 $all_orients 62176] 1 "track 971"
    expect [pinplan::geom::track_legal x $m7 62208 $all_orients 64] 0 "offset 64"
}

test "track_legal stock M5 and M7 under MY" {
    expect [pinplan::geom::track_legal x $stock_m5 62208 {R0} 12] 1 "M5 at 12 in R0 alone"
    expect [pinplan::geom::track_legal x $stock_m5 62208 {R0 MX} 12] 1 "M5 at 12 in R0 and MX"
    expect [pinplan::geom::track_legal x $stock_m5 62208 {R0 MY} 12] 0 "M5 at 12 with an MY copy"
    expect [pinplan::geom::track_legal x $stock_m5 62208 {R0 R180} 60] 0 "M5 at 60 with an R180 copy"
    expect [pinplan::geom::track_legal x $stock_m7 62208 {R0 MY} 16] 0 "M7 at 16 with an MY copy"
    expect [pinplan::geom::track_legal x $stock_m7 62208 {MX} 80] 1 "M7 at 80 in MX alone"
}

test "track_legal stock M4 under MX" {
    expect [pinplan::geom::track_legal y {12 48 1440} 69120 {R0 MY} 12] 1 "M4 at 12 with R0 and MY"
    expect [pinplan::geom::track_legal y {12 48 1440} 69120 {R0 MX} 12] 0 "M4 at 12 with an MX copy"
}

finish
