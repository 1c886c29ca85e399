namespace eval pinplan::geom {}

proc pinplan::geom::orient {name} {
    switch -exact -- $name {
        R0 - N { return R0 }
        MX - FS { return MX }
        MY - FN { return MY }
        R180 - S { return R180 }
    }
    pinplan::refuse "orientation $name is not supported, only R0, MX, MY and R180 (N, FS, FN, S)"
}

proc pinplan::geom::mirrors {orient axis} {
    set orient [orient $orient]
    if {$axis eq "y"} {
        return [expr {$orient in {MX R180}}]
    }
    return [expr {$orient in {MY R180}}]
}

proc pinplan::geom::point {orient width height x y} {
    switch -exact -- [orient $orient] {
        R0 { return [list $x $y] }
        MX { return [list $x [expr {$height - $y}]] }
        MY { return [list [expr {$width - $x}] $y] }
        R180 { return [list [expr {$width - $x}] [expr {$height - $y}]] }
    }
}

proc pinplan::geom::side {orient side} {
    set orient [orient $orient]
    if {$orient in {MX R180}} {
        set side [string map {N S S N} $side]
    }
    if {$orient in {MY R180}} {
        set side [string map {E W W E} $side]
    }
    return $side
}

proc pinplan::geom::axis {side} {
    return [expr {$side in {N S} ? "x" : "y"}]
}

# Point on the edge of a master side at an offset along it
proc pinplan::geom::side_point {master side offset} {
    set width [dict get $master width]
    set height [dict get $master height]
    switch -exact -- $side {
        N { return [list $offset $height] }
        S { return [list $offset 0] }
        E { return [list $width $offset] }
        W { return [list 0 $offset] }
    }
    error "bad side $side"
}

proc pinplan::geom::to_chip {instance master side offset} {
    set orient [dict get $instance orient]
    lassign [side_point $master $side $offset] x y
    lassign [point $orient [dict get $master width] [dict get $master height] $x $y] x y
    set chip_side [side $orient $side]
    if {[axis $chip_side] eq "x"} {
        return [list $chip_side [expr {[dict get $instance x] + $x}]]
    }
    return [list $chip_side [expr {[dict get $instance y] + $y}]]
}

proc pinplan::geom::to_master {instance master chip_side coordinate} {
    set orient [dict get $instance orient]
    set width [dict get $master width]
    set height [dict get $master height]
    set side [side $orient $chip_side]
    if {[axis $chip_side] eq "x"} {
        set local [expr {$coordinate - [dict get $instance x]}]
        lassign [point $orient $width $height $local 0] offset
    } else {
        set local [expr {$coordinate - [dict get $instance y]}]
        lassign [point $orient $width $height 0 $local] - offset
    }
    return [list $side $offset]
}

proc pinplan::geom::grid_maps {axis grid length orient} {
    if {![mirrors $orient $axis]} {
        return 1
    }
    lassign $grid start step
    return [expr {($length - 2 * $start) % $step == 0}]
}

proc pinplan::geom::on_grid {grid value} {
    lassign $grid start step count
    set delta [expr {$value - $start}]
    if {$delta < 0 || $delta % $step != 0} {
        return 0
    }
    return [expr {$delta / $step < $count}]
}

proc pinplan::geom::track_legal {axis grid length orients offset} {
    if {![on_grid $grid $offset]} {
        return 0
    }
    foreach orient $orients {
        if {[mirrors $orient $axis] && ![on_grid $grid [expr {$length - $offset}]]} {
            return 0
        }
    }
    return 1
}

proc pinplan::geom::track_index {grid value} {
    lassign $grid start step
    return [expr {($value - $start) / $step}]
}

proc pinplan::geom::overlaps {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc pinplan::geom::instance_box {instance master} {
    set x [dict get $instance x]
    set y [dict get $instance y]
    return [list $x $y [expr {$x + [dict get $master width]}] [expr {$y + [dict get $master height]}]]
}

# Rectangle of a pin in master coordinates, inside the die at the edge
proc pinplan::geom::pin_rect {master side offset width depth} {
    set half [expr {$width / 2}]
    set master_width [dict get $master width]
    set master_height [dict get $master height]
    switch -exact -- $side {
        N { return [list [expr {$offset - $half}] [expr {$master_height - $depth}] [expr {$offset + $half}] $master_height] }
        S { return [list [expr {$offset - $half}] 0 [expr {$offset + $half}] $depth] }
        E { return [list [expr {$master_width - $depth}] [expr {$offset - $half}] $master_width [expr {$offset + $half}]] }
        W { return [list 0 [expr {$offset - $half}] $depth [expr {$offset + $half}]] }
    }
}

proc pinplan::geom::transform_rect {instance master rect} {
    lassign $rect x1 y1 x2 y2
    set width [dict get $master width]
    set height [dict get $master height]
    set orient [dict get $instance orient]
    lassign [point $orient $width $height $x1 $y1] ax ay
    lassign [point $orient $width $height $x2 $y2] bx by
    set x [dict get $instance x]
    set y [dict get $instance y]
    return [list [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
                [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
}
