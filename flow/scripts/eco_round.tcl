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

# Nets whose wires cross the given cells on the layers of their own shapes
# A held wire is a fixed shape to the router, which reported no marker where
# one ran over the M2 inside of a clock gate resized to ICGx4; sign-off's
# LVS found the short (runs/r17). A net with a wire on M1 or M2 over a new,
# resized or moved cell, on a layer that the cell's master uses, is touched
# as well; nets already listed are skipped.
proc ::eco::crossing_nets {names skip} {
    set block [::flow::block]
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set layers [dict create]
        foreach obs [$master getObstructions] {
            if {[$obs getTechLayer] ne "NULL"} { dict set layers [[$obs getTechLayer] getName] 1 }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] ne "NULL"} { dict set layers [[$geometry getTechLayer] getName] 1 }
                }
            }
        }
        set layers [lsearch -all -inline -regexp [dict keys $layers] {^M[12]$}]
        if {![llength $layers]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
    }
    if {![llength $boxes]} { return {} }
    set known [dict create]
    foreach net $skip { dict set known [$net getName] 1 }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $known [$net getName]]} continue
        set hit 0
        $itr begin $wire
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2 cell_layers
                    if {[$shape xMin] >= $x2 || [$shape xMax] <= $x1 || [$shape yMin] >= $y2 || [$shape yMax] <= $y1} continue
                    foreach layer $layers {
                        if {$layer in $cell_layers} { set hit 1 }
                    }
                    if {$hit} break
                }
            }
        }
        if {$hit} { lappend found $net }
    }
    puts "eco: [llength $found] more nets have wires over [llength $boxes] changed cells on their layers"
    return $found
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

# Holds the wires of the given nets as special wiring
# The detailed router reads a special net's wiring as fixed shapes and never
# routes, repairs or takes up access to its pins; it reads only the special
# wiring, not the net's own wire. Each segment, patch and via of the wire
# becomes a box of the same size and place, and a copy of the wire is kept
# for release_wires. The nets' global-route guides are cleared. Returns the
# list of nets held.
proc ::eco::hold_wires {nets} {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set decoder [odb::dbWireDecoder]
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $swire $via $x $y STRIPE
                } else {
                    hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        # Patches (RECT) are not path shapes. The decoder gives each one's
        # place and layer; its offsets are the four values stored from its
        # opcode on (code 14 in the low five bits).
        set rects {}
        for {set i 0} {$i < [$wire length]} {incr i} {
            if {([$wire getOpcode $i] & 31) == 14} {
                lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                    [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
            }
        }
        $decoder begin $wire
        set layer NULL
        set point {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                set layer [$decoder getLayer]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
                set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
                set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lassign $point x y
                if {![llength $rects]} { ::flow::fail "[$net getName]: a patch without offsets" }
                set rects [lassign $rects offsets]
                lassign $offsets x1 y1 x2 y2
                hold_box $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            }
        }
        if {[llength $rects]} { ::flow::fail "[$net getName]: [llength $rects] patches not placed" }
        hold_spacing $net $swire
        # A copy of the wire, kept as the net's global wire, to put back
        if {[$net getGlobalWire] ne "NULL"} { ::flow::fail "[$net getName] already has a global wire" }
        [odb::dbWire_create $net 1] append $wire
        # The router takes a special net's guides for a route to connect and
        # stops on them (DRT-0218), so the session's guides go.
        $net clearGuides
        $net setSpecial
        lappend held $net
    }
    return $held
}

# Keeps a held net's non-default spacing
# The router spaces new wires from special wiring by the layer's own rule,
# so a held clock net would lose the wider spacing of its non-default rule
# (twice the minimum on ASAP7's tree nets) and new wires would run beside
# it at the minimum: in runs/r15, 162 of the 376 untouched tree nets gained
# coupling, clknet_0_clk_root 3.6 fF. For a net with such a rule, each held
# box and via enclosure on M2 and above gets a second box, grown on every
# side by the rule's spacing less the layer's, so that new wires keep the
# rule's spacing. M1 is left as it is: cells' pins lie there. The boxes
# are special wiring of the same net and go with it in release_wires.
# Returns how many boxes were added.
proc ::eco::hold_spacing {net swire} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 0 }
    set grow [dict create]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} { dict set grow [$layer getName] [list $layer $extra] }
    }
    if {![dict size $grow]} { return 0 }
    set boxes {}
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
            lassign [$sbox getViaXY] x y
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $grow [$layer getName]]} continue
                lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            set layer [$sbox getTechLayer]
            if {![dict exists $grow [$layer getName]]} continue
            lappend boxes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    foreach box $boxes {
        lassign $box name x1 y1 x2 y2
        lassign [dict get $grow $name] layer extra
        hold_box $swire $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]
    }
    incr ::eco::spacing_boxes [llength $boxes]
    incr ::eco::spacing_nets
    return [llength $boxes]
}

# One box of held wiring, laid along its longer side
proc ::eco::hold_box {swire layer x1 y1 x2 y2} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dx > $dy || ($dx == $dy && [$layer getDirection] eq "HORIZONTAL")} {
        set direction $odb::dbSBox_HORIZONTAL
    } else {
        set direction $odb::dbSBox_VERTICAL
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction 0
}

