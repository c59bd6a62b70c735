# Liberty timing model of one corner

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set spef [::flow::env SPEF]
set sdc [::flow::env SDC]
set corner [::flow::env CORNER]
set library [::flow::env LIBRARY]
set out [::flow::env OUT]
set ::cfg::threads [::flow::env THREADS $::cfg::threads]

# Load the block with this corner's libraries only
set process [dict get {slow SS fast FF} $corner]
set_thread_count $::cfg::threads
::flow::read_physical_libs
source $::flow::platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [::flow::stdcell_libs $process] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner [::flow::macro_lib]
read_db $in_db
set cell [[::flow::block] getName]

# Read the extraction, then the constraints
read_spef -corner $corner $spef
::flow::read_constraints $sdc
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s worst setup slack %.1f ps, hold %.1f ps" $corner $setup $hold]

# Write the model
write_timing_model -library_name $library -cell_name $cell $out
puts "views: wrote $out"

