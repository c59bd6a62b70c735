# Routing stage

source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/hold.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set sdc [::flow::env SDC]
set report [::flow::env REPORT]
set timing [::flow::env TIMING]
set work [file rootname $out_db]

::flow::load_db $in_db
::flow::read_constraints $sdc
::flow::apply_dont_use
::set_dont_use *_ASAP7_75t_SL

set block [::flow::block]
set signal_layers $::cfg::min_signal_layer-$::cfg::max_signal_layer
set clock_layers $::cfg::min_clock_layer-$::cfg::max_signal_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
# Capacity kept back on each layer
# One flat 0.25 on r10 left M2 at 38% and M3 at 32% of their capacity, the
# upper layers far less, and detailed routing began with 26,262 violations,
# most on M2 and M3 where every pin is reached. M2 and M3 keep more back
# here, so that global routing moves long runs up a layer.
foreach {layer adjustment} $::cfg::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, failing on any overflow
proc route_globally {args} {
    if {[catch {global_route {*}$args} message]} {
        ::flow::fail "global route left overflow ($message)"
    }
}

pin_access
route_globally -congestion_report_file $work.congestion.rpt -verbose
estimate_parasitics -global_routing
::flow::read_constraints $sdc
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set fig [dict create]
dict set fig grt_setup_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
dict set fig grt_hold_wns_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

# Repair slew, capacitance and setup on global-route parasitics
# The placement estimate read 45 ps better than the global route (runs/r08),
# so setup is repaired here with a margin. repair_design and repair_timing
# run outside an incremental route, which they keep themselves on this
# parasitic source; legalisation then runs inside one. They run ahead of the
# bulk hold pass: after cells that odb adds, the estimator stops with
# EST-0104 for the rest of the session (runs/r09).
set before [llength [$block getInsts]]
set setup_margin [::flow::env SETUP_MARGIN 10]
::flow::repair_design_free
route_globally -start_incremental
detailed_placement
route_globally -end_incremental -congestion_report_file $work.congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
route_globally -start_incremental
detailed_placement
route_globally -end_incremental -congestion_report_file $work.congestion_setup.rpt
estimate_parasitics -global_routing
# Setup repair resizes and buffers on the critical paths; slew and load are
# repaired once more after it, with the same margins.
::flow::repair_design_free
route_globally -start_incremental
detailed_placement
route_globally -end_incremental -congestion_report_file $work.congestion_design2.rpt
estimate_parasitics -global_routing
::flow::read_constraints $sdc
dict set fig grt_setup_cells_added [expr {[llength [$block getInsts]] - $before}]

# Repair hold on global-route parasitics
# The bulk pass runs inside an incremental route: repair_timing and the
# estimator both stop with EST-0104 on cells that odb adds there. The cells
# sit at their endpoints' pins and are timed without wire until the route
# ends. Shift mode gets its own pass with both test inputs at 1, as in the
# clock-tree stage.
set before [llength [$block getInsts]]
set hold_margin [::flow::env HOLD_MARGIN 5]
set ::hold::estimate ""
route_globally -start_incremental
lassign [::hold::repair $hold_margin] added left
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
lassign [::hold::repair $hold_margin] added shift_left
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
dict set fig grt_hold_left [expr {$left + $shift_left}]
detailed_placement
route_globally -end_incremental -congestion_report_file $work.congestion_repair.rpt
estimate_parasitics -global_routing

dict set fig grt_hold_cells_added [expr {[llength [$block getInsts]] - $before}]
dict set fig repaired_setup_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
dict set fig repaired_setup_tns_slow_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
dict set fig repaired_hold_wns_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
dict set fig repaired_hold_tns_fast_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing

# Route in detail
detailed_route -output_drc $work.drc.rpt -output_maze $work.maze.log \
    -verbose 1 -drc_report_iter_step 10

# Check antennas on the routed wires
# The ASAP7 technology LEF has no antenna rules and the kit has no diode,
# so a violation here means a changed LEF and stops the stage. On global
# routes alone the check ran for over ten minutes.
set antenna_nets [check_antennas -report_file $work.antenna.rpt]
dict set fig antenna_violations $antenna_nets
if {$antenna_nets > 0} {
    ::flow::fail "$antenna_nets nets break antenna rules, see $work.antenna.rpt"
}

# Count router markers
set markers [::flow::router_markers $work.drc.rpt]
dict set fig drc_markers $markers

# Fill empty sites
::flow::fill_rows

# Save before any extraction, which drops the router's patches
write_db $out_db
write_def $work.def

::flow::write_report $report $fig
dict for {key value} $fig { puts [format "route: %-28s %s" $key $value] }

# Markers left here go to the repair stage, which fails if any remain
if {$markers > 0} {
    puts "route: $markers router markers left for the repair stage, see $work.drc.rpt"
}
