# ECO stage by cone copy

source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/hold.tcl
source $::env(REPO_ROOT)/flow/scripts/eco_round.tcl
package require json

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set spef [::flow::env SPEF]
set sdc [::flow::env SDC]
set cones_file [::flow::env CONES]
set report [::flow::env REPORT]
set timing [::flow::env TIMING]
set work [file rootname $out_db]
set phase [::flow::env PHASE]
set stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
set start_time [clock seconds]
if {$phase ni {edit route}} { ::flow::fail "PHASE must be edit or route, not '$phase'" }

# Connects the supply pins of do-not-touch cells
# global_connect passes over do-not-touch cells, which left the input-port
# buffers with their supply pins on no net.
proc connect_supply_pins {block} {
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
# Route phase: repair, place and route the edited block
# The edit phase copied the cones in with no parasitics on their nets, and
# read +356 ps of setup at the patched registers where sign-off then read
# -616.6 ps on the routed ECO of r12: 16 gates deep, with slews up to
# 310 ps. This phase times the edited block on placement and then on
# global-route parasitics and repairs setup, slew and hold on both, as the
# route stage does, before any wire is laid. Every old wire is destroyed
# first: the incremental detailed route on the kept wires never cleared
# about 1,200 violations (runs/r12), and the resizer crashed on a routed
# database in a grid callback (runs/r09, r12).
if {$phase eq "route"} {
    ::flow::load_db $work.edit.odb
    set_thread_count [::flow::env THREADS 12]
    ::flow::apply_dont_use
    ::set_dont_use *_ASAP7_75t_SL
    set block [::flow::block]
    set fh [open $work.snapshot]
    set snapshot [string trim [read $fh]]
    close $fh
    set fh [open $work.edit_figures]
    set fig [string trim [read $fh]]
    close $fh
    lassign $snapshot placed wiring

    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    dict set fig eco_nets_wires_destroyed $cleared
    set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
        -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer
    foreach {layer adjustment} $::cfg::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    proc route_timing {prefix} {
        upvar #0 fig fig
        set slow [sta::find_scene slow]
        set fast [sta::find_scene fast]
        dict set fig ${prefix}_setup_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
        dict set fig ${prefix}_setup_tns_slow_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
        dict set fig ${prefix}_hold_wns_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
        puts [format "eco: %-14s setup %s ps (TNS %s), hold at FF %s ps" $prefix \
            [dict get $fig ${prefix}_setup_wns_slow_ps] [dict get $fig ${prefix}_setup_tns_slow_ps] \
            [dict get $fig ${prefix}_hold_wns_fast_ps]]
    }
    # Places new and resized cells with every unchanged cell locked; a new
    # cell keeps a free site on each side
    proc legalize {} {
        upvar #0 placed placed
        set block [::flow::block]
        set locked {}
        set padded {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $placed $name]} {
                if {[::flow::is_logic_cell $inst]} {
                    set cell [sta::find_instance [::flow::plain_name $inst]]
                    if {$cell eq "NULL" || $cell eq ""} { ::flow::fail "the timer does not know $name" }
                    lappend padded $cell
                }
                continue
            }
            if {[lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} continue
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        if {[llength $padded]} { set_placement_padding -instances $padded -left 1 -right 1 }
        detailed_placement
        if {[llength $padded]} { set_placement_padding -instances $padded -left 0 -right 0 }
        foreach inst $locked { $inst setPlacementStatus PLACED }
        # Stops on any cell off the site grid or overlapping another
        check_placement -verbose
    }
    proc route_globally {args} {
        if {[catch {global_route {*}$args} message]} {
            ::flow::fail "global route left overflow ($message)"
        }
    }
    set setup_margin [::flow::env SETUP_MARGIN 10]
    set hold_margin [::flow::env HOLD_MARGIN 3]

    # Placement parasitics: slew, load and setup
    legalize
    estimate_parasitics -placement
    ::flow::read_constraints $sdc
    route_timing placed
    ::flow::repair_design_free
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
    legalize
    estimate_parasitics -placement
    route_timing placement_repaired

    # Global route, then setup, slew and hold on its parasitics
    pin_access
    route_globally -congestion_report_file $work.congestion.rpt
    estimate_parasitics -global_routing
    ::flow::read_constraints $sdc
    route_timing grt
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
    ::flow::repair_design_free
    route_globally -start_incremental
    legalize
    route_globally -end_incremental -congestion_report_file $work.congestion_setup.rpt
    estimate_parasitics -global_routing
    ::flow::read_constraints $sdc
    ::flow::free_hold_cells
    set ::hold::estimate ""
    # New delay cells take names that the original never used
    # ::hold::insert takes the first free hold_delay_N, and the sweep frees
    # some of the original's. In the second attempt eight new delay cells
    # took swept names of the same master, passed for unchanged cells, were
    # locked, and were never legalized: off the site grid, they left the
    # M1 and M2 markers that the detailed route could not clear.
    foreach name [dict keys $placed] {
        if {[regexp {^hold_delay_([0-9]+)$} $name -> serial] && $serial > $::hold::count} {
            set ::hold::count $serial
        }
    }
    route_globally -start_incremental
    lassign [::hold::repair $hold_margin] added left
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    lassign [::hold::repair $hold_margin] shift_added shift_left
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    dict set fig eco_hold_left [expr {$left + $shift_left}]
    legalize
    route_globally -end_incremental -congestion_report_file $work.congestion_hold.rpt
    estimate_parasitics -global_routing
    ::flow::read_constraints $sdc
    route_timing grt_repaired

    # Count the changes against the original
    # Every start cell that is gone or stands elsewhere is listed for the
    # sign-off's frozen placement (eco/frozen_except.py).
    set added 0
    set resized 0
    set current [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set current $name 1
        if {![dict exists $placed $name]} {
            if {[::flow::is_logic_cell $inst]} { incr added }
            continue
        }
        if {[lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} { incr resized }
    }
    set changed_names {}
    set removed 0
    set moved 0
    dict for {name record} $placed {
        lassign $record location master
        if {[string match FILLER* $master]} continue
        if {![dict exists $current $name]} {
            incr removed
            lappend changed_names [string map {\\ ""} $name]
        } elseif {[[$block findInst $name] getLocation] ne $location} {
            # Only a resized cell is free to move; one of its old master
            # that stands elsewhere is a new cell under a reused name.
            if {[[[$block findInst $name] getMaster] getName] eq $master} {
                ::flow::fail "$name has its old master but moved: a new cell under an old name"
            }
            incr moved
            lappend changed_names [string map {\\ ""} $name]
        }
    }
    set fh [open $work.removed.txt w]
    foreach name [lsort $changed_names] { puts $fh $name }
    close $fh
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $wiring $name] || [dict get $wiring $name] ne [::eco::net_pins $net]} { incr rerouted }
    }
    dict set fig eco_cells_added $added
    dict set fig eco_cells_resized $resized
    dict set fig eco_cells_removed $removed
    dict set fig eco_cells_moved $moved
    dict set fig eco_nets_changed $rerouted
    puts "eco: $added cells added, $resized resized, $removed removed, $moved moved, $rerouted nets changed"
    if {$stop eq "grt"} {
        ::flow::write_report $report $fig
        dict for {key value} $fig { puts [format "eco: %-28s %s" $key $value] }
        puts "eco: stopped after global route (ECO_STOP=grt)"
        exit
    }

    # Route in detail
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
        foreach name [dict keys $cells] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { ::flow::fail "DRT-1231 names $name, which is not in the block" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: DRT-1231 on [dict size $cells] cells, route attempt [expr {$attempt + 1}]"
    }
    set markers [::flow::router_markers $work.drc.rpt]
    dict set fig eco_drc_markers $markers
    if {$markers > 0} {
        ::flow::fail "$markers router markers left after the ECO route, see $work.drc.rpt"
    }
    ::flow::fill_rows
    global_connect
    dict set fig supply_pins_connected [connect_supply_pins $block]
    write_db $out_db
    dict set fig eco_seconds [expr {[clock seconds] - $start_time}]
    ::flow::write_report $report $fig
    dict for {key value} $fig { puts [format "eco: %-28s %s" $key $value] }
    exit
}

