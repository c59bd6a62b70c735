# Channel density

namespace eval ::density {}

proc ::density::row_area_in {x0 y0 x1 y1} {
    set area 0
    foreach row [[::flow::block] getRows] {
        set box [$row getBBox]
        set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$w > 0 && $h > 0} { set area [expr {$area + double($w) * $h}] }
    }
    return $area
}

# {table density}; a channel with no rows fails the stage.
proc ::density::channels {} {
    set rects {}
    dict for {t rect} [::tiles::channels] {
        lassign $rect x0 y0 x1 y1
        dict set rects $t [list [::flow::to_dbu $x0] [::flow::to_dbu $y0] \
            [::flow::to_dbu $x1] [::flow::to_dbu $y1]]
    }
    set used {}
    foreach inst [[::flow::block] getInsts] {
        if {![::flow::is_logic_cell $inst]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {t r} $rects {
            lassign $r x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set a [expr {double([$box getDX]) * [$box getDY]}]
                dict set used $t [expr {([dict exists $used $t] ? [dict get $used $t] : 0.0) + $a}]
                break
            }
        }
    }
    set result {}
    dict for {t r} $rects {
        set rows [row_area_in {*}$r]
        if {$rows <= 0} { ::flow::fail "channel of table $t has no rows" }
        set u [expr {[dict exists $used $t] ? [dict get $used $t] : 0.0}]
        dict set result $t [expr {$u / $rows}]
    }
    return $result
}
