# Final stage

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set sdc [::flow::env SDC]
set report [::flow::env REPORT]
set timing [::flow::env TIMING]
set base [file rootname $out_db]

::flow::load_db $in_db

# Write the final database and views
global_connect
write_db $out_db
write_def $base.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $base.v

# Stream the GDS
# The technology file is a run-time copy whose LEF paths count from the
# DEF's folder: KLayout resolves them there, and drops every via with only
# a warning when they miss.
set platform $::flow::platform
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::flow::vts {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt --output $base.lyt \
    --lef-files {*}$lefs --reference-dir [file dirname [file normalize $base.def]] >@ stdout 2>@ stderr

set gds_files {}
foreach vt $::flow::vts {
    lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# The SRAM is a LEF abstract with no layout, so its cell stays empty.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=[[::flow::block] getName] -rd in_def=[file normalize $base.def] \
    -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$base.gds \
    -rd tech_file=$base.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $base.stream.log 2>@ stderr
puts "finish: streamed $base.gds"

# Draw the layout
exec klayout -zz -rd gds=$base.gds -rd lyp=$platform/KLayout/asap7.lyp \
    -rd png=$base.png -r $::env(REPO_ROOT)/flow/scripts/layout_image.py >@ stdout 2>@ stderr

# Extract and time the routed block
# Both corners read the one extraction, each by its own read_spef: read
# once, the fast corner's hold came out a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef
# The constraints are read on the extraction, as sign-off reads them: read
# on the bare database, this report's hold read +0.1 ps where sign-off read
# -10.4 ps (runs/r10).
::flow::read_constraints $sdc
write_sdc -no_timestamp $base.sdc

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set fig [dict create]
foreach {name scene} [list slow $slow fast $fast] {
    dict set fig setup_wns_${name}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set fig setup_tns_${name}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    dict set fig hold_wns_${name}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    dict set fig hold_tns_${name}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes fast -path_delay max -group_path_count 10 -digits 1 >> $timing
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_design_area
::flow::write_report $report $fig
dict for {key value} $fig { puts [format "finish: %-28s %s" $key $value] }
