# Floorplan stage

source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/tiles.tcl
source $::env(REPO_ROOT)/flow/scripts/pins.tcl
source $::env(REPO_ROOT)/flow/scripts/pdn.tcl
source $::env(REPO_ROOT)/flow/scripts/taps.tcl
source $::env(REPO_ROOT)/flow/scripts/scan.tcl

set netlist [::flow::env NETLIST]
set out_db [::flow::env OUT_DB]
set report [::flow::env REPORT]

::flow::start
read_verilog $netlist
link_design tage

set plan [::tiles::plan]
dict for {key value} [dict get $plan figures] { puts [format "floorplan: %-28s %s" $key $value] }
::tiles::apply $plan
::pins::place_all $plan
::taps::insert
::taps::repair
::power_grid::build
::scan::swap_flops

set fig [dict get $plan figures]
dict set fig scan_flops [llength [::scan::flops]]
::flow::write_report $report $fig
puts "floorplan: scan_flops [dict get $fig scan_flops]"

write_db $out_db
