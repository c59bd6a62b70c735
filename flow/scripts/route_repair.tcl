# Routed-database repair stage
#
# The stage runs twice. PHASE=analyse times the block on its own extraction,
# chooses threshold-voltage swaps for the failing setup and hold paths and
# writes them to SWAPS, with the extraction; extraction drops the router's
# patches, so that session writes no database. PHASE=apply reads the routed
# database afresh with that extraction, makes the swaps, and then repairs
# what remains (slew, capacitance and hold) in one ECO round: an incremental
# global route, new cells placed with every other cell locked, the wires of
# the changed nets destroyed, and an incremental detailed route. The
# first trial of a detailed route after routing, on r09, began with a fresh
# global route of every net, so the router took the whole block as changed
# and stopped at 947,290 violations and 28 GB.
source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/hold.tcl
source $::env(REPO_ROOT)/flow/scripts/eco_round.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set sdc [::flow::env SDC]
set report [::flow::env REPORT]
set work [file rootname $out_db]
set swaps_file [::flow::env SWAPS]
set phase [::flow::env PHASE]

::flow::load_db $in_db
::flow::apply_dont_use
set block [::flow::block]
set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
    -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer

if {$phase eq "apply"} {
    # Time the routed block on the analyse phase's extraction
    read_spef -corner slow $work.before.spef
    read_spef -corner fast $work.before.spef
    ::flow::read_constraints $sdc
    set fig [dict create]

    # Apply the listed swaps
    set fh [open $swaps_file]
    set lines [split [string trim [read $fh]] "\n"]
    close $fh
    set swapped 0
    foreach line $lines {
        if {$line eq ""} continue
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            ::flow::fail "cannot swap '$name' to '$master_name'"
        }
        set before [$inst getMaster]
        if {[$master getWidth] != [$before getWidth] || [$master getHeight] != [$before getHeight]} {
            ::flow::fail "the swap of $name from [$before getName] to $master_name changes the footprint"
        }
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $keep
        incr swapped
    }
    dict set fig applied_swaps $swapped

    # Find register clock gates that drive many clock pins straight
    # The clock-tree stage puts a late port register's sinks straight on its
    # gate's output (an ICGx2). On the r17 layout one such gate drove 20
    # flops over 16 x 22 um: 80 ps of clock slew at the typical corner,
    # against sign-off's 60 ps. As an ICGx4, the bank gates' size, it read
    # under 50 ps on the same wires, and its flops' clock came 18 ps
    # earlier, which the hold pass of the ECO round covers. The gates are
    # resized in that round, after its snapshot, so that it places them.
    set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    set gate_sink_limit 16
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICGx2_ASAP7_75t_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
            if {[[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
        }
        if {$buffers || $sinks <= $gate_sink_limit} continue
        puts "route_repair: [$inst getName] drives $sinks clock pins straight"
        lappend gates $inst
    }
    dict set fig clock_gates_upsized [llength $gates]

    # Count what the swaps leave
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    # The timer here reads extracted parasitics and sign-off's constraints:
    # on r11 it gave -9.5 ps where sign-off gave -8.7 ps on the same path.
    # A margin of 5 ps took 142 endpoints (runs/r11); 3 ps covers that gap
    # and the new cells' wires with fewer cells to route.
    set hold_margin [::flow::env HOLD_MARGIN 0]
    set hold_short 0
    foreach mode_value {0 1} {
        set_case_analysis $mode_value [get_ports scan_en]
        set_case_analysis $mode_value [get_ports test_mode]
        foreach iterm [::hold::endpoints] {
            set pin [sta::find_pin "[::flow::plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
            set hold [get_property $pin slack_min]
            if {$hold ne "" && abs($hold) < 1e6 && $hold < $hold_margin} { incr hold_short }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    dict set fig eco_slew_violations $slews
    dict set fig eco_capacitance_violations $caps
    dict set fig eco_hold_endpoints $hold_short
    puts "route_repair: $swapped swaps applied; $slews slew, $caps capacitance violations and $hold_short hold endpoints under $hold_margin ps left"

    if {$slews + $caps + $hold_short + [llength $gates] > 0} {
        set snapshot [::eco::snapshot]
        ::eco::open_route $work

        # Release the held nets that an earlier attempt's markers named
        # They lose their wires and are routed again with the touched nets
        # (flow/backend.mk).
        set released 0
        if {[file exists $work.release.txt]} {
            set fh [open $work.release.txt]
            foreach name [split [read $fh] "\n"] {
                if {$name eq ""} continue
                set net [$block findNet $name]
                if {$net eq "NULL"} { ::flow::fail "release list names $name, which is not in the block" }
                incr released [::eco::destroy_wires [list $net]]
            }
            close $fh
        }
        dict set fig repair_nets_released $released

        # Upsize the gates found above
        foreach inst $gates {
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $gate_master
            $inst setDoNotTouch $keep
        }

        # Repair slew, load and hold
        ::set_dont_use *_ASAP7_75t_SL
        ::flow::repair_design_free
        ::flow::free_hold_cells
        set ::hold::estimate ""
        lassign [::eco::hold_pass $hold_margin] added left
        dict set fig eco_hold_cells $added

        set fig [dict merge $fig [::eco::close_route $snapshot $work]]
    }

    dict set fig supply_pins_connected [::eco::connect_supply_pins]
    write_db $out_db
    set fh [open $report a]
    dict for {key value} $fig { puts $fh [format "%-32s %s" $key $value] }
    close $fh
    dict for {key value} $fig { puts [format "route_repair: %-28s %s" $key $value] }
    exit
}
if {$phase ne "analyse"} {
    ::flow::fail "PHASE must be analyse or apply, not '$phase'"
}

# Time the routed block on its own extraction
set platform $::flow::platform
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::flow::platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    ::flow::read_constraints $::sdc
}
define_process_corner -ext_model_index 0 X
extract_and_read $work.before.spef
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set fig [dict create]
proc figures {fig prefix} {
    upvar $fig figures
    foreach {name scene} [list slow $::slow fast $::fast] {
        dict set figures ${prefix}_setup_wns_${name}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        dict set figures ${prefix}_hold_wns_${name}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}
figures fig before

# Record every cell's master
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [[$inst getMaster] getName]
}

# Read the cells that the repair may change
# An ECO lists the cells of its changed cones and those right beside them;
# without a list every cell may change.
set scope [dict create]
if {[info exists ::env(SCOPE)] && $::env(SCOPE) ne ""} {
    set fh [open $::env(SCOPE)]
    foreach name [split [string trim [read $fh]] "\n"] {
        if {$name ne ""} { dict set scope $name 1 }
    }
    close $fh
    if {![dict size $scope]} { ::flow::fail "the scope file $::env(SCOPE) lists no cell" }
    dict set fig scope_cells [dict size $scope]
}
proc in_scope {inst} {
    return [expr {![dict size $::scope] || [dict exists $::scope [$inst getName]]}]
}

# Swap threshold voltages on the failing paths
# The resizer's own swap (repair_timing -sequence vt_swap) crashed on this
# database (signal 11 in GlobalRouter::addDirtyNet, runs/r09), so the swap
# is made here. Cells on setup paths under the margin at the
# slow corner go one flavour faster (R to L, L to SL) where their hold
# slack keeps 8 ps, while super-low-Vt cells stay under 24% of the logic
# cells (the limit is 25%). Cells that drive hold paths under the margin at
# the fast corner go one flavour slower (SL to L, L to R) where their setup
# slack keeps 20 ps. Both lists
# are made before any swap: a swap rebuilds the cell's timing graph, and
# paths found before it then point at freed edges (a second round of
# find_timing_paths stopped on an assertion in Path::prevArc, runs/r09).
proc flavour {master step} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt]} { return "" }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
    if {$other eq "NULL"} { return "" }
    return $other
}
# The cells on the given paths, collected with no other timing query in
# between, since one may free the paths' data. A cell counts only if its
# output pin on the path keeps the given slack of the other kind: setup
# (slack_max) for a cell on a hold path, hold (slack_min) for one on a
# setup path.
proc path_cells {ends property keep} {
    set pins {}
    foreach end $ends {
        foreach point [get_property $end points] {
            lappend pins [get_property $point pin]
        }
    }
    set cells [dict create]
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin $property] < $keep} continue
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {![::flow::is_logic_cell $inst] || [$inst isDoNotTouch] || ![in_scope $inst]} continue
        dict set cells [$inst getName] $inst
    }
    return $cells
}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    if {![::flow::is_logic_cell $inst]} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt_cells }
}
set slvt_cap [expr {int(0.24 * $logic_cells)}]
# Margins and keeps in the constraints' unit (ps). find_timing_paths takes
# -slack_max in that unit, and get_property gives slacks in it; up to r11
# they were converted to seconds here, which made every margin and keep
# about zero.
set setup_margin [::flow::env SETUP_MARGIN 2]
set hold_margin [::flow::env HOLD_MARGIN 1]
set setup_keep 20
set hold_keep 8
# Close the hold misses that remain by swaps, in rounds
# On r11 the first round left the paths from scan_in[9], [3] and [2] to
# their chains' first flops 8.7 ps short at FF and 7.4 ps at SS in
# sign-off: each is a port buffer (do-not-touch) and a long wire into a
# flop's scan input, whose clock a port-register delay buffer holds late.
# The repair round's delay cells then needed an incremental detailed
# route, which stopped each time on DRT-1231 (runs/r12). Swaps keep every
# footprint and wire. Each round takes every endpoint under the margin at
# either corner in either mode and makes one change for it, the first
# that the setup keep allows: a cell on the data path one flavour slower
# (port buffers included), else the capturing flop one flavour slower,
# else the nearest of the (up to three) buffers above the flop's clock pin
# that can go one flavour faster, when every flop below it keeps the setup
# keep at its inputs and outputs and 4 ps of hold at its outputs.
proc db_inst_of {pin} {
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} { return "" }
    return [sta::sta_to_db_inst $cell]
}
proc swap_flavour {inst step} {
    set other [flavour [$inst getMaster] $step]
    if {$other eq ""} { return 0 }
    if {[string match *_SL [$other getName]]} {
        if {$::slvt_cells >= $::slvt_cap} { return 0 }
        incr ::slvt_cells
    }
    if {[string match *_SL [[$inst getMaster] getName]]} { incr ::slvt_cells -1 }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $other
    $inst setDoNotTouch $keep
    return 1
}
# Hold endpoints under the margin, as {endpoint data_cells flop clock_driver}
# with instance names only, collected before any swap
proc hold_misses {margin} {
    set misses [dict create]
    foreach mode {0 1} {
        set_case_analysis $mode [get_ports scan_en]
        set_case_analysis $mode [get_ports test_mode]
        foreach scene {fast slow} {
            set paths [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin]
            set records {}
            foreach path $paths {
                set end [get_full_name [get_property $path endpoint]]
                set pins {}
                foreach point [get_property $path points] { lappend pins [get_property $point pin] }
                lappend records $end $pins
            }
            foreach {end pins} $records {
                if {[dict exists $misses $end]} continue
                set data {}
                foreach pin $pins {
                    if {[get_property $pin direction] ne "output"} continue
                    set inst [db_inst_of $pin]
                    if {$inst eq "" || ![::flow::is_logic_cell $inst] || ![in_scope $inst]} continue
                    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
                    if {[get_property $pin slack_max] < $::setup_keep} continue
                    lappend data [$inst getName]
                }
                set flop ""
                set drivers {}
                set inst [db_inst_of [get_pins $end]]
                if {$inst ne "" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [in_scope $inst]} {
                    set flop [$inst getName]
                    set clock [[$inst findITerm CLK] getNet]
                    # The buffers above the flop's clock pin, nearest first
                    for {set level 0} {$level < 3 && $clock ne "NULL"} {incr level} {
                        set driver ""
                        foreach iterm [$clock getITerms] {
                            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                        }
                        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
                        if {![in_scope $driver]} break
                        lappend drivers [$driver getName]
                        set clock [[$driver findITerm A] getNet]
                    }
                }
                dict set misses $end [list $data $flop $drivers]
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    return $misses
}
# The worst setup slack at a flop's inputs and outputs, and its worst hold
# slack at its outputs, in the functional mode that the caller has set.
# Each change of case analysis times the whole block again, so the shift
# mode is not read here: its setup slack is over 1.8 ns, and a hold miss
# that a swap makes in it is found by the next round.
proc flop_slacks {inst} {
    set setup 1e6
    set hold 1e6
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "CLK"} continue
        set pin [sta::find_pin "[::flow::plain_name $inst]/$name"]
        if {$pin eq ""} continue
        set value [get_property $pin slack_max]
        if {$value ne "" && abs($value) < 1e6} { set setup [expr {min($setup, $value)}] }
        if {[$iterm isOutputSignal]} {
            set value [get_property $pin slack_min]
            if {$value ne "" && abs($value) < 1e6} { set hold [expr {min($hold, $value)}] }
        }
    }
    return [list $setup $hold]
}
# The flops below a clock buffer, through up to depth more buffers
proc clock_flops {buffer depth} {
    set found {}
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $buffer || ![$iterm isInputSignal]} continue
        set master [[$sink getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend found $sink
        } elseif {$depth > 0 && [string match BUF* $master]} {
            lappend found {*}[clock_flops $sink [expr {$depth - 1}]]
        }
    }
    return $found
}
# A clock buffer one flavour faster moves its sinks' clock about 1 to 2 ps
# earlier at FF, so its flops keep 4 ps of hold at their outputs; on r12
# the 8 ps of the data-path rule held back the buffer of u3_slots[3],
# whose tightest sink had 4.6 ps.
set clock_hold_keep 4

