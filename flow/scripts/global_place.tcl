# Global placement stage

source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/tiles.tcl
source $::env(REPO_ROOT)/flow/scripts/scan.tcl
source $::env(REPO_ROOT)/flow/scripts/density.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set report [::flow::env REPORT]
set sdc [::flow::env SDC]

::flow::load_db $in_db
read_sdc $sdc
::flow::apply_dont_use

global_placement -density $::cfg::place_density -timing_driven \
    -pad_left 0 -pad_right 0

set lengths [::scan::stitch]
# Cells added by the timing-driven passes join the supplies.
global_connect

set fig [dict create]
dict for {t d} [::density::channels] {
    dict set fig channel${t}_density [format %.3f $d]
}
dict set fig scan_chains [llength $lengths]
dict set fig scan_chain_min [tcl::mathfunc::min {*}$lengths]
dict set fig scan_chain_max [tcl::mathfunc::max {*}$lengths]
# Legal places, so that the gates after this stage see a real placement.
detailed_placement
check_placement
write_db $out_db
::flow::write_report $report $fig
dict for {key value} $fig { puts [format "global_place: %-24s %s" $key $value] }
