# Late fix of the routed ECO: named nets routed again
#
# Sign-off's routing check can name a spacing marker that the detailed
# router did not report. The nets that such a marker names (NETS, one a
# line, '#' for comments; none when no marker was found) lose their wires
# here and are routed again with every other wire held
# (::eco::detailed_route), so that the router meets both sides as its own
# routes. Nothing else changes: no cell is added,
# moved or resized.

source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/eco_round.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set report [::flow::env REPORT]
set nets_file [::flow::env NETS]
set work [file rootname $out_db]
set start_time [clock seconds]

::flow::load_db $in_db
set_thread_count [::flow::env THREADS 12]
set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
    -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer
set block [::flow::block]

set nets {}
set fh [open $nets_file]
foreach line [split [read $fh] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { ::flow::fail "$nets_file names $name, which is not in the block" }
    lappend nets $net
}
close $fh

# Pass the database through when the list names no net
if {![llength $nets]} {
    puts "drc_fix: $nets_file names no net, so the database passes through unchanged"
    write_db $out_db
    close [open $work.nets.txt w]
    ::flow::write_report $report [dict create fix_nets_rerouted 0 \
        fix_seconds [expr {[clock seconds] - $start_time}]]
    exit 0
}

set cleared [::eco::destroy_wires $nets]
if {$cleared != [llength $nets]} { ::flow::fail "only $cleared of [llength $nets] named nets had wires" }

# Route the named nets globally and in detail
# The held nets' guides went in the last detailed route, so every net is
# routed globally again; the wires stay, and only the named nets have none.
remove_fillers
foreach {layer adjustment} $::cfg::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $work.congestion.rpt
set markers [::eco::detailed_route $work]
::flow::fill_rows
global_connect
set supply [::eco::connect_supply_pins]
write_db $out_db

set fh [open $work.nets.txt w]
foreach net $nets { puts $fh [$net getName] }
close $fh
set fig [dict create fix_nets_rerouted [llength $nets] fix_drc_markers $markers \
    fix_held_wires_put_back $::eco::wires_put_back supply_pins_connected $supply \
    fix_seconds [expr {[clock seconds] - $start_time}]]
::flow::write_report $report $fig
dict for {key value} $fig { puts [format "drc_fix: %-26s %s" $key $value] }
