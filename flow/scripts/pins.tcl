# Top-level pins

namespace eval ::pins {}

# Expands {name name[msb:lsb] ...} into port names, LSB first.
proc ::pins::expand {spec} {
    set names {}
    foreach item $spec {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base msb lsb]} {
            if {$msb >= $lsb} {
                for {set i $lsb} {$i <= $msb} {incr i} { lappend names "$base\[$i\]" }
            } else {
                for {set i $lsb} {$i >= $msb} {incr i -1} { lappend names "$base\[$i\]" }
            }
        } else {
            lappend names $item
        }
    }
    return $names
}

proc ::pins::layer_width {layer} {
    set l [[[ord::get_db] getTech] findLayer $layer]
    if {$l eq "NULL"} { ::flow::fail "no layer $layer" }
    return [::flow::um [$l getWidth]]
}

proc ::pins::track {layer axis} {
    # Track grid of a layer along an axis (x for vertical layers).
    set grid [[::flow::block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$grid eq "NULL"} { ::flow::fail "no tracks on $layer" }
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [::flow::um $origin] [::flow::um $step]]
}

proc ::pins::check_ports {names} {
    foreach name $names {
        if {[[::flow::block] findBTerm $name] eq "NULL"} {
            ::flow::fail "pin list names $name, which the design lacks"
        }
    }
}

# Places names evenly from lo to hi along an edge, on the layer's tracks.
proc ::pins::spread {names layer axis lo hi fixed} {
    lassign [track $layer $axis] origin step
    set n [llength $names]
    set gap [expr {$n > 1 ? ($hi - $lo) / ($n - 1) : 0.0}]
    set gap [expr {max($step, floor($gap / $step) * $step)}]
    set start [expr {$lo + (($hi - $lo) - $gap * ($n - 1)) / 2.0}]
    set width [layer_width $layer]
    set depth [expr {max(0.2, 4 * $width)}]
    set i 0
    foreach name $names {
        set pos [expr {$start + $i * $gap}]
        set pos [expr {$origin + round(($pos - $origin) / $step) * $step}]
        if {$axis eq "x"} {
            place_pin -pin_name $name -layer $layer -location [list $pos $fixed] \
                -pin_size [list $width $depth] -force_to_die_boundary -placed_status
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $pos] \
                -pin_size [list $depth $width] -force_to_die_boundary -placed_status
        }
        incr i
    }
}

proc ::pins::place_all {plan} {
    lassign [dict get $plan die] dx0 dy0 dx1 dy1
    lassign [dict get $plan core] cx0 cy0 cx1 cy1
    set north [expand $::cfg::north_pins]
    set west [expand $::cfg::west_pins]
    check_ports $north
    check_ports $west
    set all [concat $north $west]
    foreach bterm [[::flow::block] getBTerms] {
        set sig [$bterm getSigType]
        if {$sig in {POWER GROUND}} continue
        if {[lsearch -exact $all [$bterm getName]] < 0} {
            ::flow::fail "port [$bterm getName] is in neither pin list"
        }
    }
    # North: across the middle 90% of the edge, west to east.
    set span [expr {$cx1 - $cx0}]
    spread $north $::cfg::north_layer x [expr {$cx0 + 0.05 * $span}] \
        [expr {$cx1 - 0.05 * $span}] $dy1
    # West: beside the north band, north to south.
    set lo [expr {[dict get $plan band_y] + 2.0}]
    set hi [expr {$cy1 - 2.0}]
    spread [lreverse $west] $::cfg::west_layer y $lo $hi $dx0
}
