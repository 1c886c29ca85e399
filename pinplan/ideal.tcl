namespace eval pinplan::ideal {}

proc pinplan::ideal::crossings {from_point to_point segments {spans {}}} {
    lassign $from_point rx ry
    lassign $to_point qx qy
    set result {}
    set index 0
    foreach segment $segments {
        set at [dict get $segment at]
        if {[dict get $segment axis] eq "x"} {
            set value [along $ry $rx $qy $qx $at]
        } else {
            set value [along $rx $ry $qx $qy $at]
        }
        if {[llength $spans] > $index} {
            lassign [lindex $spans $index] low high
        } else {
            set low [dict get $segment from]
            set high [dict get $segment to]
        }
        set value [expr {max($low, min($high, $value))}]
        lappend result $value
        if {[dict get $segment axis] eq "x"} {
            set rx $value
            set ry $at
        } else {
            set rx $at
            set ry $value
        }
        incr index
    }
    return $result
}

# Coordinate along an edge where the line from R to Q crosses it, with p
# across the edge and a along it
proc pinplan::ideal::along {rp ra qp qa at} {
    if {$qp != $rp && (($rp <= $at && $at <= $qp) || ($qp <= $at && $at <= $rp))} {
        return [expr {round($ra + double($qa - $ra) * ($at - $rp) / ($qp - $rp))}]
    }
    return [expr {round($qa)}]
}