# Releases held nets: their special wiring goes and their own wire stays
# The router never routes a special net, but its writer leaves every held
# net without its own wire (all 55,078 in runs/r15). Each wire that is gone
# or differs is replaced by its copy, and the stage fails if the copy does
# not read back as the wire that was held. Returns how many wires were put
# back.
proc ::eco::release_wires {held digests} {
    set restored 0
    foreach net $held digest $digests {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        set copy [$net getGlobalWire]
        if {[wire_digest $net] ne $digest} {
            if {$restored == 0} {
                set wire [$net getWire]
                puts "eco: [$net getName] came back with [expr {$wire eq "NULL" ? 0 : [$wire length]}] wire codes of [$copy length]"
            }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            [odb::dbWire_create $net] append $copy
            incr restored
            if {[wire_digest $net] ne $digest} {
                ::flow::fail "the wire of [$net getName] could not be put back as it was held"
            }
        }
        odb::dbWire_destroy $copy
    }
    puts "eco: [llength $held] held nets released, $restored wires put back from their copies"
    return $restored
}

# A net's wire as text: every opcode with its data
proc ::eco::wire_digest {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set text {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        append text [$wire getOpcode $i] : [$wire getData $i] " "
    }
    return $text
}

# Routes the unrouted nets in detail and fails on any marker left
# Every net that keeps its wires is held as special wiring for the route
# (hold_wires), so the router routes only the nets without wires and meets
# the kept wires as fixed shapes. Read as ordinary wiring, the kept wires
# broke the route twice (runs/r14, r15). The pin vias that the first route
# laid under the clock nets' default rule (TAPER) read as vias of the wider
# rule in a fresh session: 1,193 spacing markers to the rails on M1 and M2
# on the original. And the third repair pass stopped on DRT-1231 at a scan
# input whose kept wire meets the pin on its M2 shape, away from the access
# point that the session computed: a worker took the wire's end at the pin
# but not the access point, which lay just outside its box.
# The stored access points are cleared first (clear_pin_access).
# The router runs at most ECO_ROUTE_PASSES passes (20 unless set). When
# markers are left, the held nets that they name are written to
# $work.blocking.txt and the session ends with code 3, so that a caller can
# route again with those nets' wires destroyed; with no held net named it
# fails outright. The report is written after each pass.
proc ::eco::detailed_route {work} {
    set nets {}
    foreach net [[::flow::block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    set digests {}
    foreach net $nets { lappend digests [wire_digest $net] }
    set ::eco::spacing_boxes 0
    set ::eco::spacing_nets 0
    set held [hold_wires $nets]
    set ::eco::held_nets $held
    puts "eco: [llength $held] nets held as special wiring for the detailed route,\
        $::eco::spacing_nets of them with $::eco::spacing_boxes boxes grown to their non-default spacing"
    clear_pin_access
    set passes [::flow::env ECO_ROUTE_PASSES 20]
    file delete $work.blocking.txt
    # With every wired net held and no net left open, the router would stop
    # on an empty guide set (DRT-0626, the null ECO of runs/r15): the hold
    # and its release then run without it.
    set ::eco::open_nets 0
    foreach net [[::flow::block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr ::eco::open_nets }
    }
    if {$::eco::open_nets == 0} {
        puts "eco: no net left to route, the held wires are released without the router"
        set ::eco::wires_put_back [release_wires $held $digests]
        return 0
    }
    if {[catch {::detailed_route -output_drc $work.drc.rpt -verbose 1 -drc_report_iter_step 1 \
            -droute_end_iter $passes} message]} {
        ::flow::fail "detailed route stopped: $message"
    }
    set ::eco::wires_put_back [release_wires $held $digests]
    set markers [::flow::router_markers $work.drc.rpt]
    if {$markers > 0} {
        set blocking [marker_nets $work.drc.rpt $held]
        if {![llength $blocking]} {
            ::flow::fail "$markers router markers left after the ECO route, none on a held net, see $work.drc.rpt"
        }
        set fh [open $work.blocking.txt w]
        foreach name $blocking { puts $fh $name }
        close $fh
        puts stderr "FLOW-FAIL: $markers router markers left after the ECO route, [llength $blocking] held nets named in them ($work.blocking.txt)"
        exit 3
    }
    return $markers
}

# Clears the stored access points of every cell
# The database holds the first route's access points for the cells that it
# placed, and none for the cells that the ECO added or resized. With such a
# mixed catalog the router finished its route and then crashed while it
# wrote its access points back (signal 11 in dbITerm::setAccessPoint, runs/
# r15). Cleared, every cell's access is computed afresh, as on a placed
# block; no shape changes.
proc ::eco::clear_pin_access {} {
    set block [::flow::block]
    set slots 0
    set masters [dict create]
    foreach inst [$block getInsts] {
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    foreach master [dict values $masters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
            }
        }
    }
    set points 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr points
    }
    puts "eco: access points cleared on [dict size $masters] masters ($slots slots), $points of the block's destroyed"
}

# Held nets that the router's markers name
proc ::eco::marker_nets {path held} {
    set names [dict create]
    foreach net $held { dict set names [$net getName] 1 }
    set found [dict create]
    set fh [open $path]
    foreach line [split [read $fh] "\n"] {
        set line [string trim $line]
        if {![string match "srcs:*" $line]} continue
        foreach token [lrange [split $line " "] 1 end] {
            if {[string match net:* $token] && [dict exists $names [string range $token 4 end]]} {
                dict set found [string range $token 4 end] 1
            }
        }
    }
    close $fh
    return [lsort [dict keys $found]]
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
    set grown {}
    foreach name $resized {
        set before [[ord::get_db] findMaster [lindex [dict get $placed $name] 1]]
        set inst [[::flow::block] findInst $name]
        if {[$before getWidth] != [[$inst getMaster] getWidth]} { lappend grown $name }
    }
    set touched [concat $touched [crossing_nets [lsort -unique [concat $new $grown $moved]] $touched]]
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