# Repair setup and hold by swaps until both hold
# A clock buffer made faster for hold moves its flops' capture edge
# earlier, and can take a setup path under the margin that the first list
# did not hold (the first ECO's repair left -4.2 ps so). Each pass takes
# the setup misses again after its hold rounds, until a pass leaves none
# or changes nothing.
set faster_count 0
set slower_count 0
set hold_swaps 0
set hold_flops 0
set hold_clock_buffers 0
for {set pass 1} {1} {incr pass} {
    set changes [expr {$faster_count + $slower_count + $hold_swaps + $hold_flops + $hold_clock_buffers}]
    set setup_ends [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    if {$pass == 1} { dict set fig setup_endpoints_under_margin [llength $setup_ends] }
    set faster_cells [path_cells $setup_ends slack_min $hold_keep]
    set hold_ends [find_timing_paths -scenes fast -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $hold_margin]
    if {$pass == 1} { dict set fig hold_endpoints_under_margin [llength $hold_ends] }
    set slower_cells [path_cells $hold_ends slack_max $setup_keep]
    dict for {name inst} $faster_cells {
        set other [flavour [$inst getMaster] 1]
        if {$other eq ""} continue
        if {[string match *_SL [$other getName]]} {
            if {$slvt_cells >= $slvt_cap} continue
            incr slvt_cells
        }
        $inst swapMaster $other
        incr faster_count
    }
    dict for {name inst} $slower_cells {
        if {[dict exists $faster_cells $name]} continue
        if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
        set other [flavour [$inst getMaster] -1]
        if {$other eq ""} continue
        if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt_cells -1 }
        $inst swapMaster $other
        incr slower_count
    }
    puts "route_repair: pass $pass, $faster_count cells one flavour faster, $slower_count one slower in all"

    # Close the hold misses in rounds
    for {set round 1} {$round <= 8} {incr round} {
        set misses [hold_misses $hold_margin]
        if {![dict size $misses]} break
        set changed_round 0
        set touched [dict create]
        dict for {end record} $misses {
            lassign $record data flop drivers
            set done 0
            foreach name $data {
                if {[dict exists $touched $name]} { set done 1; break }
                set inst [$block findInst $name]
                if {[swap_flavour $inst -1]} {
                    dict set touched $name 1
                    incr hold_swaps
                    set done 1
                    break
                }
            }
            if {$done} { incr changed_round; continue }
            if {$flop ne ""} {
                if {[dict exists $touched $flop]} { incr changed_round; continue }
                set inst [$block findInst $flop]
                lassign [flop_slacks $inst] setup hold
                if {$setup >= $setup_keep && [swap_flavour $inst -1]} {
                    dict set touched $flop 1
                    incr hold_flops
                    incr changed_round
                    continue
                }
            }
            foreach driver $drivers {
                if {[dict exists $touched $driver]} break
                set buffer [$block findInst $driver]
                if {[flavour [$buffer getMaster] 1] eq ""} continue
                set fit 1
                foreach sink [clock_flops $buffer 2] {
                    lassign [flop_slacks $sink] setup hold
                    if {$setup < $setup_keep || $hold < $clock_hold_keep} { set fit 0; break }
                }
                if {!$fit} break
                if {[swap_flavour $buffer 1]} {
                    dict set touched $driver 1
                    incr hold_clock_buffers
                    incr changed_round
                    break
                }
            }
        }
        puts "route_repair: hold round $round, [dict size $misses] endpoints under the margin, $changed_round changed"
        if {!$changed_round} break
    }

    # Count what the pass leaves
    set setup_left [llength [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_margin]]
    set hold_left [dict size [hold_misses $hold_margin]]
    puts "route_repair: pass $pass leaves $setup_left setup and $hold_left hold endpoints under the margins"
    if {!$setup_left && !$hold_left} break
    if {$changes == $faster_count + $slower_count + $hold_swaps + $hold_flops + $hold_clock_buffers} break
    if {$pass >= 6} break
}
dict set fig repair_passes $pass
dict set fig cells_faster $faster_count
dict set fig cells_slower $slower_count
dict set fig hold_swaps_data_cells $hold_swaps
dict set fig hold_swaps_flops $hold_flops
dict set fig hold_swaps_clock_buffers $hold_clock_buffers
dict set fig setup_endpoints_left $setup_left
dict set fig hold_endpoints_left $hold_left
puts "route_repair: hold swaps: $hold_swaps data-path cells, $hold_flops flops, $hold_clock_buffers clock buffers; $setup_left setup and $hold_left hold endpoints under the margins left"

# Every change must keep the footprint
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        ::flow::fail "the repair added $name, which would need routing"
    }
    set before [[ord::get_db] findMaster [dict get $start $name]]
    set master [$inst getMaster]
    if {$master eq $before} continue
    if {[$master getWidth] != [$before getWidth] || [$master getHeight] != [$before getHeight]} {
        ::flow::fail "the repair resized $name from [$before getName] to [$master getName]"
    }
    incr changed
}
dict set fig cells_swapped $changed
puts "route_repair: $changed cells swapped to another threshold voltage"
# Write the swaps for the apply phase
set fh [open $swaps_file w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $start [$inst getName]]} {
        puts $fh [list [$inst getName] $master]
    }
}
close $fh

# Time the result
extract_and_read $work.after.spef
figures fig after
::flow::write_report $report $fig
dict for {key value} $fig { puts [format "route_repair: %-28s %s" $key $value] }
