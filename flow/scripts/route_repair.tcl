# Routed-database repair stage

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set sdc [::flow::env SDC]
set report [::flow::env REPORT]
set work [file rootname $out_db]
set hold_margin [::flow::env HOLD_MARGIN 2]

::flow::load_db $in_db
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
::flow::apply_dont_use
::set_dont_use *_ASAP7_75t_SL
set block [::flow::block]
set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
    -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer

# Time the routed block on its own extraction
set platform $::flow::platform
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::flow::platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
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

# Record every cell's master and place
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Lock the routed cells
# Only new and resized cells may move in legalization, so the router
# keeps most of its wiring.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Repair on the extracted parasitics
global_route -start_incremental
repair_timing -setup -skip_pin_swap -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -allow_setup_violations
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Unroute the nets of changed cells
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $start $name] && [dict get $start $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict set fig cells_changed $changed
dict set fig nets_rerouted [dict size $touched]
puts "route_repair: $changed cells added or changed, [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental
detailed_route -output_drc $work.drc.rpt -verbose 1

# Count router markers
set markers [::flow::router_markers $work.drc.rpt]
dict set fig drc_markers $markers

# Fill and save before extraction, which drops the router's patches
::flow::fill_rows
write_db $out_db

# Time the result
extract_and_read $work.after.spef
figures fig after
::flow::write_report $report $fig
dict for {key value} $fig { puts [format "route_repair: %-28s %s" $key $value] }

if {$markers > 0} {
    ::flow::fail "$markers router markers left, see $work.drc.rpt"
}
