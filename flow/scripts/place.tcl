# Placement stage

source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/tiles.tcl
source $::env(REPO_ROOT)/flow/scripts/density.tcl
source $::env(REPO_ROOT)/flow/scripts/scan.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set report [::flow::env REPORT]
set timing [::flow::env TIMING]
set sdc [::flow::env SDC]

::flow::load_db $in_db
read_sdc $sdc
::flow::apply_dont_use
# SLVT is capped at a quarter of the cells, and synthesis already spends
# most of that: repair uses LVT and RVT only.
::set_dont_use *_ASAP7_75t_SL

# Buffer scan_en and split the tie net
::scan::buffer_enable
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
detailed_placement

# Repair slew and load with scan_en and test_mode free, so that their nets
# are buffered too
estimate_parasitics -placement
::flow::repair_design_free
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Figures
proc utilization {} {
    set block [::flow::block]
    set area 0.0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {CORE CORE_WELLTAP BLOCK} || [string match ENDCAP* $type]} {
            set area [expr {$area + [::flow::inst_area $inst]}]
        }
    }
    set core [$block getCoreArea]
    return [expr {$area / ([::flow::um [$core dx]] * [::flow::um [$core dy]])}]
}

proc vt_mix {} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[::flow::block] getInsts] {
        if {![::flow::is_logic_cell $inst]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    return [list $total $counts]
}

set fig [dict create]
dict set fig utilization [format %.4f [utilization]]
lassign [vt_mix] total vts
dict for {vt n} $vts { dict set fig vt_${vt}_pct [format %.1f [expr {100.0 * $n / max(1, $total)}]] }
dict set fig logic_cells $total
dict set fig setup_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
dict set fig setup_tns_slow_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
dict set fig hold_wns_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
dict for {t d} [::density::channels] { dict set fig channel${t}_density [format %.3f $d] }

report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes slow -path_delay max -group_path_count 30 -format end -digits 1 >> $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing

write_db $out_db

# Hold estimate (not kept)
proc sram_input_pins {} {
    set pins {}
    foreach inst [::flow::srams] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend pins $iterm }
        }
    }
    return $pins
}
set before {}
foreach inst [[::flow::block] getInsts] { dict set before [$inst getName] 1 }
::flow::free_hold_cells
repair_timing -hold -hold_margin 0 -max_buffer_percent 40
set added {}
foreach inst [[::flow::block] getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
# Hold cells on SRAM input nets: walk back from each SRAM input through the
# new cells.
set on_sram 0
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set counted {}
foreach iterm [sram_input_pins] {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach d [$net getITerms] {
            if {[$d isOutputSignal]} { set driver [$d getInst] }
        }
        if {$driver eq "" || ![dict exists $new_names [$driver getName]]} break
        if {![dict exists $counted [$driver getName]]} {
            dict set counted [$driver getName] 1
            incr on_sram
        }
        set net "NULL"
        foreach in [$driver getITerms] {
            if {[$in isInputSignal]} { set net [$in getNet] }
        }
    }
}
set n_inputs [llength [sram_input_pins]]
dict set fig hold_cells_total [llength $added]
dict set fig hold_cells_on_sram_inputs $on_sram
dict set fig hold_cells_per_sram_input [format %.2f [expr {double($on_sram) / max(1, $n_inputs)}]]
dict set fig hold_wns_fast_after_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

::flow::write_report $report $fig
dict for {key value} $fig { puts [format "place: %-28s %s" $key $value] }
