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
# The detailed route holds every net that has wires, so with nothing
# changed no net is left for the router, which then stops on an empty
# guide set (DRT-0626, runs/r15). The hold and its release still run here,
# with the copies and the check that every wire reads back as it was held.
set open_nets 0
foreach net [[::flow::block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
}
if {$open_nets > 0} {
    set markers [::eco::detailed_route $work]
    set route "detailed route of $open_nets nets"
} else {
    set held_nets {}
    foreach net [[::flow::block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend held_nets $net }
    }
    set digests [lmap net $held_nets {::eco::wire_digest $net}]
    set held [::eco::hold_wires $held_nets]
    ::eco::release_wires $held $digests
    set markers "none: no net to route"
    set route "[llength $held] nets held and released, no net to route"
}

# Write the result
::flow::fill_rows
write_db $out_db
write_def $work.def
set fig [dict create null_nets_touched 0 null_route $route null_drc_markers $markers \
    null_seconds [expr {[clock seconds] - $start_time}]]
::flow::write_report $report $fig
dict for {key value} $fig { puts [format "null_eco: %-24s %s" $key $value] }
