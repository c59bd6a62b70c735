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
set start_time [clock seconds]
if {$phase ni {edit route detail}} { ::flow::fail "PHASE must be edit, route or detail, not '$phase'" }

# Route phase: repair, place and route the edited block
# The edit phase copied the cones in with no parasitics on their nets, and
# read +356 ps of setup at the patched registers where sign-off then read
# -616.6 ps on the routed ECO of r12: 16 gates deep, with slews up to
# 310 ps. This phase repairs slew, load and setup on placement parasitics,
# then setup and hold on global-route parasitics, before any wire is laid.
# Repair may change only the cones, their registers, the cells that drive
# their inputs and the loads of those nets; every other cell and net is
# held do-not-touch, and only the nets that the change touches lose their
# wires. The detail phase routes them.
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
    set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
        -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer
    foreach {layer adjustment} $::cfg::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # Find the cells that repair may change
    set fh [open $cones_file]
    set cones [json::json2dict [read $fh]]
    close $fh
    set scope [dict create]
    set cone_pins {}
    foreach record [dict get $cones registers] {
        dict set scope [dict get $record instance] 1
        lappend cone_pins "[dict get $record instance]/[dict get $record pin]"
    }
    dict for {net leaf} [dict get $cones leaves] {
        if {[dict get $leaf kind] eq "cell"} { dict set scope [dict get $leaf instance] 1 }
    }
    set scope_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]] && ![dict exists $scope [::flow::plain_name $inst]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
            dict set scope_nets [$net getName] 1
        }
    }

    # Hold every other cell and net
    # The loads of an open net stay free as well, since buffering the net
    # moves them onto the new buffer; their other nets stay held.
    set fenced_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $placed [$inst getName]] || [dict exists $scope [::flow::plain_name $inst]]} continue
        if {![::flow::is_logic_cell $inst] || [$inst isDoNotTouch]} continue
        set open 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $scope_nets [$net getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                set open 1
                break
            }
        }
        if {$open} continue
        $inst setDoNotTouch 1
        lappend fenced_cells $inst
    }
    set fenced_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $scope_nets [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend fenced_nets $net
    }
    set open_cells 0
    foreach inst [$block getInsts] {
        if {[::flow::is_logic_cell $inst] && ![$inst isDoNotTouch]} { incr open_cells }
    }
    dict set fig eco_scope_cells $open_cells
    dict set fig eco_scope_nets [dict size $scope_nets]
    puts "eco: [llength $fenced_cells] cells and [llength $fenced_nets] nets held, $open_cells cells and [dict size $scope_nets] nets open to repair"

    # Keep delay cells to the open nets
    rename ::hold::endpoints ::hold::block_endpoints
    proc ::hold::endpoints {} {
        set found {}
        foreach iterm [::hold::block_endpoints] {
            if {[[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} continue
            lappend found $iterm
        }
        return $found
    }

    proc route_timing {prefix} {
        upvar #0 fig fig
        set slow [sta::find_scene slow]
        set fast [sta::find_scene fast]
        dict set fig ${prefix}_setup_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
        dict set fig ${prefix}_setup_tns_slow_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
        dict set fig ${prefix}_hold_wns_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
        set cone 1e6
        foreach pin $::cone_pins {
            set found [sta::find_pin $pin]
            if {$found eq "" || $found eq "NULL"} { ::flow::fail "the timer does not know $pin" }
            set slack [get_property $found slack_max]
            if {$slack ne "" && abs($slack) < 1e6} { set cone [expr {min($cone, $slack)}] }
        }
        dict set fig ${prefix}_cone_setup_wns_slow_ps [format %.1f $cone]
        puts [format "eco: %-20s setup %s ps (TNS %s), at the patched registers %s ps, hold at FF %s ps" $prefix \
            [dict get $fig ${prefix}_setup_wns_slow_ps] [dict get $fig ${prefix}_setup_tns_slow_ps] \
            [dict get $fig ${prefix}_cone_setup_wns_slow_ps] [dict get $fig ${prefix}_hold_wns_fast_ps]]
    }
    proc route_globally {args} {
        if {[catch {global_route {*}$args} message]} {
            ::flow::fail "global route left overflow ($message)"
        }
    }
    set setup_margin [::flow::env SETUP_MARGIN 10]
    set hold_margin [::flow::env HOLD_MARGIN 3]

    # Repair slew, load and setup on placement parasitics
    # Threshold-voltage swaps are off: the resizer's swap list ignores
    # set_dont_use once it has looked at an SLVT cell of the same kind
    # (13 of release 1.0's 32 resized cells went to SLVT), and with the
    # held cells it crashed. Buffer removal is off since it rewires the
    # held net in front of the buffer.
    ::eco::legalize $placed
    estimate_parasitics -placement
    ::flow::read_constraints $sdc
    route_timing placed
    ::flow::repair_design_free
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_vt_swap -skip_buffer_removal
    ::eco::legalize $placed
    estimate_parasitics -placement
    route_timing placement_repaired

    # Route every net globally
    # A session that loads a routed database keeps no global-route state,
    # so an incremental route here would leave the new nets without guides
    # (runs/r14). Each repair below is followed by a fresh global route of
    # every net. The global router takes a net's wires as its route, so a
    # touched net loses its stale wires first, and is released from the
    # hold since it is routed again anyway. Every other net keeps its wires.
    set held_nets [dict create]
    foreach net $fenced_nets { dict set held_nets [$net getName] 1 }
    set cleared 0
    proc route_all {label} {
        set touched [::eco::touched_nets $::placed $::wiring]
        foreach net $touched {
            if {[dict exists $::held_nets [$net getName]]} { $net setDoNotTouch 0 }
        }
        incr ::cleared [::eco::destroy_wires $touched]
        route_globally -congestion_report_file $::work.congestion_$label.rpt
        estimate_parasitics -global_routing
        ::flow::read_constraints $::sdc
    }
    route_all placed
    route_timing grt

    # Repair setup on global-route parasitics
    # Slew and load were repaired on placement parasitics above and are
    # checked again on the extraction in the repair stage. repair_design
    # here stopped on a scan net left with one load by the sweep, whose
    # global route it read as reaching one of its two pins (RSZ-0074).
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_vt_swap -skip_buffer_removal
    ::eco::legalize $placed
    route_all setup
    route_timing grt_setup

    # Repair hold with delay cells under names the original never used
    # The sweep frees some of the original's hold_delay_N names. In the
    # second attempt of release 1.0 eight new delay cells took swept names
    # of the same master, passed for unchanged cells, were locked off the
    # site grid, and left M1 and M2 markers that the router could not clear.
    ::flow::free_hold_cells
    set ::hold::estimate ""
    foreach name [dict keys $placed] {
        if {[regexp {^hold_delay_([0-9]+)$} $name -> serial] && $serial > $::hold::count} {
            set ::hold::count $serial
        }
    }
    lassign [::eco::hold_pass $hold_margin] added left
    dict set fig eco_hold_cells $added
    dict set fig eco_hold_left $left
    ::eco::legalize $placed
    route_all hold
    route_timing grt_repaired
    report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing
    report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 >> $timing

    # Count the changes against the original
    # Every start cell that is gone or stands elsewhere is listed for the
    # sign-off's frozen placement (eco/frozen_except.py).
    lassign [::eco::changed_cells $placed] new resized moved removed
    set fh [open $work.removed.txt w]
    foreach name [lsort [concat $removed $moved]] { puts $fh [string map {\\ ""} $name] }
    close $fh
    # A net of the original that the edit removed counts as touched too
    set touched [::eco::touched_nets $placed $wiring]
    set gone {}
    foreach name [dict keys $wiring] {
        if {[$block findNet $name] eq "NULL"} { lappend gone $name }
    }
    set fh [open $work.touched.txt w]
    foreach net $touched { puts $fh [$net getName] }
    foreach name $gone { puts $fh $name }
    close $fh
    foreach net $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            ::flow::fail "touched net [$net getName] has no global route"
        }
    }
    dict set fig eco_cells_added [llength $new]
    dict set fig eco_cells_resized [llength $resized]
    dict set fig eco_cells_removed [llength $removed]
    dict set fig eco_cells_moved [llength $moved]
    dict set fig eco_nets_touched [expr {[llength $touched] + [llength $gone]}]
    dict set fig eco_nets_removed [llength $gone]
    set ruled 0
    foreach net $touched {
        if {[$net getNonDefaultRule] ne "NULL"} { incr ruled }
    }
    dict set fig eco_nets_touched_with_clock_rule $ruled
    puts "eco: [llength $new] cells added, [llength $resized] resized, [llength $removed] removed, [llength $moved] moved, [llength $touched] nets touched and [llength $gone] removed"

    # Write the cells that the repair stage may change
    set fh [open $work.scope.txt w]
    foreach inst [$block getInsts] {
        if {[::flow::is_logic_cell $inst] && ![$inst isDoNotTouch]} { puts $fh [$inst getName] }
    }
    close $fh

    # Release the held cells and nets
    foreach inst $fenced_cells { $inst setDoNotTouch 0 }
    dict for {name flag} $held_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }

    # Hand the routed block to the detail phase
    # The detailed route runs in a session of its own on this database, so
    # that it can be run again without the repairs before it.
    incr cleared [::eco::destroy_wires $touched]
    dict set fig eco_nets_wires_destroyed $cleared
    write_db $work.grt.odb
    set fh [open $work.route_figures w]
    puts $fh $fig
    close $fh
    puts "eco: route phase done in [expr {[clock seconds] - $start_time}] s"
    exit
}

