# ECO round on a routed database

namespace eval ::eco {}

proc ::eco::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# Records every cell's place and master and every net's pins
proc ::eco::snapshot {} {
    set block [::flow::block]
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set wiring [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set wiring [$net getName] [net_pins $net]
    }
    return [list $placed $wiring]
}

# Opens an incremental global route over the routed block
# A fresh global route of every net made the detailed router take the
# whole block as changed (947,290 violations at 28 GB, runs/r09): the
# incremental route keeps every other net's guides.
proc ::eco::open_route {} {
    remove_fillers
    foreach {layer adjustment} $::cfg::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# Places the new and resized cells with every other cell locked, destroys
# the wires of each net whose pins changed or moved, routes those nets
# globally and in detail, and fills the rows. Returns the figures.
proc ::eco::close_route {snapshot work} {
    lassign $snapshot placed wiring
    set block [::flow::block]

    # Place new and resized cells only
    # A new cell keeps one free site on each side. In the r11 repair round
    # the router stopped twice with DRT-1231 (a pin without an access point)
    # on a flop's scan input beside a new delay cell; cells that abut no new
    # cell keep the pin access that the first route found.
    set locked {}
    set padded {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] ||
            [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
            if {[::flow::is_logic_cell $inst]} {
                set cell [sta::find_instance [::flow::plain_name $inst]]
                if {$cell eq "NULL" || $cell eq ""} { ::flow::fail "the timer does not know [$inst getName]" }
                lappend padded $cell
            }
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    detailed_placement
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Count the changed cells
    set moved [dict create]
    set added 0
    set resized 0
    set current [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set current $name 1
        if {![dict exists $placed $name]} {
            if {[::flow::is_logic_cell $inst]} { incr added }
            dict set moved $name 1
            continue
        }
        lassign [dict get $placed $name] location master
        if {$master ne [[$inst getMaster] getName]} { incr resized }
        if {$location ne [$inst getLocation]} { dict set moved $name 1 }
    }
    set removed 0
    dict for {name record} $placed {
        if {![dict exists $current $name] && ![string match FILLER* [lindex $record 1]]} { incr removed }
    }

    # Count the changed nets, then destroy every net's wires
    # The incremental detailed route kept the unchanged wires, and in a
    # fresh session it read about 1,200 violations on them that its
    # rip-up passes never cleared (370 on M1 and 824 on M2 in the repair
    # round of r12, 324 and 734 in the ECO trial on r10). Its third pass
    # then stopped on DRT-1231 at the same flop's scan input in r11 and
    # r12, even with that flop's nets cleared and no new cell beside it.
    # Every wire is destroyed and the router starts from the guides, which
    # the incremental global route kept for unchanged nets.
    set rerouted 0
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed [expr {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} { incr rerouted }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: $added cells added, $resized resized, $removed removed, $rerouted nets changed, $cleared nets' wires destroyed"
    global_route -end_incremental -congestion_report_file $work.congestion.rpt

    # Route every net in detail from the guides
    # On DRT-1231 the wires of every net on the named pins' cells are
    # destroyed and the router runs again, up to two more times.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $work.drc.rpt -verbose 1} message]} break
        if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![info exists ::env(LOG)]} {
            ::flow::fail "detailed route stopped: $message"
        }
        set fh [open $::env(LOG)]
        set text [read $fh]
        close $fh
        set cells [dict create]
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            dict set cells [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
        }
        set retry_cleared 0
        foreach name [dict keys $cells] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { ::flow::fail "DRT-1231 names $name, which is not in the block" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr retry_cleared
            }
        }
        puts "eco: DRT-1231 on [dict size $cells] cells, $retry_cleared nets cleared, route attempt [expr {$attempt + 1}]"
    }
    set markers [::flow::router_markers $work.drc.rpt]
    if {$markers > 0} {
        ::flow::fail "$markers router markers left after the ECO route, see $work.drc.rpt"
    }
    ::flow::fill_rows
    return [dict create eco_cells_added $added eco_cells_resized $resized eco_cells_removed $removed \
        eco_nets_rerouted $rerouted eco_nets_wires_destroyed $cleared eco_drc_markers $markers]
}
