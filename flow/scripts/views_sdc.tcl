# Mode constraints for hand-off

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set spef_base [::flow::env SPEF_BASE]
set sdc [::flow::env SDC]
set mode [::flow::env MODE]
set out [::flow::env OUT]
set ::cfg::threads [::flow::env THREADS $::cfg::threads]

::flow::load_db $in_db

# Read the extraction, then the constraints
foreach corner {slow fast} {
    read_spef -corner $corner ${spef_base}_$corner.spef
}
::flow::read_constraints $sdc
write_sdc -no_timestamp $out
puts "views: wrote $out"

# Report the mode's worst slack
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "views: %s %s worst setup slack %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