::flow::load_db $in_db
# The stage's own thread count (eco/eco.mk sets it)
set_thread_count [::flow::env THREADS 12]
::flow::apply_dont_use
set block [::flow::block]
set db [ord::get_db]
set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
    -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer

# Time the original on its own extraction
read_spef -corner slow $spef
read_spef -corner fast $spef
::flow::read_constraints $sdc
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set fig [dict create]
# Records the worst slacks under a prefix
proc record_timing {prefix} {
    upvar #0 fig fig
    foreach {name scene} [list slow $::slow fast $::fast] {
        dict set fig ${prefix}_setup_wns_${name}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        dict set fig ${prefix}_hold_wns_${name}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    dict set fig ${prefix}_setup_tns_slow_ps \
        [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]]]
}
record_timing before

# Read the patched cones
set fh [open $cones_file]
set cones [json::json2dict [read $fh]]
close $fh
set registers [dict get $cones registers]
set gates [dict get $cones gates]
set leaves [dict get $cones leaves]
puts "eco: [llength $registers] registers, [llength $gates] gates, [dict size $leaves] leaf nets"

# Find the cone registers and leaf cells by name
set wanted [dict create]
foreach record $registers {
    dict set wanted [dict get $record instance] 1
}
dict for {net leaf} $leaves {
    if {[dict get $leaf kind] eq "cell"} { dict set wanted [dict get $leaf instance] 1 }
}
set found [dict create]
foreach inst [$block getInsts] {
    set name [::flow::plain_name $inst]
    if {[dict exists $wanted $name]} { dict set found $name $inst }
}
dict for {name flag} $wanted {
    if {![dict exists $found $name]} { ::flow::fail "the database has no instance $name" }
}

