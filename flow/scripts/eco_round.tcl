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

# Connects the supply pins of do-not-touch cells
# global_connect passes over do-not-touch cells, so the input-port buffers
# of the clock-tree stage had their supply pins on no net; the rails touch
# them in the layout, but sign-off's grid and IR checks could not count
# them (runs/r10).
proc ::eco::connect_supply_pins {} {
    set block [::flow::block]
    set supply [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && ![dict exists $supply [$net getSigType]]} {
            dict set supply [$net getSigType] $net
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} continue
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                $iterm connect [dict get $supply $type]
                incr count
            }
        }
        $inst setDoNotTouch 1
    }
    return $count
}

# Places new and resized cells with every other cell locked
# A new cell keeps one free site on each side, so that the pins of the
# cells that it joins keep the access that the first route found. The
# check stops the stage on any cell off the site grid or over another.
proc ::eco::legalize {placed} {
    set block [::flow::block]
    set locked {}
    set padded {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] ||
            [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
            if {[::flow::is_logic_cell $inst]} {
                set cell [sta::find_instance [::flow::plain_name $inst]]
                if {$cell eq "NULL" || $cell eq ""} { ::flow::fail "the timer does not know $name" }
                lappend padded $cell
            }
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $padded]} { set_placement_padding -instances $padded -left 1 -right 1 }
    detailed_placement
    if {[llength $padded]} { set_placement_padding -instances $padded -left 0 -right 0 }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Cells that differ from the snapshot, as {new resized moved removed}
proc ::eco::changed_cells {placed} {
    set block [::flow::block]
    set new {}
    set resized {}
    set moved {}
    set current [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set current $name 1
        if {![dict exists $placed $name]} {
            if {[::flow::is_logic_cell $inst]} { lappend new $name }
            continue
        }
        lassign [dict get $placed $name] location master
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $name
        } elseif {$location ne [$inst getLocation]} {
            # Only a resized cell is free to move; one of its old master
            # that stands elsewhere is a new cell under a reused name.
            ::flow::fail "$name has its old master but moved: a new cell under an old name"
        }
        if {$location ne [$inst getLocation]} { lappend moved $name }
    }
    set removed {}
    dict for {name record} $placed {
        if {![dict exists $current $name] && ![string match FILLER* [lindex $record 1]]} {
            lappend removed $name
        }
    }
    return [list $new $resized $moved $removed]
}

# Nets that the change touched
# A net is touched when it is new, when its pins changed, or when one of
# its pins belongs to a new, resized or moved cell.
proc ::eco::touched_nets {placed wiring} {
    lassign [changed_cells $placed] new resized moved
    set changed [dict create]
    foreach name [concat $new $resized $moved] { dict set changed $name 1 }
    set touched {}
    foreach net [[::flow::block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set hit [expr {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_pins $net]}]
        if {!$hit} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} { lappend touched $net }
    }
    return $touched
}

# Destroys the wires of the given nets, returning how many had wires
proc ::eco::destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Puts delay cells on hold endpoints in both modes
# Returns the cells added and the endpoints left under the margin.
proc ::eco::hold_pass {margin} {
    lassign [::hold::repair $margin] added left
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    lassign [::hold::repair $margin] shift_added shift_left
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    return [list [expr {$added + $shift_added}] [expr {$left + $shift_left}]]
}

# Routes the unrouted nets in detail and fails on any marker left
# The router keeps every net that has wires through its first passes and
# routes only those without; its report is written after each pass.
# The clock nets' non-default rules are detached for the route. A session
# that reads a routed database takes the pin vias that the first route laid
# under the default rule (TAPER) for vias of the wider rule: on the original
# it read 1,193 spacing markers from those vias to the rails on M1 and M2
# that its repair passes never cleared (runs/r14). The router also writes
# every such net again, with the same shapes but without its TAPER marks,
# so each one's wire is kept aside as its global wire and put back.
proc ::eco::detailed_route {work} {
    # Fix every net that keeps its wires
    # Fixed, the kept wires are obstacles that no repair pass rips up. This
    # did not cure the DRT-1231 stop at the scan input of g_table[2]'s
    # entry_valid[2] in the third pass (runs/r14).
    set fixed {}
    foreach net [[::flow::block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] ne "ROUTED"} continue
        $net setWireType FIXED
        lappend fixed $net
    }

    set rules {}
    set kept {}
    foreach net [[::flow::block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        lappend rules $net $rule
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL" && [$net getGlobalWire] eq "NULL"} {
            [odb::dbWire_create $net 1] append [$net getWire]
            lappend kept $net
        }
    }
    if {[catch {::detailed_route -output_drc $work.drc.rpt -verbose 1 -drc_report_iter_step 1} message]} {
        ::flow::fail "detailed route stopped: $message"
    }
    foreach {net rule} $rules { $net setNonDefaultRule $rule }
    foreach net $fixed { $net setWireType ROUTED }

    # Put the clock wires back
    # A wire whose shape count changed was routed again, which the stage
    # reports rather than undoes.
    foreach net $kept {
        set copy [$net getGlobalWire]
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire count] != [$copy count]} {
            ::flow::fail "the router changed the wires of [$net getName]"
        }
        odb::dbWire_destroy $wire
        [odb::dbWire_create $net] append $copy
        odb::dbWire_destroy $copy
    }
    set markers [::flow::router_markers $work.drc.rpt]
    if {$markers > 0} {
        ::flow::fail "$markers router markers left after the ECO route, see $work.drc.rpt"
    }
    return $markers
}

# Routes every net globally and opens an incremental route
# A session that loads a routed database keeps no global-route state: an
# incremental route opened there reroutes nothing (GRT-0009, 0 nets), not
# even a net that it was told had changed, and leaves new nets without
# guides (runs/r14). So every net gets a fresh global route first. The
# wires stay, and the detailed router keeps every net that has them.
proc ::eco::open_route {work} {
    remove_fillers
    foreach {layer adjustment} $::cfg::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $work.congestion_full.rpt
    global_route -start_incremental
}

# Places the new and resized cells with every other cell locked, routes the
# touched nets again, and fills the rows. Returns the figures.
proc ::eco::close_route {snapshot work} {
    lassign $snapshot placed wiring
    legalize $placed
    lassign [changed_cells $placed] new resized moved removed
    set touched [touched_nets $placed $wiring]
    set fh [open $work.touched.txt w]
    foreach net $touched { puts $fh [$net getName] }
    close $fh
    set cleared [destroy_wires $touched]
    puts "eco: [llength $new] cells added, [llength $resized] resized, [llength $removed] removed, [llength $touched] nets touched"
    global_route -end_incremental -congestion_report_file $work.congestion.rpt
    set markers [detailed_route $work]
    ::flow::fill_rows
    return [dict create eco_cells_added [llength $new] eco_cells_resized [llength $resized] \
        eco_cells_removed [llength $removed] eco_nets_touched [llength $touched] \
        eco_nets_wires_destroyed $cleared eco_drc_markers $markers]
}
