# Tap cells

namespace eval ::taps {}

proc ::taps::insert {} {
    tapcell -distance $::cfg::tap_distance \
        -tapcell_master $::cfg::tap_cell -endcap_master $::cfg::tap_cell \
        -halo_width_x $::cfg::halo_x -halo_width_y $::cfg::halo_y
}

proc ::taps::is_tap {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_WELLTAP"}]
}

# Spans of each row that lie beyond reach of every tap in that row:
# {row_name x_from x_to} in um. The strict form of the rule: a tap in the
# cell's own row serves both of its wells.
proc ::taps::gaps {} {
    set block [::flow::block]
    set reach [::flow::to_dbu $::cfg::tap_reach]
    set taps_at {}
    foreach inst [$block getInsts] {
        if {![is_tap $inst]} continue
        set box [$inst getBBox]
        dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set gaps {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set xs {}
        if {[dict exists $taps_at [$box yMin]]} {
            foreach x [dict get $taps_at [$box yMin]] {
                if {$x >= $x0 && $x <= $x1} { lappend xs $x }
            }
        }
        set xs [lsort -integer $xs]
        if {![llength $xs]} {
            lappend gaps [list $row $x0 $x1]
            continue
        }
        if {[lindex $xs 0] - $x0 > $reach} {
            lappend gaps [list $row $x0 [expr {[lindex $xs 0] - $reach}]]
        }
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set a [lindex $xs [expr {$i - 1}]]
            set b [lindex $xs $i]
            if {$b - $a > 2 * $reach} {
                lappend gaps [list $row [expr {$a + $reach}] [expr {$b - $reach}]]
            }
        }
        if {$x1 - [lindex $xs end] > $reach} {
            lappend gaps [list $row [expr {[lindex $xs end] + $reach}] $x1]
        }
    }
    return $gaps
}

# Adds a tap in the middle of each gap, on the row's sites, and repeats
# until no gap is left.
proc ::taps::repair {} {
    set block [::flow::block]
    set master [[ord::get_db] findMaster $::cfg::tap_cell]
    set added 0
    for {set round 0} {$round < 8} {incr round} {
        set gaps [gaps]
        if {![llength $gaps]} break
        foreach gap $gaps {
            lassign $gap row from to
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set width [$master getWidth]
            if {[$box xMax] - [$box xMin] < $width} continue
            set x [expr {($from + $to) / 2 - $width / 2}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
            set name "TAP_FILL_[incr added]"
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus LOCKED
        }
    }
    set left [gaps]
    if {[llength $left]} {
        foreach gap [lrange $left 0 9] {
            lassign $gap row from to
            puts "tap gap: row [$row getName] [::flow::um $from]..[::flow::um $to]"
        }
        ::flow::fail "[llength $left] row spans remain beyond $::cfg::tap_reach um of a tap"
    }
    puts "taps: $added added where rows had none within reach"
    return $added
}