# Record the database before the edits
set snapshot [::eco::snapshot]
remove_fillers

# Create nets and cells under the eco_ prefix
# Instances and nets share one Verilog namespace, so their names differ.
set net_serial 0
set cell_serial 0
proc new_net {} {
    upvar #0 block block net_serial serial
    incr serial
    while {[$block findNet eco_net_$serial] ne "NULL"} { incr serial }
    return [odb::dbNet_create $block eco_net_$serial]
}
proc new_inst {master} {
    upvar #0 block block cell_serial serial
    incr serial
    while {[$block findInst eco_cell_$serial] ne "NULL"} { incr serial }
    return [odb::dbInst_create $block $master eco_cell_$serial]
}

# Map each leaf to its database net
# An input port is read after its port buffer, as the original logic is.
set net_map [dict create]
set new_cells {}
dict for {net leaf} $leaves {
    switch [dict get $leaf kind] {
        cell {
            set inst [dict get $found [dict get $leaf instance]]
            set iterm [$inst findITerm [dict get $leaf pin]]
            if {$iterm eq "NULL"} {
                ::flow::fail "[dict get $leaf instance] has no pin [dict get $leaf pin]"
            }
            set target [$iterm getNet]
            if {$target eq "NULL"} {
                set target [new_net]
                $iterm connect $target
            }
        }
        port {
            set bterm [$block findBTerm [dict get $leaf port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                ::flow::fail "the database has no port net [dict get $leaf port]"
            }
            set target [$bterm getNet]
            foreach iterm [$target getITerms] {
                if {[string match input_buffer_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                    set target [[[$iterm getInst] findITerm Y] getNet]
                    break
                }
            }
        }
        constant {
            set cell [expr {[dict get $leaf value] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [new_inst [$db findMaster $cell]]
            set target [new_net]
            [$tie findITerm [expr {[dict get $leaf value] ? "H" : "L"}]] connect $target
            lappend new_cells $tie
        }
        default {
            ::flow::fail "unknown leaf kind [dict get $leaf kind] on $net"
        }
    }
    dict set net_map $net $target
}

# Copy the gates
foreach gate $gates {
    dict for {pin net} [dict get $gate outputs] {
        dict set net_map $net [new_net]
    }
}
foreach gate $gates {
    set master [$db findMaster [dict get $gate cell]]
    if {$master eq "NULL"} { ::flow::fail "no cell [dict get $gate cell]" }
    set inst [new_inst $master]
    foreach pins [list [dict get $gate inputs] [dict get $gate outputs]] {
        dict for {pin net} $pins {
            if {![dict exists $net_map $net]} {
                ::flow::fail "net $net of [dict get $gate instance] is neither a leaf nor a cone net"
            }
            [$inst findITerm $pin] connect [dict get $net_map $net]
        }
    }
    lappend new_cells $inst
}
dict set fig eco_registers [llength $registers]
dict set fig eco_gates_copied [llength $gates]

# Move each register's D pin to its new cone
set dead {}
foreach record $registers {
    set iterm [[dict get $found [dict get $record instance]] findITerm [dict get $record pin]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_map [dict get $record net]]
    if {$old ne "NULL"} { lappend dead [$old getName] }
}

# Sweep the gates left without loads
# Nets are held by name, since a destroyed net's handle is stale.
proc sweepable {inst} {
    if {![::flow::is_logic_cell $inst] || [$inst isDoNotTouch]} { return 0 }
    if {[$inst getPlacementStatus] ne "PLACED"} { return 0 }
    return [expr {![regexp {^(SDF|DFF|ASYNC_DFF|ICG)} [[$inst getMaster] getName]]}]
}
set swept 0
set swept_names {}
while {[llength $dead]} {
    set net [$block findNet [lindex $dead end]]
    set dead [lrange $dead 0 end-1]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads} continue
    foreach inst $drivers {
        if {![sweepable $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead [[$iterm getNet] getName]
            }
        }
        lappend swept_names [::flow::plain_name $inst]
        odb::dbInst_destroy $inst
        incr swept
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
dict set fig eco_cells_swept $swept
# The swept cells, which the sign-off's frozen placement must list as removed
set fh [open $work.removed.txt w]
foreach name [lsort $swept_names] { puts $fh $name }
close $fh
puts "eco: [llength $gates] gates copied, [llength $registers] D pins moved, $swept cells swept"

# Returns the centre of an instance or a port
proc centre {object} {
    if {[string match *dbBTerm* $object]} {
        lassign [$object getFirstPinLocation] found x y
        return [list $x $y]
    }
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place the new cells at the centroid of what they connect to
# Inputs are drawn to their drivers and outputs to their loads. New cells
# start without a place and settle over a few sweeps.
set fresh [dict create]
foreach inst $new_cells {
    dict set fresh [$inst getName] 1
}
set anchors [dict create]
set partners [dict create]
foreach inst $new_cells {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set cell [$other getInst]
            if {[dict exists $fresh [$cell getName]]} {
                lappend others [$cell getName]
            } else {
                lappend points [centre $cell]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend points [centre $bterm]
        }
    }
    dict set anchors [$inst getName] $points
    dict set partners [$inst getName] $others
}
set place [dict create]
for {set sweep 0} {$sweep < 30} {incr sweep} {
    foreach inst $new_cells {
        set name [$inst getName]
        set points [dict get $anchors $name]
        foreach other [dict get $partners $name] {
            if {[dict exists $place $other]} { lappend points [dict get $place $other] }
        }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $new_cells {
    set name [$inst getName]
    if {![dict exists $place $name]} { ::flow::fail "$name connects to nothing placed" }
    lassign [dict get $place $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Hand the edited block to the route phase
# The resizer and the estimator stop with EST-0104 on cells that odb adds
# in the same session (runs/r09), so repair and routing run in a session of
# their own on this database, with the snapshot of the original.
set fh [open $work.snapshot w]
puts $fh $snapshot
close $fh
set fh [open $work.edit_figures w]
puts $fh $fig
close $fh
write_db $work.edit.odb
puts "eco: edit phase done, [llength $new_cells] new cells placed at their centroids"