# Nets of two or more pins without wires (with no global route either when
# unguided is 1)
proc ::eco::unwired_nets {unguided} {
    set names {}
    foreach net [[::flow::block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {$unguided && [llength [$net getGuides]]} continue
        lappend names [$net getName]
    }
    return $names
}

# Detail phase: route the touched nets in detail, fill and connect
if {$phase eq "detail"} {
    ::flow::load_db $work.grt.odb
    set_thread_count [::flow::env THREADS 12]
    set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
        -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer
    set fh [open $work.route_figures]
    set fig [string trim [read $fh]]
    close $fh
    # Kept nets that an earlier attempt's markers named lose their wires
    # and are routed again with the touched nets (eco/eco.mk).
    set released 0
    if {[file exists $work.release.txt]} {
        set fh [open $work.release.txt]
        foreach name [split [read $fh] "\n"] {
            if {$name eq ""} continue
            set net [[::flow::block] findNet $name]
            if {$net eq "NULL"} { ::flow::fail "release list names $name, which is not in the block" }
            incr released [::eco::destroy_wires [list $net]]
        }
        close $fh
    }
    dict set fig eco_nets_released $released
    # The route phase's global route gave guides only to the nets that it
    # found without wires, since the global router skips wired nets. A net
    # released here would have no guide, and the router leaves such a net
    # open without a marker (51 open nets in runs/r18, found by sign-off's
    # LVS). With nets released, every net is routed globally again; the
    # wires stay, so only the open nets get new guides.
    if {$released > 0} {
        foreach {layer adjustment} $::cfg::layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        if {[catch {global_route -congestion_report_file $work.congestion_detail.rpt} message]} {
            ::flow::fail "global route of the released nets left overflow ($message)"
        }
    }
    set unguided [::eco::unwired_nets 1]
    if {[llength $unguided]} {
        ::flow::fail "[llength $unguided] open nets have no global route, such as [lrange $unguided 0 4]"
    }
    dict set fig eco_drc_markers [::eco::detailed_route $work]
    dict set fig eco_held_wires_put_back $::eco::wires_put_back
    # Every net with two or more pins must now have wires
    set open [::eco::unwired_nets 0]
    if {[llength $open]} {
        ::flow::fail "[llength $open] nets are left without wires after the detailed route, such as [lrange $open 0 4]"
    }
    ::flow::fill_rows
    global_connect
    dict set fig supply_pins_connected [::eco::connect_supply_pins]
    write_db $out_db
    dict set fig eco_detail_seconds [expr {[clock seconds] - $start_time}]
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
