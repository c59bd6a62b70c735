# Bump feed points for the IR-drop check

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set out [::flow::env OUT]
::flow::start
read_db $in_db
set block [::flow::block]

# Bump plan
# Each rail's bumps lie on a 50 um grid, VSS offset by half a pitch from
# VDD. A bump feeds the M9 strap of its rail beneath it along its 16 um
# pad, modelled as points 2 um apart.
set pitch 50.0
set pad 16.0
set step 2.0
set offsets {VDD 25.0 VSS 50.0}

# Collect the M9 straps of each rail
set die [$block getDieArea]
set width [::flow::um [$die xMax]]
set height [::flow::um [$die yMax]]
foreach rail {VDD VSS} {
    set straps($rail) {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($rail) [list [::flow::um [$box xMin]] [::flow::um [$box yMin]] \
                [::flow::um [$box xMax]] [::flow::um [$box yMax]]]
        }
    }
    if {![llength $straps($rail)]} { ::flow::fail "no M9 straps on $rail" }
}

# Place each bump's points on the nearest strap of its rail
set fh [open $out w]
puts $fh "# Bump feed points for the IR-drop check, written by flow/scripts/bumps.tcl"
puts $fh ""
puts $fh "\[power\]"
puts $fh "macro_mw.fakeram_256x64 = 1.5"
foreach rail {VDD VSS} {
    set points {}
    set first [dict get $offsets $rail]
    for {set bx $first} {$bx < $width} {set bx [expr {$bx + $pitch}]} {
        for {set by $first} {$by < $height} {set by [expr {$by + $pitch}]} {
            set best ""
            set best_distance 1e9
            foreach strap $straps($rail) {
                lassign $strap x0 y0 x1 y1
                set distance [expr {abs(($x0 + $x1) / 2.0 - $bx)}]
                if {$distance < $best_distance && $by >= $y0 && $by <= $y1} {
                    set best $strap
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            lassign $best x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0}]
            for {set y [expr {$by - $pad / 2.0}]} {$y <= $by + $pad / 2.0} {set y [expr {$y + $step}]} {
                if {$y < $y0 || $y > $y1} continue
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts "bumps: $rail [llength $points] feed points"
    puts $fh "sources.$rail = \[\n    [join $points ",\n    "]\n\]"
}
close $fh
