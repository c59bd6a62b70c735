# Null ECO on the routed original

source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/eco_round.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set report [::flow::env REPORT]
set work [file rootname $out_db]
set start_time [clock seconds]

::flow::load_db $in_db
set_thread_count [::flow::env THREADS 12]
set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
    -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer
set snapshot [::eco::snapshot]
lassign $snapshot placed wiring

# Route with nothing changed
# The session takes up the routed database as the ECO's route phase does,
# so every marker or moved wire here comes from that and not from an edit.
::eco::open_route $work
set touched [::eco::touched_nets $placed $wiring]
if {[llength $touched]} { ::flow::fail "[llength $touched] nets count as touched with nothing changed" }
global_route -end_incremental -congestion_report_file $work.congestion.rpt
# With nothing changed the detailed route holds every wired net and finds
# no net left to route; it then releases the held wires without the router
# and checks that each reads back as it was held.
set markers [::eco::detailed_route $work]
set held [llength $::eco::held_nets]
if {$::eco::open_nets > 0} {
    set route "detailed route of $::eco::open_nets nets, $held nets held"
} else {
    set route "$held nets held and released, no net to route"
}

# Write the result
::flow::fill_rows
write_db $out_db
write_def $work.def
set fig [dict create null_nets_touched 0 null_route $route null_drc_markers $markers \
    null_seconds [expr {[clock seconds] - $start_time}]]
::flow::write_report $report $fig
dict for {key value} $fig { puts [format "null_eco: %-24s %s" $key $value] }
