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
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} continue
        if {[lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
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

    # Destroy the wires of changed nets
    set rerouted 0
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
        if {!$changed} continue
        incr rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $added cells added, $resized resized, $removed removed, $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $work.congestion.rpt

    # Route the changed nets in detail
    detailed_route -output_drc $work.drc.rpt -verbose 1
    set markers [::flow::router_markers $work.drc.rpt]
    if {$markers > 0} {
        ::flow::fail "$markers router markers left after the ECO route, see $work.drc.rpt"
    }
    ::flow::fill_rows
    return [dict create eco_cells_added $added eco_cells_resized $resized eco_cells_removed $removed \
        eco_nets_rerouted $rerouted eco_drc_markers $markers]
}
